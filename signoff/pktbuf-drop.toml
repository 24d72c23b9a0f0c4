include = ["signoff/pktbuf-drop.limits.toml", "signoff/pktbuf-drop-$variant.toml"]
name = "pktbuf-drop-$variant"
design = "tests/cases/pktbuf_drop/design.json"

[vars]
variant = "baseline"
