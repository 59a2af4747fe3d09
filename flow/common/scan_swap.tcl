# Every flop becomes a scan flop of the same drive and threshold. SDFH has only QN, as DFFHQN has.
# The top's reset synchronizers are DFFASRHQN cells with an asynchronous reset, which no scan flop
# has, so they keep their cells and stay out of the chains. The partition holds none, since its reset
# arrives synchronized from the top.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set old [$inst getMaster]
    if {[string match DFFASRHQN* [$old getName]]} {
        if {![string match *_reset_sync.stages* [$inst getName]]} {
            error "scan swap: [$inst getName] has an asynchronous reset but is no reset synchronizer"
        }
        incr kept
        continue
    }
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} [$old getName] -> drive flavor]} {
        continue
    }
    set new [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavor]
    if {$new eq "NULL"} {
        error "scan swap: no SDFH$drive for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $new $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops, $kept reset synchronizer stages kept"
