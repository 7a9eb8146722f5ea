# Clock insertion and skew over both levels

set core_clock clk
set divided_clock axi_clk

# Limits
# A limits file may replace any of them, with one key and its value in ps a line.
set clock_limits [dict create insertion_ps 595 divided_insertion_ps 714 skew_ps 100]
if {$::env(FLAT_CLOCK_LIMITS) ne ""} {
  set channel [open $::env(FLAT_CLOCK_LIMITS)]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\w+)\s+([0-9]+(?:\.[0-9]+)?)$} $line -> key value] || ![dict exists $clock_limits $key]} {
      error "unparsed line in $::env(FLAT_CLOCK_LIMITS): $line"
    }
    dict set clock_limits $key $value
  }
}

# Update the timing before any pin arrival is read, since OpenSTA crashes
# when a pin property needs an arrival that has not been found.
sta::worst_slack -max

# Clock source
set source [sta::get_port_pin [get_ports $core_clock]]
set source_early [get_property $source arrival_min_rise]
set source_late [get_property $source arrival_max_rise]

# Sinks
# A sink is a flop or SRAM clock pin. Its insertion is the mean of its early
# and late arrival from the port, which is the nominal delay under the
# symmetric 5% derates. The scan lockup latches are listed apart and are held
# to no limit, because they are meant to open half a period after the flops
# that launch into them.
set sinks [get_pins -hierarchical -filter "is_register_clock == 1" *]
set table [open $run_dir/clock_sinks.csv w]
puts $table "corner,mode,pin,group,kind,clock,early_ps,late_ps,insertion_ps"
set insertions {}
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set group top
  regexp {^(u_shard\d+)/} $name -> group
  set cell [[[$pin instance] cell] name]
  set kind flop
  if {[string match fakeram* $cell]} {
    set kind sram
  } elseif {[regexp {^D[HL]Lx} $cell]} {
    set kind latch
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$divided_clock in $clocks} {
    set clock $divided_clock
  } elseif {$core_clock in $clocks} {
    set clock $core_clock
  } else {
    lappend unclocked $name
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e9 || abs($late) > 1e9} {
    lappend unclocked $name
    continue
  }
  set early [expr {$early - $source_early}]
  set late [expr {$late - $source_late}]
  set insertion [expr {($early + $late) / 2.0}]
  puts $table [format "%s,%s,%s,%s,%s,%s,%.1f,%.1f,%.1f" $corner $mode $name $group $kind $clock $early $late $insertion]
  dict lappend insertions [list $group $kind $clock] [list $insertion $name]
}
close $table
progress "[llength $sinks] clock pins of registers and SRAMs, [llength $unclocked] without a rising clock edge"
if {[llength $unclocked] > 0} {
  set channel [open $run_dir/clock_unclocked.txt w]
  puts $channel [join $unclocked \n]
  close $channel
  fail "[llength $unclocked] flop or SRAM clock pins get no rising edge of $core_clock or $divided_clock, the first [lindex $unclocked 0] (see clock_unclocked.txt)"
}

# Gather the sinks that match group, kind and clock patterns
proc sinks_matching {insertions group kind clock} {
  set found {}
  dict for {key entries} $insertions {
    lassign $key sink_group sink_kind sink_clock
    if {[string match $group $sink_group] && [string match $kind $sink_kind] && [string match $clock $sink_clock]} {
      lappend found {*}$entries
    }
  }
  return $found
}

# Write a group's row and return its earliest and latest insertion
# A copy's row also gives the skew over its sinks and the top's flops together.
proc summarize {table label clock entries {pin_arrival ""} {top {}}} {
  if {[llength $entries] == 0} {
    puts $table "$::corner,$::mode,$label,$clock,0,,,,,"
    progress [format "%-16s %-7s no sinks" $label $clock]
    return {}
  }
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set pin_text ""
  if {$pin_arrival ne ""} {
    set pin_arrival [format %.1f $pin_arrival]
    set pin_text ", $pin_arrival ps at its pin"
  }
  set with_top ""
  if {[llength $top] > 0} {
    set with_top [format %.1f [expr {max($latest, [lindex $top 1]) - min($earliest, [lindex $top 0])}]]
    append pin_text ", $with_top ps with the top"
  }
  puts $table [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%s,%s" $::corner $::mode $label $clock [llength $entries] \
                 $earliest $latest $skew $pin_arrival $with_top]
  progress [format "%-16s %-7s %6d sinks, insertion %6.1f to %6.1f ps, skew %5.1f ps%s" $label $clock [llength $entries] \
              $earliest $latest $skew $pin_text]
  return [list $earliest $latest $earliest_pin $latest_pin $skew]
}

# Clock arrival at a shard's clock pin
# A hierarchical pin has no arrival of its own, so take the earliest of the
# cell inputs that the pin drives inside the shard.
proc shard_pin_arrival {shard} {
  set found ""
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $shard/clk] -filter "direction == input"] {
    if {![$load is_leaf]} continue
    set early [get_property $load arrival_min_rise]
    set late [get_property $load arrival_max_rise]
    if {abs($early) > 1e9 || abs($late) > 1e9} continue
    set arrival [expr {($early - $::source_early + $late - $::source_late) / 2.0}]
    if {$found eq "" || $arrival < $found} {
      set found $arrival
    }
  }
  return $found
}

