# pktbuf drop start

The drop's start is the stock flow up to the stitching point, as for
start 5: synthesis, floorplan and global placement without IOs, from the
drop's RTL (`doc/pktbuf_drop.rst`) with start 5's constraints, pins, macro
placement and settings.

    make pktbuf_drop-start PKTBUF_DROP_CORES=4
    build/pktbuf_drop/results/asap7/pktbuf_drop/start/3_1_place_gp_skip_io.odb   (with 2_floorplan.sdc)

Built from the files of commit a06a46e, whose manifest
`runs/pktbuf-drop-freeze.sha256` the target checked first (45 files), on 4
threads while two other full-size flows used 8 threads each on the
15-core machine. The
database's SHA-256 is 72c34475....

## Figures

| Figure | Drop | Start 5 | Where read |
|---|---|---|---|
| cells after synthesis | 57,928, of which 12 SRAMs | 57,463 | `synth_stat.txt` |
| cell area after synthesis | 10,861 um2 (SRAMs 4,128) | 10,797 um2 | `synth_stat.txt` |
| scan flops | 7,332: 7,188 SDFHx1_ASAP7_75t_L, 144 SDFLx1_ASAP7_75t_L | 7,218: 7,074 and 144 | `2_1_floorplan.log` (FLW-0903), odb |
| design area after macro placement, SRAMs included | 11,482 um2 | 11,409 um2 | `2_2_floorplan_macro.log` |
| standard-cell area in the start database, taps and end caps included | 7,370 um2 | 7,297 um2 | odb, sum of master areas |
| utilization (cells, taps and SRAMs over the core) | 63% (global placement 66.1%) | 63% (65.4%) | `3_1_place_gp_skip_io.log` |
| rows, taps, end caps | 1,533 rows (501 before cutting), 407 taps, 1,002 end caps | the same | `2_1_floorplan.log`, `2_3_floorplan_tapcell.log` |
| synchronizer flops (`*u_sync*.stage*`, `*u_sync*.q*`) | 182 | 182 | odb |
| run time | synthesis 160 s, floorplan 138 s, global placement without IOs 40 s | 250 s, 197 s, 75 s on 8 threads | `build/pktbuf_drop/stamps/start-*.json` |

The start 5 column is from the start database that `make pktbuf-start`
rebuilds, byte for byte start 5's (SHA-256 09e4f8ea...), read the same way.

## Scan in the start database

As in start 5: SE of all 7,332 scan flops on `scan_en`, every SI pin
unconnected, `scan_in[0..7]` without load, each `scan_out[i]` driven by a
BUFx2 (`_106941_` to `_106948_`) from its own TIELO, the scan and test ports
on the die edge from `tests/cases/pktbuf/flow/pins.tcl`, and the three clock
muxes `u_clock_mux_in.u_mux`, `u_clock_mux_core.u_mux` and
`u_clock_mux_eg.u_mux` (AO22x1_ASAP7_75t_R). The SRAMs keep start 5's
instance names, so `tests/cases/pktbuf/flow/macros.tcl` placed each of them
at its start 5 site.

## Reduced start

`make pktbuf_drop_reduced-start REDUCED_CORES=4` synthesized and placed the
reduced drop with the parameters of `tests/cases/pktbuf_drop/params_reduced.txt`
(start 5's): 1,517 flops swapped to scan flops (FLW-0903), and a design
area of 1,870 um2 at 41% utilization after global placement, which gave
35.3% (GPL-0019).
Synthesis took 35 s, the floorplan 52 s and global placement without IOs
17 s.

## Crossings

Signoff's crossings check on the start's netlist and database (a local
configuration naming `1_2_yosys.v` and `3_1_place_gp_skip_io.odb` with
`signoff/pktbuf-drop.limits.toml`) first failed on three unlisted
crossings: the drop's synthesis merged the top Gray bit of three ingress
pointers with the binary bit under the binary name, where start 5's merged
one under `g_ingress[2].u_fifo.read_binary[3]`. With those three names in
the limits it passes 6 of its 7 items. The seventh, the entry for the paths
from the last scan flop of each chain to `scan_out`, matches no path before
stitching, and fails in the same way on start 5's start database.

## Not checked

Timing, electrical and routing checks are not run on a start. The flop
counts of `doc/pktbuf_drop.rst` compare this start's `1_2_yosys.v` with
start 5's.
