# Timing procedures

source flow/util.tcl

# Read a stage database with the Liberty of several corners
# Each corner gets its own Liberty, and the memories' typical view serves
# every corner. A hardened block gives a view per corner in MACRO_LIBS_SS and
# the like. Once the tree is built, the constraints count the port budgets
# from the registers' mean clock arrival.
proc load_corners {database corners {clock_tree_built 0}} {
  define_corners {*}$corners
  foreach corner $corners {
    set macro_libs $::env(MACRO_LIBS)
    if {[info exists ::env(MACRO_LIBS_$corner)] && $::env(MACRO_LIBS_$corner) ne ""} {
      set macro_libs $::env(MACRO_LIBS_$corner)
    }
    foreach lib [concat $::env(${corner}_LIBS) $macro_libs] {
      read_liberty -corner $corner $lib
    }

    # Time hold on the block's fastest paths
    # Its own view gives each output the slowest path's arc, which hides hold
    # misses at the top's registers that the block drives.
    if {[info exists ::env(MACRO_MIN_LIBS_$corner)]} {
      foreach lib $::env(MACRO_MIN_LIBS_$corner) {
        read_liberty -corner $corner -min $lib
      }
    }
  }
  read_db $database
  set ::clock_tree_built $clock_tree_built
  read_constraints $::env(SDC)
  read_wire_rc

  # Cut paths between clocks when several corners are loaded
  # With two corners in one session, OpenSTA gives a generated clock the
  # slow corner's latency up to its gate at the fast corner, and the fast
  # one's at the slow corner. On run t1 that showed -102.8 ps of hold at FF
  # into the AXI read data, which one corner alone read as +87.3 ps. These
  # paths are repaired and reported by flow/crossing.tcl, one corner a session.
  set ::crossing_cuts {}
  if {[llength $corners] > 1} {
    foreach launch [all_clocks] {
      foreach capture [all_clocks] {
        if {$launch ne $capture} {
          set_false_path -from $launch -to $capture
          lappend ::crossing_cuts [list $launch $capture]
          puts "flow: paths from [get_name $launch] to [get_name $capture] left to flow/crossing.tcl"
        }
      }
    }
  }
  puts "flow: loaded $database at corners [join $corners {, }]"
}

# Read the constraints for repair, with a margin on the output hold budgets
# An output whose minimum delay is below zero must hold for that long after
# the mean clock arrival. Flat timing reads that hold part 16 to 30 ps
# lower at a copy than the block alone does: the launching register counts
# at its early clock arrival over the whole path from the top's root, and
# the mean at the midpoint (doc/budgets.rst). Repair therefore holds these
# outputs OUTPUT_HOLD_MARGIN further out. Every report and view reads the
# constraints as written.
proc read_repair_constraints {sdc} {
  set margin $::env(OUTPUT_HOLD_MARGIN)
  if {$margin == 0} {
    read_constraints $sdc
    return
  }
  set ::output_hold_widened 0
  rename set_output_delay sdc_set_output_delay
  proc set_output_delay {args} {
    set index [lsearch -exact $args -min]
    if {$index >= 0 && [string is double -strict [lindex $args $index+1]] && [lindex $args $index+1] < 0} {
      lset args $index+1 [expr {[lindex $args $index+1] - $::env(OUTPUT_HOLD_MARGIN)}]
      incr ::output_hold_widened
    }
    sdc_set_output_delay {*}$args
  }
  set failed [catch {read_constraints $sdc} message options]
  rename set_output_delay {}
  rename sdc_set_output_delay set_output_delay
  if {$failed} {
    return -options $options $message
  }
  if {$::output_hold_widened == 0} {
    utl::error FLW 44 "OUTPUT_HOLD_MARGIN is $margin ps, but $sdc sets no output hold budget"
  }
  puts "flow: $::output_hold_widened output hold budgets of $sdc widened by $margin ps for repair"
}

# Take back the cuts between clocks
# Constraints that are written out must be the source constraints.
proc restore_crossings {} {
  foreach pair $::crossing_cuts {
    unset_path_exceptions -from [lindex $pair 0] -to [lindex $pair 1]
  }
  set ::crossing_cuts {}
}

# Report setup and hold at every corner
# Each line gives the corner's worst slack and total negative slack.
proc report_corners {report} {
  set channel [open $report w]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set wns [sta::format_time [sta::worst_slack_scene $scene $side] 1]
      set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]
      puts $channel [format "%-3s %-5s wns %8s ps  tns %10s ps" $corner $check $wns $tns]
      puts [format "flow: %s %s wns %s ps, tns %s ps" $corner $check $wns $tns]
    }
  }
  close $channel
  foreach corner [sta::scenes] {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap input_pin fanout} -digits 1 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap input_pin fanout} -digits 1 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Report clock arrival at the sinks of every corner
# Insertion is the latest rising arrival from the clock pin, and skew the
# spread of those arrivals over the registers and the memory clock pins.
proc report_clock_arrivals {report} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set group [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "memories" : "registers"}]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend arrivals $corner,$group [$path arrival]
        dict lappend arrivals $corner,all [$path arrival]
      }
    }
    $paths finish
  }
  set channel [open $report w]
  puts $channel [format "%-6s %-10s %6s %10s %10s %10s %10s" corner sinks count min_ps mean_ps max_ps skew_ps]
  foreach corner [sta::scenes] {
    foreach group {registers memories all} {
      if {$group eq "memories" && ![dict exists $arrivals $corner,$group]} {
        continue
      }
      if {![dict exists $arrivals $corner,$group]} {
        utl::error FLW 6 "no propagated clock arrival at the $group at $corner"
      }
      set times [dict get $arrivals $corner,$group]
      set low [sta::format_time [tcl::mathfunc::min {*}$times] 1]
      set high [sta::format_time [tcl::mathfunc::max {*}$times] 1]
      set mean [sta::format_time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] 1]
      set line [format "%-6s %-10s %6d %10s %10s %10s %10.1f" $corner $group [llength $times] $low $mean $high [expr {$high - $low}]]
      puts $channel $line
      puts "flow: clock $line"
    }
  }
  close $channel
}
