[files]
synth = "build/parser/results/asap7/parser/start/1_2_yosys.v"
odb = "build/parser/results/asap7/parser/tool/route_stage/result.odb"

[[allow]]
what = "latch"
names = ["lulua_*_lockup*"]
reason = "lockup latches (DLLx1, DHLx1) that the scan tool adds where a chain changes clock or edge; the tool names them <prefix><chain>_lockup<n>"

[[mode]]
name = "func"
sdc = ["tests/cases/parser/sdc/parser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["tests/cases/parser/sdc/parser_shift.sdc"]
