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
  if {[regexp {^\s*wire (?:width (\d+) )?input \d+ \\(\S+)$} $line -> width port]} {
    lappend inputs [list $port [expr {$width eq "" ? 1 : $width}]]
  }
}
close $channel
set text "module miter_checked (\n"
foreach input $inputs {
  append text "  input \[[expr {[lindex $input 1] - 1}]:0\] \\[lindex $input 0] ,\n"
}
foreach wire $::env(MITER_EXPOSE) {
  append text "  output \\gold_$wire ,\n"
}
append text "  output same_state,\n  output same_ports\n);\n"
set connections {}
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
foreach register $::registers {
  lappend state_terms "\\cmp_$register "
}
append text "  miter u_miter (\n" [join $connections ",\n"] "\n  );\n"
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
