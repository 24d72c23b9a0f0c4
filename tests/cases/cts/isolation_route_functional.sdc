# clocks
create_clock -name clk_a -period 2000 [get_ports clk_a]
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
set_input_delay -clock clk_a -max 400 [get_ports {d scan_in}]
set_input_delay -clock clk_a -min 600 [get_ports {d scan_in}]
set_output_delay -clock clk_a -max 300 [get_ports {scan_out q_out0}]
set_output_delay -clock clk_a -min 0 [get_ports {scan_out q_out0}]
