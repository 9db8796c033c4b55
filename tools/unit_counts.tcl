set top $env(DESIGN_TOP)
set out $env(UNITS_DIR)

# same libraries, cell limits, sources and register rules as synth.tcl
read_liberty {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFHQNx3_* DFFLQN* SDF*}
read_rtl -top $top -include $env(RTL_INCLUDE) {*}$env(RTL_FILES)
set_thread_count $env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# every module is kept but optimized across its borders, so the cells are those
# of the flat run and each carries the path of the module it was grouped into
set_keep_hierarchy -all -across
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
synthesize
report_cell_usage > $out/cell_usage_by_module.txt

# cells, flops and area under each instance of the top; cells without a path
# are the top's own
set cells {}
set flops {}
set area {}
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} continue
  set unit $top
  regexp {^([^/]+)/} [get_full_name $cell] -> unit
  set ref [get_property $cell ref_name]
  dict incr cells $unit
  dict incr flops $unit [regexp {^(DFF|SDF|ASYNC_DFF)} $ref]
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
  }
  dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}

set report [open $out/unit_counts.txt w]
puts $report [format "%-24s %8s %8s %10s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach {unit count} [concat {*}[lsort -integer -decreasing -index 1 [lmap {unit count} $cells {list $unit $count}]]] {
  puts $report [format "%-24s %8d %8d %10.1f" $unit $count [dict get $flops $unit] [dict get $area $unit]]
  incr total_cells $count
  incr total_flops [dict get $flops $unit]
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $report [format "%-24s %8d %8d %10.1f" total $total_cells $total_flops $total_area]
close $report
