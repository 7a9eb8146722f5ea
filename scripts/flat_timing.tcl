# Flat timing over both levels

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set run_dir $::env(FLAT_RUN_DIR)
set top_module $::env(FLAT_TOP_MODULE)
set failures {}
set started [clock seconds]

# Print progress with the session's time so far
proc progress {message} {
  puts [format "flat: %s %s %5d s  %s" $::corner $::mode [expr {[clock seconds] - $::started}] $message]
}

# Record a failed check and carry on
proc fail {message} {
  lappend ::failures $message
  puts "flat: FAIL $message"
}

# Run a command at the top level and return what it printed
proc captured {command {echo 1}} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result options]
  set text [sta::redirect_string_end]
  if {$echo} {
    puts -nonewline $text
  }
  if {$status} {
    return -options $options $result
  }
  return $text
}

# Fail on every warning in a command's output but those that match allowed
proc fail_on_warnings {step text {allowed {}}} {
  set warnings {}
  foreach line [split $text \n] {
    if {![regexp {^(Warning|Error)} $line]} continue
    if {$allowed ne "" && [regexp $allowed $line]} continue
    lappend warnings $line
  }
  if {[llength $warnings] > 0} {
    fail "$step gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# Clock gate views
# OpenSTA passes no rising edge through a clock gate that the kit's view
# describes and case analysis holds open, so every gate is read from a copy
# that passes the clock, as sign-off reads it.
source [file join $::env(FLAT_SCRIPTS) .. flow clock_gate_view.tcl]
set ::env(FLAT_LIBS) [lmap library $::env(FLAT_LIBS) {clock_gate_view $library $run_dir/liberty}]
progress "wrote the clock gate views in $run_dir/liberty"

# Liberty
# The standard cells come first, so that the session works in their ps and fF.
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
progress "read [llength $::env(FLAT_LIBS)] Liberty files"

# Netlists
# Only the physical cells without a timing view may become black boxes.
set text [captured [list read_verilog $::env(FLAT_SHARD_NETLIST)]]
append text [captured [list read_verilog $::env(FLAT_TOP_NETLIST)]]
append text [captured [list link_design $top_module]]
fail_on_warnings "reading and linking the netlists" $text \
  {module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[RL] not found}
progress "linked $top_module"

# Shard copies
set shards {}
for {set index 0} {$index < $::env(FLAT_SHARD_COUNT)} {incr index} {
  set instance [get_cells -quiet u_shard$index]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "shard"} {
    error "u_shard$index is not an instance of shard"
  }
  lappend shards u_shard$index
}
foreach instance [get_cells -filter "ref_name == shard" *] {
  if {[get_full_name $instance] ni $shards} {
    error "[get_full_name $instance] is a shard beyond the [llength $shards] expected"
  }
}
set shard_cells [llength [get_cells u_shard0/*]]
foreach shard $shards {
  if {[llength [get_cells $shard/*]] != $shard_cells || $shard_cells == 0} {
    error "$shard holds [llength [get_cells $shard/*]] cells, u_shard0 holds $shard_cells"
  }
}
progress "[llength $shards] shard copies of $shard_cells cells each"

# Parasitics
# Every copy reads the one shard SPEF under its own instance path.
if {$::env(FLAT_TOP_SPEF) eq ""} {
  puts "flat: NOT SIGN-OFF: no parasitics are read, so wires count only their pins' load"
} else {
  set text [captured [list read_spef $::env(FLAT_TOP_SPEF)]]
  foreach shard $shards {
    append text [captured [list read_spef -path $shard $::env(FLAT_SHARD_SPEF)]]
  }
  fail_on_warnings "reading the SPEF" $text
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set channel [open $run_dir/annotation.txt w]
  puts $channel $text
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation printed no driver counts"
  }

  # Leave out drivers that reach no load, such as unused SRAM data bits and
  # input ports. A driver line has one leading space, its loads two. A list
  # of ten thousand or more fails anyway and is taken as it stands.
  if {$unannotated + $partial < 10000} {
    set unannotated 0
    set partial 0
    set section ""
    foreach line [split $text \n] {
      if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "unannotated" : "partial"}]
        continue
      }
      if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        set pin [sta::get_port_pin [get_ports $name]]
      }
      set loads 0
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "wire"} {
            incr loads
          }
        }
        $edges finish
      }
      if {$loads > 0} {
        incr $section
      }
    }
  }

  # A driver with only some of its loads annotated means that netlist and SPEF
  # disagree about the net, so none is allowed.
  set allowed $::env(FLAT_UNANNOTATED_LIMIT)
  if {$unannotated > $allowed} {
    fail "the SPEF leaves $unannotated drivers unannotated, more than $allowed (see annotation.txt)"
  }
  if {$partial > 0} {
    fail "the SPEF annotates only some loads of $partial drivers (see annotation.txt)"
  }
  progress "read the SPEF, $unannotated drivers unannotated and $partial partly"
}

# Constraints
# The port budgets count from the registers' mean clock arrival once the tree
# is built. Sign-off reads the top with each shard copy as a hardened block,
# whose registers are no sinks, so the clock is stopped at every copy's clock
# pin while the constraints are read. The budgets then count from the same
# register as there.
set ::clock_tree_built 1
set shard_clocks [get_pins [lmap shard $shards {string cat $shard /clk}]]
set_disable_timing $shard_clocks
set text [captured [list read_sdc $::env(FLAT_SDC)]]
fail_on_warnings "reading $::env(FLAT_SDC)" $text
unset_disable_timing $shard_clocks
set_propagated_clock [all_clocks]

# The shard's own constraints are not read, so carry over their 10% derate
# on the book memories, whose view is typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
write_sdc -no_timestamp $run_dir/constraints.sdc
progress "read $::env(FLAT_SDC)"

# Check the port budgets' reference pins
set channel [open $run_dir/constraints.sdc]
set written [read $channel]
close $channel
array set references {}
foreach line [split $written \n] {
  if {![string match *-reference_pin* $line]} continue
  if {![regexp {^set_(?:input|output)_delay .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    error "unparsed reference pin in $run_dir/constraints.sdc: $line"
  }
  set references($pin) 1
}
foreach pin [lsort [array names references]] {
  puts "flat: port budgets count from $pin"
  if {[regexp {^u_shard\d+/} $pin]} {
    fail "the port budgets count from $pin inside a shard copy, where sign-off sees no register"
  }
}

# Check that every register gets a rising clock edge
# A clock pin that case analysis holds constant sits behind a closed gate.
set stopped {}
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend stopped [get_full_name $pin]
  }
}
if {[llength $stopped] > 0} {
  fail "[llength $stopped] register clock pins get no rising clock edge, the first [lindex $stopped 0]"
}

# Check the derates
# Every cell and net delay needs at least 5% early and late over the whole design.
set channel [open $run_dir/constraints.sdc]
set written [read $channel]
close $channel
foreach kind {cell net} {
  foreach {side limit test} {early 0.95 <= late 1.05 >=} {
    set found 0
    foreach line [split $written \n] {
      if {![regexp "^set_timing_derate (.*)-$side (\[0-9.\]+)\\s*$" $line -> options value]} continue
      if {[regexp {\-(data|clock)} $options]} continue
      if {[regexp {\-(cell|net)_delay} $options] && ![string match "*-${kind}_delay*" $options]} continue
      if {[expr "$value $test $limit"]} {
        set found 1
      }
    }
    if {!$found} {
      fail "no design-wide $side derate of at least 5% on $kind delays"
    }
  }
}

# Timing and clock reports
if {"timing" in $::env(FLAT_REPORTS)} {
  progress "timing"

  # Leave a record of unclocked and unconstrained points
  check_setup -verbose > $run_dir/check_setup.txt
  set table [open $run_dir/timing.csv w]
  puts $table "corner,mode,check,group,wns_ps,tns_ps"

  # Whole design
  foreach {check side} {setup max hold min} {
    set wns [sta::worst_slack -$side]
    set tns [sta::total_negative_slack -$side]
    puts $table [format "%s,%s,%s,all,%.1f,%.1f" $corner $mode $check $wns $tns]
    progress [format "%s wns %.1f ps, tns %.1f ps" $check $wns $tns]
    if {$wns < 0} {
      fail [format "%s slack %.1f ps" $check $wns]
    }
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end > $run_dir/${check}_ends.rpt
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap input_pin fanout} -digits 1 > $run_dir/${check}_worst.rpt
  }

  # Mean clock arrival at each copy's flops
  # Port budgets count from it, as at_mean_arrival places them in the shard's
  # own constraints. Clock gates and the book memories are left out there, so
  # they are here too.
  array set flop_arrivals {}
  set clock_source [sta::get_port_pin [get_ports clk]]
  set source_mid [expr {([get_property $clock_source arrival_min_rise] + [get_property $clock_source arrival_max_rise]) / 2.0}]
  foreach pin [all_registers -clock_pins] {
    if {![regexp {^(u_shard\d+)/} [get_full_name $pin] -> shard]} continue
    if {[regexp {^(fakeram|ICG|DHL|DLL)} [[[$pin instance] cell] name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e9 || abs($late) > 1e9} continue
    lappend flop_arrivals($shard) [expr {($early + $late) / 2.0 - $source_mid}]
  }
  foreach shard $shards {
    if {![info exists flop_arrivals($shard)]} {
      error "no flop of $shard gets a rising clk edge"
    }
    set values $flop_arrivals($shard)
    set mean_arrival($shard) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    progress [format "%s mean clock arrival %.1f ps over %d flops" $shard $mean_arrival($shard) [llength $values]]
  }
  array unset flop_arrivals

  # Hold part of every output pin
  # The boundary rows below split only the worst hold path of each port
  # group, whose shard part is that of the pin with the least hold slack,
  # and the top's hold repair decides which pin that is. Here every output
  # pin of a port group gets the shard's part as the budget table counts it:
  # the earliest arrival at the copy's driver of the pin, less the copy's
  # mean clock arrival and the hold uncertainty. A report, not a check. An
  # output driven by a tie cell has no arrival and is counted as constant.
  if {![regexp -line {^set_clock_uncertainty -hold (\S+) clk$} $written -> hold_uncertainty]} {
    error "no hold uncertainty on clk in $run_dir/constraints.sdc"
  }
  set pin_table [open $run_dir/pin_parts.csv w]
  puts $pin_table "corner,mode,copy,group,pin,driver,arrival_ps,mean_clock_ps,uncertainty_ps,part_ps"
  foreach shard $shards {
    set counted 0
    set constant 0
    foreach pin [get_pins -quiet $shard/* -filter "direction == output"] {
      set name [string range [get_full_name $pin] [string length $shard/] end]
      set group ""
      foreach pattern $::env(FLAT_PORT_GROUPS) {
        if {[string match $pattern $name]} {
          set group $pattern
          break
        }
      }
      if {$group eq ""} continue
      set drivers {}
      foreach inner [get_pins -quiet -of_objects [get_nets -quiet $shard/$name]] {
        if {[get_property $inner direction] eq "output" && ![get_property $inner is_hierarchical]} {
          lappend drivers $inner
        }
      }
      if {[llength $drivers] != 1} {
        error "$shard/$name has [llength $drivers] drivers inside the copy"
      }
      set driver [lindex $drivers 0]
      set arrival [expr {min([get_property $driver arrival_min_rise], [get_property $driver arrival_min_fall])}]
      if {abs($arrival) > 1e9} {
        if {![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
          error "$shard/$name gets no arrival from [get_full_name $driver]"
        }
        incr constant
        continue
      }
      puts $pin_table [format "%s,%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $corner $mode $shard $group $name [get_full_name $driver] \
                         $arrival $mean_arrival($shard) $hold_uncertainty [expr {$arrival - $mean_arrival($shard) - $hold_uncertainty}]]
      incr counted
    }
    if {$counted == 0} {
      error "no output pin of $shard in a port group has an arrival"
    }
    progress "$shard: hold parts of $counted output pins, $constant constant"
  }
  close $pin_table

  # Port groups
  # A boundary pin belongs to the first group that its name matches, and the
  # pins of no group but the clock pin form the group "other".
  set port_groups [concat $::env(FLAT_PORT_GROUPS) other]
  set boundary [open $run_dir/boundary.csv w]
  puts $boundary "corner,mode,check,copy,group,direction,pins,slack_ps,tns_ps,startpoint,endpoint,shard_pin,launch_ps,edge_ps,uncertainty_ps,mean_clock_ps,clock_pin_ps,pin_arrival_ps"

  # Read the boundary figures from a path report with input pins
  proc path_figures {text shard direction} {
    set split [string first "data arrival time" $text]
    if {$split < 0} {
      error "no data arrival time in the path report of $shard"
    }
    set arrival [string range $text 0 $split]
    set required [string range $text $split end]
    set point {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v] (\S+) \(}
    set edge {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)}
    if {![regexp -line $edge $arrival -> - launch] || ![regexp -line $edge $required -> - capture]} {
      error "no clock edge in the path report of $shard"
    }
    set uncertainty 0.0
    regexp -line {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $required -> uncertainty

    # The pin on the boundary is the copy's last cell output on the way out,
    # or its first cell input on the way in, so the wire across the boundary
    # counts to the top. The clock pin is the first cell input of the copy on
    # the clock path of its own register.
    set shard_pin ""
    set pin_arrival ""
    set clock_pin ""
    set clock_text [expr {$direction eq "output" ? $arrival : $required}]
    foreach {line delay time pin} [regexp -all -inline -line $point $clock_text] {
      if {[string match $shard/* $pin]} {
        set clock_pin [expr {$time - ($direction eq "output" ? $launch : $capture)}]
        break
      }
    }
    foreach {line delay time pin} [regexp -all -inline -line $point $arrival] {
      if {![string match $shard/* $pin]} continue
      if {$direction eq "output"} {
        set shard_pin $pin
        set pin_arrival [expr {$time - $launch}]
      } elseif {$shard_pin eq ""} {
        set shard_pin $pin
        set pin_arrival [expr {$time - $launch}]
      }
    }
    if {$shard_pin eq "" || $clock_pin eq ""} {
      error "the worst path of a $direction group of $shard does not enter $shard"
    }
    return [list $shard_pin $launch [expr {$capture - $launch}] [expr {abs($uncertainty)}] $clock_pin $pin_arrival]
  }

  # Each shard copy
  # Paths inside a copy start and end at its own cells. Paths across its
  # boundary go through the pins of one port group and one direction.
  foreach shard $shards {
    set cells [get_cells $shard/*]
    array unset claimed
    set claimed(clk) 1
    set filters [list inside - [list -from $cells -to $cells]]
    foreach group $port_groups {
      foreach direction {input output} {
        set pins {}
        foreach pin [get_pins -quiet $shard/* -filter "direction == $direction"] {
          set name [string range [get_full_name $pin] [string length $shard/] end]
          if {[info exists claimed($name)] || ($group ne "other" && ![string match $group $name])} continue
          lappend pins $pin
          set claimed($name) 1
        }
        set pin_count($group,$direction) [llength $pins]
        if {[llength $pins] == 0} {
          if {$group ne "other"} {
            foreach check {setup hold} {
              puts $boundary "$corner,$mode,$check,$shard,$group,$direction,0,,,,,,,,,,,"
            }
          }
          continue
        }
        lappend filters $group $direction [list -through $pins]
      }
    }

    set report [open $run_dir/$shard.rpt w]
    foreach {check side} {setup max hold min} {
      foreach {group direction filter} $filters {
        set label [expr {$group eq "inside" ? "inside" : "$group $direction"}]

        # Report the worst path of each path group and keep the worst of them
        set text [captured [list report_checks -path_delay $side {*}$filter -group_path_count 1 -endpoint_path_count 1 \
                              -sort_by_slack -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3] 0]
        puts $report "# $shard $check $label\n$text"
        set worst ""
        set worst_path ""
        foreach path [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
          if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $path -> slack]} {
            error "no slack in a path of the report of $shard $check $label"
          }
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_path "Startpoint: $path"
          }
        }
        if {$worst eq ""} {
          if {![string match "*No paths found*" $text]} {
            error "no slack in the report of $shard $check $label"
          }
          if {$group eq "inside"} {
            puts $table "$corner,$mode,$check,$shard/inside,,"
          } else {
            puts $boundary "$corner,$mode,$check,$shard,$group,$direction,$pin_count($group,$direction),,,,,,,,,,,"
          }
          progress "$shard $check $label: no paths"
          continue
        }

        # Add up the violating endpoints
        set tns 0.0
        if {$worst < 0} {
          foreach end [find_timing_paths -path_delay $side {*}$filter -group_path_count 10000000 \
                         -endpoint_path_count 1 -slack_max 0] {
            set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}]
          }
        }

        if {$group eq "inside"} {
          puts $table [format "%s,%s,%s,%s/inside,%.1f,%.1f" $corner $mode $check $shard $worst $tns]
          progress [format "%s %s inside: wns %.1f ps, tns %.1f ps" $shard $check $worst $tns]
          continue
        }

        # Split the path at the copy's boundary
        lassign [path_figures $worst_path $shard $direction] shard_pin launch edge uncertainty clock_pin pin_arrival
        if {![regexp -line {^Startpoint: (\S+)} $worst_path -> start] || ![regexp -line {^Endpoint: (\S+)} $worst_path -> endpoint]} {
          error "no startpoint or endpoint in the worst path of $shard $check $label"
        }
        puts $boundary [format "%s,%s,%s,%s,%s,%s,%d,%.3f,%.1f,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f" \
                          $corner $mode $check $shard $group $direction $pin_count($group,$direction) $worst $tns \
                          $start $endpoint $shard_pin $launch $edge $uncertainty $mean_arrival($shard) $clock_pin $pin_arrival]
        progress [format "%s %s %s: wns %.1f ps, tns %.1f ps, %s" $shard $check $label $worst $tns $endpoint]
      }
    }
    close $report
  }
  close $boundary
  close $table
}
if {"clock" in $::env(FLAT_REPORTS)} {
  progress "clock tree"
  source [file join $::env(FLAT_SCRIPTS) clock_report.tcl]
}

# Verdict
set channel [open $run_dir/verdict.txt w]
if {[llength $failures] == 0} {
  puts $channel "PASS"
} else {
  puts $channel "FAIL\n[join $failures \n]"
}
close $channel
progress "[llength $failures] checks failed"
puts "flat: session done"
exit [expr {[llength $failures] > 0}]
