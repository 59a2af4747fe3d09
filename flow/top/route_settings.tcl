# routing
# Signals stay under the M8 and M9 grid, and the partitions are blocked up to M6.
set top_layer M7
set clock_layers M4-M7
set repair_dont_use {*_ASAP7_75t_SL}
set route_setup_margin 20
set route_slvt_pass 1
set route_hold_margin 8
set report_route_skew 0

# eco on the routed database
set eco_route_settings 1
set eco_repair_design 1
set eco_hold_margin 0
set eco_setup_margin 0
set eco_lock_every_cell 0
