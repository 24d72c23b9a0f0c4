LULUA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LULUA_FLOW := $(LULUA_ROOT)/flow
PYTHON ?= python3
STAGE = $(PYTHON) $(LULUA_FLOW)/stage.py

# The platform assigns DONT_USE_CELLS outright, so the barred flops go on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

STITCH_COMMAND ?=
CTS_COMMAND ?=
# the block configuration that the tool's stages read; a block's tool targets set their own
TOOL_CONFIG ?= tests/cases/pktbuf/scan.toml
TOOL_INPUTS ?= $(shell find lulua_scan $(TOOL_CONFIG) -type f \( -name '*.py' -o -name '*.tcl' -o -name '*.toml' \) 2>/dev/null | sort)

# Each of the tool's flow stages is redone only when a file that it runs
# changes, so that work on a later stage keeps the hours of flow before it.
# The place and cts stages import none of these.
TOOL_LATER_FILES = $(addprefix lulua_scan/,route.py check.py measure.py shiftsim.py \
  tcl/route_eco.tcl tcl/route_extract.tcl tcl/route_timing.tcl tcl/routes.py)
TOOL_CTS_INPUTS = $(filter-out $(TOOL_LATER_FILES),$(TOOL_INPUTS))
TOOL_PLACE_INPUTS = $(filter-out lulua_scan/cts.py lulua_scan/tcl/clock_arrival.tcl,$(TOOL_CTS_INPUTS))

# The tool's own cells are held dont-touch through global placement, whose
# remove_buffers would take out its synchronizer entry buffers. The baseline
# has no such cells, so it runs without the hooks and keeps its settings.
TOOL_ORFS_SETTINGS = PRE_GLOBAL_PLACE_TCL=$(LULUA_FLOW)/hooks/protect.tcl \
  POST_GLOBAL_PLACE_TCL=$(LULUA_FLOW)/hooks/protect_off.tcl

# A block's constraints for the crossings that only the tool's chains make
# ($(1)_TOOL_SDC) are read by the tool's flow on top of its own: appended to
# the floorplan SDC that placement loads, and read again after the tree.
# ORFS for one variant; $(1) block, $(2) variant
variant_orfs = $($(1)_ORFS) FLOW_VARIANT=$(2) \
  $(if $(filter tool,$(2)),$(TOOL_ORFS_SETTINGS) LULUA_EXTRA_SDC=$(abspath $($(1)_TOOL_SDC)))

# ORFS settings of a variant, for the stage digests
define orfs_vars
	$(call variant_orfs,$(1),$(2)) vars >/dev/null
endef

define cts_stock
	$(STAGE) --stamp $($(1)_STAMPS)/$(2)-cts.json --vars $($(1)_VARS)/$(2)/vars.sh --vars-stage cts \
	  --input $($(1)_STAMPS)/$(2)-place.json --input $(LULUA_FLOW)/hooks/post_cts.tcl $(addprefix --input ,$($(1)_SDC)) \
	  --output $($(1)_RESULTS)/$(2)/4_cts.odb \
	  -- $(call variant_orfs,$(1),$(2)) do-4_1_cts do-4_cts
endef

# the tool's cts stage runs between the tree and the stock repair
define cts_tool
	$(STAGE) --stamp $($(1)_STAMPS)/$(2)-cts.json --vars $($(1)_VARS)/$(2)/vars.sh --vars-stage cts \
	  --input $($(1)_STAMPS)/$(2)-place.json --input $(LULUA_FLOW)/hooks/post_cts.tcl $(addprefix --input ,$($(1)_SDC)) \
	  --input $(LULUA_FLOW)/cts_resume.tcl --value "$(3)" $(addprefix --input ,$(TOOL_CTS_INPUTS)) \
	  --output $($(1)_RESULTS)/$(2)/4_cts.odb \
	  -- sh -c '$(call variant_orfs,$(1),$(2)) LULUA_CTS_STOP=1 do-4_1_cts && \
	     rm -rf $($(1)_RESULTS)/$(2)/cts_stage && \
	     $(3) --db $($(1)_RESULTS)/$(2)/4_1_cts_tree.odb --out $($(1)_RESULTS)/$(2)/cts_stage && \
	     cp $($(1)_RESULTS)/$(2)/cts_stage/result.odb $($(1)_RESULTS)/$(2)/4_1_cts_tool.odb && \
	     $(call variant_orfs,$(1),$(2)) run RUN_SCRIPT=$(LULUA_FLOW)/cts_resume.tcl RUN_LOG_NAME_STEM=4_1_cts_resume && \
	     $(call variant_orfs,$(1),$(2)) do-4_cts'
