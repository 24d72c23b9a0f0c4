# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_eg -period 1000 [get_ports clk_eg]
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
set_input_delay -clock clk_core -max 100 [get_ports {d gate_en}]
# a0 sits behind the clock gate, so d holds longer than gate_en
set_input_delay -clock clk_core -min 50 [get_ports gate_en]
set_input_delay -clock clk_core -min 100 [get_ports d]
set_output_delay -clock clk_core -max 100 [get_ports q]
set_output_delay -clock clk_core -min 0 [get_ports q]

# crossing
set_max_delay -ignore_clock_latency 350 -from [get_clocks clk_core] -to [get_clocks clk_eg]
