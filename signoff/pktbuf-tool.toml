[files]
synth = "build/pktbuf/results/asap7/pktbuf/start/1_2_yosys.v"
odb = "build/pktbuf/results/asap7/pktbuf/tool/6_final.odb"
gds = "build/pktbuf/results/asap7/pktbuf/tool/6_final.gds"

[[allow]]
what = "latch"
names = ["*DLLx*", "*DHLx*"]
reason = "lockup latches join scan chains where they change clock or edge"
