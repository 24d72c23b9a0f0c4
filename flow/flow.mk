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

# stock steps after stitching; $(1) block, $(2) variant, $(3) cts command.
# Detailed route waits for a slot of flow/route_slot.sh, shared by every flow
# on the machine (ROUTE_SLOTS, 2 unless set), to keep the memory in bounds.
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
	  -- sh -c '$(call variant_orfs,$(1),$(2)) do-5_1_grt && \
	     $(LULUA_FLOW)/route_slot.sh $(call variant_orfs,$(1),$(2)) do-5_2_route && \
	     $(call variant_orfs,$(1),$(2)) do-5_3_fillcell do-5_route do-5_route.sdc'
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
	  $$(addprefix --input ,$$(TOOL_PLACE_INPUTS) $$($(1)_PLACE_INPUTS)) \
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

# frozen sources and settings of the full-size block
PKTBUF_FROZEN = $(PKTBUF_DIR)/rtl $(PKTBUF_DIR)/rtl_files.txt $(PKTBUF_DIR)/sdc $(PKTBUF_DIR)/flow flow

.PHONY: pktbuf-freeze
pktbuf-freeze:
	$(PYTHON) $(LULUA_FLOW)/freeze.py write runs/pktbuf-freeze.sha256 $(PKTBUF_FROZEN)

PARSER_DIR = tests/cases/parser
PARSER_RTL = $(shell cat $(PARSER_DIR)/rtl_files.txt 2>/dev/null)
PARSER_SDC = $(addprefix $(PARSER_DIR)/sdc/parser_,flow.sdc func.sdc)
PARSER_CORES ?= 8

$(eval $(call flow_block,parser,$(PARSER_DIR)/flow/config.mk,build/parser,$(PARSER_CORES),parser,\
  $(PARSER_RTL),$(PARSER_SDC),$(PARSER_DIR)/flow/pins.tcl,runs/parser-freeze.sha256))
$(eval $(call flow_block,parser_reduced,$(PARSER_DIR)/flow/config_reduced.mk,build/parser_reduced,$(REDUCED_CORES),\
  parser_reduced,$(PARSER_RTL) $(PARSER_DIR)/params_reduced.txt,$(PARSER_SDC),$(PARSER_DIR)/flow/pins.tcl,))
parser-tool parser_reduced-tool: TOOL_CONFIG = $(PARSER_DIR)/scan.toml

# the packet buffer's shared modules are frozen with the parser too
PARSER_FROZEN = $(PARSER_DIR)/rtl $(filter-out $(PARSER_DIR)/rtl/%,$(PARSER_RTL)) $(PARSER_DIR)/rtl_files.txt \
  $(PARSER_DIR)/sdc $(PARSER_DIR)/flow flow

.PHONY: parser-freeze
parser-freeze:
	$(PYTHON) $(LULUA_FLOW)/freeze.py write runs/parser-freeze.sha256 $(PARSER_FROZEN)

# The netlist drop: a new revision of the RTL with the constraints, pins,
# macro placement and settings of the packet buffer, full size and reduced.
PKTBUF_DROP_DIR = tests/cases/pktbuf_drop
PKTBUF_DROP_RTL = $(shell cat $(PKTBUF_DROP_DIR)/rtl_files.txt 2>/dev/null)
PKTBUF_DROP_CORES ?= 8
pktbuf_drop_TOOL_SDC = $(PKTBUF_DIR)/sdc/pktbuf_scan_crossings.sdc
pktbuf_drop_reduced_TOOL_SDC = $(PKTBUF_DIR)/sdc/pktbuf_scan_crossings.sdc

$(eval $(call flow_block,pktbuf_drop,$(PKTBUF_DROP_DIR)/flow/config.mk,build/pktbuf_drop,$(PKTBUF_DROP_CORES),pktbuf_drop,\
  $(PKTBUF_DROP_RTL),$(PKTBUF_SDC),$(PKTBUF_DIR)/flow/pins.tcl $(PKTBUF_DIR)/flow/macros.tcl,runs/pktbuf-drop-freeze.sha256))
