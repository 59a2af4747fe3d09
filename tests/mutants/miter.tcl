# yosys -c: the design from rtl/ (gold) against the patched copy (gate), with the
# instances of MITER_CUT removed and their pins made ports of both sides
set top $::env(MITER_TOP)
set cut $::env(MITER_CUT)
set sources [concat rtl/alpm_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/alpm_pkg.sv]]

proc names {selection} {
  set file [file join $::env(MITER_WORK) names.txt]
  yosys tee -q -o $file select -list {*}$selection
  set result {}
  foreach line [split [string trim [read [set channel [open $file]]]] "\n"] {
    lappend result [string range $line [expr {[string first / $line] + 1}] end]
  }
  close $channel
  return $result
}

proc elaborate {name root} {
  global top cut sources
  yosys design -reset
  yosys read_verilog -sv -lib tests/mutants/proof_boxes.v
  set files {}
  foreach file $sources {
    lappend files $root/$file
  }
  yosys read_slang --top $top --keep-hierarchy --ignore-assertions --ignore-timing -I$root/rtl tests/mutants/proof_cells.sv {*}$files
  yosys hierarchy -top $top
  foreach module $cut {
    yosys blackbox $module
  }
  yosys proc
  yosys flatten
  yosys expose -evert -sep __ $top/c:*
  foreach wire $::env(MITER_EXPOSE) {
    yosys expose $top/w:$wire
  }

  # register outputs, so that a harness can start both sides in the same state
  set ::ports [names $top/o:*]
  set ::registers [names "$top/t:\$*ff* %co1:+\[Q\] $top/o:* %i"]
  yosys expose -dff $top
  foreach port [names $top/o:*] {
    if {$port ni $::ports} {
      lappend ::registers $port
    }
  }
  yosys rename $top $name
  yosys design -stash $name
}

elaborate gold .

# without a patched copy the design alone is written, for a property proof
if {$::env(MITER_GATE) eq ""} {
  yosys design -reset
  yosys design -copy-from gold -as gold gold
  yosys hierarchy -top gold
  yosys write_rtlil $::env(MITER_OUT)
  exit
}

elaborate gate $::env(MITER_GATE)

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -make_outputs -make_outcmp gold gate miter
yosys hierarchy -top miter

# miter_checked: the miter's inputs, the design's side of MITER_EXPOSE, same_state over the
# registers and same_ports over the outputs of the unit and of its removed blocks
set raw [file join $::env(MITER_WORK) miter_raw.il]
yosys write_rtlil $raw
set inputs {}
set channel [open $raw]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$} $line -> width direction port]} {
    set widths($port) [expr {$width eq "" ? 1 : $width}]
    if {$direction eq "input"} {
      lappend inputs [list $port $widths($port)]
    }
  }
}
close $channel
set text "module miter_checked (\n"
foreach input $inputs {
  append text "  input \[[expr {[lindex $input 1] - 1}]:0\] \\[lindex $input 0] ,\n"
}
foreach wire $::env(MITER_EXPOSE) {
  append text "  output \[[expr {$widths(gold_$wire) - 1}]:0\] \\gold_$wire ,\n"
}
set shown [expr {[info exists ::env(MITER_SHOW)] ? $::env(MITER_SHOW) : {}}]
foreach register $shown {
  foreach side {gold gate} {
    append text "  output \[[expr {$widths(${side}_$register) - 1}]:0\] \\${side}_$register ,\n"
  }
}
set loose [expr {[info exists ::env(MITER_LOOSE)] ? $::env(MITER_LOOSE) : {}}]
append text "  output \[[expr {max([llength $loose], 1) - 1}]:0\] same_loose,\n"
append text "  output same_kept,\n  output same_state,\n  output same_ports\n);\n"
set connections {}
foreach register $shown {
  foreach side {gold gate} {
    lappend connections "    .\\${side}_$register (\\${side}_$register )"
  }
}
foreach wire $::env(MITER_EXPOSE) {
  lappend connections "    .\\gold_$wire (\\gold_$wire )"
}
foreach input $inputs {
  lappend connections "    .\\[lindex $input 0] (\\[lindex $input 0] )"
}
set state_terms {}
set port_terms {}
foreach port [lsort -unique [concat $::ports $::registers]] {
  lappend connections "    .\\cmp_$port (\\cmp_$port )"
  append text "  wire \\cmp_$port ;\n"
}
foreach port $::ports {
  lappend port_terms "\\cmp_$port "
}
# same_kept leaves out the registers that match a pattern of MITER_LOOSE, and bit k of
# same_loose compares those that match its pattern k, so that a harness can relate them
set kept_terms {1'b1}
set loose_terms [lrepeat [llength $loose] {1'b1}]
foreach register $::registers {
  lappend state_terms "\\cmp_$register "
  set matched 0
  set index 0
  foreach pattern $loose {
    if {[string match $pattern $register]} {
      set matched 1
      set terms [lindex $loose_terms $index]
      lappend terms "\\cmp_$register "
      lset loose_terms $index $terms
    }
    incr index
  }
  if {!$matched} {
    lappend kept_terms "\\cmp_$register "
  }
}
append text "  miter u_miter (\n" [join $connections ",\n"] "\n  );\n"
append text "  assign same_kept = &{[join $kept_terms {, }]};\n"
if {$loose eq ""} {
  append text "  assign same_loose = 1'b1;\n"
}
set index 0
foreach terms $loose_terms {
  append text "  assign same_loose\[$index\] = &{[join $terms {, }]};\n"
  incr index
}
append text "  assign same_state = &{[join $state_terms {, }]};\n"
append text "  assign same_ports = &{[join $port_terms {, }]};\nendmodule\n"
set checked [file join $::env(MITER_WORK) miter_checked.v]
set channel [open $checked w]
puts $channel $text
close $channel
yosys read_verilog $checked
yosys hierarchy -top miter_checked
yosys stat
yosys write_rtlil $::env(MITER_OUT)