endef

# stock steps after stitching; $(1) block, $(2) variant, $(3) cts command
define finish_steps
$(call orfs_vars,$(1),$(2))
	$(STAGE) --stamp $($(1)_STAMPS)/$(2)-place.json --vars $($(1)_VARS)/$(2)/vars.sh --vars-stage place \
	  --input $($(1)_STAMPS)/$(2)-stitch.json \
	  --input $(LULUA_FLOW)/hooks/place.tcl --input $(LULUA_FLOW)/hooks/sync.tcl \
	  $(if $(filter tool,$(2)),--input $(LULUA_FLOW)/hooks/protect.tcl --input $(LULUA_FLOW)/hooks/protect_off.tcl) \
	  --output $($(1)_RESULTS)/$(2)/3_place.odb \
	  -- $(call variant_orfs,$(1),$(2)) do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	     do-3_5_place_dp do-3_place do-3_place.sdc
$(if $(strip $(3)),$(call cts_tool,$(1),$(2),$(3)),$(call cts_stock,$(1),$(2)))
	$(STAGE) --stamp $($(1)_STAMPS)/$(2)-route.json --vars $($(1)_VARS)/$(2)/vars.sh --vars-stage route \
	  --input $($(1)_STAMPS)/$(2)-cts.json --input $(LULUA_FLOW)/hooks/global_route.tcl \
	  --output $($(1)_RESULTS)/$(2)/5_route.odb \
	  -- $(call variant_orfs,$(1),$(2)) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(STAGE) --stamp $($(1)_STAMPS)/$(2)-final.json --vars $($(1)_VARS)/$(2)/vars.sh --vars-stage final \
	  --input $($(1)_STAMPS)/$(2)-route.json \
	  --output $($(1)_RESULTS)/$(2)/6_final.odb --output $($(1)_RESULTS)/$(2)/6_final.gds \
	  -- $(call variant_orfs,$(1),$(2)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@echo "$(1) $(2): $($(1)_RESULTS)/$(2)/6_final.odb"

endef

# $(1) block, $(2) ORFS config, $(3) build folder, $(4) cores, $(5) nickname,
# $(6) RTL, $(7) SDC, $(8) floorplan data, $(9) freeze manifest (empty: not checked)
define flow_block

$(1)_BUILD := $(abspath $(3))
$(1)_STAMPS := $$($(1)_BUILD)/stamps
$(1)_VARS := $$($(1)_BUILD)/objects/asap7/$(strip $(5))
$(1)_SDC := $(7)
$(1)_RESULTS = $$($(1)_BUILD)/results/asap7/$(strip $(5))
$(1)_START := $$($(1)_BUILD)/results/asap7/$(strip $(5))/start/3_1_place_gp_skip_io.odb
$(1)_ORFS = $$(MAKE) --no-print-directory -C $$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(2)) WORK_HOME=$$($(1)_BUILD) NUM_CORES=$(strip $(4)) \
  LULUA_FLOW_DIR=$$(LULUA_FLOW) DONT_USE_CELLS="$$(FLOW_DONT_USE)"

.PHONY: $(1)-check-freeze
$(1)-check-freeze:
ifneq ($(9),)
	$$(PYTHON) $$(LULUA_FLOW)/freeze.py check $(9)
else
	@true
endif

.PHONY: $(1)-lib
$(1)-lib: $(1)-check-freeze
	$$(STAGE) --stamp $$($(1)_STAMPS)/lib.json --input $$(LULUA_FLOW)/scan_liberty.py \
	  -- $$(PYTHON) $$(LULUA_FLOW)/scan_liberty.py $$(FLOW_HOME)/platforms/asap7/lib/NLDM $$($(1)_BUILD)/lib

