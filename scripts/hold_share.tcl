# Hold buffer area share

source [file join [file dirname [info script]] cell_groups.tcl]

if {![info exists ::env(DB)]} {
  puts "hold_share: ERROR set DB to the database to check"
  exit 1
}
set database $::env(DB)
set limit_percent [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 10.0}]

if {![file exists $database]} {
  puts "hold_share: ERROR database $database does not exist"
  exit 1
}
puts "hold_share: reading $database"
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# Sum areas
# repair_timing -hold names every buffer it inserts hold1, hold2 and so on.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  set area [master_area_um2 $master $dbu]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_area == 0.0} {
  puts "hold_share: ERROR $level has no standard cell"
  exit 1
}
set tree [llength [clock_tree_cells $block]]
puts [format "hold_share: %s: %d hold buffers, %.1f um2 of %.1f um2 standard-cell area (taps, fillers and decaps left out)" \
  $level $hold_count $hold_area $cell_area]
puts "hold_share: $level: $tree buffers and inverters on the clock network"

# Before CTS there is nothing to judge
# Status 3 lets make accept this for stages before CTS and fail on it later.
if {$tree == 0 && $hold_count == 0} {
  puts "hold_share: $level: N/A, not applicable before CTS (no clock tree and no hold buffer)"
  exit 3
}

# Judge
set share [expr {100.0 * $hold_area / $cell_area}]
if {$share >= $limit_percent} {
  puts [format "hold_share: %s: FAIL hold buffers are %.2f%% of standard-cell area, the limit is under %.1f%%" $level $share $limit_percent]
  exit 1
}
puts [format "hold_share: %s: PASS hold buffers are %.2f%% of standard-cell area, under %.1f%%" $level $share $limit_percent]
