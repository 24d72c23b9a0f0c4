# The flow reads the functional constraints with scan_en left free, so that
# its hold repair also times the shift paths inside each clock tree.
source [file join $::env(LULUA_SDC_DIR) parser_func.sdc]
unset_case_analysis [get_ports scan_en]

# Once the tree is built, test_mode is left free as well: scan_clk then
# passes both clock muxes beside the functional clocks, so that the repair
# after the tree also sees the shift paths between the trees. Before the
# tree each mux passes one clock, which the tree builder needs.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_case_analysis [get_ports test_mode]
  # the shift clock as parser_shift.sdc defines it
  create_clock -name scan_clk -period 4000 [get_ports scan_clk]
  set_clock_uncertainty -setup 20 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  # each mux passes either scan_clk or its functional clock, never both
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks {clk_core clk_line}]
  # A scan flop never samples D while scan_en is 1, so under scan_clk its D
  # pin has no hold check, as in parser_shift.sdc. Capture with scan_clk is
  # not one of the block's modes.
  set_false_path -hold -from [get_clocks scan_clk] \
    -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == D"]
}
