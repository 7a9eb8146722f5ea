# Block abstract

source flow/util.tcl
set view $::env(VIEW)

if {[file extension $view] eq ".lef"} {

  # Write the physical view
  read_db $::env(INPUT)
  write_abstract_lef -bloat_occupied_layers $view

} else {

  # Load one corner on the built tree
  set corner $::env(CORNER)
  read_libraries $corner
  read_db $::env(INPUT)
  set ::clock_tree_built 1

  # Read the constraints without the clock port's driving cell
  # write_timing_model counts that driver into every arc of the view (about
  # 25 ps), which the top would then count twice.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set ports [lindex $args end]
    set kept [get_ports -quiet [lsearch -all -inline -not -exact [lmap port $ports {get_full_name $port}] $::env(CLOCK_PORT)]]
    if {[llength $kept] > 0} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
  }
  read_constraints $::env(SDC)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  # Write the timing view from the extracted parasitics
  # Without them (a view from the clock tree) the wires are estimated. The
  # view counts from the clock pin, so the source latency is zeroed.
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    read_wire_rc
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $view
}

puts "flow: wrote $view"