$(eval $(call flow_block,pktbuf_drop_reduced,$(PKTBUF_DROP_DIR)/flow/config_reduced.mk,build/pktbuf_drop_reduced,$(REDUCED_CORES),\
  pktbuf_drop_reduced,$(PKTBUF_DROP_RTL) $(PKTBUF_DROP_DIR)/params_reduced.txt,$(PKTBUF_SDC),$(PKTBUF_DIR)/flow/pins.tcl $(PKTBUF_DIR)/flow/macros.tcl,))

# frozen: the drop's own folder and every packet buffer file that it uses
PKTBUF_DROP_FROZEN = $(PKTBUF_DROP_DIR) $(filter $(PKTBUF_DIR)/%,$(PKTBUF_DROP_RTL)) $(PKTBUF_DIR)/sdc \
  $(PKTBUF_DIR)/flow/pins.tcl $(PKTBUF_DIR)/flow/macros.tcl flow

.PHONY: pktbuf-drop-freeze
pktbuf-drop-freeze:
	$(PYTHON) $(LULUA_FLOW)/freeze.py write runs/pktbuf-drop-freeze.sha256 $(PKTBUF_DROP_FROZEN)

SIGNOFF_ONLY ?= timing,routing
ENDPOINT_CORNERS ?= SS FF TT
RELEASE_SIGNOFF ?= timing,routing,placement,structure,crossings,equiv

# figures of a finished database: sign-off timing and routing, chains, scan
# hold, functional endpoints, a placement picture; $(1) block, $(2) sign-off
# variant, $(3) measure arguments, $(4) functional SDC beyond the block's,
# $(5) database
define report_steps
.PHONY: $(1)-report-$(2)
$(1)-report-$(2):
	rm -rf $($(1)_SIGNOFF_DIR)$(subst baseline,base,$(2))
	signoff run $($(1)_SIGNOFF) -D variant=$(2) --only $$(SIGNOFF_ONLY) --out $($(1)_SIGNOFF_DIR)$(subst baseline,base,$(2)) \
	  | tee $($(1)_SIGNOFF_DIR)$(subst baseline,base,$(2)).log
	$$($(1)_ORFS) FLOW_VARIANT=baseline run RUN_SCRIPT=$$(LULUA_FLOW)/scan_report.tcl RUN_LOG_NAME_STEM=scan_report_$(2) \
	  SCAN_REPORT_ODB=$(5) SCAN_REPORT_SDC=$(abspath $($(1)_SHIFT_SDC)) \
	  SCAN_REPORT_SIGNOFF=$(abspath $($(1)_SIGNOFF_DIR)$(subst baseline,base,$(2)))
	$$($(1)_ORFS) FLOW_VARIANT=baseline run RUN_SCRIPT=$$(LULUA_FLOW)/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(2) \
	  CLOCK_REPORT_ODB=$(5) CLOCK_REPORT_SIGNOFF=$(abspath $($(1)_SIGNOFF_DIR)$(subst baseline,base,$(2))) \
	  CLOCK_REPORT_SDC="$(abspath $($(1)_FUNC_SDC)) $(4)"
	for corner in $$(ENDPOINT_CORNERS); do \
	  $$($(1)_ORFS) FLOW_VARIANT=baseline run RUN_SCRIPT=$$(LULUA_FLOW)/endpoint_report.tcl \
	    RUN_LOG_NAME_STEM=endpoint_report_$(2)_$$$$corner ENDPOINT_REPORT_ODB=$(5) \
	    ENDPOINT_REPORT_SIGNOFF=$(abspath $($(1)_SIGNOFF_DIR)$(subst baseline,base,$(2))) ENDPOINT_REPORT_CORNER=$$$$corner \
	    ENDPOINT_REPORT_OUT=$$($(1)_BUILD)/endpoints-$(2)-$$$$corner.txt \
	    ENDPOINT_REPORT_SDC="$(abspath $($(1)_FUNC_SDC)) $(4)" || exit 1; \
	done
	openroad -python -exit $$(LULUA_FLOW)/placement_png.py $(5) $$($(1)_BUILD)/$(2).png 400
	lulua-scan measure --config $($(1)_SCAN_CONFIG) --db $(5) $(3) --json $$($(1)_BUILD)/measure-$(2).json
endef

