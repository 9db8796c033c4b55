# port drivers and loads
# the block's timing views are written without the drivers, which would
# otherwise count a slow-corner buffer into every arc of the model
if {![info exists ::env(VIEW_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# input and output delays of a group of ports, from the mean clock arrival at its registers
proc port_budget {arrival budget ports} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$arrival -max $budget $inputs
    set_input_delay {*}$arrival -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max $budget $outputs
    set_output_delay {*}$arrival -min 0 $outputs
  }
}

source /opt/signoff/sdc.tcl

# core_clk interfaces
set core_arrival [at_mean_arrival core_clk]
port_budget $core_arrival 450 {axi_rd0_*}
port_budget $core_arrival 450 {axi_rd1_*}
port_budget $core_arrival 450 {axi_wr_*}
port_budget $core_arrival 400 {desc_*}
port_budget $core_arrival 400 {cpl_*}

# core_clk scan chains 0 to 14
# the tester has no budget of its own, so scan ports take 40% of their clock period outside
set core_scan [expr {0.4 * $core_period}]
for {set chain 0} {$chain < 15} {incr chain} {
  port_budget $core_arrival $core_scan [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# fabric_clk interfaces; fabric_rst_n is the slave's HRESETn
set fabric_arrival [at_mean_arrival fabric_clk]
port_budget $fabric_arrival 1250 {ahb_* fabric_rst_n}

# fabric_rst_n forces ahb_hreadyout to 1 and ahb_hresp to 0 through one gate, and that path has
# no timed edge. Its rise changes neither output, because both response registers are 0 after
# any fabric edge in reset (asserted in vsu_ahb_regs). The edge that ends a cycle in which it
# falls is sampled in reset by every AHB-Lite master and the interconnect, which share HRESETn.
set_false_path -from [get_ports fabric_rst_n] -to [get_ports {ahb_hreadyout ahb_hresp}]

# fabric_clk scan chain 15
set fabric_scan [expr {0.4 * $fabric_period}]
port_budget $fabric_arrival $fabric_scan {scan_in[15] scan_out[15]}

# core_rst_n is asserted asynchronously and reaches the reset synchronizer and the gates that drop
# the handshake outputs at once, so it is bounded to one core period and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
