set level $env(LEVEL)
set build $env(BUILD_LEVEL)
set placed [expr {[info exists env(PLACED_DEF)] ? $env(PLACED_DEF) : "$build/place.def"}]
set failures 0

proc report {item pass figure} {
    global failures
    puts [format "%s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $item $figure]
    if {!$pass} {
        incr failures
    }
}

proc finish {} {
    global failures level
    if {$failures} {
        puts "check_floorplan: $level has $failures failing items"
        exit 1
    }
    puts "check_floorplan: $level clean"
    exit 0
}

proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

proc def_text {file} {
    global texts
    if {![info exists texts($file)]} {
        set channel [open $file]
        set texts($file) [read $channel]
        close $channel
    }
    return $texts($file)
}

proc section {file name} {
    set text [def_text $file]
    set start [string first "\n$name " $text]
    set end [string first "\nEND $name" $text $start]
    if {$start < 0 || $end < 0} {
        return ""
    }
    return [string range $text [string first "\n" $text [expr {$start + 1}]] $end]
}

proc physical_only {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

# a derivative's route settings source its level's, from the flow folder only
proc settings_source {interp path} {
    if {![string match flow/* $path] || ![file readable $path]} {
        error "route settings: $path cannot be read"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    interp eval $interp $text
}

proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        return 99
    }
    return [$layer getRoutingLevel]
}

proc pin_box {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return [lindex $boxes 0]
}

proc signal_bterms {} {
    set bterms {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend bterms $bterm
        }
    }
    return $bterms
}

# buffers and inverters pass a scan or clock path on
proc repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc reached {net} {
    set found {}
    set visited {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend pending [$out getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && ([repeater $driver] || [[$iterm getMTerm] getName] eq "CLK")} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}

proc flop_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        return scan
    }
    if {[string match DFF* $master]} {
        return plain
    }
    if {[regexp {^(DHL|DLL)} $master]} {
        return latch
    }
    return ""
}

# Walks one chain from scan_in[k] and returns its elements: scan flops, lockup latches and the
# partition chains that it passes, then the scan output it reaches or an error.
proc walk_chain {chain} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        return [list error "no scan_in\[$chain\]"]
    }
    set net [$port getNet]
    set elements {}
    for {set step 0} {$step < 100000} {incr step} {
        set next {}
        foreach sink [reached $net] {
            if {[string match *dbBTerm* $sink]} {
                if {[string match scan_out* [$sink getName]]} {
                    lappend next [list out [$sink getName]]
                }
                continue
            }
            set inst [$sink getInst]
            set pin [[$sink getMTerm] getName]
            set kind [flop_kind $inst]
            if {$kind eq "scan" && $pin eq "SI"} {
                lappend next [list flop $inst QN]
            } elseif {$kind eq "latch" && $pin eq "D"} {
                lappend next [list latch $inst Q]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> number]} {
                lappend next [list block $inst "scan_out\[$number\]"]
            }
        }
        if {[llength $next] != 1} {
            return [list error "chain $chain splits or stops after [llength $elements] elements ([llength $next] next)" $elements]
        }
        lassign [lindex $next 0] kind object pin
        if {$kind eq "out"} {
            return [list $object $elements]
        }
        if {$kind eq "block"} {
            lappend elements [list block "[$object getName]/$pin"]
        } else {
            lappend elements [list $kind $object]
        }
        set iterm [$object findITerm $pin]
        if {$iterm eq "NULL"} {
            return [list error "chain $chain: [$object getName] has no $pin" $elements]
        }
        set net [$iterm getNet]
    }
    return [list error "chain $chain does not end" $elements]
}

# design
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
if {[catch {read_def $placed} message] || [ord::get_db_block] eq "NULL"} {
    report "read $placed" 0 "cannot be read: $message"
    finish
}
set block [ord::get_db_block]
set components [regexp -all -line {^\s+- } [section $placed COMPONENTS]]
report "read $placed" [expr {[llength [$block getInsts]] == $components && $components > 0}] \
    "[llength [$block getInsts]] instances read of $components listed"

# The chains are stitched after the first global placement, so a floorplan or grid DEF has none.
set stage [file rootname [file tail $placed]]
set stitched [expr {$stage ni {floorplan pdn}}]

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# instances by kind
set macros {}
set blocks {}
set scan_flops {}
set plain_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[string match fakeram* [$master getName]]} {
            lappend macros $inst
        } else {
            lappend blocks $inst
        }
        continue
    }
    # spare flops stay off the chains until an ECO uses one (Specification, Spare cells)
    if {[string match spare_* [$inst getName]] && [flop_kind $inst] ne ""} {
        lappend spare_flops $inst
        continue
    }
    switch [flop_kind $inst] {
        scan {lappend scan_flops $inst}
        plain {lappend plain_flops $inst}
    }
}
puts "INFO spare flops: [llength $spare_flops], off every chain by plan"

set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# signal layers
# A placed layout has no signal wires yet, and the routed one is judged at sign-off, so wires are
# read here only from the DEF's text and only for their layer.
proc check_layers {top} {
    global placed level
    set limit [layer_level $top]
    set high {}
    foreach bterm [signal_bterms] {
        set layer [lindex [pin_box $bterm] 4]
        if {[layer_level $layer] > $limit} {
            lappend high "[$bterm getName] on $layer"
        }
    }
    report "signal pins at most $top" [expr {![llength $high]}] \
        [expr {[llength $high] ? [lrange $high 0 4] : "[llength [signal_bterms]] pins"}]
    set used {}
    foreach {all layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)} [section $placed NETS]] {
        dict incr used $layer
    }
    set high [lmap layer [dict keys $used] {expr {[layer_level $layer] > $limit ? $layer : [continue]}}]
    report "signal wires at most $top" [expr {![llength $high]}] \
        [expr {[dict size $used] ? "layers [lsort [dict keys $used]]" : "none before routing"}]

    # the flow's own setting, in every stage script of the level, with the level's route settings
    # standing in for the variables that the common scripts name
    set level_settings [interp create -safe]
    interp alias $level_settings source {} settings_source $level_settings
    if {[file exists $::env(STAGES)/route_settings.tcl]} {
        set channel [open $::env(STAGES)/route_settings.tcl]
        interp eval $level_settings [read $channel]
        close $channel
    }
    set settings {}
    set stage_folders $::env(STAGES)
    if {[info exists ::env(BASE_STAGES)] && $::env(BASE_STAGES) ne ""} {
        lappend stage_folders $::env(BASE_STAGES)
    }
    foreach script [glob -nocomplain {*}[lmap folder $stage_folders {file join $folder *.tcl}] flow/common/*.tcl] {
        set channel [open $script]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> options]} {
                foreach {option range} $options {
                    if {[catch {interp eval $level_settings [list subst $range]} range]} {
                        set range unresolved
                    }
                    lappend settings [list [file tail $script] $option [lindex [split $range -] end]]
                }
            }
        }
        close $channel
    }
    interp delete $level_settings
    set high [lmap setting $settings {expr {[layer_level [lindex $setting 2]] > $limit ? $setting : [continue]}}]
    report "flow routing layers at most $top" [expr {[llength $settings] && ![llength $high]}] \
        [expr {[llength $high] ? "above: $high" : [llength $settings] ? "[llength $settings] settings" : "no set_routing_layers found"}]
}

proc check_supply_layers {layers} {
    global placed
    set used {}
    set net ""
    foreach line [split [section $placed SPECIALNETS] "\n"] {
        regexp {^\s*-\s+(\S+)} $line -> net
        if {$net in {VDD VSS} && [regexp {(?:ROUTED|NEW)\s+(\w+)\s+\d+\s+\+\s+SHAPE\s+STRIPE} $line -> layer]} {
            dict set used $net $layer 1
        }
    }
    foreach net {VDD VSS} {
        set have [expr {[dict exists $used $net] ? [lsort [dict keys [dict get $used $net]]] : {}}]
        set missing [lmap layer $layers {expr {$layer in $have ? [continue] : $layer}}]
        report "$net straps on [join $layers {, }]" [expr {![llength $missing]}] "stripe shapes on $have"
    }
}

# scan: every flop but the reset synchronizers is a scan flop on exactly one chain
# A synchronizer is a sync_reset instance of the RTL, three stages of flops with an asynchronous
# reset, which no scan flop has (Specification, Resets).
proc check_scan {chains} {
    global scan_flops plain_flops
    set stages 3
    set synchronizers {}
    foreach file $::env(RTL_FILES) {
        set channel [open $file]
        foreach {all name} [regexp -all -inline -line {^\s*sync_reset\s+(\w+)\s*\(} [read $channel]] {
            lappend synchronizers $name
        }
        close $channel
    }
    set exempt {}
    set plain {}
    foreach inst $plain_flops {
        set name [$inst getName]
        set match 0
        foreach synchronizer $synchronizers {
            if {[string match DFFASR* [[$inst getMaster] getName]] && ([string match "*.$synchronizer.*" $name] || [string match "$synchronizer.*" $name])} {
                set match 1
            }
        }
        if {$match} {
            lappend exempt $name
        } else {
            lappend plain $name
        }
    }
    report "scan flops" [expr {![llength $plain] && [llength $scan_flops] && [llength $exempt] == $stages * [llength $synchronizers]}] \
        "[llength $scan_flops] SDFH, [llength $plain] plain DFF outside the reset synchronizers, [llength $exempt] inside [llength $synchronizers] of them[expr {[llength $plain] ? ", e.g. [lindex $plain 0]" : ""}]"

    set seen {}
    set walks {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set walk [walk_chain $chain]
        if {[lindex $walk 0] eq "error"} {
            report "chain $chain" 0 [lindex $walk 1]
            continue
        }
        lassign $walk out elements
        set flops [lmap element $elements {expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]}}]
        foreach inst $flops {
            dict incr seen [$inst getName]
        }
        report "chain $chain" [expr {$out eq "scan_out\[$chain\]"}] "scan_in\[$chain\] to $out, [llength $flops] flops"
        dict set walks $chain $elements
    }
    if {![dict size $seen]} {
        report "scan chains" 0 "not stitched yet at the $::stage stage, which follows stitching"
    }
    set twice [llength [lmap {name count} $seen {expr {$count > 1 ? $name : [continue]}}]]
    set off [llength [lmap inst $scan_flops {expr {[dict exists $seen [$inst getName]] ? [continue] : $inst}}]]
    report "every scan flop on one chain" [expr {!$twice && !$off && [dict size $seen]}] \
        "[dict size $seen] on chains, $off off every chain, $twice on two"

    set block [ord::get_db_block]
    set enable [$block findBTerm scan_en]
    set stray 0
    foreach inst $scan_flops {
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            incr stray
        }
    }
    report "scan enables from scan_en" [expr {$enable ne "NULL" && !$stray}] "[expr {[llength $scan_flops] - $stray}] of [llength $scan_flops]"
    return $walks
}

if {$level eq "alpm_partition"} {
    set east [lmap inst $macros {expr {[[$inst getBBox] xMax] == [$core xMax] ? $inst : [continue]}}]
    set west [lmap inst $macros {expr {[[$inst getBBox] xMin] == [$core xMin] ? $inst : [continue]}}]

    # starting utilization
    # The core is sized at the floorplan stage, after the scan swap, from its cells and macros
    # (Specification, Floorplan). Its width is rounded up, so the figure may lie just below 53%.
    set utilization 0.53
    set rounding 0.01
    set floorplan_def [expr {[info exists env(FLOORPLAN_DEF)] ? $env(FLOORPLAN_DEF) : "$build/floorplan.def"}]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    if {![file readable $floorplan_def]} {
        report "starting utilization" 0 "$floorplan_def cannot be read"
    } else {
        set area 0.0
        set unknown 0
        foreach {all master} [regexp -all -inline -line {^\s+- \S+ (\S+)} [section $floorplan_def COMPONENTS]] {
            set cell [[ord::get_db] findMaster $master]
            if {$cell eq "NULL"} {
                incr unknown
            } elseif {![physical_only $master]} {
                set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
            }
        }
        set figure [expr {$area / $core_area}]
        report "starting utilization" [expr {!$unknown && $area > 0 && $figure <= $utilization && $figure >= $utilization - $rounding}] \
            [format "%.1f%% (%.1f um2 of cells and macros over %.1f um2), target %.0f%% less at most %.0f point" \
            [expr {100 * $figure}] $area $core_area [expr {100 * $utilization}] [expr {100 * $rounding}]]
    }
    set area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![physical_only [$master getName]]} {
            set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            if {[string match spare_* [$inst getName]]} {
                set spare_area [expr {$spare_area + $cell_area}]
            } else {
                set area [expr {$area + $cell_area}]
            }
        }
    }
    puts [format "INFO placed utilization: %.1f%% without the spares, %.1f%% with them" \
        [expr {100 * $area / $core_area}] [expr {100 * ($area + $spare_area) / $core_area}]]

    # core size
    # The height holds a column of ceil(M/2) macros with the pin cluster beside it, every second M4
    # track, and is a whole number of M6 strap pitches, so that the grid reads the same under MX.
    set strap_pitch 4.32
    set pin_pitch 0.096
    set column [expr {int(ceil([llength $macros] / 2.0))}]
    set macro_height [expr {[llength $macros] ? [um [[[lindex $macros 0] getMaster] getHeight]] : 0}]
    set cluster [expr {[llength [signal_bterms]] * $pin_pitch}]
    set height [um [$core dy]]
    set pitches [expr {$height / $strap_pitch}]
    report "core height" [expr {$height >= $column * $macro_height + $cluster && abs($pitches - round($pitches)) < 1e-6}] \
        [format "%.3f x %.3f um, %.0f M6 pitches, holds %d macros of %.1f um and %.1f um of pins" \
        [um [$core dx]] $height $pitches $column $macro_height $cluster]

    # pin cluster
    # Signal pins stand on the east edge, above the east macro column and its halo.
    set halo 1.08
    set cluster_bottom [$core yMin]
    foreach inst $east {
        set cluster_bottom [expr {max($cluster_bottom, [[$inst getBBox] yMax] + [ord::microns_to_dbu $halo])}]
    }
    set stray {}
    set low [$die yMax]
    set high 0
    foreach bterm [signal_bterms] {
        lassign [pin_box $bterm] x0 y0 x1 y1
        set low [expr {min($low, $y0)}]
        set high [expr {max($high, $y1)}]
        if {$x1 != [$die xMax] || $y0 < $cluster_bottom || $y1 > [$core yMax]} {
            lappend stray [$bterm getName]
        }
    }
    report "signal pins in the north-east cluster" [expr {![llength $stray] && [llength [signal_bterms]]}] \
        [format "%d pins, y %.3f to %.3f um against %.3f to %.3f um on x %.3f%s" [llength [signal_bterms]] \
        [um $low] [um $high] [um $cluster_bottom] [um [$core yMax]] [um [$die xMax]] \
        [expr {[llength $stray] ? ", outside: [lrange $stray 0 4]" : ""}]]

    # macro columns and orientation
    # West column MY and east column R0 turn the macros' M4 pins towards the lanes.
    set loose [lmap inst $macros {expr {$inst in $east || $inst in $west ? [continue] : [$inst getName]}}]
    report "macros in two columns flush with the core" \
        [expr {[llength $macros] && ![llength $loose] && [llength $west] == $column && [llength $east] == [llength $macros] - $column}] \
        "[llength $west] west, [llength $east] east[expr {[llength $loose] ? ", loose: $loose" : ""}]"
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach inst $macros {
        set expected [expr {$inst in $west ? "MY" : "R0"}]
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set pin [$iterm getBBox]
                lappend pins [expr {([$pin xMin] + [$pin xMax]) / 2}]
            }
        }
        set pin_x [expr {[llength $pins] ? [tcl::mathop::+ {*}$pins] / [llength $pins] : $centre}]
        set facing [expr {($pin_x - $centre) * ($middle - $centre) > 0}]
        report "macro [$inst getName]" [expr {[$inst getOrient] eq $expected && $facing}] \
            "[$inst getOrient] (want $expected), pins [expr {$facing ? "face" : "turn away from"}] the lanes"
    }

    # halos: a placement blockage of the floorplan's 1.08 um around each macro, clipped by the core,
    # and no cell inside it
    set blockages [$block getBlockages]
    set cells {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            lappend cells [$inst getBBox]
        }
    }
    set margin [ord::microns_to_dbu $halo]
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {max([$box xMin] - $margin, [$core xMin])}]
        set y0 [expr {max([$box yMin] - $margin, [$core yMin])}]
        set x1 [expr {min([$box xMax] + $margin, [$core xMax])}]
        set y1 [expr {min([$box yMax] + $margin, [$core yMax])}]
        set covered 0
        foreach blockage $blockages {
            set area [$blockage getBBox]
            if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
                set covered 1
            }
        }
        set inside 0
        foreach cell $cells {
            if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
                incr inside
            }
        }
        report "halo of [$inst getName]" [expr {$covered && !$inside}] \
            "$halo um blockage [expr {$covered ? "present" : "missing"}], $inside cells inside"
    }

    # signals on M1 to M6 (Specification, Power plan)
    check_layers M6

    if {$stitched} {
        check_scan 4
    } else {
        puts "INFO scan chains: not stitched yet at the $stage stage, which comes before stitching"
    }
}

if {$level eq "alpm_top"} {
    # L outline: W = 3w + 2c, H = 2(h + c), notch W/3 by H/2 at the north-east corner, c at most 12 um
    set channel_limit 12.0
    set site 0.054
    set tolerance 1e-3
    set partitions {}
    foreach inst $blocks {
        dict set partitions [$inst getName] $inst
    }
    set names {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
    set missing [lmap name $names {expr {[dict exists $partitions $name] ? [continue] : $name}}]
    if {[llength $missing] || [dict size $partitions] != 4} {
        report "partition instances" 0 "found [dict keys $partitions], missing $missing"
        finish
    }
    set first [[dict get $partitions u_partition_0] getMaster]
    set w [um [$first getWidth]]
    set h [um [$first getHeight]]
    set boxes {}
    foreach name $names {
        set box [[dict get $partitions $name] getBBox]
        dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set c [expr {($die_width - 3 * $w) / 2}]
    set width [expr {3 * $w + 2 * $c}]
    set height [expr {2 * ($h + $c)}]
    set notch_x [expr {$width - $width / 3.0}]
    set notch_y [expr {$height / 2.0}]

    # The die is the L itself, or else its bounding box with the notch blocked for placement and on
    # every routing layer up to a small clearance at its vertical edge, where the key pins stand.
    set clearance 0.5
    regexp {DIEAREA([^;]*);} [def_text $placed] -> points
    set corners [lmap {x y} [regsub -all {[()]} $points ""] {list [um $x] [um $y]}]
    set box [expr {abs($die_height - $height) <= $tolerance && $c <= $channel_limit + $tolerance}]
    if {[llength $corners] > 2} {
        set expected [list [list 0 0] [list 0 $height] [list $notch_x $height] [list $notch_x $notch_y] [list $width $notch_y] [list $width 0]]
        set match [expr {[llength $corners] == [llength $expected]}]
        foreach corner [lsort -real -index 0 [lsort -real -index 1 $corners]] want [lsort -real -index 0 [lsort -real -index 1 $expected]] {
            if {$corner eq "" || $want eq "" || abs([lindex $corner 0] - [lindex $want 0]) > $site
                    || abs([lindex $corner 1] - [lindex $want 1]) > $tolerance} {
                set match 0
            }
        }
        report "L outline" [expr {$box && $match}] [format "L die, box %.3f x %.3f um (want %.3f x %.3f at c %.3f), corners %s, notch from %.3f %.3f" \
            $die_width $die_height $width $height $c $corners $notch_x $notch_y]
    } else {
        set notch [lmap value [list $notch_x $notch_y $width $height] {ord::microns_to_dbu $value}]
        lassign $notch x0 y0 x1 y1
        set slack [ord::microns_to_dbu $site]
        set placement 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [$area xMin] <= $x0 + $slack && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
                set placement 1
            }
        }
        set open {}
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set covered 0
            foreach obstruction [$block getObstructions] {
                set area [$obstruction getBBox]
                if {[$area getTechLayer] eq $layer && [$area xMin] <= $x0 + [ord::microns_to_dbu $clearance]
                        && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
                    set covered 1
                }
            }
            if {!$covered} {
                lappend open [$layer getName]
            }
        }
        set rows 0
        foreach row [$block getRows] {
            set area [$row getBBox]
            if {[$area xMax] > $x0 + $slack && [$area yMax] > $y0} {
                incr rows
            }
        }
        report "L outline" [expr {$box && $placement && ![llength $open] && !$rows}] \
            [format "rectangular die %.3f x %.3f um (want %.3f x %.3f at c %.3f), notch from %.3f %.3f %s for placement, %s, %d rows inside" \
            $die_width $die_height $width $height $c $notch_x $notch_y [expr {$placement ? "blocked" : "open"}] \
            [expr {[llength $open] ? "open on [lrange $open 0 3]" : "blocked on every routing layer"}] $rows]
    }

    # partitions at their places
    # A partition may stand up to one M4 pitch off its place, where it is moved onto the pin tracks.
    set snap 0.048
    set places [dict create \
        u_partition_0 [list 0 0 R0] \
        u_partition_1 [list [expr {$w + $c}] 0 R0] \
        u_partition_2 [list [expr {2 * ($w + $c)}] 0 MY] \
        u_partition_3 [list 0 [expr {$h + $c}] MX]]
    foreach name $names {
        lassign [dict get $places $name] x y orient
        lassign [dict get $boxes $name] x0 y0
        set inst [dict get $partitions $name]
        report "$name" [expr {abs($x0 - $x) <= $snap && abs($y0 - $y) <= $snap && [$inst getOrient] eq $orient}] \
            [format "at %.3f %.3f %s (want %.3f %.3f %s)" $x0 $y0 [$inst getOrient] $x $y $orient]
    }

    # channels
    set gaps [list \
        [expr {[lindex [dict get $boxes u_partition_1] 0] - [lindex [dict get $boxes u_partition_0] 2]}] \
        [expr {[lindex [dict get $boxes u_partition_2] 0] - [lindex [dict get $boxes u_partition_1] 2]}] \
        [expr {[lindex [dict get $boxes u_partition_3] 1] - [lindex [dict get $boxes u_partition_0] 3]}]]
    set worst [tcl::mathfunc::max {*}$gaps]
    report "channels at most $channel_limit um" [expr {$worst <= $channel_limit + $tolerance && [tcl::mathfunc::min {*}$gaps] >= 0}] \
        [format "%.3f, %.3f and %.3f um" {*}$gaps]

    # index macros in the north half of the top logic region (x w to the notch, y h + c to H)
    set north [expr {($h + $c + $height) / 2.0}]
    set outside {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[um [$box xMin]] < $w - $tolerance || [um [$box xMax]] > $notch_x + $tolerance || [um [$box yMin]] < $north - $tolerance || [um [$box yMax]] > $height + $tolerance} {
            lappend outside [$inst getName]
        }
    }
    report "index macros in the logic region's north half" [expr {[llength $macros] == 4 && ![llength $outside]}] \
        [format "%d macros, region x %.3f to %.3f, y %.3f to %.3f um%s" [llength $macros] $w $notch_x $north $height \
        [expr {[llength $outside] ? ", outside: $outside" : ""}]]

    # pin sides
    set sides [dict create \
        key_* [list notch [expr {$notch_x}] $notch_y $height] \
        core_* [list notch $notch_x $notch_y [expr {$notch_y + 5.0}]] \
        res_* [list south 0 $w [expr {$w + $c}]] \
        cfg_* [list west 0 [expr {2 * $h + $c}] $height] \
        rsp_* [list west 0 [expr {2 * $h + $c}] $height] \
        mgmt_* [list west 0 [expr {2 * $h + $c}] $height] \
        scan_* [list west 0 [expr {2 * $h + $c}] $height]]
    set assigned {}
    dict for {pattern side} $sides {
        lassign $side edge at from to
        set pins {}
        set stray {}
        foreach bterm [signal_bterms] {
            if {![string match $pattern [$bterm getName]]} {
                continue
            }
            lappend pins [$bterm getName]
            lappend assigned [$bterm getName]
            lassign [pin_box $bterm] x0 y0 x1 y1
            lassign [list [um $x0] [um $y0] [um $x1] [um $y1]] x0 y0 x1 y1
            switch $edge {
                notch {set on [expr {abs($x1 - $at) <= $site && $y0 >= $from && $y1 <= $to}]}
                south {set on [expr {$y0 <= $tolerance && $x0 >= $from && $x1 <= $to}]}
                west {set on [expr {$x0 <= $tolerance && $y0 >= $from && $y1 <= $to}]}
            }
            if {!$on} {
                lappend stray [$bterm getName]
            }
        }
        report "$pattern pins on the $edge edge" [expr {[llength $pins] && ![llength $stray]}] \
            [format "%d pins, want %s %.3f to %.3f um%s" [llength $pins] [expr {$edge eq "notch" ? "y" : $edge eq "south" ? "x" : "y"}] \
            $from $to [expr {[llength $stray] ? ", off: [lrange $stray 0 4]" : ""}]]
    }
    set other [lmap bterm [signal_bterms] {expr {[$bterm getName] in $assigned ? [continue] : [$bterm getName]}}]
    report "every signal pin has a side" [expr {![llength $other]}] [expr {[llength $other] ? [lrange $other 0 4] : "[llength $assigned] pins"}]

    # signals up to M7 and the mesh on M8 and M9 (Specification, Power plan)
    check_layers M7
    if {$stage eq "floorplan"} {
        puts "INFO supply straps: no grid yet at the floorplan stage"
    } else {
        check_supply_layers {M8 M9}
    }

    # Chains 0 to 7 thread two chains of partition k/2 and core_clk registers, with a lockup latch
    # between each partition and the top's registers. Chain 8 holds the mgmt_clk registers.
    if {!$stitched} {
        puts "INFO scan chains: not stitched yet at the $stage stage, which comes before stitching"
    } elseif {![llength $scan_flops]} {
        report "scan chains" 0 "not stitched yet: [llength $plain_flops] plain flops and no scan flop at the $stage stage, which follows stitching"
    } else {
        set walks [check_scan 9]
        dict for {chain elements} $walks {
            set partition [expr {$chain / 2}]
            set want [expr {$chain < 8 ? [list "u_partition_$partition/scan_out\[[expr {2 * ($chain % 2)}]\]" "u_partition_$partition/scan_out\[[expr {2 * ($chain % 2) + 1}]\]"] : {}}]
            set crossed [lmap element $elements {expr {[lindex $element 0] eq "block" ? [lindex $element 1] : [continue]}}]
            set clock [expr {$chain < 8 ? "core_clk" : "mgmt_clk"}]
            set foreign 0
            set unlatched 0
            set latches 0
            set previous ""
            foreach element $elements {
                lassign $element kind object
                if {$kind eq "flop" && [source_port [[$object findITerm CLK] getNet]] ne $clock} {
                    incr foreign
                }
                if {($kind eq "block" && $previous eq "flop") || ($kind eq "flop" && $previous eq "block")} {
                    incr unlatched
                }
                if {$kind eq "latch"} {
                    incr latches
                }
                set previous $kind
            }
            report "chain $chain structure" [expr {$crossed eq $want && !$foreign && !$unlatched}] \
                "partitions [expr {[llength $crossed] ? $crossed : "none"}], $foreign flops off $clock, $latches lockup latches, $unlatched boundaries without one"
        }
    }
}

finish
