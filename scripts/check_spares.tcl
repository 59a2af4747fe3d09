set level $env(LEVEL)
set database $env(SPARES_DB)
set plan [expr {[info exists env(SPARE_PLAN)] ? $env(SPARE_PLAN) : "$env(STAGES)/spare_plan.tcl"}]
set failures 0

proc report {item pass figure} {
    global failures
    puts [format "%s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $item $figure]
    if {!$pass} {
        incr failures
    }
}

proc finish {} {
    global failures level database
    if {$failures} {
        puts "check_spares: $level [file tail $database] has $failures failing items"
        exit 1
    }
    puts "check_spares: $level [file tail $database] clean"
    exit 0
}

proc um {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc some {names} {
    set shown [lrange $names 0 3]
    if {[llength $names] > 4} {
        lappend shown "and [expr {[llength $names] - 4}] more"
    }
    return [join $shown ", "]
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

proc signal_pin {mterm} {
    return [expr {[$mterm getSigType] in {SIGNAL CLOCK}}]
}

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[signal_pin $mterm] && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# database and plan
if {![file readable $database] || [catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
    report "read $database" 0 [expr {[file readable $database] ? "cannot be read: $message" : "missing"}]
    finish
}
set db [ord::get_db]
set block [ord::get_db_block]
if {![file readable $plan] || [catch {source $plan} message]} {
    report "read $plan" 0 [expr {[file readable $plan] ? "cannot be read: $message" : "missing"}]
    finish
}
set missing {}
foreach name {spare_kinds spare_sets spare_clusters spare_tie spare_tie_fanout spare_reach spare_radius} {
    if {![info exists $name]} {
        lappend missing $name
    }
}
report "read $database and [file tail $plan]" [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "plan lacks $missing" : "[llength [$block getInsts]] instances, [expr {[llength $spare_clusters] / 5}] clusters"}]
if {[llength $missing]} {
    finish
}

# A change's spare map names the spares that it uses and the nets of their pins; those spares are
# held to the map, and every other spare to the plan.
set used {}
set moves {}
if {[info exists env(SPARE_MAP)] && $env(SPARE_MAP) ne ""} {
    if {![file readable $env(SPARE_MAP)] || [catch {source $env(SPARE_MAP)} message]
            || ![info exists spare_map] || ![info exists spare_map_moves]} {
        report "read $env(SPARE_MAP)" 0 [expr {[file readable $env(SPARE_MAP)] ? "cannot be read or lacks spare_map and spare_map_moves" : "missing"}]
        finish
    }
    foreach {name function pins} $spare_map {
        dict set used $name $pins
    }
    set moves $spare_map_moves
    report "read [file tail $env(SPARE_MAP)]" [expr {[dict size $used] > 0}] \
        "[dict size $used] spares used, [expr {[llength $moves] / 2}] pins of the start moved"
}

# the net that a map entry names: the one on a driver pin written INSTANCE/PIN, else by name
proc map_net {spec} {
    global block
    if {[regexp {^(.+)/([^/]+)$} $spec -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
            return "no driver pin $spec"
        }
        return [net_name [$iterm getNet]]
    }
    return $spec
}

set masters {}
foreach {kind cell} [concat $spare_kinds [list tie $spare_tie]] {
    set master [$db findMaster $cell]
    if {$master eq "NULL" || $master eq ""} {
        report "cell $cell of kind $kind" 0 "not in the database's libraries"
        finish
    }
    dict set masters $kind $master
}

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set spares [$inst getName] $inst
    }
}

# A clock tree runs from its port through buffers and inverters, which include the top's clock
# taps. A clock gate ends it, so that a spare flop is never clocked from a gated branch. A net that
# drives no further tree cell is a leaf. Each clock that the plan names has its tree.
proc clock_tree {port_name} {
    global block tree_cells
    set port [$block findBTerm $port_name]
    set nets {}
    set pending [list [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                incr tree_cells
                dict set nets [$net getName] 0
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $nets
}
set tree_cells 0
set trees {}
foreach {cluster x y set_name clocks} $spare_clusters {
    foreach clock $clocks {
        if {![dict exists $trees $clock]} {
            dict set trees $clock [clock_tree $clock]
        }
    }
}

# clusters
set accounted {}
set all_spares 0
set all_ties 0
set spare_area 0
set tie_area 0
set centres {}
foreach {cluster x y set_name clocks} $spare_clusters {
    lappend centres [list $cluster $x $y]
    if {![dict exists $spare_sets $set_name]} {
        report "cluster $cluster" 0 "set $set_name is not in the plan"
        continue
    }
    set kinds [dict get $spare_sets $set_name]

    # counts, cells and ties
    set members {}
    set wrong {}
    set tied 0
    foreach kind [concat [dict keys $kinds] tie] {
        set found {}
        foreach name [dict keys $spares] {
            if {[regexp "^spare_${cluster}_${kind}_(\\d+)\$" $name -> index]} {
                lappend found $index
                lappend members $name
                set master [[dict get $spares $name] getMaster]
                if {$master ne [dict get $masters $kind]} {
                    lappend wrong "$name is [$master getName]"
                }
            }
        }
        if {$kind eq "tie"} {
            set want [expr {int(ceil(double($tied) / $spare_tie_fanout))}]
        } else {
            set want [dict get $kinds $kind]
            set pins [input_pins [dict get $masters $kind]]
            set clocked [expr {$kind eq "flop" && "CLK" in $pins}]
            incr tied [expr {$want * ([llength $pins] - $clocked)}]
        }
        set found [lsort -integer $found]
        set expected {}
        for {set index 0} {$index < $want} {incr index} {
            lappend expected $index
            lappend accounted "spare_${cluster}_${kind}_$index"
        }
        if {$found ne $expected} {
            lappend wrong "$kind [llength $found] of $want"
        }
        dict set counts $cluster $kind [llength $found]
    }
    set spare_count [tcl::mathop::+ {*}[lmap kind [dict keys $kinds] {dict get $counts $cluster $kind}]]
    set tie_count [dict get $counts $cluster tie]
    report "cluster $cluster counts" [expr {![llength $wrong]}] \
        [format "set %s, %d spares of %d kinds, %d ties for %d inputs at %d a tie%s" $set_name $spare_count \
        [dict size $kinds] $tie_count $tied $spare_tie_fanout [expr {[llength $wrong] ? ", wrong: [some $wrong]" : ""}]]
    incr all_spares $spare_count
    incr all_ties $tie_count

    # placement around the centre
    set worst 0.0
    set far {}
    foreach name $members {
        set inst [dict get $spares $name]
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[string match *_tie_* $name]} {
            set tie_area [expr {$tie_area + $area}]
        } else {
            set spare_area [expr {$spare_area + $area}]
        }
        lassign [centre $inst] cell_x cell_y
        set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $spare_radius || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            lappend far [format "%s %.2f um %s" $name $distance [$inst getPlacementStatus]]
        }
    }
    report "cluster $cluster within $spare_radius um of ($x, $y)" [expr {[llength $members] && ![llength $far]}] \
        [format "%d cells, farthest %.2f um%s" [llength $members] $worst [expr {[llength $far] ? ", outside: [some $far]" : ""}]]

    # inputs tied within the cluster, flop clocks on the tree, outputs open
    set problems {}
    set mapped_pins {0 0}
    set inputs {0 0}
    set clocked {0 0}
    set outputs {0 0}
    foreach name $members {
        set inst [dict get $spares $name]
        set is_tie [string match *_tie_* $name]
        set is_flop [string match "spare_${cluster}_flop_*" $name]
        set mapped [expr {[dict exists $used $name] ? [dict get $used $name] : {}}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {![signal_pin $mterm]} {
                continue
            }
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {[dict exists $mapped $pin]} {
                # a used spare's pin is on the net that the map gives it
                set want [map_net [dict get $mapped $pin]]
                lset mapped_pins 1 [expr {[lindex $mapped_pins 1] + 1}]
                if {[net_name $net] ne $want} {
                    lappend problems "$name/$pin on [net_name $net], the map's $want"
                } else {
                    lset mapped_pins 0 [expr {[lindex $mapped_pins 0] + 1}]
                }
                continue
            }
            if {$is_tie} {
                # a tie drives its own net, which reaches only its cluster's tied inputs
                set loads 0
                set stray {}
                if {$net eq "NULL" || [$net getName] ne [string map {_tie_ _low_} $name]} {
                    lappend problems "$name/$pin drives [net_name $net]"
                    continue
                }
                foreach other [$net getITerms] {
                    set load [$other getInst]
                    if {$load eq $inst} {
                        continue
                    }
                    incr loads
                    set load_name [$load getName]
                    if {[lsearch -exact $members $load_name] < 0 || [string match *_tie_* $load_name] || ![$other isInputSignal]
                            || ([string match "spare_${cluster}_flop_*" $load_name] && [[$other getMTerm] getName] eq "CLK")} {
                        lappend stray "$load_name/[[$other getMTerm] getName]"
                    }
                }
                if {[llength [$net getBTerms]]} {
                    lappend stray "port [[lindex [$net getBTerms] 0] getName]"
                }
                if {[llength $stray]} {
                    lappend problems "$name drives [some $stray]"
                }
                if {$loads > $spare_tie_fanout} {
                    lappend problems "$name drives $loads inputs"
                }
                continue
            }
            if {[$mterm getIoType] ne "INPUT"} {
                lset outputs 1 [expr {[lindex $outputs 1] + 1}]
                if {$net ne "NULL"} {
                    lappend problems "$name/$pin on [$net getName]"
                } else {
                    lset outputs 0 [expr {[lindex $outputs 0] + 1}]
                }
                continue
            }
            if {$is_flop && $pin eq "CLK"} {
                # the cluster's clocks take its flops in turn
                lset clocked 1 [expr {[lindex $clocked 1] + 1}]
                regexp {_flop_(\d+)$} $name -> index
                set clock [lindex $clocks [expr {$index % [llength $clocks]}]]
                set clock_nets [dict get $trees $clock]
                if {$net eq "NULL"} {
                    lappend problems "$name/CLK floating"
                } elseif {![dict exists $clock_nets [$net getName]]} {
                    lappend problems "$name/CLK on [$net getName], off the $clock tree"
                } elseif {$tree_cells && ![dict get $clock_nets [$net getName]]} {
                    lappend problems "$name/CLK on [$net getName], which drives the tree on, not a leaf"
                } else {
                    lset clocked 0 [expr {[lindex $clocked 0] + 1}]
                }
                continue
            }
            lset inputs 1 [expr {[lindex $inputs 1] + 1}]
            if {$net eq "NULL"} {
                lappend problems "$name/$pin floating"
                continue
            }
            set drivers [lmap other [$net getITerms] {expr {[$other isInputSignal] ? [continue] : [[$other getInst] getName]}}]
            if {[llength $drivers] != 1 || [lsearch -exact $members [lindex $drivers 0]] < 0
                    || ![string match *_tie_* [lindex $drivers 0]] || [llength [$net getBTerms]]} {
                lappend problems "$name/$pin on [$net getName] driven by [expr {[llength $drivers] ? [some $drivers] : "nothing"}]"
            } else {
                lset inputs 0 [expr {[lindex $inputs 0] + 1}]
            }
        }
    }
    report "cluster $cluster wiring" [expr {![llength $problems]}] \
        [format "%d of %d inputs on the cluster's ties, %d of %d flop clocks on the %s tree, %d of %d outputs open%s%s" \
        {*}$inputs {*}$clocked [join $clocks " and "] {*}$outputs \
        [expr {[lindex $mapped_pins 1] ? [format ", %d of %d used pins on the map's nets" {*}$mapped_pins] : ""}] \
        [expr {[llength $problems] ? ", wrong: [some $problems]" : ""}]]

    # kept as they are, on their supplies
    set loose {}
    set unpowered {}
    foreach name $members {
        set inst [dict get $spares $name]
        if {![$inst isDoNotTouch]} {
            lappend loose $name
        }
        if {[string match *_tie_* $name]} {
            set output [$inst findITerm L]
            set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
            if {$net eq "NULL" || ![$net isDoNotTouch]} {
                lappend loose "net [net_name $net] of $name"
            }
        }
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
                lappend unpowered "$name/[[$iterm getMTerm] getName] on [net_name [$iterm getNet]]"
            }
        }
    }
    report "cluster $cluster dont_touch" [expr {![llength $loose]}] \
        [expr {[llength $loose] ? "missing on [some $loose]" : "[llength $members] cells and $tie_count tie nets"}]
    report "cluster $cluster supplies" [expr {![llength $unpowered]}] \
        [expr {[llength $unpowered] ? [some $unpowered] : "every supply pin on its net"}]
}

