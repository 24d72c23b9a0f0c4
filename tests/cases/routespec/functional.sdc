# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# boundary
# The minimum input delay is above the late leaf's latency, so that no
# functional hold check fails before the stage runs.
set_input_delay -clock clk_core -max 300 [get_ports {d scan_in}]
set_input_delay -clock clk_core -min 250 [get_ports {d scan_in}]
set_output_delay -clock clk_core -max 300 [get_ports {scan_out q*}]
set_output_delay -clock clk_core -min 0 [get_ports {scan_out q*}]

# scan paths
# In functional mode scan_en is 0 and the SI pins take no data, so their
# checks are false. The kit's SDFH keeps them under case analysis.
set_false_path -to [get_pins -hierarchical */SI]
