# Packet buffer: functional hold recovery at the route stage

The release run of 2.0.0 missed one bar on the packet buffer: functional
hold at FF, 7 failing endpoints against the reference's 4
(`runs/release-2.0.md`). The trace (`runs/pktbuf-release2-hold-trace.md`)
found six of them on SRAM write-data pins, each launched by an LVT scan
flop (`SDFHx1_ASAP7_75t_L`) through one stock hold buffer and an
inverter, with no tool cell on the path. The seventh lies between two
dont-touch synchronizer stages.

## Fix

The route stage now has a functional hold recovery (the specification's
Functional hold recovery, commit e7488a0). With `--setup-reference`, after
the setup recovery, each functional endpoint below 0 ps at the fast
corner gets one swap to the next slower flavor of `route.vt_order`, on its
launching register where that may change and otherwise on the first cell
after it that may. No cell is added and no wire changes. The swaps are
timed in all four sessions and undone if a path group ends below its
floor, a slow-corner endpoint newly fails or another hold check fails.
The slower flop's clock-to-QN at the fast corner is 5.8 to 8.1 ps longer
than the LVT one's at small loads (`asap7sc7p5t_SEQ_RVT_FF` against
`_LVT_FF`, Liberty), more than the worst of the six misses (-3.8 ps). The
specification tests (`tests/unit/routestage/test_route_hold_recovery_spec.py`,
52 tests, written from the specification by an engineer who did not
write the code) found one fault before the run: the undo after a hold
failure compared the database's escaped names with the timer's, so it
would have undone every swap. It was fixed in the same commit.

## Run

The route stage of e7488a0 ran again on the release run's own inputs (the
tool's `6_final.odb`, the cts stage's SCANDEF and the baseline's no-edit
report, in the release clone's build), into a scratch folder, in 434.4 s
(hold recovery 51.5 s) beside a CI rehearsal. Sign-off (`--only
timing,routing,placement,structure,crossings,equiv`), the scan, clock and
endpoint reports, `measure`, `check`, `check --structure` and `shiftsim`
in both modes then ran on its result from a clone of e7488a0, with the
baseline's and the reference's files of the release run. The route stage
made the same choices as in the release run up to the setup recovery (28
swaps, crossings +67.3 to +107.7 ps, 1 link fixed), and then:

    Functional hold recovery at the fast corner
      failing endpoints 7 before, 1 after; worst -4.6 ps before, -4.6 ps after
      6 cells swapped to a slower flavor, 0 swaps undone
      u_banks.g_bank\[2\].ram_data\[23\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: u_banks.g_bank[2].u_ram/wd_in[23] -3.8 -> 3.8 ps
      u_banks.g_bank\[2\].ram_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: u_banks.g_bank[2].u_ram/wd_in[1] -2.1 -> 6.3 ps
      u_banks.g_bank\[3\].ram_data\[17\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: u_banks.g_bank[3].u_ram/wd_in[17] -1.7 -> 6.5 ps
      u_banks.g_bank\[2\].ram_data\[28\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: u_banks.g_bank[2].u_ram/wd_in[28] -1.0 -> 6.3 ps
      u_banks.g_bank\[3\].ram_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: u_banks.g_bank[3].u_ram/wd_in[0] -0.2 -> 7.0 ps
      u_banks.g_bank\[2\].ram_data\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: u_banks.g_bank[2].u_ram/wd_in[11] -0.1 -> 7.8 ps

The path groups at the slow corner did not move (clk_core +92.0, clk_in
+149.4, clk_eg +94.8, crossings +107.7 ps), and no functional endpoint is
worse than in the no-edit rerun. The synchronizer miss keeps no cell that
may change: its launching stage and the inverter between the stages are
dont-touch.

Sign-off on the result:

    FAIL  slack        35 of 36 items passed, 107 s
            fail hold/func/FF: -0.004618 ns (at least 0), g_ingress[2].u_fifo.u_sync_read.stage[3]$_DFF_P_/QN to g_ingress[2].u_fifo.u_sync_read.q[3]$_DFF_P_/D; 1 of 14847 endpoints miss, by 0.004618 ns in all

The six SRAM pins' misses in shift mode at FF, which the release run's
result also had, are gone with them.

## Bars, before and after

| Bar | Release run (9acd86d) | Route stage of e7488a0 on its inputs | Reference |
|---|---|---|---|
| functional hold, FF | -4.6 ps, 7 endpoints by 13.5 ps, NOT MET | -4.6 ps, 1 endpoint by 4.6 ps, met | -35.2 ps, 4 endpoints by 81.3 ps |
| functional hold, SS / TT | +19.1 / +4.4 ps | +19.1 / +4.4 ps | -14.0 / -27.3 ps |
| functional setup, crossings group | +107.7 ps | +107.7 ps | +104.7 ps |
| shift hold, fast corner | 0 of 7,229, worst +6.8 ps | 0 of 7,229, worst +6.8 ps | 2 of 7,226 (baseline) |
| added area | 29.06 um2, 386 cells (0.38%) | 29.06 um2, 386 cells (0.38%) | |
| `check --structure`, `shiftsim` | pass | pass (`check` 8 chains, 7,218 bits, 3 latches; `check --structure` 386 added instances; `shiftsim` in both modes, the whole netlist in 2,447 s) | |
| route stage run time | 372.1 s | 434.4 s | |

`flow/bars.py` of e7488a0, run on the rerun's folder with the release
run's other files, gives every bar as met; its sign-off table is the
release run's with the tool's result failing slack alone (on the
synchronizer miss), and crossings and electrical passing. The place and
cts stage times are the release run's own.

The drop's and the parser's release results were read the same way: the
drop's two misses are synchronizer pairs whose cells are all dont-touch or
of the slowest flavor, and the parser has no functional hold miss, so the
step chooses no swap on either (its selection run offline on each route
stage's own timing after the setup recovery). Neither block was run
again.

Writing the hold recovery's name matching showed the same fault in the
setup recovery: its session names instances as the timer does, so a
dont-touch instance with brackets in its name would not be known as
frozen, and a swap of such an instance would not be found at the replay.
c637f0b matches both names, with a unit test seen to fail before the fix.
None of the setup recovery's swaps in the release run (28 on the packet
buffer, 104 on the drop, 7 on the parser) names an instance with brackets,
so no result above changes with it.