# the map's spares are in the plan, and the start's moved pins are on the map's nets
if {[dict size $used]} {
    set wrong {}
    foreach name [dict keys $used] {
        if {$name ni $accounted} {
            lappend wrong "$name is not a spare of the plan"
        }
    }
    foreach {spec want} $moves {
        set net NULL
        if {[regexp {^(.+)/([^/]+)$} $spec -> inst_name pin] && [set inst [$block findInst $inst_name]] ne "NULL"
                && [set iterm [$inst findITerm $pin]] ne "NULL"} {
            set net [$iterm getNet]
        }
        if {[net_name $net] ne $want} {
            lappend wrong "$spec on [net_name $net], the map's $want"
        }
    }
    report "used spares and moved pins by the map" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [some $wrong] : "[dict size $used] spares in the plan, [expr {[llength $moves] / 2}] moved pins on their nets"}]
}

# every spare_ instance belongs to the plan
set stray [lmap name [dict keys $spares] {expr {$name in $accounted ? [continue] : $name}}]
report "spare instances in the plan" [expr {![llength $stray]}] \
    "[dict size $spares] spare_ instances[expr {[llength $stray] ? ", not in the plan: [some $stray]" : ", all accounted for"}]"

# every logic cell near a cluster
set logic 0
set distances {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $spares [$inst getName]] || [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr logic
    lassign [centre $inst] cell_x cell_y
    set nearest Inf
    foreach item $centres {
        lassign $item cluster x y
        set nearest [expr {min($nearest, hypot($cell_x - $x, $cell_y - $y))}]
    }
    lappend distances [list $nearest [$inst getName]]
}
set distances [lsort -real -decreasing -index 0 $distances]
lassign [lindex $distances 0] worst worst_name
set beyond [lmap item $distances {expr {[lindex $item 0] > $spare_reach ? $item : [break]}}]
report "logic cells within $spare_reach um of a cluster" [expr {$logic && ![llength $beyond]}] \
    [format "%d logic cells, %d beyond, worst %.2f um (%s)" $logic [llength $beyond] $worst $worst_name]
foreach item [lrange $beyond 0 4] {
    puts [format "INFO beyond reach: %s %.2f um" [lindex $item 1] [lindex $item 0]]
}

puts [format "INFO figures: %s %s, %d spares and %d ties in %d clusters, %.2f um2 (spares %.2f, ties %.2f), worst logic cell %.2f um from a centre" \
    $level [file tail $database] $all_spares $all_ties [llength $centres] [expr {$spare_area + $tie_area}] $spare_area $tie_area $worst]
finish