# start: synthesis to global placement without IOs, the stitching point
.PHONY: $(1)-start
$(1)-start: $(1)-lib
	$$(call orfs_vars,$(1),start)
	$$(STAGE) --stamp $$($(1)_STAMPS)/start-synth.json --vars $$($(1)_VARS)/start/vars.sh --vars-stage synth \
	  --input $$($(1)_STAMPS)/lib.json $$(addprefix --input ,$(6) $(7)) \
	  --output $$($(1)_RESULTS)/start/1_synth.odb \
	  -- $$($(1)_ORFS) FLOW_VARIANT=start do-yosys-canonicalize do-yosys do-1_synth
	$$(STAGE) --stamp $$($(1)_STAMPS)/start-floorplan.json --vars $$($(1)_VARS)/start/vars.sh --vars-stage floorplan \
	  --input $$($(1)_STAMPS)/start-synth.json --input $$(LULUA_FLOW)/hooks/floorplan.tcl $$(addprefix --input ,$(8)) \
	  --output $$($(1)_RESULTS)/start/2_floorplan.odb \
	  -- $$($(1)_ORFS) FLOW_VARIANT=start do-2_1_floorplan do-2_2_floorplan_macro \
	     do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$$(STAGE) --stamp $$($(1)_STAMPS)/start-gp_skip_io.json --vars $$($(1)_VARS)/start/vars.sh --vars-stage place \
	  --input $$($(1)_STAMPS)/start-floorplan.json \
	  --output $$($(1)_START) \
	  -- $$($(1)_ORFS) FLOW_VARIANT=start do-3_1_place_gp_skip_io
	@echo "$(1) start: $$($(1)_START)"

# baseline: the stock stitcher on the start, then every stock step
.PHONY: $(1)-baseline
$(1)-baseline: $$(if $$(START_DONE),,$(1)-start)
	$$(call orfs_vars,$(1),baseline)
	$$(STAGE) --stamp $$($(1)_STAMPS)/baseline-stitch.json --vars $$($(1)_VARS)/baseline/vars.sh --vars-stage place \
	  --input $$($(1)_STAMPS)/start-gp_skip_io.json --input $$(LULUA_FLOW)/stitch_baseline.tcl \
	  --output $$($(1)_RESULTS)/baseline/3_1_place_gp_skip_io.odb \
	  -- sh -c '$$(LULUA_FLOW)/seed_variant.sh $$($(1)_RESULTS) baseline && \
	     $$($(1)_ORFS) FLOW_VARIANT=baseline run RUN_SCRIPT=$$(LULUA_FLOW)/stitch_baseline.tcl \
	       RUN_LOG_NAME_STEM=3_1_stitch LULUA_START_ODB=$$($(1)_START)'
	$$(call finish_steps,$(1),baseline,)

# tool: the stitching command on the start, then the same stock steps
.PHONY: $(1)-tool
$(1)-tool: $$(if $$(START_DONE),,$(1)-start)
ifeq ($$(strip $$(STITCH_COMMAND)),)
	$$(error $(1)-tool needs STITCH_COMMAND, for example STITCH_COMMAND="lulua-scan place --config tests/cases/pktbuf/scan.toml")
endif
	$$(call orfs_vars,$(1),tool)
	$$(STAGE) --stamp $$($(1)_STAMPS)/tool-stitch.json --vars $$($(1)_VARS)/tool/vars.sh --vars-stage place \
	  --input $$($(1)_STAMPS)/start-gp_skip_io.json --value "$$(STITCH_COMMAND)" \
	  $$(addprefix --input ,$$(TOOL_PLACE_INPUTS)) \
	  --output $$($(1)_RESULTS)/tool/3_1_place_gp_skip_io.odb \
	  -- sh -c '$$(LULUA_FLOW)/seed_variant.sh $$($(1)_RESULTS) tool && \
	     $$(if $$($(1)_TOOL_SDC),cat $$($(1)_TOOL_SDC) >> $$($(1)_RESULTS)/tool/2_floorplan.sdc &&) \
	     rm -rf $$($(1)_RESULTS)/tool/place_stage && \
	     $$(STITCH_COMMAND) --db $$($(1)_START) --out $$($(1)_RESULTS)/tool/place_stage && \
	     cp $$($(1)_RESULTS)/tool/place_stage/result.odb $$($(1)_RESULTS)/tool/3_1_place_gp_skip_io.odb'
	$$(call finish_steps,$(1),tool,$$(CTS_COMMAND))

