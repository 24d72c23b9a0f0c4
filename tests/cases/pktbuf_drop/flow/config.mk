DROP_CASE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PKTBUF_CASE := $(abspath $(DROP_CASE)/../pktbuf)
LULUA_ROOT := $(abspath $(DROP_CASE)/../../..)

export DESIGN_NAME = pktbuf
export DESIGN_NICKNAME ?= pktbuf_drop

# sources; the constraints, pins and macro placement are the packet buffer's
export VERILOG_FILES = $(addprefix $(LULUA_ROOT)/,$(shell cat $(DROP_CASE)/rtl_files.txt))
export SDC_FILE = $(PKTBUF_CASE)/sdc/pktbuf_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_256x32.lib

# floorplan
export DIE_AREA ?= 0 0 140 140
export CORE_AREA ?= 2.16 2.16 137.84 137.43
export MACRO_PLACEMENT_TCL ?= $(PKTBUF_CASE)/flow/macros.tcl
export SCAN_PINS_TCL = $(PKTBUF_CASE)/flow/pins.tcl
export SRAM_PAIR_COLUMNS ?= 3
export SRAM_PAIR_ROWS ?= 2
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# placement
export PLACE_DENSITY = 0.62

# repair, the same in every variant
export SETUP_SLACK_MARGIN = 85
export HOLD_SLACK_MARGIN = 10

# synchronizer stages; the sync2 instances keep their names in the drop
export SYNC_INSTANCES = *u_sync*.stage* *u_sync*.q*

include $(LULUA_ROOT)/flow/asap7.mk
