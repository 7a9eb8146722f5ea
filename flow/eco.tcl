# Routed repair

source flow/timing.tcl
source flow/clock_split.tcl
set reports $::env(REPORTS)
set spef $::env(OUT)/7_eco_extracted.spef

# Repair rounds
# Each round extracts the layout that the round before left and repairs it
# again. The first round repairs to ECO_HOLD_MARGIN and ECO_SETUP_MARGIN;
# routing every signal wire again after a DRT-1231 stop then moved hold by
# up to 15.5 ps and setup by 10.9 ps (run t5), so later rounds mend what is
# left to the smaller ECO_NEXT_HOLD_MARGIN and ECO_NEXT_SETUP_MARGIN. A
# round that finds nothing below its margins keeps the database as it is,
# and the rounds after it are skipped.
set round $::env(ECO_ROUND)
set stage [expr {$round == 1 ? "7_eco" : "7_eco$round"}]
set hold_margin [expr {$round == 1 ? $::env(ECO_HOLD_MARGIN) : $::env(ECO_NEXT_HOLD_MARGIN)}]
set setup_margin [expr {$round == 1 ? $::env(ECO_SETUP_MARGIN) : $::env(ECO_NEXT_SETUP_MARGIN)}]

# Extract the routed layout
# The extractor drops the router's patches from the database, so it runs in
# a session of its own and the repair session reads its SPEF.
if {$::env(ECO_STEP) eq "extract"} {
  read_libraries
  read_db $::env(INPUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "flow: wrote $spef"
  exit
}

# Load both corners with the extracted parasitics
# A net that the repair makes has no wire in this session, which hid a new
# 169 um net that extraction put at 330 ps of slew at SS (a second repair of
# run t5's layout); the next round judges it on its extraction. Estimating
# every net from the placement before reading the extraction gave the new
# nets wires, but repair_timing then stopped with EST-0104 (inconsistent
# parasitics state) on the second round of t5's layout, and without the
# incremental global route it crashed.
set corners {SS FF}

# Read the clock gates from views that pass the clock when held open
# In shift, scan_mode holds every gate open, and OpenSTA then passes no rising
# edge through the kit's view, which left the gated registers untimed here
# while sign-off times them.
source flow/clock_gate_view.tcl
foreach corner $corners {
  set ::env(${corner}_LIBS) [lmap library $::env(${corner}_LIBS) {clock_gate_view $library $::env(OUT)/clock_gate_views}]
}
load_corners $::env(INPUT) $corners 1
set_dont_use $::env(DONT_USE)
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Read the constraints again on the extracted wires
# load_corners reads them before any wire is known, and at_mean_arrival then
# took the port budgets of rel4's layout in shift from scan_lockup_35_4,
# whose extracted arrival lies 11.7 ps before sign-off's reference at SS.
# The round judges and repairs the output hold budgets with their margin.
read_repair_constraints $::env(SDC)
set block [ord::get_db_block]
set test_ports [get_ports $::env(TEST_PORTS)]

# Free the test ports for hold and hold them low for setup
# The function rounds free scan enable and test mode for hold, so that the
# shift paths along the chains count too. The shift round keeps the values
# that its own constraints give them, as sign-off does.
proc free_test_ports {} {
  if {$::round ne "shift"} {
    unset_case_analysis $::test_ports
  }
}
proc hold_test_ports {} {
  if {$::round ne "shift"} {
    set_case_analysis 0 $::test_ports
  }
}

# Count the misses
proc count_misses {} {
  global setup_misses hold_misses electrical_misses hold_margin
  free_test_ports
  set hold [sta::worst_slack_cmd min]
  hold_test_ports
  set setup [sta::worst_slack_cmd max]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "flow: setup wns %s ps, hold wns %s ps, %d slew, %d capacitance and %d fanout violations" \
    [sta::format_time $setup 1] [sta::format_time $hold 1] $slew $capacitance $fanout]
  set setup_misses [expr {$setup < 0}]
  set hold_misses [expr {$hold < $hold_margin * 1e-12}]
  set electrical_misses [expr {$slew > 0 || $capacitance > 0 || $fanout > 0}]
  return [expr {$setup_misses || $hold_misses || $electrical_misses}]
}
report_corners $reports/${stage}_before.txt
puts "flow: repair round $round, hold margin $hold_margin ps, setup margin $setup_margin ps"
proc keep_database {reason} {
  puts "flow: $reason, the routed database is kept as it is"
  close [open $::env(ECO_DONE) w]
  write_db $::env(DATABASE)
  puts "flow: wrote $::env(DATABASE)"
  exit
}
if {![count_misses]} {
  keep_database "nothing misses"
}

