# Paths between clocks, one corner

source flow/timing.tcl
set corner $::env(CORNER)
load_corners $::env(INPUT) [list $corner] 1
set_dont_use $::env(DONT_USE)
set report $::env(REPORTS)/$::env(CROSSING_STAGE)_crossing_$corner.txt

# Read the parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Keep only the paths between clocks
foreach clock [all_clocks] {
  set_false_path -from $clock -to $clock
}

# Report the worst path of each pair
proc report_crossings {channel} {
  set check [expr {$::corner eq "FF" ? "min" : "max"}]
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch eq $capture} {
        continue
      }
      set paths [find_timing_paths -from $launch -to $capture -path_delay $check -group_path_count 1]
      if {[llength $paths] == 0} {
        utl::error FLW 70 "no path from [get_name $launch] to [get_name $capture] at $::corner"
      }
      set path [lindex $paths 0]
      set line [format "%-3s %-5s %-8s to %-8s slack %8.1f ps at %s" $::corner [expr {$check eq "min" ? "hold" : "setup"}] \
        [get_name $launch] [get_name $capture] [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]]]
      puts $channel $line
      puts "flow: $line"
    }
  }
}

set channel [open $report w]
report_crossings $channel

# Repair setup at the slow corner and hold at the fast one
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
  if {$corner eq "FF"} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  } else {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10
  }
  legalize
  check_legal
  estimate_parasitics -placement
  puts $channel "after repair"
  report_crossings $channel
  write_db $::env(DATABASE)
  puts "flow: wrote $::env(DATABASE)"
}
close $channel