# A report once for each database and set of sign-off checks; $(1) block,
# $(2) report name, $(3) stamp of the database's stage
define stamped_report
	$(STAGE) --stamp $($(1)_STAMPS)/report-$(2).json --input $($(1)_STAMPS)/$(3).json \
	  --value "$(RELEASE_SIGNOFF)" $(addprefix --input ,$($(1)_SIGNOFF_FILES) $(TOOL_INPUTS)) \
	  --output $($(1)_BUILD)/measure-$(2).json \
	  -- $(MAKE) --no-print-directory $(1)-report-$(2) SIGNOFF_ONLY=$(RELEASE_SIGNOFF)
endef

# The crossings group's worst setup paths of a database; $(1) block,
# $(2) variant, $(3) functional SDC beyond the block's, $(4) database
define trace_steps
.PHONY: $(1)-trace-$(2)
$(1)-trace-$(2):
	$$($(1)_ORFS) FLOW_VARIANT=baseline run RUN_SCRIPT=$$(LULUA_FLOW)/path_trace.tcl RUN_LOG_NAME_STEM=path_trace_$(2) \
	  PATH_TRACE_ODB=$(strip $(4)) PATH_TRACE_SIGNOFF=$(abspath $($(1)_SIGNOFF_DIR)$(2)) PATH_TRACE_GROUP="path delay" \
	  PATH_TRACE_CORNER=SS PATH_TRACE_DELAY=max PATH_TRACE_COUNT=40 PATH_TRACE_OUT=$$($(1)_BUILD)/trace-$(2) PATH_TRACE_SDC="$(abspath $($(1)_FUNC_SDC)) $(3)"
endef

# Every full-size result of a block from committed files: the tool's flow
# with its place and cts stages, the route stage, the no-edit reruns (on the
# baseline's database, the reference of the bars, and on the tool's, which
# isolates the route stage), the checks of the route stage's result, shiftsim
# over the whole netlist, the sign-off reports and the bar table. The
# baseline's branch and the tool's run side by side as shell jobs (a -j
# would reach the flow's own make); each stage is stamped, so a stopped run
# resumes where it was. The branches must not make the start again: both
# would rewrite its variable dump at once, and a half-written dump reads as a
# changed stage. A block sets $(1)_SCAN_CONFIG, $(1)_SIGNOFF, $(1)_SIGNOFF_DIR,
# $(1)_SIGNOFF_FILES, $(1)_FUNC_SDC, $(1)_SHIFT_SDC and optionally $(1)_PLACE_ARGS,
# $(1)_PLACE_INPUTS and $(1)_TOOL_NEEDS.
define block_runs
$(1)_TOOL = $($(1)_RESULTS)/tool
$(1)_BASE = $($(1)_RESULTS)/baseline
$(1)_ROUTED = $($(1)_RESULTS)/tool/route_stage
$(1)_CROSSINGS = $(if $($(1)_TOOL_SDC),$(abspath $($(1)_TOOL_SDC)))
$(1)-tool $(1)-route $(1)-noedit-baseline $(1)-noedit-tool $(1)-checks-tool $(1)-shiftsim-full \
  $(1)-report-stamped-tool-route $(1)-all-baseline: TOOL_CONFIG = $($(1)_SCAN_CONFIG)

$(eval $(call report_steps,$(1),baseline,,,$($(1)_RESULTS)/baseline/6_final.odb))
$(eval $(call report_steps,$(1),tool,--scandef $($(1)_RESULTS)/tool/cts_stage/scan.def,\
  $(if $($(1)_TOOL_SDC),$(abspath $($(1)_TOOL_SDC))),$($(1)_RESULTS)/tool/6_final.odb))
$(eval $(call report_steps,$(1),tool-route,--scandef $($(1)_RESULTS)/tool/route_stage/scan.def,\
  $(if $($(1)_TOOL_SDC),$(abspath $($(1)_TOOL_SDC))),$($(1)_RESULTS)/tool/route_stage/result.odb))
$(eval $(call report_steps,$(1),reference,,,$($(1)_RESULTS)/baseline/noedit_stage/result.odb))
$(eval $(call trace_steps,$(1),tool-route,$(if $($(1)_TOOL_SDC),$(abspath $($(1)_TOOL_SDC))),\
  $($(1)_RESULTS)/tool/route_stage/result.odb))
$(eval $(call trace_steps,$(1),reference,,$($(1)_RESULTS)/baseline/noedit_stage/result.odb))

