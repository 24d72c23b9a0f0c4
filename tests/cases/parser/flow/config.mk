PARSER_CASE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LULUA_ROOT := $(abspath $(PARSER_CASE)/../../..)

export DESIGN_NAME = parser
export DESIGN_NICKNAME ?= parser

# sources
export VERILOG_FILES = $(addprefix $(LULUA_ROOT)/,$(shell cat $(PARSER_CASE)/rtl_files.txt))
export SDC_FILE = $(PARSER_CASE)/sdc/parser_flow.sdc

# floorplan
export DIE_AREA ?= 0 0 87 87
export CORE_AREA ?= 2.16 2.16 84.84 84.78
export SCAN_PINS_TCL = $(PARSER_CASE)/flow/pins.tcl

# placement
export PLACE_DENSITY = 0.62

# repair, the same in every variant
export SETUP_SLACK_MARGIN = 60
export HOLD_SLACK_MARGIN = 10

# synchronizer stages
export SYNC_INSTANCES = *u_sync*.stage* *u_sync*.q*

include $(LULUA_ROOT)/flow/asap7.mk

# four scan ports, where the shared settings have eight
export SCAN_CHAINS = 4
