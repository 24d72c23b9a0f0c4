PYTHON ?= python3
LULUA ?= lulua-scan
SCAN_CONFIG = tests/cases/pktbuf/scan.toml
CI_BUILD = build/ci
CI_CORES ?= 10
REDUCED = build/pktbuf_reduced/results/asap7/pktbuf_reduced

.PHONY: test ci ci-start ci-tool ci-faults ci-checks

test:
	$(PYTHON) -m pytest -q tests/unit

# reduced packet buffer end to end, with the planted bugs beside the flow.
# The two run as shell jobs, not make jobs, because a -j given to make reaches
# the flow's own make, whose do- targets must run in order.
ci: test ci-start
	mkdir -p $(CI_BUILD)
	$(PYTHON) tests/faults/faults.py run --work $(CI_BUILD)/faults > $(CI_BUILD)/faults.log 2>&1 & faults=$$!; \
	$(MAKE) --no-print-directory ci-tool; tool=$$?; \
	wait $$faults; planted=$$?; cat $(CI_BUILD)/faults.log; \
	[ $$tool -eq 0 ] && [ $$planted -eq 0 ]
	$(MAKE) --no-print-directory ci-checks

ci-start:
	$(MAKE) --no-print-directory pktbuf_reduced-start REDUCED_CORES=$(CI_CORES)
	mkdir -p $(CI_BUILD)
	echo "read_db $(REDUCED)/start/3_1_place_gp_skip_io.odb; write_verilog $(CI_BUILD)/start.v" > $(CI_BUILD)/start_netlist.tcl
	openroad -no_init -no_splash -exit $(CI_BUILD)/start_netlist.tcl > $(CI_BUILD)/start_netlist.log

ci-tool:
	$(MAKE) --no-print-directory pktbuf_reduced-tool REDUCED_CORES=$(CI_CORES) \
	  STITCH_COMMAND="$(LULUA) place --config $(SCAN_CONFIG)" \
	  CTS_COMMAND="$(LULUA) cts --config $(SCAN_CONFIG) --scandef $(REDUCED)/tool/place_stage/scan.def"

ci-faults:
	$(PYTHON) tests/faults/faults.py run --work $(CI_BUILD)/faults

ci-checks:
	$(LULUA) check --config $(SCAN_CONFIG) --netlist $(REDUCED)/tool/6_final.v \
	  --scandef $(REDUCED)/tool/cts_stage/scan.def --json $(CI_BUILD)/check.json
	$(LULUA) check --structure --config $(SCAN_CONFIG) --netlist $(REDUCED)/tool/place_stage/result.v \
	  --base $(CI_BUILD)/start.v --json $(CI_BUILD)/structure_place.json
	$(LULUA) measure --config $(SCAN_CONFIG) --db $(REDUCED)/tool/6_final.odb \
	  --scandef $(REDUCED)/tool/cts_stage/scan.def --json $(CI_BUILD)/measure.json
	$(LULUA) shiftsim --config $(SCAN_CONFIG) --netlist $(REDUCED)/tool/6_final.v \
	  --scandef $(REDUCED)/tool/cts_stage/scan.def --out $(CI_BUILD)/shiftsim

-include flow/flow.mk
