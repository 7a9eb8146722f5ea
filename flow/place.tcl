# Placement

source flow/util.tcl
load_stage $::env(INPUT)
set_dont_use $::env(DONT_USE)
set step $::env(PLACE_STEP)
set reports $::env(REPORTS)

if {$step eq "global"} {

  # Buffer the ports
  buffer_ports

  # Limit signal routing to the level's layers
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER)

  # Place globally, driven by timing at the slow corner
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
  estimate_parasitics -placement
  report_setup $reports/5_global_place_timing.txt 5

  # Stitch the scan chains by location
  source flow/stitch.tcl
  check_constraints $reports/5_global_place_check_setup.txt

} else {

  # Repair slew, load and fanout
  # The SDC holds the test ports low by case analysis, which keeps
  # repair_design off their nets, and scan enable alone reaches every flop.
  # The case analysis is lifted while the nets are buffered.
  estimate_parasitics -placement
  set test_ports [get_ports $::env(TEST_PORTS)]
  unset_case_analysis $test_ports
  repair_design -slew_margin $::env(SLEW_MARGIN)
  set_case_analysis 0 $test_ports
  puts "flow: repair_design done"

  # Repair setup at the slow corner
  # Clocks are still ideal, and hold waits for the clock tree.
  repair_timing -setup -repair_tns 100 -max_passes 10
  repair_design -slew_margin $::env(SLEW_MARGIN)
  puts "flow: repair_timing done"

  # Legalize
  legalize
  improve_placement
  optimize_mirroring

  # Repair again after legalization
  # Legalization can move a repair buffer that was placed over a macro far
  # away, such as from a shard to the row below it at the top, which left a
  # delta bus net with a slew of 1.4 ns. A second round mends those nets.
  estimate_parasitics -placement
  unset_case_analysis $test_ports
  repair_design -slew_margin $::env(SLEW_MARGIN)
  set_case_analysis 0 $test_ports
  repair_timing -setup -repair_tns 100 -max_passes 10
  legalize
  check_legal

  # Check the supplies
  check_supplies
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/5_place_$net.rpt
  }

  # Report
  estimate_parasitics -placement
  report_setup $reports/5_place_timing.txt 20
  report_cells $reports/5_place_cells.txt
  report_design_area
  write_verilog $::env(OUT)/5_place.v
}

# Write the database
write_db $::env(DATABASE)
puts "flow: wrote $::env(DATABASE)"
