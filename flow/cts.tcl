# Clock tree and repair

source flow/timing.tcl
set corners {SS FF}
load_corners $::env(INPUT) $corners
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
set block [ord::get_db_block]

# Take the clock gates in the clock flavour
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG\w+_ASAP7_75t_)(\w+)$} $name -> stem flavour] && $flavour ne $::env(CLOCK_VT)} {
    replace_cell [get_cells [$inst getName]] $stem$::env(CLOCK_VT)
    incr swapped
  }
}
puts "flow: took $swapped clock gates in flavour $::env(CLOCK_VT)"

# Build the level's tree
estimate_parasitics -placement
source flow/clock_tree_$::env(LEVEL).tcl

# Read the constraints again on the built tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_arrivals $reports/6_cts_clock_built.txt

# Legalize the tree
legalize
estimate_parasitics -placement
report_corners $reports/6_cts_before_repair.txt

# Repair setup and hold at both corners
# Scan enable and test mode are left free here, so that the shift paths
# along the chains get hold repair as well.
read_repair_constraints $::env(SDC)
set test_ports [get_ports $::env(TEST_PORTS)]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
report_corners $reports/6_cts_scan_free.txt
set_case_analysis 0 $test_ports
read_constraints $::env(SDC)
puts "flow: repair_timing done"

# Legalize
legalize
optimize_mirroring
check_legal
check_supplies

# Report
estimate_parasitics -placement
report_corners $reports/6_cts_timing.txt
report_clock_arrivals $reports/6_cts_clock.txt
report_cells $reports/6_cts_cells.txt
report_design_area

# Write the database
write_db $::env(DATABASE)
puts "flow: wrote $::env(DATABASE)"