endef

PKTBUF_DIR = tests/cases/pktbuf
PKTBUF_RTL = $(shell cat $(PKTBUF_DIR)/rtl_files.txt 2>/dev/null)
PKTBUF_SDC = $(addprefix $(PKTBUF_DIR)/sdc/pktbuf_,flow.sdc func.sdc scan_crossings.sdc)
pktbuf_TOOL_SDC = $(PKTBUF_DIR)/sdc/pktbuf_scan_crossings.sdc
pktbuf_reduced_TOOL_SDC = $(PKTBUF_DIR)/sdc/pktbuf_scan_crossings.sdc

$(eval $(call flow_block,pktbuf,$(PKTBUF_DIR)/flow/config.mk,build/pktbuf,8,pktbuf,\
  $(PKTBUF_RTL),$(PKTBUF_SDC),$(PKTBUF_DIR)/flow/pins.tcl $(PKTBUF_DIR)/flow/macros.tcl,runs/pktbuf-freeze.sha256))
REDUCED_CORES ?= 4
$(eval $(call flow_block,pktbuf_reduced,$(PKTBUF_DIR)/flow/config_reduced.mk,build/pktbuf_reduced,$(REDUCED_CORES),\
  pktbuf_reduced,$(PKTBUF_RTL) $(PKTBUF_DIR)/params_reduced.txt,$(PKTBUF_SDC),$(PKTBUF_DIR)/flow/pins.tcl $(PKTBUF_DIR)/flow/macros.tcl,))

# any other configuration, for trials
ifdef TRIAL_CONFIG
TRIAL_CORES ?= 4
$(eval $(call flow_block,trial,$(TRIAL_CONFIG),$(TRIAL_BUILD),$(TRIAL_CORES),$(TRIAL_NICKNAME),$(TRIAL_RTL),$(TRIAL_SDC),$(TRIAL_FLOORPLAN),))
endif

PARSER_DIR = tests/cases/parser
PARSER_RTL = $(shell cat $(PARSER_DIR)/rtl_files.txt 2>/dev/null)
PARSER_SDC = $(addprefix $(PARSER_DIR)/sdc/parser_,flow.sdc func.sdc)
PARSER_CORES ?= 8

$(eval $(call flow_block,parser,$(PARSER_DIR)/flow/config.mk,build/parser,$(PARSER_CORES),parser,\
  $(PARSER_RTL),$(PARSER_SDC),$(PARSER_DIR)/flow/pins.tcl,runs/parser-freeze.sha256))
$(eval $(call flow_block,parser_reduced,$(PARSER_DIR)/flow/config_reduced.mk,build/parser_reduced,$(REDUCED_CORES),\
  parser_reduced,$(PARSER_RTL) $(PARSER_DIR)/params_reduced.txt,$(PARSER_SDC),$(PARSER_DIR)/flow/pins.tcl,))
parser-tool parser_reduced-tool: TOOL_CONFIG = $(PARSER_DIR)/scan.toml

# frozen sources and settings of the full-size block
PKTBUF_FROZEN = $(PKTBUF_DIR)/rtl $(PKTBUF_DIR)/rtl_files.txt $(PKTBUF_DIR)/sdc $(PKTBUF_DIR)/flow flow

.PHONY: pktbuf-freeze
pktbuf-freeze:
	$(PYTHON) $(LULUA_FLOW)/freeze.py write runs/pktbuf-freeze.sha256 $(PKTBUF_FROZEN)

