read_db $env(BUILD_LEVEL)/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# notch: the hard placement blockage at the die's north-east corner
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$notch eq ""} {
    error "abstract: no notch blockage at the north-east corner"
}
lassign $notch notch_x notch_y

proc in_notch {x0 y0 x1 y1} {
    lassign $::notch nx0 ny0 nx1 ny1
    expr {$x1 > $nx0 && $x0 < $nx1 && $y1 > $ny0 && $y0 < $ny1}
}

proc clip {layer x0 y0 x1 y1} {
    lassign $::notch nx0 ny0 nx1 ny1
    lappend ::intruders [list $layer [expr {max($x0, $nx0)}] [expr {max($y0, $ny0)}] [expr {min($x1, $nx1)}] [expr {min($y1, $ny1)}]]
}

# routed shapes that reach into the notch
# The die is the bounding box, so the router may use the strip that the notch's obstruction leaves clear
# along its vertical edge. Any shape there is kept in the abstract as an obstruction of its own.
set intruders {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {![in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![in_notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                clip $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {![in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer $layers {
                clip $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
foreach instance [$block getInsts] {
    set box [$instance getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        clip * [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
puts "abstract: notch [lmap value $notch {ord::dbu_to_microns $value}], [llength $intruders] routed shapes in it"

set lef $env(BUILD_LEVEL)/$env(LEVEL).lef
write_abstract_lef -bloat_occupied_layers $lef.full

# footprint
# The technology LEF has no OVERLAP layer, so the L is given by obstructions alone. Each layer's
# obstruction over the whole box is cut into the band south of the notch and the part west of it.
proc microns {value} {
    format %.3f [ord::dbu_to_microns $value]
}
set channel [open $lef.full]
set text [read $channel]
close $channel
set output {}
set layer ""
set in_obstruction 0
foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend output $line
        foreach box $intruders {
            lassign $box name x0 y0 x1 y1
            if {$name eq $layer || $name eq "*"} {
                lappend output "     RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
            }
        }
        continue
    } elseif {$in_obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        set nx [microns $notch_x]
        set ny [microns $notch_y]
        if {$x0 < $nx && $x1 > $nx && $y0 < $ny && $y1 > $ny} {
            lappend output "     RECT  $x0 $y0 $x1 $ny ;"
            lappend output "     RECT  $x0 $ny $nx $y1 ;"
            continue
        }
    } elseif {[regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    }
    lappend output $line
}
set channel [open $lef w]
puts -nonewline $channel [join $output \n]
close $channel
file delete $lef.full
