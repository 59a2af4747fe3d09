# routing: the partition's settings, which the derivative shares
source flow/partition/route_settings.tcl
