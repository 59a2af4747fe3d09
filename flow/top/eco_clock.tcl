source $env(STAGES)/clock_taps.tcl

# Taps against the routed wires. The tree stage balances the taps on placement estimates, which put
# the long trunk branches on M5; routed on M6 and M7 they came out up to 48 ps earlier, and the
# register tree 27 ps earlier. The buffer that drives each partition's and each index macro's clock
# pin is now sized to bring the tap nearest the top's registers at every corner. Its wires stay, so
# the timer's reading of each size holds once the pin's two nets are routed again.
set tap_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
    BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

proc tap_driver {pin} {
    foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: no driver on $pin"
}

proc size_tap {name pin measure} {
    set driver [tap_driver $pin]
    set original [[$driver getMaster] getName]
    if {$original ni $::tap_sizes} {
        error "eco: $name is driven by [$driver getName] ($original), not a chain buffer"
    }
    set errors [{*}$measure $pin]
    set best $original
    set best_errors $errors
    foreach master $::tap_sizes {
        replace_cell [$driver getName] $master
        set trial [{*}$measure $pin]
        if {[worst $trial] < [worst $best_errors]} {
            set best $master
            set best_errors $trial
        }
    }
    replace_cell [$driver getName] $best
    puts [format "eco: %s driver %s from %s to %s, %s against the registers, then %s" $name [$driver getName] \
        [string map {_ASAP7_75t_R {}} $original] [string map {_ASAP7_75t_R {}} $best] \
        [join [lmap corner $::corners error $errors {format {%s %+.1f ps} $corner $error}] {, }] \
        [join [lmap corner $::corners error $best_errors {format {%+.1f} $error}] {, }]]
}

foreach index {0 1 2 3} {
    size_tap u_partition_$index u_partition_$index/core_clk partition_errors
}
foreach macro [get_cells -filter "ref_name == fakeram_256x64" *] {
    size_tap [get_full_name $macro] [get_full_name $macro]/clk macro_errors
}
