source /opt/signoff/sdc.tcl

# clocks
set core_period 1150
set line_period 750
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_line -period $line_period [get_ports clk_line]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: the clock muxes pass the functional clocks and every flop takes D
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# clock crossings
# Every crossing passes a two-stage synchronizer or a Gray-coded FIFO whose
# words are qualified by synchronized pointers. The bound keeps a Gray word's
# skew under the shorter period of the two clocks.
set shorter_period [expr {min($core_period, $line_period)}]
set_max_delay -ignore_clock_latency $shorter_period -from [get_clocks clk_line] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $shorter_period -from [get_clocks clk_core] -to [get_clocks clk_line]
# crossings have no hold relation
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_line]

# resets
# each reset is asynchronous to its clock and enters a synchronizer; the bound
# is one period of that clock
set_max_delay -ignore_clock_latency $line_period -from [get_ports rst_line_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# asynchronous inputs have no hold relation
set_false_path -hold -from [get_ports {rst_line_n rst_core_n}]

# line interface in, clk_line: 40% of the period outside, 5% at least
set outside [at_mean_arrival clk_line]
set line_inputs [get_ports {in_valid in_data* in_last in_empty* desc_ready}]
set_input_delay {*}$outside -max [expr {0.4 * $line_period}] $line_inputs
set_input_delay {*}$outside -min [expr {floor(0.05 * $line_period)}] $line_inputs
set_output_delay {*}$outside -max [expr {0.4 * $line_period}] [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# descriptor interface out, clk_line: 30% of the period outside
set desc_outputs [get_ports desc_* -filter "direction == output"]
set_output_delay {*}$outside -max [expr {0.3 * $line_period}] $desc_outputs
set_output_delay {*}$outside -min 0 $desc_outputs

# scan ports
# They carry no functional data, but a chain may start or end in either
# domain. They get clk_line's port budget (5% and 40% of its period in, 30%
# out), so that a path into or out of clk_core is a crossing that fits its
# bound of the shorter period. With clk_core's budget, a chain that starts
# in clk_line could not meet it. The shift SDC times them against scan_clk.
set_input_delay {*}$outside -max [expr {0.4 * $line_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min [expr {floor(0.05 * $line_period)}] [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.3 * $line_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
