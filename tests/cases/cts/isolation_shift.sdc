# clocks
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# boundary
set_input_delay -clock scan_clk -max 1600 [get_ports {si* din*}]
set_input_delay -clock scan_clk -min 200 [get_ports {si* din*}]
set_output_delay -clock scan_clk -max 1600 [get_ports {so*}]
set_output_delay -clock scan_clk -min 0 [get_ports {so*}]