# Note every cell and every net as routed
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_terminals {net} {
  set names [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $names]
}
set terminals [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set terminals [$net getName] [net_terminals $net]
  }
}

# Repair slew, capacitance, setup and hold
# Each repair runs only for a class that misses on the extracted wires. On
# run r3's shard, which missed only hold, repair_design still found 89 slew
# misses on its own estimate and added 124 buffers, whose reroute left 379
# markers that the router could not clear.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -start_incremental
free_test_ports
if {$electrical_misses} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
}

# Upsize the drivers that still miss on the extracted wires
# repair_design judges a routed net by its own estimate, which missed long
# spine nets to three shards that extraction put at 370 ps (run top-10). A
# buffer or inverter whose output or any load is over the limit takes the
# next size up until both meet it, which leaves the extracted net as it is.
set slew_limit $::env(ECO_SLEW_LIMIT)
set sizes {2 3 4 5 6f 8 10 12f 16f}
proc worst_net_slew {inst} {
  set worst 0.0
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] == 1} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)x(\w+?)_(ASAP7_75t_\w+)$} $master -> kind size flavour]
      || [[$inst findITerm Y] getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/Y]
  if {[llength $pin] != 1 || [get_property $pin slew_max] <= $slew_limit && [worst_net_slew $inst] <= $slew_limit} {
    continue
  }
  set index [lsearch -exact $sizes $size]
  while {$index >= 0 && $index < [llength $sizes] - 1 && [worst_net_slew $inst] > $slew_limit} {
    incr index
    set larger [get_lib_cells -quiet */${kind}x[lindex $sizes $index]_$flavour]
    if {[llength $larger] == 0} {
      continue
    }
    replace_cell [get_cells [$inst getName]] [get_name [lindex $larger 0]]
    incr upsized
  }
}
puts "flow: upsized $upsized drivers over $slew_limit ps on the extracted wires"

# Split the clock nets whose registers see a slow edge
# Legalization left some leaf buffers of the top's tree 40 to 50 um from
# every register that they drive, which extraction put at 73 ps at SS
# against sign-off's 60 ps at TT (run t2). Such a driver moves to its
# registers, and a driver with only some registers far gives those to new
# buffers. The new buffers skip the names of an earlier repair's, since a
# repeated name stopped a second repair of t5's layout.
if {$::env(ECO_CLOCK_SLEW) ne ""} {
  set slow_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]
        && [get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      dict set slow_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set index 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {name net} $slow_nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set nearest [tcl::mathfunc::min {*}[lmap iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      expr {abs($x - $driver_x) + abs($y - $driver_y)}
    }]]
    set inst [$driver getInst]
    if {$nearest > 30.0 * $dbu && [string match BUF* [[$inst getMaster] getName]]} {
      set x [expr {round([tcl::mathop::+ {*}[lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]] / double([llength $sinks]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]] / double([llength $sinks]))}]
      $inst setLocation $x $y
      puts "flow: moved [$inst getName] [expr {$nearest / $dbu}] um to its [llength $sinks] registers"
    } else {
      while {[$block findInst clock_eco_split_${index}_0] ne "NULL"} {
        incr index
      }
      lassign [split_clock_net $net clock_eco_split_$index] moved buffers
      puts "flow: split $name, $moved registers to $buffers buffers clock_eco_split_${index}_*"
      incr index
    }
  }
}

# Repair the setup misses left on the extracted wires
# Run r3's shard kept one at global route, the root gate's enable behind
# dlt_valid (-6.2 ps), whose path is an input buffer, one gate and a wire.
hold_test_ports
if {$setup_misses} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
}

# Repair hold after the setup and clock changes
# On the second round of t5's layout the setup repair's resizing took hold
# at FF from +4.7 ps to -9.9 ps, so hold is judged again here.
free_test_ports
if {[sta::worst_slack_cmd min] < $hold_margin * 1e-12} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
hold_test_ports
report_corners $reports/${stage}_repaired.txt
count_misses

# Legalize the new and resized cells
# Every other cell is locked, so that only the changed cells move. The
# changed cells keep a site free at both sides, because the router stopped
# with DRT-1231 on scan flop pins next to abutting hold buffers (runs t2
# and t3).
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend moving [$inst getName]
  }
}
if {[llength $moving] > 0} {
  set_placement_padding -instances [get_cells $moving] -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal
check_supplies

# Find the changed cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]
      || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set changed $name 1
  }
}
puts "flow: [dict size $changed] cells are new, resized or moved"

