# routing
# Signals stay under the top's M7, and the M6 power straps are the supply pins.
set top_layer M6
set clock_layers M2-M6
set repair_dont_use {}
set route_setup_margin 20
set route_slvt_pass 0
set route_hold_margin 15
set report_route_skew 1

# eco on the routed database
set eco_route_settings 0
set eco_repair_design 0
set eco_hold_margin 15
set eco_setup_margin 5
set eco_lock_every_cell 1
