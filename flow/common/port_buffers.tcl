# Port buffers. A port that meets logic other than a register, an input feeding an enable or an
# output whose register also feeds the core, gets a buffer of its own beside the pin. Where
# port_buffer_gate_outputs is set, so does an output that a gate drives.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set gate [expr {![$master isSequential]}]
        if {[$bterm getIoType] eq "OUTPUT" ? [$iterm isInputSignal] || ($port_buffer_gate_outputs && $gate) : $gate} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    # The port keeps its net, whose name is the port's in the netlist, and the cells move to a new one.
    set name [$bterm getName]
    set inner [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_port"]
    set buffer [odb::dbInst_create $block $port_buffer "[string map {[ _ ] {}} $name]_port_buffer"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {$port_buffer_rename_net && [$net getName] ne $name && [$block findNet $name] eq "NULL"} {
        $net rename $name
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "cts: port buffer on $name"
}
