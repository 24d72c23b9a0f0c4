[files]
synth = "build/parser/results/asap7/parser/start/1_2_yosys.v"
odb = "build/parser/results/asap7/parser/baseline/6_final.odb"
gds = "build/parser/results/asap7/parser/baseline/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/parser/sdc/parser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["tests/cases/parser/sdc/parser_shift.sdc"]
