# The session that both ECO stages open: the top's corners and routing settings, the database
# named by eco_database, its constraints on the built tree, and the repair and routing limits.
source flow/common/corners.tcl
source flow/top/route_settings.tcl

set eco $env(ECO_BUILD)
set reports $eco/reports
file mkdir $reports

read_db $eco_database
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $env(SETRC)
set_wire_rc -clock -layer M5
set_dont_use [concat $env(PNR_DONT_USE) $repair_dont_use]
set_routing_layers -signal M2-$top_layer -clock $clock_layers

set block [ord::get_db_block]
