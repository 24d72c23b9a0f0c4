include = ["signoff/pktbuf.limits.toml", "signoff/pktbuf-$variant.toml"]
name = "pktbuf-$variant"
design = "tests/cases/pktbuf/design.json"

[vars]
variant = "baseline"

[[mode]]
name = "func"
sdc = ["tests/cases/pktbuf/sdc/pktbuf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["tests/cases/pktbuf/sdc/pktbuf_shift.sdc"]
