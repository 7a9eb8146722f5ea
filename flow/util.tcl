# Flow procedures

set_thread_count $::env(THREADS)

# Legalize within the level's range
# The top blocks its side channels, so a repair buffer there can have its
# nearest legal site beyond the legalizer's default reach.
proc legalize {} {
  if {$::env(DETAIL_PLACEMENT_RANGE) ne ""} {
    detailed_placement -max_displacement $::env(DETAIL_PLACEMENT_RANGE)
  } else {
    detailed_placement
  }
}

# Read Liberty of one corner
proc read_libraries {{corner SS}} {
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Read LEF views
proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Read constraints and fail on any that match nothing
# The flow derates by 5% early and late before the SDC, which may set its own.
proc read_constraints {sdc} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $text]
  if {[llength $warnings] > 0} {
    utl::error FLW 1 "reading $sdc gave [llength $warnings] warnings:\n[join $warnings \n]"
  }
  puts "flow: read $sdc"
}

# Set the wire estimates
# The platform's signal wire read setup about 10 ps kinder than extraction
# on the shard's 300 worst endpoints (run route-5, same placement), and 1.1
# times its resistance and capacitance matched them within 1 ps at the
# median. Placement-stage repair then sees the wires that routing gives.
proc read_wire_rc {} {
  source $::env(RC_TCL)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set corner [sta::cmd_scene]
  set scale [expr {$::env(WIRE_RC_SCALE) * 1e-6}]
  set_wire_rc -signal \
    -resistance [sta::format_resistance [expr {[est::wire_signal_resistance $corner] * $scale}] 8] \
    -capacitance [sta::format_capacitance [expr {[est::wire_signal_capacitance $corner] * $scale}] 8]
}

# Read a stage database with its libraries and constraints
proc load_stage {database} {
  read_libraries
  read_db $database
  read_constraints $::env(SDC)
  read_wire_rc
  puts "flow: loaded $database"
}

# Check timing setup
# Unconstrained endpoints, unclocked registers, missing clocks and loops stop
# the flow. Endpoints that match WAIVED_ENDPOINTS are listed but pass.
proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
  set text [utl::teeStringEnd]
  set sections [dict create]
  set waived 0
  foreach line [split $text "\n"] {
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    if {[string match "Warning:*" $item]} {
      set section $item
      dict set sections $section 0
      continue
    }
    set matched 0
    foreach pattern $::env(WAIVED_ENDPOINTS) {
      if {[string match $pattern $item]} {
        set matched 1
      }
    }
    if {$matched} {
      incr waived
      dict set sections $section [expr {[dict get $sections $section] | 2}]
    } else {
      dict set sections $section [expr {[dict get $sections $section] | 1}]
    }
  }
  set findings 0
  dict for {section kinds} $sections {
    if {$kinds != 2} {
      incr findings
    }
  }
  set channel [open $report w]
  puts $channel $text
  puts $channel "waived: $waived"
  close $channel
  if {$findings > 0} {
    utl::error FLW 2 "check_setup found problems, see $report:\n[string range $text 0 2000]"
  }
  puts "flow: check_setup is clean, $waived waived endpoints"
}

# Check that every instance reaches both supplies
proc check_supplies {} {
  global_connect
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 3 "[llength $open] supply pins are not connected: [lrange $open 0 19]"
  }
  puts "flow: every supply pin is connected"
}

# Check that cells and macros are placed legally
proc check_legal {} {
  utl::teeStringBegin
  set failed [catch {check_placement -verbose} message]
  set text [utl::teeStringEnd]
  if {$failed || [regexp -line {^.*violation.*$} $text]} {
    utl::error FLW 4 "placement is not legal: $message\n[string range $text 0 3000]"
  }

  # Check the macros, which check_placement leaves out
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
  set problems {}
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {![$macro isPlaced]} {
      lappend problems "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name reaches out of the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other getId] > [$macro getId] && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $problems] > 0} {
    utl::error FLW 5 "macro placement is not legal: [join $problems {, }]"
  }
  puts "flow: placement is legal, [llength $macros] macros included"
}

# Count placed cells and utilization
proc report_cells {report} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set counts [dict create]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
      set group macros
      set macro_area [expr {$macro_area + $area}]
    } else {
      switch -glob $name {
        TAPCELL* { set group taps }
        DFF* - SDF* { set group flops }
        ICG* { set group clock_gates }
        BUF* - INV* - HB* { set group buffers }
        TIE* { set group ties }
        default { set group logic }
      }
      set cell_area [expr {$cell_area + $area}]
      if {$group eq "taps"} {
        dict incr counts $group
        continue
      }
      switch -glob $name {
        *_75t_R { dict incr counts RVT }
        *_75t_L { dict incr counts LVT }
        *_75t_SL { dict incr counts SLVT }
      }
    }
    dict incr counts $group
  }
  set cells 0
  foreach group {flops clock_gates buffers ties logic} {
    if {[dict exists $counts $group]} {
      incr cells [dict get $counts $group]
    }
  }
  set channel [open $report w]
  puts $channel [format "%-22s %d" standard_cells $cells]
  foreach group {flops clock_gates buffers ties logic taps macros} {
    set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
    puts $channel [format "%-22s %d" $group $count]
  }
  foreach flavour {RVT LVT SLVT} {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    puts $channel [format "%-22s %.1f" ${flavour}_percent [expr {100.0 * $count / max($cells, 1)}]]
  }
  puts $channel [format "%-22s %.1f" core_area_um2 $core_area]
  puts $channel [format "%-22s %.1f" cell_area_um2 $cell_area]
  puts $channel [format "%-22s %.1f" macro_area_um2 $macro_area]
  puts $channel [format "%-22s %.1f" utilization_percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $channel
  puts "flow: [string trim [exec cat $report]]"
}

# Report setup timing
# The report lists the worst endpoints first, then the worst paths in full.
proc report_setup {report {paths 10}} {
  set wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set channel [open $report w]
  puts $channel "wns $wns ps"
  puts $channel "tns $tns ps"
  close $channel
  report_checks -path_delay max -group_path_count [expr {4 * $paths}] -sort_by_slack -format end >> $report
  report_checks -path_delay max -group_path_count $paths -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "flow: setup wns $wns ps, tns $tns ps"
}

# Return the sorted pin names of some ports, each bus in bit order
proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
      lappend bits [list $name $index]
    }
    foreach bit [lsort -integer -index 1 $bits] {
      lappend names [lindex $bit 0]
    }
  }
  return $names
}

# Place pins evenly along a stretch of one edge, taking the layers in turn
# Layers are given as name, track offset, track pitch and width.
proc place_pin_row {names edge start end layers} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {($end - $start) / [llength $names]}]
  set count [expr {[llength $layers] / 4}]
  set index 0
  foreach name $names {
    set first [expr {4 * ($index % $count)}]
    lassign [lrange $layers $first [expr {$first + 3}]] layer offset track width
    set along [expr {$start + ($index + 0.5) * $pitch}]
    set along [expr {round(($along - $offset) / $track) * $track + $offset}]
    switch $edge {
      west { set location [list 0.1 $along] }
      east { set location [list [expr {double([$die xMax]) / $dbu - 0.1}] $along] }
      south { set location [list $along 0.1] }
    }
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width 0.2]
    } else {
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list 0.2 $width]
    }
    incr index
  }
  puts [format "flow: %4d pins on the %s edge from %.2f to %.2f um, %.0f nm apart" [llength $names] $edge $start $end [expr {1000 * $pitch}]]
  return [llength $names]
}