# the packet buffer's shared modules are frozen with the parser too
PARSER_FROZEN = $(PARSER_DIR)/rtl $(filter-out $(PARSER_DIR)/rtl/%,$(PARSER_RTL)) $(PARSER_DIR)/rtl_files.txt \
  $(PARSER_DIR)/sdc $(PARSER_DIR)/flow flow

.PHONY: parser-freeze
parser-freeze:
	$(PYTHON) $(LULUA_FLOW)/freeze.py write runs/parser-freeze.sha256 $(PARSER_FROZEN)

SIGNOFF_ONLY ?= timing,routing

# figures of a finished database: sign-off timing and routing, chains, scan
# hold, a placement picture; $(1) block, whose files are named after it under
# tests/cases/$(1) and signoff, $(2) sign-off variant, $(3) sign-off folder,
# $(4) measure arguments, $(5) functional SDC beyond the block's, $(6) database
define report_steps
.PHONY: $(1)-report-$(2)
$(1)-report-$(2):
	rm -rf $(3)
	signoff run signoff/$(1).toml -D variant=$(2) --only $$(SIGNOFF_ONLY) --out $(3) | tee $(3).log
	$$($(1)_ORFS) FLOW_VARIANT=baseline run RUN_SCRIPT=$$(LULUA_FLOW)/scan_report.tcl RUN_LOG_NAME_STEM=scan_report_$(2) \
	  SCAN_REPORT_ODB=$(6) SCAN_REPORT_SDC=$$(abspath tests/cases/$(1)/sdc/$(1)_shift.sdc) \
	  SCAN_REPORT_SIGNOFF=$$(abspath $(3))
	$$($(1)_ORFS) FLOW_VARIANT=baseline run RUN_SCRIPT=$$(LULUA_FLOW)/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(2) \
	  CLOCK_REPORT_ODB=$(6) CLOCK_REPORT_SIGNOFF=$$(abspath $(3)) \
	  CLOCK_REPORT_SDC="$$(abspath tests/cases/$(1)/sdc/$(1)_func.sdc) $(5)"
	openroad -python -exit $$(LULUA_FLOW)/placement_png.py $(6) $$($(1)_BUILD)/$(2).png 400
	lulua-scan measure --config tests/cases/$(1)/scan.toml --db $(6) \
	  $(4) --json $$($(1)_BUILD)/measure-$(2).json
endef

PKTBUF_CROSSINGS = $(abspath $(PKTBUF_DIR)/sdc/pktbuf_scan_crossings.sdc)
$(eval $(call report_steps,pktbuf,baseline,build/signoff-base,,,$(pktbuf_RESULTS)/baseline/6_final.odb))
$(eval $(call report_steps,pktbuf,tool,build/signoff-tool,--scandef $(pktbuf_RESULTS)/tool/cts_stage/scan.def,\
  $(PKTBUF_CROSSINGS),$(pktbuf_RESULTS)/tool/6_final.odb))
$(eval $(call report_steps,pktbuf,tool-route,build/signoff-tool-route,\
  --scandef $(pktbuf_RESULTS)/tool/route_stage/scan.def,$(PKTBUF_CROSSINGS),$(pktbuf_RESULTS)/tool/route_stage/result.odb))
$(eval $(call report_steps,pktbuf,reference,build/signoff-reference,,,$(pktbuf_RESULTS)/baseline/noedit_stage/result.odb))
$(eval $(call report_steps,parser,baseline,build/parser-signoff-base,,,$(parser_RESULTS)/baseline/6_final.odb))

# the tool's flow with its place and cts stages
PKTBUF_STITCH ?= lulua-scan place --config $(PKTBUF_DIR)/scan.toml
PKTBUF_CTS ?= lulua-scan cts --config $(PKTBUF_DIR)/scan.toml --scandef $(pktbuf_RESULTS)/tool/place_stage/scan.def
.PHONY: pktbuf-tool-flow
pktbuf-tool-flow:
	$(MAKE) --no-print-directory pktbuf-tool STITCH_COMMAND="$(PKTBUF_STITCH)" CTS_COMMAND="$(PKTBUF_CTS)"

