# Shard output hold parts, the block alone
# A report, not a check. For every output of a port group with a hold budget
# it writes the shard's hold part as flat timing counts it
# (scripts/flat_timing.tcl): the earliest arrival at the pin's driver, less
# the mean clock arrival at the flops (midway between each flop's early and
# late arrival) and the hold uncertainty, with one corner loaded. The block
# alone has no clock path above its clock pin, so flat timing reads each
# part lower by 5% of the top's clock path to the copy, and by what the
# top's load and clock edge change. An output driven by a tie cell has no
# arrival and is counted as constant.

source flow/timing.tcl
set corner $::env(PARTS_CORNER)
set groups $::env(PARTS_GROUPS)
set budgets $::env(PARTS_BUDGETS)
if {[llength $groups] != [llength $budgets]} {
  utl::error FLW 60 "PARTS_GROUPS and PARTS_BUDGETS differ in length"
}
define_corners $corner
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_spef -corner $corner $::env(PARTS_SPEF)
read_constraints $::env(SDC)
set written [open $::env(SDC)]
set text [read $written]
close $written
if {![regexp -line {^set_clock_uncertainty -hold (\S+) (?:\[get_clocks clk\]|clk)$} $text -> uncertainty]} {
  utl::error FLW 61 "no hold uncertainty on clk in $::env(SDC)"
}

# Mean clock arrival at the flops
# Clock gates, lockup latches and the book memories are left out, as flat
# timing and at_mean_arrival leave them out.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^(fakeram|ICG|DHL|DLL)} [[[$pin instance] cell] name]]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e9 || abs($late) > 1e9} continue
  lappend arrivals [expr {($early + $late) / 2.0}]
}
if {[llength $arrivals] == 0} {
  utl::error FLW 62 "no flop gets a rising clk edge"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Part at every output of a group
set table [open $::env(PARTS_OUT) w]
puts $table "corner,group,pin,driver,arrival_ps,mean_clock_ps,uncertainty_ps,part_ps,budget_ps"
set summary {}
foreach group $groups budget $budgets {
  set parts {}
  set constant 0
  foreach port [get_ports -quiet $group] {
    if {[get_property $port direction] ne "output"} continue
    set name [get_full_name $port]
    set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      utl::error FLW 63 "$name has [llength $drivers] drivers"
    }
    set arrival [expr {min([get_property $drivers arrival_min_rise], [get_property $drivers arrival_min_fall])}]
    if {abs($arrival) > 1e9} {
      if {![string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        utl::error FLW 64 "$name gets no arrival from [get_full_name $drivers]"
      }
      incr constant
      continue
    }
    set part [expr {$arrival - $mean - $uncertainty}]
    puts $table [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%s" $corner $group $name [get_full_name $drivers] \
      $arrival $mean $uncertainty $part $budget]
    lappend parts [list $part $name]
  }
  if {[llength $parts] == 0} {
    utl::error FLW 65 "no output matches $group"
  }
  set parts [lsort -real -index 0 $parts]
  set under 0
  foreach entry $parts {
    if {[lindex $entry 0] < $budget} {
      incr under
    }
  }
  lassign [lindex $parts 0] lowest pin
  set median [lindex $parts [expr {[llength $parts] / 2}] 0]
  puts [format "parts: %s %-8s %4d outputs, %3d under %s ps, lowest %.1f ps at %s, median %.1f ps, %d constant" \
    $corner $group [llength $parts] $under $budget $lowest $pin $median $constant]
}
close $table
puts [format "parts: %s mean clock arrival %.1f ps over %d flops, table in %s" $corner $mean [llength $arrivals] $::env(PARTS_OUT)]
