set corner $::env(CORNER)
set ports $::env(PORTS)
set netlist $::env(NETLIST)

# the block, either flat with its parasitics or as its timing model inside a
# wrapper with the same ports
if {[info exists ::env(MODEL)]} {
  read_liberty $::env(MODEL)
  set source [open $netlist]
  set header {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    lappend header $line
  }
  close $source
  set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [lindex [regexp -inline {module vsu \(([^)]*)\)} [join $header]] 1]]
  set wrapper [file join $::env(WORK) chip.v]
  set out [open $wrapper w]
  puts $out [string map {"module vsu (" "module chip ("} [join $header "\n"]]
  puts $out "vsu u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
  puts $out endmodule
  close $out
  read_verilog $wrapper
  link_design chip
} else {
  foreach library $::env(LIBERTY) {
    read_liberty $library
  }
  read_verilog $netlist
  link_design vsu
  read_spef $::env(SPEF)
  report_parasitic_annotation
}

# clocks at the pins and delays of 0 at the ports, so that each slack is the
# period less the arc of the model or the path of the flat block
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 10 [all_outputs]

# the chip derates the block's cell like any other, which the model's clock to
# output arcs need; its setup and hold arcs carry the block's own derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {![info exists ::env(MODEL)]} {
  set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

foreach {clock port} $ports {
  set_input_delay 0 -clock $clock [get_ports -quiet -filter "direction == input" $port]
  set_output_delay 0 -clock $clock [get_ports -quiet -filter "direction == output" $port]
}
set slacks {}
foreach {clock port} $ports {
  set side [expr {[get_property [get_ports $port] direction] == "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set found [find_timing_paths $side [get_ports $port] -path_delay $delay]
    lappend slacks [expr {[llength $found] ? [format %.1f [get_property [lindex $found 0] slack]] : "none"}]
  }
}
set flat_results [file join $::env(WORK) flat_$corner.txt]
if {![info exists ::env(MODEL)]} {
  set out [open $flat_results w]
  puts $out $slacks
  close $out
  exit
}

# the model against the flat block, path by path; the model may be
# pessimistic, and more than 2 ps optimistic fails
set file [open $flat_results]
set flat [read $file]
close $file
set failed 0
puts [format "%-20s %-5s %-4s %9s %9s %7s" port side path flat model model-flat]
foreach {clock port} $ports {model_max model_min} $slacks {flat_max flat_min} $flat {
  set side [expr {[get_property [get_ports $port] direction] == "input" ? "in" : "out"}]
  foreach delay {max min} model [list $model_max $model_min] reference [list $flat_max $flat_min] {
    if {$model == "none" || $reference == "none"} {
      set difference "missing"
      set failed 1
    } else {
      set difference [format %.1f [expr {$model - $reference}]]
      if {$difference > 2.0} {
        set failed 1
      }
    }
    puts [format "%-20s %-5s %-4s %9s %9s %7s" $port $side $delay $reference $model $difference]
  }
}
puts "[expr {$failed ? "FAIL" : "PASS"}] model_readback: $corner model against the flat block"
exit $failed
