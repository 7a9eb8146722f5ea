# Clock arrival by branch at one corner
#
# Reads a stage database of one level with one corner loaded, and writes
# the nominal clock arrival (the mean of early and late) at every register
# clock pin and shard clock pin, which is how the clock report counts
# insertion. Parasitics come from BRANCH_SPEF if given, else from the
# global routes if the database has them, else from the placement. This is
# a report for finding the cause of a spread; it judges nothing, and the
# clock report over both levels stays the test of skew.
#
# Output in BRANCH_OUT:
#   sinks.csv     every sink with its arrival, edge, driver and net
#   summary.txt   spread of the level's own registers, the shard pins, and
#                 the clock path of the ten earliest and ten latest registers
#   branches.txt  registers grouped by the nearest clock gate above them
#                 ("free" where there is none), latest first
#   leaves.txt    registers grouped by the cell that drives their clock pin

source flow/timing.tcl
foreach name {INPUT BRANCH_OUT BRANCH_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_branches.tcl needs $name"
  }
}
set corner $::env(BRANCH_CORNER)
load_corners $::env(INPUT) [list $corner] 1
set out $::env(BRANCH_OUT)
file mkdir $out
set spef [expr {[info exists ::env(BRANCH_SPEF)] ? $::env(BRANCH_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Nominal arrival of a pin, or "" if no clock edge reaches it
proc nominal {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {abs($late) > 1e9 || abs($early) > 1e9} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# Half perimeter of a net's terminals in um
proc span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# Cells from a clock pin up to the port, nearest first
proc clock_chain {iterm} {
  set cells {}
  set current $iterm
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [driver_of $current]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set current $input
  }
  return $cells
}

proc pin_of {inst names} {
  foreach name $names {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  return ""
}

# Every sink
set sinks {}
set shard_pins {}
set unclocked 0
set table [open $out/sinks.csv w]
puts $table "pin,arrival_ps,slew_ps,driver,net,fanout,span_um,x_um,y_um"
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet u_shard*/$::env(CLOCK_PORT)]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set arrival [nominal $pin]
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  set net [$iterm getNet]
  set driver [driver_of $iterm]
  set driver_name [expr {$driver eq "" ? "-" : [[$driver getInst] getName]}]
  lassign [$iterm getAvgXY] found x y
  set name [get_full_name $pin]
  puts $table [format "%s,%.1f,%.1f,%s,%s,%d,%.1f,%.1f,%.1f" $name $arrival [get_property $pin slew_max] \
                 $driver_name [$net getName] [llength [$net getITerms]] [span $net] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend shard_pins [list $name $arrival [get_property $pin slew_max]]
  } else {
    lappend sinks [list $name $arrival $iterm]
  }
}
close $table
if {[llength $sinks] == 0} {
  error "no register clock pin of [$block getName] gets a rising clock edge"
}

# Summary
set sorted [lsort -real -index 1 $sinks]
set values [lmap sink $sorted {lindex $sink 1}]
set count [llength $values]
set report [open $out/summary.txt w]
puts $report "[$block getName] at $corner, $parasitics, nominal arrivals in ps"
puts $report [format "registers %d (%d without a rising edge): min %.1f, 5%% %.1f, median %.1f, mean %.1f, 95%% %.1f, max %.1f, spread %.1f" \
  $count $unclocked [lindex $values 0] [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count / 2}]] \
  [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values [expr {$count * 19 / 20}]] [lindex $values end] \
  [expr {[lindex $values end] - [lindex $values 0]}]]
foreach pin $shard_pins {
  puts $report [format "%s %.1f, edge %.1f" {*}$pin]
}
foreach {label list} [list earliest [lrange $sorted 0 9] latest [lreverse [lrange $sorted end-9 end]]] {
  puts $report "\n$label registers"
  foreach sink $list {
    lassign $sink name arrival iterm
    puts $report [format "%s %.1f" $name $arrival]
    foreach inst [clock_chain $iterm] {
      set output [pin_of $inst {Y GCLK}]
      set input [pin_of $inst {A CLK}]
      set net [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "GCLK"}]] getNet]
      puts $report [format "    %-46s %-22s out %7s  in edge %6s  net %-42s fanout %3d span %6.1f" \
        [$inst getName] [[$inst getMaster] getName] \
        [expr {$output eq "" ? "-" : [format %.1f [nominal $output]]}] \
        [expr {$input eq "" ? "-" : [format %.1f [get_property $input slew_max]]}] \
        [$net getName] [llength [$net getITerms]] [span $net]]
    }
  }
}
close $report

# Groups by gate and by driver
proc nearest_gate {iterm} {
  foreach inst [clock_chain $iterm] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  return free
}
set by_gate [dict create]
set by_driver [dict create]
foreach sink $sinks {
  lassign $sink name arrival iterm
  dict lappend by_gate [nearest_gate $iterm] $arrival
  set driver [driver_of $iterm]
  if {$driver ne ""} {
    dict lappend by_driver [[$driver getInst] getName] $arrival
  }
}
foreach {file groups} [list branches.txt $by_gate leaves.txt $by_driver] {
  set rows {}
  dict for {name arrivals} $groups {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    lappend rows [list $name [llength $arrivals] $low [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $high [expr {$high - $low}]]
  }
  set channel [open $out/$file w]
  puts $channel [format "%-50s %6s %8s %8s %8s %8s" group sinks min mean max spread]
  foreach row [lsort -real -index 3 -decreasing $rows] {
    puts $channel [format "%-50s %6d %8.1f %8.1f %8.1f %8.1f" {*}$row]
  }
  close $channel
}
puts [format "clock_branches: %d registers of %s at %s from %.1f to %.1f ps, report in %s" [llength $sinks] [$block getName] $corner [lindex $values 0] [lindex $values end] $out]