# The route stage on the tool's routed database, and the no-edit reruns:
# on the baseline's database, the reference of the bars, and on the tool's,
# which isolates the route stage.
PKTBUF_TOOL = $(pktbuf_RESULTS)/tool
PKTBUF_BASE = $(pktbuf_RESULTS)/baseline
PKTBUF_CONFIG = $(PKTBUF_DIR)/scan.toml
.PHONY: pktbuf-route pktbuf-noedit pktbuf-noedit-baseline pktbuf-noedit-tool
pktbuf-noedit: pktbuf-noedit-baseline pktbuf-noedit-tool

pktbuf-route:
	$(STAGE) --stamp $(pktbuf_STAMPS)/tool-route-stage.json --input $(pktbuf_STAMPS)/tool-final.json \
	  $(addprefix --input ,$(TOOL_INPUTS)) --output $(PKTBUF_TOOL)/route_stage/result.odb \
	  -- sh -c 'rm -rf $(PKTBUF_TOOL)/route_stage && lulua-scan route --config $(PKTBUF_CONFIG) \
	     --db $(PKTBUF_TOOL)/6_final.odb --scandef $(PKTBUF_TOOL)/cts_stage/scan.def --out $(PKTBUF_TOOL)/route_stage'

pktbuf-noedit-baseline:
	$(STAGE) --stamp $(pktbuf_STAMPS)/baseline-noedit.json --input $(pktbuf_STAMPS)/baseline-final.json \
	  $(addprefix --input ,$(TOOL_INPUTS)) --output $(PKTBUF_BASE)/noedit_stage/result.odb \
	  -- sh -c 'rm -rf $(PKTBUF_BASE)/noedit_stage && lulua-scan route --no-edit --config $(PKTBUF_CONFIG) \
	     --db $(PKTBUF_BASE)/6_final.odb --out $(PKTBUF_BASE)/noedit_stage'

pktbuf-noedit-tool:
	$(STAGE) --stamp $(pktbuf_STAMPS)/tool-noedit.json --input $(pktbuf_STAMPS)/tool-final.json \
	  $(addprefix --input ,$(TOOL_INPUTS)) --output $(PKTBUF_TOOL)/noedit_stage/result.odb \
	  -- sh -c 'rm -rf $(PKTBUF_TOOL)/noedit_stage && lulua-scan route --no-edit --config $(PKTBUF_CONFIG) \
	     --db $(PKTBUF_TOOL)/6_final.odb --scandef $(PKTBUF_TOOL)/cts_stage/scan.def --out $(PKTBUF_TOOL)/noedit_stage'

# Checks of the route stage's result: check, check --structure against the
# stage's input netlist, shiftsim in its default mode and over the whole
# netlist (about an hour a load at full size).
PKTBUF_ROUTED = $(PKTBUF_TOOL)/route_stage
.PHONY: pktbuf-checks-tool pktbuf-shiftsim-full
pktbuf-checks-tool:
	$(STAGE) --stamp $(pktbuf_STAMPS)/tool-checks.json --input $(pktbuf_STAMPS)/tool-route-stage.json \
	  $(addprefix --input ,$(TOOL_INPUTS)) --output $(pktbuf_BUILD)/checks/shiftsim.log \
	  -- sh -c 'rm -rf $(pktbuf_BUILD)/checks && mkdir -p $(pktbuf_BUILD)/checks && \
	     lulua-scan check --config $(PKTBUF_CONFIG) --netlist $(PKTBUF_ROUTED)/result.v \
	       --scandef $(PKTBUF_ROUTED)/scan.def --json $(pktbuf_BUILD)/checks/check.json && \
	     lulua-scan check --structure --config $(PKTBUF_CONFIG) --netlist $(PKTBUF_ROUTED)/result.v \
	       --base $(PKTBUF_TOOL)/6_final.v --json $(pktbuf_BUILD)/checks/structure.json && \
	     lulua-scan shiftsim --config $(PKTBUF_CONFIG) --netlist $(PKTBUF_ROUTED)/result.v \
	       --scandef $(PKTBUF_ROUTED)/scan.def --out $(pktbuf_BUILD)/checks/shiftsim \
	       > $(pktbuf_BUILD)/checks/shiftsim.log'

