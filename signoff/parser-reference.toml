[files]
synth = "build/parser/results/asap7/parser/start/1_2_yosys.v"
odb = "build/parser/results/asap7/parser/baseline/noedit_stage/result.odb"

[[mode]]
name = "func"
sdc = ["tests/cases/parser/sdc/parser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["tests/cases/parser/sdc/parser_shift.sdc"]