# Take up the wires of every net that changed
# A net changes with its terminals or with any cell on it that is new,
# resized or moved.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $terminals $name] || [dict get $terminals $name] ne [net_terminals $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {!$touched} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr destroyed
}
puts "flow: $destroyed nets to route again"
if {$destroyed == 0} {
  keep_database "the repair changed no net"
}

# Take up the unchanged wires over the changed cells
# The detailed router leaves an unchanged net's wires where they lie. On the
# shard's first repair, 137 of the 141 markers left after two router
# iterations lay on such wires across the new hold buffers, and the repair
# of those markers met DRT-1231 (run eco-2). Every net with a wire or via on
# M1 or M2 over a changed cell is routed again with the changed nets.
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set outlines [dict create]
foreach name [dict keys $changed] {
  set box [[$block findInst $name] getBBox]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      dict lappend outlines $i,$j [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc crosses_changed_cells {wire} {
  global outlines bin paths path path_shape
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
      } elseif {[$shape getTechVia] ne "NULL"} {
        set layer [[$shape getTechVia] getBottomLayer]
      } else {
        set layer [[$shape getVia] getBottomLayer]
      }
      if {[$layer getName] ni {M1 M2}} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          if {![dict exists $outlines $i,$j]} {
            continue
          }
          foreach box [dict get $outlines $i,$j] {
            lassign $box left bottom right top
            if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL" && [crosses_changed_cells $wire]} {
    odb::dbWire_destroy $wire
    incr crossing
  }
}
puts "flow: $crossing unchanged nets cross the changed cells and are routed again"

# Route the changed nets
# Each attempt routes in a session of its own (flow/eco_route.tcl) from the
# database written here. A retry in the same session after DRT-1231 kept the
# stopped attempt's 132 markers in its report through 60 iterations, although
# no wire lay under any of them (runs eco-4 and rel2).
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
set ::env(ECO_STAGE) $stage
set unrouted $::env(OUT)/${stage}_unrouted.odb
set routed $::env(OUT)/${stage}_routed.odb
set stops $::env(OUT)/${stage}_stops.txt
set drc_report $reports/${stage}_drc.rpt
proc count_markers {report} {
  if {![file exists $report]} {
    utl::error FLW 54 "the router wrote no report $report"
  }
  set channel [open $report]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $markers
}
proc take_up {net reason} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "flow: took up the wires of [$net getName] for $reason"
  }
}

# Retry with the nets of the stopped cells or of the markers
# Both DRT-1231 stops met so far named a scan pin that an edge of the
# router's windows cuts, with the pin's access point before the edge (the
# shard's entry[128]_reg/SI at x = 57.0 um, the top's value[22]_reg/SI at
# x = 227.43 um). The next attempt takes up every net of such a cell, or of
# any marker that is left. After three attempts the fourth takes up every
# signal wire.
set attempts 3
set full_reroute 0
for {set attempt 1} {1} {incr attempt} {
  file delete -force $routed $stops $drc_report
  write_db $unrouted
  puts "flow: routing attempt $attempt"
  set failed [catch {
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco_route.tcl \
      >@ stdout 2>@ stderr
  } message options]
  if {$failed && [lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"
      && [lindex [dict get $options -errorcode] 2] == 2 && [file exists $stops]} {
    set channel [open $stops]
    set pins [split [string trim [read $channel]] \n]
    close $channel
    if {$full_reroute} {
      utl::error FLW 52 "detailed routing stopped with DRT-1231 at [join $pins {, }] after every wire was taken up"
    }
  } elseif {$failed} {
    utl::error FLW 55 "detailed routing failed: $message"
  } else {
    set markers [count_markers $drc_report]
    puts "flow: $markers routing markers after attempt $attempt"
    if {$markers == 0 || $full_reroute} {
      break
    }
  }
  if {$attempt >= $attempts} {
    puts "flow: FALLBACK, attempt $attempt failed, every signal wire is taken up and routed again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set full_reroute 1
  } elseif {$failed} {
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 53 "no cell for pin $pin"
      }
      foreach iterm [$inst getITerms] {
        take_up [$iterm getNet] $pin
      }
    }
  } else {
    set channel [open $drc_report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    foreach name $names {
      take_up [$block findNet [string range $name 4 end]] "a marker"
    }
  }
}

# Write the database
# The router's session wrote the routed database, and this session's cells
# are the same.
report_cells $reports/${stage}_cells.txt
report_design_area
file rename -force $routed $::env(DATABASE)
file delete $unrouted
puts "flow: [count_markers $drc_report] routing markers in $attempt attempts, see $drc_report"
puts "flow: wrote $::env(DATABASE)"
