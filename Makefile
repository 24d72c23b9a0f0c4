PYTHON ?= python3
LULUA ?= lulua-scan
# the block whose reduced configuration CI runs
CI_BLOCK ?= pktbuf
SCAN_CONFIG = tests/cases/$(CI_BLOCK)/scan.toml
CI_BUILD ?= build/ci
CI_CORES ?= 10
REDUCED = build/$(CI_BLOCK)_reduced/results/asap7/$(CI_BLOCK)_reduced
ROUTE_STAGE = $(CI_BUILD)/route

.PHONY: test ci ci-start ci-tool ci-faults ci-checks ci-route ci-route-stage ci-route-checks ci-drop

test:
	$(PYTHON) -m pytest -q tests/unit

# reduced packet buffer end to end: the unit tests beside the flow, the
# planted bugs beside the flow after its start, the checks of the flow's
# result beside the route stage. They run as shell jobs, not make jobs,
# because a -j given to make reaches the flow's own make, whose do- targets
# must run in order.
ci:
	mkdir -p $(CI_BUILD)
	$(MAKE) --no-print-directory test > $(CI_BUILD)/test.log 2>&1 & unit=$$!; \
	flow=1; planted=1; \
	if $(MAKE) --no-print-directory ci-start; then \
	  $(PYTHON) tests/faults/faults.py run --work $(CI_BUILD)/faults > $(CI_BUILD)/faults.log 2>&1 & faults=$$!; \
	  $(MAKE) --no-print-directory ci-tool; flow=$$?; \
	  wait $$faults; planted=$$?; cat $(CI_BUILD)/faults.log; \
	fi; \
	wait $$unit; tests=$$?; cat $(CI_BUILD)/test.log; \
	[ $$flow -eq 0 ] && [ $$planted -eq 0 ] && [ $$tests -eq 0 ]
	$(MAKE) --no-print-directory ci-checks > $(CI_BUILD)/checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory ci-drop > $(CI_BUILD)/drop.log 2>&1 & drop=$$!; \
	$(MAKE) --no-print-directory ci-route; route=$$?; \
	wait $$checks; flow=$$?; cat $(CI_BUILD)/checks.log; \
	wait $$drop; dropped=$$?; cat $(CI_BUILD)/drop.log; \
	[ $$route -eq 0 ] && [ $$flow -eq 0 ] && [ $$dropped -eq 0 ]

ci-start:
	$(MAKE) --no-print-directory $(CI_BLOCK)_reduced-start REDUCED_CORES=$(CI_CORES)
	$(MAKE) --no-print-directory pktbuf_drop_reduced-start REDUCED_CORES=$(CI_CORES)
	mkdir -p $(CI_BUILD)
	echo "read_db $(REDUCED)/start/3_1_place_gp_skip_io.odb; write_verilog $(CI_BUILD)/start.v" > $(CI_BUILD)/start_netlist.tcl
	openroad -no_init -no_splash -exit $(CI_BUILD)/start_netlist.tcl > $(CI_BUILD)/start_netlist.log

ci-tool:
	$(MAKE) --no-print-directory $(CI_BLOCK)_reduced-tool REDUCED_CORES=$(CI_CORES) \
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

# route stage on the flow's result, then its checks side by side
ci-route: ci-route-stage
	$(MAKE) --no-print-directory ci-route-checks

ci-route-stage:
	rm -rf $(ROUTE_STAGE)
	$(LULUA) route --config $(SCAN_CONFIG) --db $(REDUCED)/tool/6_final.odb \
	  --scandef $(REDUCED)/tool/cts_stage/scan.def --out $(ROUTE_STAGE)
	$(PYTHON) -c "import json, sys; \
	  eco = json.load(open(sys.argv[1]))['route']['eco']; \
	  counts = {name: run['violations'] for name, run in eco.items()}; \
	  print('route stage DRC:', ', '.join(f'{name} {count} violations' for name, count in counts.items())); \
	  sys.exit(not counts or any(count != 0 for count in counts.values()))" $(ROUTE_STAGE)/report.json

ci-route-checks:
	$(LULUA) check --config $(SCAN_CONFIG) --netlist $(ROUTE_STAGE)/result.v \
	  --scandef $(ROUTE_STAGE)/scan.def --json $(CI_BUILD)/route_check.json > $(CI_BUILD)/route_check.log 2>&1 & check=$$!; \
	$(LULUA) check --structure --config $(SCAN_CONFIG) --netlist $(ROUTE_STAGE)/result.v \
	  --base $(REDUCED)/tool/6_final.v --json $(CI_BUILD)/route_structure.json > $(CI_BUILD)/route_structure.log 2>&1 & structure=$$!; \
	$(LULUA) measure --config $(SCAN_CONFIG) --db $(ROUTE_STAGE)/result.odb \
	  --scandef $(ROUTE_STAGE)/scan.def --json $(CI_BUILD)/route_measure.json > $(CI_BUILD)/route_measure.log 2>&1 & measure=$$!; \
	$(LULUA) shiftsim --config $(SCAN_CONFIG) --netlist $(ROUTE_STAGE)/result.v \
	  --scandef $(ROUTE_STAGE)/scan.def --out $(CI_BUILD)/route_shiftsim > $(CI_BUILD)/route_shiftsim.log 2>&1; shiftsim=$$?; \
	failed=0; \
	for job in check:$$check structure:$$structure measure:$$measure; do \
	  wait $${job#*:} || failed=1; done; \
	[ $$shiftsim -eq 0 ] || failed=1; \
	for name in check structure measure shiftsim; do echo "== route $$name"; cat $(CI_BUILD)/route_$$name.log; done; \
	exit $$failed

# a netlist drop of the reduced block through the place stage, keeping the
# order of this run's own cts stage, then check on its result; ci-start
# builds the drop's start, which the planted bugs of the drop code use too
DROP_CONFIG = tests/cases/pktbuf_drop/scan.toml
REDUCED_DROP = build/pktbuf_drop_reduced/results/asap7/pktbuf_drop_reduced
ci-drop:
	rm -rf $(CI_BUILD)/drop
	$(LULUA) place --config $(DROP_CONFIG) --db $(REDUCED_DROP)/start/3_1_place_gp_skip_io.odb \
	  --scandef $(REDUCED)/tool/cts_stage/scan.def --earlier-netlist $(CI_BUILD)/start.v --out $(CI_BUILD)/drop
	$(LULUA) check --config $(DROP_CONFIG) --netlist $(CI_BUILD)/drop/result.v \
	  --scandef $(CI_BUILD)/drop/scan.def --json $(CI_BUILD)/drop_check.json
	$(PYTHON) tests/ci_drop.py $(CI_BUILD)/drop/report.json

-include flow/flow.mk
