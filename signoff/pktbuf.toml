include = ["signoff/pktbuf.limits.toml", "signoff/pktbuf-$variant.toml"]
name = "pktbuf-$variant"
design = "tests/cases/pktbuf/design.json"

[vars]
variant = "baseline"
