REDUCED_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))

export DESIGN_NICKNAME = pktbuf_drop_reduced
export VERILOG_TOP_PARAMS := $(shell cat $(REDUCED_FLOW)../params_reduced.txt)

# floorplan: one pair of SRAMs in the middle, at a lower density than the
# full block, so that detailed routing fits the CI time
export DIE_AREA = 0 0 72 72
export CORE_AREA = 2.16 2.16 69.84 69.66
export SRAM_PAIR_COLUMNS = 1
export SRAM_PAIR_ROWS = 1

# reports are read from sign-off; the stock per-stage metrics cost half a minute each
export SKIP_REPORT_METRICS = 1

include $(REDUCED_FLOW)config.mk
