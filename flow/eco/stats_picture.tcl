# The ECO's cells on the routed top: every start cell but the macros and partitions is taken out of
# a copy read from the DEF, with all signal wires, so that the picture shows the new cells alone
# and where they sit among the blocks.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set new_cells {}
set file [open $env(NEW_CELLS)]
foreach name [split [string trim [read $file]] \n] {
    dict set new_cells $name 1
}
close $file

set shown 0
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
        incr shown
    } elseif {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {$shown != [dict size $new_cells]} {
    error "picture: [dict size $new_cells] new cells listed, $shown found"
}

set picture [file normalize $env(PICTURE)]
save_image -width 1200 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $picture
if {![file exists $picture]} {
    error "picture: $picture was not written"
}
puts "picture: $shown new cells in $picture"