.PHONY: $(1)-tool-flow $(1)-route $(1)-noedit $(1)-noedit-baseline $(1)-noedit-tool
$(1)-tool-flow:
	$$(MAKE) --no-print-directory $(1)-tool \
	  STITCH_COMMAND="$(strip lulua-scan place --config $($(1)_SCAN_CONFIG) $($(1)_PLACE_ARGS))" \
	  CTS_COMMAND="lulua-scan cts --config $($(1)_SCAN_CONFIG) --scandef $($(1)_RESULTS)/tool/place_stage/scan.def"

$(1)-noedit: $(1)-noedit-baseline $(1)-noedit-tool

# the route stage brings each functional path group back to the reference's
# figure, so it waits for the baseline's no-edit rerun (the other branch)
$(1)-route:
	@for minute in $$$$(seq 0 $$(EARLIER_WAIT)); do \
	  [ -f $($(1)_STAMPS)/baseline-noedit.json ] && [ -f $$($(1)_BASE)/noedit_stage/report.json ] && exit 0; \
	  [ $$$$minute -eq 0 ] && echo "$(1)-route: waiting for $$($(1)_BASE)/noedit_stage/report.json ($(1)-noedit-baseline)"; \
	  [ $$$$minute -lt $$(EARLIER_WAIT) ] && sleep 60; \
	done; echo "$(1)-route: $$($(1)_BASE)/noedit_stage/report.json is missing; run make $(1)-noedit-baseline first"; exit 1
	$$(STAGE) --stamp $($(1)_STAMPS)/tool-route-stage.json --input $($(1)_STAMPS)/tool-final.json \
	  --input $($(1)_STAMPS)/baseline-noedit.json \
	  $$(addprefix --input ,$$(TOOL_INPUTS)) --output $$($(1)_TOOL)/route_stage/result.odb \
	  -- $$(LULUA_FLOW)/route_slot.sh sh -c 'rm -rf $$($(1)_TOOL)/route_stage && lulua-scan route --config $($(1)_SCAN_CONFIG) \
	     --db $$($(1)_TOOL)/6_final.odb --scandef $$($(1)_TOOL)/cts_stage/scan.def \
	     --setup-reference $$($(1)_BASE)/noedit_stage/report.json --out $$($(1)_TOOL)/route_stage'

$(1)-noedit-baseline:
	$$(STAGE) --stamp $($(1)_STAMPS)/baseline-noedit.json --input $($(1)_STAMPS)/baseline-final.json \
	  $$(addprefix --input ,$$(TOOL_INPUTS)) --output $$($(1)_BASE)/noedit_stage/result.odb \
	  -- sh -c 'rm -rf $$($(1)_BASE)/noedit_stage && lulua-scan route --no-edit --config $($(1)_SCAN_CONFIG) \
	     --db $$($(1)_BASE)/6_final.odb --out $$($(1)_BASE)/noedit_stage'

$(1)-noedit-tool:
	$$(STAGE) --stamp $($(1)_STAMPS)/tool-noedit.json --input $($(1)_STAMPS)/tool-final.json \
	  $$(addprefix --input ,$$(TOOL_INPUTS)) --output $$($(1)_TOOL)/noedit_stage/result.odb \
	  -- sh -c 'rm -rf $$($(1)_TOOL)/noedit_stage && lulua-scan route --no-edit --config $($(1)_SCAN_CONFIG) \
	     --db $$($(1)_TOOL)/6_final.odb --scandef $$($(1)_TOOL)/cts_stage/scan.def --out $$($(1)_TOOL)/noedit_stage'

# check, check --structure against the stage's input netlist, shiftsim in its
# default mode and over the whole netlist (about an hour a load at full size)
.PHONY: $(1)-checks-tool $(1)-shiftsim-full
$(1)-checks-tool:
	$$(STAGE) --stamp $($(1)_STAMPS)/tool-checks.json --input $($(1)_STAMPS)/tool-route-stage.json \
	  $$(addprefix --input ,$$(TOOL_INPUTS)) --output $($(1)_BUILD)/checks/shiftsim.log \
	  -- sh -c 'rm -rf $($(1)_BUILD)/checks && mkdir -p $($(1)_BUILD)/checks && \
	     lulua-scan check --config $($(1)_SCAN_CONFIG) --netlist $$($(1)_ROUTED)/result.v \
	       --scandef $$($(1)_ROUTED)/scan.def --json $($(1)_BUILD)/checks/check.json && \
	     lulua-scan check --structure --config $($(1)_SCAN_CONFIG) --netlist $$($(1)_ROUTED)/result.v \
	       --base $$($(1)_TOOL)/6_final.v --json $($(1)_BUILD)/checks/structure.json && \
	     lulua-scan shiftsim --config $($(1)_SCAN_CONFIG) --netlist $$($(1)_ROUTED)/result.v \
	       --scandef $$($(1)_ROUTED)/scan.def --out $($(1)_BUILD)/checks/shiftsim \
	       > $($(1)_BUILD)/checks/shiftsim.log'

