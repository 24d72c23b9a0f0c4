[files]
synth = "build/pktbuf_drop/results/asap7/pktbuf_drop/start/1_2_yosys.v"
odb = "build/pktbuf_drop/results/asap7/pktbuf_drop/tool/6_final.odb"
gds = "build/pktbuf_drop/results/asap7/pktbuf_drop/tool/6_final.gds"

[[allow]]
what = "latch"
names = ["lulua_*_lockup*"]
reason = "lockup latches (DLLx1, DHLx1) that the scan tool adds where a chain changes clock or edge; the tool names them <prefix><chain>_lockup<n>"

[[mode]]
name = "func"
sdc = ["tests/cases/pktbuf/sdc/pktbuf_func.sdc", "tests/cases/pktbuf/sdc/pktbuf_scan_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["tests/cases/pktbuf/sdc/pktbuf_shift.sdc"]
