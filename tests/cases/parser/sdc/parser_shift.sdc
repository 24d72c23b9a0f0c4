source /opt/signoff/sdc.tcl

# clocks
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: scan_clk passes both clock muxes and every flop takes SI
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# With SE at 1 a scan flop's next state does not depend on D (proved from
# the kit's Liberty by test_shift_data_pins.py), so a register-to-D path has
# no hold check. Paths from the ports keep theirs, as sign-off wants every
# timed port to be.
set_false_path -hold -from [all_registers] \
  -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == D"]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# resets
# each reset is asynchronous and enters a synchronizer; the bound is one
# period of the shift clock
set_max_delay -ignore_clock_latency 4000 -from [get_ports {rst_line_n rst_core_n}]
# asynchronous inputs have no hold relation
set_false_path -hold -from [get_ports {rst_line_n rst_core_n}]

# scan ports, and the functional ports at the tester's shift timing
set outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in* in_valid in_data* in_last in_empty* desc_ready}]
set_input_delay {*}$outside -max 1600 $shift_inputs
set_input_delay {*}$outside -min 200 $shift_inputs
set shift_outputs [get_ports {scan_out* in_ready desc_*} -filter "direction == output"]
set_output_delay {*}$outside -max 1600 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
