PYTHON ?= python3

.PHONY: test ci

test:
	$(PYTHON) -m pytest -q tests/unit

ci: test

-include flow/flow.mk
