[files]
synth = "build/pktbuf_drop/results/asap7/pktbuf_drop/start/1_2_yosys.v"
odb = "build/pktbuf_drop/results/asap7/pktbuf_drop/baseline/noedit_stage/result.odb"

[[mode]]
name = "func"
sdc = ["tests/cases/pktbuf/sdc/pktbuf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["tests/cases/pktbuf/sdc/pktbuf_shift.sdc"]
