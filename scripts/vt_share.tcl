# Threshold flavour share

source [file join [file dirname [info script]] cell_groups.tcl]

if {![info exists ::env(DB)]} {
  puts "vt_share: ERROR set DB to the database to check"
  exit 1
}
set database $::env(DB)
set limit_percent [expr {[info exists ::env(VT_LIMIT_PCT)] ? $::env(VT_LIMIT_PCT) : 28.0}]
set plan_percent 10.0

if {![file exists $database]} {
  puts "vt_share: ERROR database $database does not exist"
  exit 1
}
puts "vt_share: reading $database"
read_db $database
set block [ord::get_db_block]
set level [$block getName]

# Count cells by flavour
set counts [dict create RVT 0 LVT 0 SLVT 0 SRAM 0]
set cells 0
set macros 0
set slvt_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[is_physical_only $master]} {
    continue
  }
  set flavour [cell_flavour $master]
  dict incr counts $flavour
  incr cells
  if {$flavour eq "SLVT" && [is_sequential $master]} {
    lappend slvt_flops [$inst getName]
  }
}
if {$cells == 0} {
  puts "vt_share: ERROR $level has no standard cell"
  exit 1
}
puts "vt_share: $level: $cells standard cells (taps, fillers and decaps left out), $macros macros"
set line {}
dict for {flavour count} $counts {
  lappend line [format "%s %d (%.2f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts "vt_share: $level: [join $line {, }]"

# Find SLVT clock cells
set clock_cells [clock_cells $block]
set slvt_clock {}
foreach inst $clock_cells {
  set master [$inst getMaster]
  if {![$master isBlock] && [cell_flavour $master] eq "SLVT"} {
    lappend slvt_clock [$inst getName]
  }
}
puts "vt_share: $level: SLVT flops [llength $slvt_flops], SLVT clock cells [llength $slvt_clock] of [llength $clock_cells] clock cells"
foreach name [lrange $slvt_flops 0 9] {
  puts "vt_share: $level:   SLVT flop $name"
}
foreach name [lrange $slvt_clock 0 9] {
  puts "vt_share: $level:   SLVT clock cell $name"
}

# Judge
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set failed 0
if {$share > $limit_percent} {
  puts [format "vt_share: %s: FAIL SLVT share %.2f%% is over the limit of %.1f%%" $level $share $limit_percent]
  set failed 1
} elseif {$share > $plan_percent} {
  puts [format "vt_share: %s: SLVT share %.2f%% is within the limit but over the planned %.1f%%" $level $share $plan_percent]
}
if {[llength $slvt_flops] + [llength $slvt_clock] > 0} {
  puts "vt_share: $level: FAIL the plan allows no SLVT flop or clock cell"
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "vt_share: %s: PASS SLVT share %.2f%% against a limit of %.1f%%" $level $share $limit_percent]
