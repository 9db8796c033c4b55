foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design vsu

# warnings of the constraints alone
with_output_to_variable text {
  read_sdc $::env(SDC)
}
puts $text
set warnings [regexp -all -line {^Warning} $text]
set errors [regexp -all -line {^Error} $text]
puts "sdc_readback: [file tail $::env(SDC)], [llength [all_clocks]] clocks, $warnings warnings, $errors errors"
exit [expr {$warnings + $errors > 0}]