$(1)-shiftsim-full:
	$$(STAGE) --stamp $($(1)_STAMPS)/tool-shiftsim-full.json --input $($(1)_STAMPS)/tool-route-stage.json \
	  $$(addprefix --input ,$$(TOOL_INPUTS)) --output $($(1)_BUILD)/shiftsim-full.log \
	  -- sh -c 'rm -rf $($(1)_BUILD)/shiftsim-full && \
	     lulua-scan shiftsim --full --config $($(1)_SCAN_CONFIG) --netlist $$($(1)_ROUTED)/result.v \
	       --scandef $$($(1)_ROUTED)/scan.def --out $($(1)_BUILD)/shiftsim-full \
	       > $($(1)_BUILD)/shiftsim-full.log'

.PHONY: $(1)-all $(1)-all-baseline $(1)-all-tool $(1)-report-stamped-tool-route $(1)-trace-crossings
$(1)-all:
	$$(MAKE) --no-print-directory $(1)-start
	mkdir -p $($(1)_BUILD)/all
	$$(MAKE) --no-print-directory $(1)-all-baseline START_DONE=1 > $($(1)_BUILD)/all/baseline.log 2>&1 & base=$$$$!; \
	$$(MAKE) --no-print-directory $(1)-all-tool START_DONE=1 > $($(1)_BUILD)/all/tool.log 2>&1; tool=$$$$?; \
	wait $$$$base; base=$$$$?; \
	echo "$(1)-all: baseline branch exit $$$$base, tool branch exit $$$$tool"; \
	[ $$$$base -eq 0 ] && [ $$$$tool -eq 0 ]
	$$(PYTHON) $$(LULUA_FLOW)/bars.py --build $($(1)_BUILD) --nickname $($(1)_NICKNAME) \
	  --signoff-prefix $(notdir $($(1)_SIGNOFF_DIR)) --signoff $(dir $(abspath $($(1)_SIGNOFF_DIR))) \
	  --out $($(1)_BUILD)/bars.md
	@echo "$(1)-all: bar table in $($(1)_BUILD)/bars.md"

$(1)-all-baseline: $(1)-baseline
	$$(MAKE) --no-print-directory $(1)-noedit-baseline
	$$(call stamped_report,$(1),baseline,baseline-final)
	$$(call stamped_report,$(1),reference,baseline-noedit)

$(1)-all-tool: $($(1)_TOOL_NEEDS)
	$$(MAKE) --no-print-directory $(1)-tool-flow
	$$(MAKE) --no-print-directory $(1)-route
	$$(MAKE) --no-print-directory $(1)-shiftsim-full > $($(1)_BUILD)/all/shiftsim-full-make.log 2>&1 & full=$$$$!; \
	$$(MAKE) --no-print-directory $(1)-noedit-tool && \
	$$(MAKE) --no-print-directory $(1)-checks-tool && \
	$$(MAKE) --no-print-directory $(1)-report-stamped-tool-route; done=$$$$?; \
	wait $$$$full; full=$$$$?; cat $($(1)_BUILD)/all/shiftsim-full-make.log; \
	[ $$$$done -eq 0 ] && [ $$$$full -eq 0 ]

$(1)-report-stamped-tool-route:
	$$(call stamped_report,$(1),tool-route,tool-route-stage)

$(1)-trace-crossings: $(1)-trace-tool-route $(1)-trace-reference
	$$(PYTHON) $$(LULUA_FLOW)/path_trace.py --tool $($(1)_BUILD)/trace-tool-route \
	  --reference $($(1)_BUILD)/trace-reference --out $($(1)_BUILD)/crossings-trace.md
endef

