include = ["signoff/parser.limits.toml", "signoff/parser-$variant.toml"]
name = "parser-$variant"
design = "tests/cases/parser/design.json"

[vars]
variant = "baseline"
