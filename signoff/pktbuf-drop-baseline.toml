[files]
synth = "build/pktbuf_drop/results/asap7/pktbuf_drop/start/1_2_yosys.v"
odb = "build/pktbuf_drop/results/asap7/pktbuf_drop/baseline/6_final.odb"
gds = "build/pktbuf_drop/results/asap7/pktbuf_drop/baseline/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/pktbuf/sdc/pktbuf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["tests/cases/pktbuf/sdc/pktbuf_shift.sdc"]
