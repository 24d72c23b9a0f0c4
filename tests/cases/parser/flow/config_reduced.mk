REDUCED_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))

export DESIGN_NICKNAME = parser_reduced
export VERILOG_TOP_PARAMS := $(shell cat $(REDUCED_FLOW)../params_reduced.txt)

# floorplan
export DIE_AREA = 0 0 64 64
export CORE_AREA = 2.16 2.16 61.84 61.83

# reports are read from sign-off; the stock per-stage metrics cost half a minute each
export SKIP_REPORT_METRICS = 1

include $(REDUCED_FLOW)config.mk
