include = ["signoff/parser.limits.toml", "signoff/parser-$variant.toml"]
name = "parser-$variant"
design = "tests/cases/parser/design.json"

[vars]
variant = "baseline"

[[allow]]
what = "constant_output"
names = ["desc_l4_offset[0]"]
reason = "the L4 offset is 14 + 4 x tags + 4 x header words, always even, so its low bit is tied low"
