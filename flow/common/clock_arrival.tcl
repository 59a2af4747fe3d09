# rising core_clk arrival at a pin, midway between its earliest and latest
proc rise_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock arrival: no clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc rise_slew {pin corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    foreach scene [sta::scenes] {
        if {[$scene name] eq $corner} {
            return [sta::Vertex_slew_scenes_string $vertex rise [list $scene] max 0 3]
        }
    }
    error "clock arrival: no corner $corner"
}
