# The spares alone among the macros and blocks: every other cell and every signal wire is taken out
# of a copy read from the DEF, so that the clusters show at the picture's scale.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set shown 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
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
if {!$shown} {
    error "picture: no spare cell in $env(DEF)"
}

set picture [file normalize $env(PICTURE)]
save_image -width 1200 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $picture
if {![file exists $picture]} {
    error "picture: $picture was not written"
}
puts "picture: $shown spares in $picture"
