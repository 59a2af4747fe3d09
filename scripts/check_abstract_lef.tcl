# An abstract LEF read back alone, against the die, notch, routing blockages and pins of its routed DEF.
set design $env(LEVEL)
set status PASS
proc fail {text} {
    puts "check_abstract_lef: $text FAIL"
    set ::status FAIL
}

# routed DEF: die, hard blockages and pin names
set channel [open $env(DEF)]
set text [read $channel]
close $channel
regexp -line {^UNITS DISTANCE MICRONS (\d+)} $text -> units
regexp -line {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
set notch {}
set routing_blocks {}
if {[regexp {\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES} $text -> blockages]} {
    foreach line [split $blockages \n] {
        if {[regexp {^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            dict lappend routing_blocks $layer [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            if {$x1 == $die_x1 && $y1 == $die_y1} {
                set notch [list $x0 $y0 $x1 $y1]
            }
        }
    }
}
regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_section
set def_pins [lsort -unique [lmap {match name} [regexp -all -inline -line {^\s*- (\S+) \+ NET} $pins_section] {set name}]]
unset text

# the abstract alone in a fresh database
read_lef $env(TECH_LEF)
read_lef $env(LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "check_abstract_lef: no macro $design in $env(LEF) FAIL"
    exit 1
}
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) / $units}]
proc def_to_lef {values} {
    lmap value $values {expr {round($value * $::scale)}}
}
lassign [def_to_lef [list $die_x0 $die_y0 $die_x1 $die_y1]] die_x0 die_y0 die_x1 die_y1
set notch [def_to_lef $notch]

# size
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
puts [format "check_abstract_lef: %s SIZE %.3f x %.3f, die %.3f x %.3f" $design [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "SIZE differs from the die"
}
if {[$master getType] ne "BLOCK"} {
    fail "class [$master getType], not BLOCK"
}

# pins
set lef_pins {}
set empty {}
foreach terminal [$master getMTerms] {
    lappend lef_pins [$terminal getName]
    set boxes 0
    foreach pin [$terminal getMPins] {
        incr boxes [llength [$pin getGeometry]]
    }
    if {!$boxes} {
        lappend empty [$terminal getName]
    }
}
set lef_pins [lsort $lef_pins]
puts "check_abstract_lef: [llength $lef_pins] pins, DEF [llength $def_pins]"
if {$lef_pins ne $def_pins} {
    fail "pins differ from the DEF's"
}
if {[llength $empty]} {
    fail "pins without shapes: $empty"
}

# footprint: every occupied routing layer covers the die, less the notch
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}
}
set die [list $die_x0 $die_y0 $die_x1 $die_y1]
set footprint_area [expr {double($width) * $height - ($notch eq "" ? 0 : [overlap $notch $die])}]
set obstructions {}
foreach obstruction [$master getObstructions] {
    dict lappend obstructions [[$obstruction getTechLayer] getName] \
        [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
}
set in_notch 0
set deepest 0
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {![dict exists $obstructions $name]} continue
    set covered 0.0
    foreach box [dict get $obstructions $name] {
        set inside [overlap $box $die]
        set notch_part [expr {$notch eq "" ? 0.0 : [overlap $box $notch]}]
        set covered [expr {$covered + $inside - $notch_part}]
        if {$notch_part > 0} {
            incr in_notch
            set deepest [expr {max($deepest, [lindex $box 2] - [lindex $notch 0])}]
            if {[$layer getType] ne "ROUTING"} {
                fail "$name obstruction in the notch"
            }
            if {[dict exists $routing_blocks $name]} {
                foreach block [dict get $routing_blocks $name] {
                    if {[overlap $box [def_to_lef $block]] > 0} {
                        fail "$name obstruction $box inside the DEF's routing blockage"
                    }
                }
            }
        }
    }
    set share [expr {$covered / $footprint_area}]
    if {$share < 1.0 - 1e-9} {
        fail [format "%s covers %.4f of the footprint" $name $share]
    }
}
foreach name {M1 M2 M3 M4 M5 M6} {
    if {![dict exists $obstructions $name]} {
        fail "no obstruction on $name"
    }
}
if {$notch ne ""} {
    puts [format "check_abstract_lef: notch %.3f x %.3f um at (%.3f, %.3f), footprint %.1f um2, %d obstruction shapes in the notch, deepest %.3f um" \
        [ord::dbu_to_microns [expr {[lindex $notch 2] - [lindex $notch 0]}]] [ord::dbu_to_microns [expr {[lindex $notch 3] - [lindex $notch 1]}]] \
        [ord::dbu_to_microns [lindex $notch 0]] [ord::dbu_to_microns [lindex $notch 1]] \
        [expr {$footprint_area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}] $in_notch [ord::dbu_to_microns $deepest]]
}
puts "check_abstract_lef: $design obstructions on [join [dict keys $obstructions]] $status"
exit [expr {$status ne "PASS"}]