pktbuf-shiftsim-full:
	$(STAGE) --stamp $(pktbuf_STAMPS)/tool-shiftsim-full.json --input $(pktbuf_STAMPS)/tool-route-stage.json \
	  $(addprefix --input ,$(TOOL_INPUTS)) --output $(pktbuf_BUILD)/shiftsim-full.log \
	  -- sh -c 'rm -rf $(pktbuf_BUILD)/shiftsim-full && \
	     lulua-scan shiftsim --full --config $(PKTBUF_CONFIG) --netlist $(PKTBUF_ROUTED)/result.v \
	       --scandef $(PKTBUF_ROUTED)/scan.def --out $(pktbuf_BUILD)/shiftsim-full \
	       > $(pktbuf_BUILD)/shiftsim-full.log'

# A report once for each database and set of sign-off checks; $(1) report
# name, $(2) stamp of the database's stage
PKTBUF_RELEASE_SIGNOFF ?= timing,routing,placement,structure,crossings,equiv
define stamped_report
	$(STAGE) --stamp $(pktbuf_STAMPS)/report-$(1).json --input $(pktbuf_STAMPS)/$(2).json \
	  --value "$(PKTBUF_RELEASE_SIGNOFF)" $(addprefix --input ,$(wildcard signoff/pktbuf*.toml) $(TOOL_INPUTS)) \
	  --output $(pktbuf_BUILD)/measure-$(1).json \
	  -- $(MAKE) --no-print-directory pktbuf-report-$(1) SIGNOFF_ONLY=$(PKTBUF_RELEASE_SIGNOFF)
endef

# Every full-size result from committed files. The baseline's branch and the
# tool's branch run side by side as shell jobs (a -j would reach the flow's
# own make); each stage is stamped, so a stopped run resumes where it was.
# The branches must not make the start again: both would rewrite its
# variable dump at once, and a half-written dump reads as a changed stage.
.PHONY: pktbuf-all pktbuf-all-baseline pktbuf-all-tool
pktbuf-all:
	$(MAKE) --no-print-directory pktbuf-start
	mkdir -p $(pktbuf_BUILD)/all
	$(MAKE) --no-print-directory pktbuf-all-baseline START_DONE=1 > $(pktbuf_BUILD)/all/baseline.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory pktbuf-all-tool START_DONE=1 > $(pktbuf_BUILD)/all/tool.log 2>&1; tool=$$?; \
	wait $$base; base=$$?; \
	echo "pktbuf-all: baseline branch exit $$base, tool branch exit $$tool"; \
	[ $$base -eq 0 ] && [ $$tool -eq 0 ]
	$(PYTHON) $(LULUA_FLOW)/bars.py --build $(pktbuf_BUILD) --out $(pktbuf_BUILD)/bars.md
	@echo "pktbuf-all: bar table in $(pktbuf_BUILD)/bars.md"

pktbuf-all-baseline: pktbuf-baseline
	$(MAKE) --no-print-directory pktbuf-noedit-baseline
	$(call stamped_report,baseline,baseline-final)
	$(call stamped_report,reference,baseline-noedit)

pktbuf-all-tool:
	$(MAKE) --no-print-directory pktbuf-tool-flow
	$(MAKE) --no-print-directory pktbuf-route
	$(MAKE) --no-print-directory pktbuf-shiftsim-full > $(pktbuf_BUILD)/all/shiftsim-full-make.log 2>&1 & full=$$!; \
	$(MAKE) --no-print-directory pktbuf-noedit-tool && \
	$(MAKE) --no-print-directory pktbuf-checks-tool && \
	$(MAKE) --no-print-directory pktbuf-report-stamped-tool-route; done=$$?; \
	wait $$full; full=$$?; cat $(pktbuf_BUILD)/all/shiftsim-full-make.log; \
	[ $$done -eq 0 ] && [ $$full -eq 0 ]

.PHONY: pktbuf-report-stamped-tool-route
pktbuf-report-stamped-tool-route:
	$(call stamped_report,tool-route,tool-route-stage)
