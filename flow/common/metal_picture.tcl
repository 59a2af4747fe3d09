# The metal-only change alone: the cells on its nets and the wires of the nets it routed again, in
# a copy read from the DEF, over the area that they span.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set routed {}
foreach line [split [string trim [read [set file [open $env(PLAN)]]]] \n] {
    dict set routed [lindex $line 0] 1
}
close $file

# Tie nets and the clock leaf are left out of the kept cells, which would otherwise bring in the
# whole leaf.
set kept {}
foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "picture: no net $name in $env(DEF)"
    }
    if {[string match spare_*_low_* $name]} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict set kept [[$iterm getInst] getName] 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set x_min Inf
set y_min Inf
set x_max -Inf
set y_max -Inf
foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]]} {
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    } elseif {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
if {![dict size $kept]} {
    error "picture: no cell on the routed nets"
}

set margin [ord::microns_to_dbu 5]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] \
    {ord::dbu_to_microns $value}]
set picture [file normalize $env(PICTURE)]
save_image -area $area -width 1200 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $picture
if {![file exists $picture]} {
    error "picture: $picture was not written"
}
puts "picture: [dict size $kept] cells and [dict size $routed] routed nets over $area um in $picture"