# Insertion and skew by group
set table [open $run_dir/clock.csv w]
puts $table "corner,mode,group,clock,sinks,min_ps,max_ps,skew_ps,pin_ps,skew_with_top_ps"
set divided_exists [llength [get_clocks -quiet $divided_clock]]
if {!$divided_exists && $mode eq "func"} {
  fail "the constraints of func define no $divided_clock"
}
set empty {}
set top [summarize $table top $core_clock [sinks_matching $insertions top flop $core_clock]]
if {[llength $top] == 0} {
  lappend empty "top $core_clock"
}
if {$divided_exists && [llength [summarize $table top $divided_clock [sinks_matching $insertions top flop $divided_clock]]] == 0} {
  lappend empty "top $divided_clock"
}
foreach shard $shards {
  set pin [shard_pin_arrival $shard]
  set entries [concat [sinks_matching $insertions $shard flop $core_clock] [sinks_matching $insertions $shard sram $core_clock]]
  if {[llength [summarize $table $shard $core_clock $entries $pin $top]] == 0} {
    lappend empty $shard
  }
  foreach kind {flop sram} {
    if {[llength [summarize $table $shard/$kind $core_clock [sinks_matching $insertions $shard $kind $core_clock]]] == 0} {
      lappend empty "$shard/$kind"
    }
  }
}
set core [summarize $table all $core_clock [concat [sinks_matching $insertions * flop $core_clock] \
                                                  [sinks_matching $insertions * sram $core_clock]]]
set divided {}
if {$divided_exists} {
  set divided [summarize $table all $divided_clock [sinks_matching $insertions * flop $divided_clock]]
}
summarize $table latch any [sinks_matching $insertions * latch *]
close $table
foreach group $empty {
  fail "no flop or SRAM clock pin of $group gets its clock"
}

# Judge insertion and skew
# Every corner and mode is held to the same limits.
set judged_clocks [list $core_clock $core insertion_ps]
if {$divided_exists} {
  lappend judged_clocks $divided_clock $divided divided_insertion_ps
}
foreach {clock figures limit_key} $judged_clocks {
  if {[llength $figures] == 0} {
    fail "no flop or SRAM clock pin gets $clock"
    continue
  }
  lassign $figures earliest latest earliest_pin latest_pin skew
  set limit [dict get $clock_limits $limit_key]
  set skew_limit [dict get $clock_limits skew_ps]
  if {$latest > $limit} {
    fail [format "%s insertion %.1f ps at %s is over the limit of %s ps" $clock $latest $latest_pin $limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps between %s and %s is over the limit of %s ps" $clock $skew $earliest_pin $latest_pin $skew_limit]
  }
}

# Clock tree pins
# Walk from every clock source through wires, buffers and gates, and stop at the sinks.
set queue {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend queue $pin
  }
}
array set seen {}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set pin [lindex $queue $next]
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational}} continue
      set to [$edge to_pin]
      if {[info exists seen($to)] || ![sta::is_clock $to]} continue
      set seen($to) 1
      lappend queue $to
    }
    $edges finish
  }
}
set tree_pins [lsort -unique $queue]

# Clock path slew limits from the constraints as read
set slew_limits {}
set channel [open $run_dir/constraints.sdc]
set constraint_lines [split [read $channel] \n]
close $channel
foreach line $constraint_lines {
  if {![string match "set_max_transition*-clock_path*" $line]} continue
  if {![regexp {\s([0-9.]+)\s+\[get_clocks \{?([^\]\}]+)\}?\]} $line -> value names]} {
    error "unparsed clock path limit in the constraints: $line"
  }
  foreach name $names {
    if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
      dict set slew_limits $name $value
    }
  }
}

# Clock tree slew
set worst_slew 0.0
set worst_pin ""
set over {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  set limit ""
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $slew_limits $name] && ($limit eq "" || [dict get $slew_limits $name] < $limit)} {
      set limit [dict get $slew_limits $name]
    }
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [format "%s %.1f ps, limit %s ps" [get_full_name $pin] $slew $limit]
  }
}
progress [format "%d clock tree pins, worst slew %.1f ps at %s" [llength $tree_pins] $worst_slew $worst_pin]
if {[dict size $slew_limits] == 0} {
  puts "flat: the constraints set no clock path transition limit, so the clock tree slew is reported only"
} else {
  set channel [open $run_dir/clock_slew_over.txt w]
  puts $channel [join $over \n]
  close $channel
  if {[llength $over] > 0} {
    fail "[llength $over] clock tree pins are over the clock path transition limit, the first [lindex $over 0] (see clock_slew_over.txt)"
  } else {
    progress "every clock tree pin is within the clock path transition limit of [join [lmap value [lsort -unique -real [dict values $slew_limits]] {format %.1f $value}] {, }] ps"
  }
}