pktbuf_NICKNAME = pktbuf
pktbuf_SCAN_CONFIG = $(PKTBUF_DIR)/scan.toml
pktbuf_SIGNOFF = signoff/pktbuf.toml
pktbuf_SIGNOFF_FILES = $(filter-out signoff/pktbuf-drop%,$(wildcard signoff/pktbuf*.toml))
pktbuf_SIGNOFF_DIR = build/signoff-
pktbuf_FUNC_SDC = $(PKTBUF_DIR)/sdc/pktbuf_func.sdc
pktbuf_SHIFT_SDC = $(PKTBUF_DIR)/sdc/pktbuf_shift.sdc
$(eval $(call block_runs,pktbuf))

# The drop's tool branch starts from the order of the packet buffer's own
# full-size run: the route stage's SCANDEF, and the netlist at the stitching
# point that it was stitched from.
pktbuf_drop_NICKNAME = pktbuf_drop
pktbuf_drop_SCAN_CONFIG = $(PKTBUF_DROP_DIR)/scan.toml
pktbuf_drop_SIGNOFF = signoff/pktbuf-drop.toml
pktbuf_drop_SIGNOFF_FILES = $(wildcard signoff/pktbuf-drop*.toml)
pktbuf_drop_SIGNOFF_DIR = build/signoff-drop-
pktbuf_drop_FUNC_SDC = $(PKTBUF_DIR)/sdc/pktbuf_func.sdc
pktbuf_drop_SHIFT_SDC = $(PKTBUF_DIR)/sdc/pktbuf_shift.sdc
PKTBUF_EARLIER_SCANDEF = $(pktbuf_RESULTS)/tool/route_stage/scan.def
PKTBUF_EARLIER_NETLIST = $(pktbuf_BUILD)/start.v
pktbuf_drop_PLACE_ARGS = --scandef $(PKTBUF_EARLIER_SCANDEF) --earlier-netlist $(PKTBUF_EARLIER_NETLIST)
pktbuf_drop_PLACE_INPUTS = $(PKTBUF_EARLIER_SCANDEF) $(PKTBUF_EARLIER_NETLIST)
pktbuf_drop_TOOL_NEEDS = pktbuf-earlier
$(eval $(call block_runs,pktbuf_drop))

.PHONY: pktbuf-earlier pktbuf-drop-all
# A drop run started beside pktbuf-all waits for its route stage, at most
# EARLIER_WAIT minutes.
EARLIER_WAIT ?= 240
pktbuf-earlier:
	@for minute in $$(seq 0 $(EARLIER_WAIT)); do \
	  [ -f $(pktbuf_STAMPS)/tool-route-stage.json ] && [ -f $(PKTBUF_EARLIER_SCANDEF) ] && exit 0; \
	  [ $$minute -eq 0 ] && echo "pktbuf-earlier: waiting for $(PKTBUF_EARLIER_SCANDEF) (make pktbuf-all)"; \
	  [ $$minute -lt $(EARLIER_WAIT) ] && sleep 60; \
	done; echo "pktbuf-earlier: $(PKTBUF_EARLIER_SCANDEF) is missing; run make pktbuf-all first"; exit 1
	$(STAGE) --stamp $(pktbuf_STAMPS)/start-netlist.json --input $(pktbuf_STAMPS)/start-gp_skip_io.json \
	  --output $(PKTBUF_EARLIER_NETLIST) \
	  -- sh -c 'echo "read_db $(pktbuf_START); write_verilog $(PKTBUF_EARLIER_NETLIST)" > $(pktbuf_BUILD)/start_netlist.tcl && \
	     openroad -no_init -no_splash -exit $(pktbuf_BUILD)/start_netlist.tcl > $(pktbuf_BUILD)/start_netlist.log'

pktbuf-drop-all: pktbuf_drop-all

parser_NICKNAME = parser
parser_SCAN_CONFIG = $(PARSER_DIR)/scan.toml
parser_SIGNOFF = signoff/parser.toml
parser_SIGNOFF_FILES = $(wildcard signoff/parser*.toml)
parser_SIGNOFF_DIR = build/parser-signoff-
parser_FUNC_SDC = $(PARSER_DIR)/sdc/parser_func.sdc
parser_SHIFT_SDC = $(PARSER_DIR)/sdc/parser_shift.sdc
$(eval $(call block_runs,parser))
