# parser start

The frozen start of both flows is the stock flow up to the point where it
would stitch: synthesis, floorplan and global placement without IOs.

    make parser-start PARSER_CORES=4
    build/parser/results/asap7/parser/start/3_1_place_gp_skip_io.odb   (with 2_floorplan.sdc)

The sources and settings it was built from are those of commit b608223,
listed in `runs/parser-freeze.sha256`, and every full-size target checks
them first. The start database's SHA-256 is 0c732721...

## Figures

| Figure | Value | Where read |
|---|---|---|
| cells after synthesis | 27,808 | `synth_stat.txt` |
| cell area after synthesis | 3,762 um2 | `synth_stat.txt` |
| scan flops | 6,121 SDFHx1_ASAP7_75t_L, none falling-edge | `2_1_floorplan.log` (FLW-0903), odb |
| standard-cell area after the flop swap | 4,209 um2 | `2_2_floorplan_macro.log` |
| utilization (cells and taps over the core) | 62% | `3_1_place_gp_skip_io.log` |
| rows, taps, end caps | 306 rows, 462 taps, 612 end caps | `2_1_floorplan.log`, `2_3_floorplan_tapcell.log` |
| run time | synthesis 64 s, floorplan 75 s, global placement without IOs 18 s | `build/parser/stamps/start-*.json` |

The run times are wall-clock times on 4 cores while the release run and
another block's flow shared the machine.

## Scan in the start database

| Pin or port | Connection |
|---|---|
| SE of all 6,121 scan flops | port `scan_en`, unbuffered |
| SI of every scan flop | unconnected |
| `scan_in[0..3]` | no load |
| `scan_out[i]` | a BUFx2 (`_47607_` to `_47610_`), each from its own TIELO (`_47607__2` to `_47610__5`) |
| `desc_l4_offset[0]` | a BUFx2 (`_47606_`) from a TIELO (`_47606__1`) |
| `scan_in`, `scan_out`, `scan_en`, `scan_clk`, `test_mode` | FIRM on the die edge, from `tests/cases/parser/flow/pins.tcl` |
| clock muxes | `u_clock_mux_line.u_mux`, `u_clock_mux_core.u_mux` (AO22x1_ASAP7_75t_R) |
| synchronizers | 44 flops in 22 two-stage synchronizer bits (`*u_sync*.stage*`, `*u_sync*.q*`); not dont-touch in the start |

## History

The frozen start is the third attempt.

| Attempt | Settings | Result | Fix |
|---|---|---|---|
| 1 | 86 um die; FIFO storage bound by one period of its read clock with `set_max_delay -from [get_cells u_in_fifo.memory*]` | the floorplan's second step stopped on the SDC that the first wrote: `[ERROR STA-0562] get_clocks -to is not a known keyword or flag` at `2_1_floorplan.sdc` line 1130 | The flop swap destroys the cells that the bound names, so the written SDC had an empty `-from`. The frame buffer now registers each word leaving the line FIFO, and the bound by cells is gone (0be8851). |
| 2 | as 1, with the word register | start at 64% utilization; baseline run 1 stopped after the tree (`runs/parser-baseline.md`) | scan ports moved to clk_line's budget, descriptor output delays no longer name `desc_ready`, die 87 um (b608223) |
| 3 | 87 um die | the frozen start, 62% utilization | |

Synthesis does not depend on the periods (ABC is given none), and the
second and third attempts gave the same 27,808 cells. The first attempt,
without the word register, had 27,759 cells and 6,052 flops.

## Not checked

Signoff's `--early` checks were not run on the start. Its crossings check
was run on the baseline's final netlist and passes
(`runs/parser-baseline.md`).
