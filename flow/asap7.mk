# settings shared by every block, included at the end of a block's config.mk

export PLATFORM = asap7

# synthesis
# LVT first gives LVT flops and clock buffers; RVT and SLVT are free to the sizer.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang

# run-time Liberty copy with test_cell groups (flow/scan_liberty.py)
export LIB_DIR = $(WORK_HOME)/lib

# timing at both corners, macros by their only view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# scan
export POST_FLOORPLAN_TCL = $(LULUA_FLOW_DIR)/hooks/floorplan.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PATTERN = scan_in[{}]
export SCAN_OUT_PATTERN = scan_out[{}]
export SCAN_CHAINS = 8

# placement; the nets between synchronizer stages become dont-touch
export PRE_IO_PLACEMENT_TCL = $(LULUA_FLOW_DIR)/hooks/place.tcl

# repair_design fixes slew and capacitance 20% below the limits, since
# routed wires load more than the placement estimate
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree; the post-tree repair runs in the hook, after the tool's cts stage
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LULUA_FLOW_DIR)/hooks/post_cts.tcl
export LULUA_SDC_FILE = $(SDC_FILE)
export LULUA_SDC_DIR = $(dir $(SDC_FILE))

# routing; the synchronizer flops become dont-touch after the last repair
export POST_GLOBAL_ROUTE_TCL = $(LULUA_FLOW_DIR)/hooks/global_route.tcl
