# Routing

source flow/timing.tcl
load_corners $::env(INPUT) {SS FF} 1
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
set step $::env(ROUTE_STEP)
set test_ports [get_ports $::env(TEST_PORTS)]

# Repair hold on global-route parasitics
# As at the tree, scan enable and test mode are left free for hold repair.
# Setup is repaired only at the tree, since a setup pass here made total
# negative slack worse (-16.2 ns before, -27.6 ns after). The top skips hold
# here (ROUTE_HOLD_REPAIR), since each hold buffer took minutes on its
# global routes (run t1: 11 buffers in 69 minutes) and its tree takes a
# larger margin instead.
proc repair_global_route {report} {
  global test_ports reports
  global_route -start_incremental
  read_repair_constraints $::env(SDC)
  unset_case_analysis $test_ports
  repair_design -slew_margin $::env(SLEW_MARGIN)
  if {$::env(ROUTE_HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  }
  set_case_analysis 0 $test_ports
  read_constraints $::env(SDC)
  legalize
  check_legal
  global_route -end_incremental -congestion_report_file $reports/$report
}

if {$step eq "global"} {

  # Set the layers
  # Signals use M2 up to the level's top layer. Clock nets stay on their own
  # layers, where they take twice the width and spacing.
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
  set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
  set clock_layers [string map {- :} $::env(CLOCK_ROUTING_LAYERS)]
  create_ndr -name clock_double -width [list $clock_layers *$::env(CLOCK_NDR_WIDTH)] \
    -spacing [list $clock_layers *$::env(CLOCK_NDR_SPACING)]
  if {$::env(CLOCK_NDR_NETS) eq ""} {
    assign_ndr -ndr clock_double -all_clocks
  } else {
    foreach pattern $::env(CLOCK_NDR_NETS) {
      foreach net [get_nets -quiet $pattern] {
        assign_ndr -ndr clock_double -net [get_full_name $net]
      }
    }
  }

  # Route globally
  # The router stops with an error on any overflow.
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $reports/7_global_route_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corners $reports/7_global_route_before_repair.txt

  # Repair hold and route the changes again
  repair_global_route 7_global_route_congestion_repair.rpt
  check_supplies
  estimate_parasitics -global_routing
  report_corners $reports/7_global_route_timing.txt
  report_clock_arrivals $reports/7_global_route_clock.txt
  report_cells $reports/7_global_route_cells.txt

} else {

  # Check the antenna rules on the global routes
  if {![grt::have_routes]} {
    utl::error FLW 41 "the database has no global routes"
  }
  set violations [check_antennas -report_file $reports/7_global_route_antennas.txt]
  if {$violations > 0} {
    utl::error FLW 42 "$violations nets break the antenna rules after global routing"
  }

  # Route in detail
  detailed_route -output_drc $reports/7_route_drc.rpt -output_maze $::env(OUT)/maze.log \
    -drc_report_iter_step 5 -verbose 1

  # Check the routing
  # Unrouted nets stop the flow. Markers and antenna violations are counted
  # here and judged at sign-off.
  set violations [check_antennas -report_file $reports/7_route_antennas.txt]
  puts "flow: $violations nets break the antenna rules"
  if {![design_is_routed]} {
    utl::error FLW 43 "the design has unrouted nets"
  }
  set markers 0
  if {[file exists $reports/7_route_drc.rpt]} {
    set channel [open $reports/7_route_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  puts "flow: $markers routing markers, see $reports/7_route_drc.rpt"
  report_design_area
}

# Write the database
write_db $::env(DATABASE)
puts "flow: wrote $::env(DATABASE)"
