read_db $::env(LULUA_TEST_INPUT)

detailed_placement
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route
detailed_route -verbose 0
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
write_db $::env(LULUA_TEST_ODB)
