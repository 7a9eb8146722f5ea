# Floorplan and scan check

# Targets by level
set target(shard,aspect) 2.0
set target(shard,aspect_tolerance) 0.1
set target(shard,utilization_pct) 54.0
set target(shard,utilization_tolerance) 1.5
set target(shard,sram_master) fakeram7_64x256
set target(shard,sram_count) 4
set target(shard,keepout_um) 1.0
set target(shard,pin_side) south
set target(shard,delta_pins) {dlt_*}
set target(shard,delta_fraction) 0.25
set target(shard,routing_layer) M6
set target(shard,supply_layer) M6
set target(shard,chains) 4

set target(dragontail,shard_master) shard
set target(dragontail,shard_count) 8
set target(dragontail,north_orient) R0
set target(dragontail,south_orient) MX
set target(dragontail,channel_um) 12.0
set target(dragontail,keepout_um) 1.0
set target(dragontail,pin_sides) {
  in_* west
  top_* east
  t5_* east
  fd_* east
  s_axi_* south
  clk south
  rst_n south
  axi_phase south
  scan_* south
}
set target(dragontail,routing_layer) M7
set target(dragontail,supply_layer) M9
set target(dragontail,chains) 8
set target(dragontail,chain_base) 32

set target(chain_balance_pct) 10.0

# Results
set passed 0
set failed 0
set skipped 0

proc pass {name text} {
  incr ::passed
  puts "pass  $name: $text"
}

# Misses listed in signoff/pending
# A row keyed floorplan-LEVEL-ITEM holds a known miss open with its reason.
# The check still runs and prints it, and a row that nothing fails is stale.
set listed {}
set listed_seen {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp "^floorplan-$::env(CHECK_LEVEL)-(\\S+)" $line -> item]} {
      lappend listed $item
    }
  }
  close $channel
}
set open_items 0

proc fail {name text} {
  if {$name in $::listed} {
    incr ::open_items
    lappend ::listed_seen $name
    puts "OPEN  $name: $text (listed in signoff/pending)"
    return
  }
  incr ::failed
  puts "FAIL  $name: $text"
}

proc skip {name text} {
  incr ::skipped
  puts "skip  $name: $text"
}

# Port names as written, since some netlists escape the brackets of bus bits
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_port {block name} {
  foreach bterm [$block getBTerms] {
    if {[plain_name [$bterm getName]] eq $name} { return $bterm }
  }
  return NULL
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu_per_um}]
}

# Side of the die that a terminal's pins touch, or "none"
proc pin_side {bterm die} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] == 0} { return none }
  return [join $sides ,]
}

# Highest routing level among a terminal's pin shapes
proc pin_level {bterm} {
  set level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && $layer ne ""} {
        set level [expr {max($level, [$layer getRoutingLevel])}]
      }
    }
  }
  return $level
}

proc layer_level {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    error "layer $name is not in the technology"
  }
  return [$layer getRoutingLevel]
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc is_scan_flop {master} {
  return [regexp {^SDF[HL]} [$master getName]]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_async_flop {master} {
  return [regexp {^DFFASR} [$master getName]]
}

# Next scan elements on a net: scan inputs of flops, scan inputs of blocks, scan outputs of the design
proc scan_loads {net visited_nets} {
  upvar $visited_nets seen
  set found {}
  if {$net eq "NULL" || $net eq ""} { return $found }
  set name [$net getName]
  if {[info exists seen($name)]} { return $found }
  set seen($name) 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain_name [$bterm getName]]]} {
      lappend found [list port [plain_name [$bterm getName]] $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend found [list flop [$inst getName] $inst]
    } elseif {[$master isBlock] && [string match scan_in* [plain_name $pin]]} {
      lappend found [list block "[$inst getName]/[plain_name $pin]" $iterm]
    } elseif {[is_buffer $master] || ([string match DLL* [$master getName]] && $pin eq "D")} {
      # Follow buffers and lockup latches
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[scan_loads [$out getNet] seen]
        }
      }
    }
  }
  return $found
}

proc flop_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Walk one chain from its input port; returns {flops end problem blocks}
proc walk_chain {block port_name chain_flops} {
  upvar $chain_flops on_chain
  set bterm [find_port $block $port_name]
  if {$bterm eq "NULL"} { return [list 0 none "no port $port_name"] }
  set net [$bterm getNet]
  set count 0
  set blocks {}
  while {1} {
    array unset seen
    set loads [scan_loads $net seen]
    if {[llength $loads] == 0} { return [list $count none "chain stops after $count flops"] }
    if {[llength $loads] > 1} {
      return [list $count none "chain forks after $count flops into [join [lmap load $loads {lindex $load 1}] {, }]"]
    }
    lassign [lindex $loads 0] kind name object
    switch $kind {
      port { return [list $count $name "" $blocks] }
      flop {
        if {[info exists on_chain($name)]} { return [list $count none "$name is reached twice"] }
        set on_chain($name) 1
        incr count
        set net [flop_output_net $object]
      }
      block {
        set inst [$object getInst]
        lappend blocks [$inst getName]
        set output [regsub {scan_in} [plain_name [[$object getMTerm] getName]] scan_out]
        set next NULL
        foreach iterm [$inst getITerms] {
          if {[plain_name [[$iterm getMTerm] getName]] eq $output} { set next $iterm }
        }
        if {$next eq "NULL"} { return [list $count none "$name has no $output"] }
        set net [$next getNet]
      }
    }
  }
}

# Inputs
foreach variable {CHECK_LEVEL CHECK_FLOORPLAN CHECK_PLACED CHECK_SETTINGS} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  setup: $variable is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
if {[info exists ::env(FLOORPLAN_TARGETS)]} {
  puts "floorplan check: targets from $::env(FLOORPLAN_TARGETS)"
  source $::env(FLOORPLAN_TARGETS)
}
if {$level ni {shard dragontail}} {
  puts "FAIL  setup: unknown level $level"
  exit 1
}
foreach file [list $::env(CHECK_FLOORPLAN) $::env(CHECK_PLACED) $::env(CHECK_SETTINGS)] {
  if {![file readable $file]} {
    puts "FAIL  setup: $file is missing"
    exit 1
  }
}
puts "floorplan check: $level, floorplan $::env(CHECK_FLOORPLAN), placement $::env(CHECK_PLACED)"

if {[catch {

# Read both databases
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
set floorplan [[$floorplan_db getChip] getBlock]
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(CHECK_PLACED)
set block [[$placed_db getChip] getBlock]
set tech [$placed_db getTech]
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "floorplan check: die [format %.1f $die_width] x [format %.1f $die_height] um"

# Shard outline and utilization
if {$level eq "shard"} {
  set aspect [expr {$die_height / $die_width}]
  if {abs($aspect - $target(shard,aspect)) <= $target(shard,aspect_tolerance)} {
    pass outline "upright, height over width [format %.2f $aspect]"
  } else {
    fail outline "height over width [format %.2f $aspect], expected $target(shard,aspect)"
  }

  set cell_area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set floorplan_core [$floorplan getCoreArea]
  set core_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set limit $target(shard,utilization_tolerance)
  if {abs($utilization - $target(shard,utilization_pct)) <= $limit} {
    pass utilization "[format %.1f $utilization]% at floorplan, cells and SRAMs over the core"
  } else {
    fail utilization "[format %.1f $utilization]% at floorplan, expected $target(shard,utilization_pct) +- $limit"
  }
}

# Book memories in the shard
if {$level eq "shard"} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $target(shard,sram_master)} { lappend srams $inst }
  }
  if {[llength $srams] == $target(shard,sram_count)} {
    pass sram_count "[llength $srams] $target(shard,sram_master)"
  } else {
    fail sram_count "[llength $srams] $target(shard,sram_master), expected $target(shard,sram_count)"
  }
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set columns {0 0}
  foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$centre_y > $middle_y} {
      pass sram_half/$name "in the far half"
    } else {
      fail sram_half/$name "centre at y = [format %.1f [um $centre_y]] um, in the half beside the pins"
    }
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pins
    }
    set pin_x [expr {$pin_x / max($pins, 1)}]
    set facing [expr {$pin_x > $centre_x ? "east" : "west"}]
    set wanted [expr {$centre_x < $middle_x ? "east" : "west"}]
    lset columns [expr {$centre_x < $middle_x ? 0 : 1}] [expr {[lindex $columns [expr {$centre_x < $middle_x ? 0 : 1}]] + 1}]
    if {$facing eq $wanted} {
      pass sram_orientation/$name "[$inst getOrient], pins face the centre column"
    } else {
      fail sram_orientation/$name "[$inst getOrient], pins face $facing, away from the centre column"
    }
  }
  if {[lindex $columns 0] == [lindex $columns 1]} {
    pass sram_columns "[lindex $columns 0] west and [lindex $columns 1] east of the centre column"
  } else {
    fail sram_columns "[lindex $columns 0] west and [lindex $columns 1] east of the centre column"
  }
}

# Shard rows at the top
if {$level eq "dragontail"} {
  set shards {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $target(dragontail,shard_master)} { lappend shards $inst }
  }
  if {[llength $shards] == $target(dragontail,shard_count)} {
    pass shard_count "[llength $shards] $target(dragontail,shard_master) instances"
  } else {
    fail shard_count "[llength $shards] $target(dragontail,shard_master) instances, expected $target(dragontail,shard_count)"
  }
  set half [expr {$target(dragontail,shard_count) / 2}]
  for {set n 0} {$n < $target(dragontail,shard_count)} {incr n} {
    set shard($n) [$block findInst u_shard$n]
    if {$shard($n) eq "NULL" || $shard($n) eq ""} {
      error "no instance u_shard$n"
    }
    set outline($n) [$shard($n) getBBox]
    set orient [$shard($n) getOrient]
    set wanted [expr {$n < $half ? $target(dragontail,north_orient) : $target(dragontail,south_orient)}]
    if {$orient eq $wanted} {
      pass shard_orientation/u_shard$n $orient
    } else {
      fail shard_orientation/u_shard$n "$orient, expected $wanted"
    }
  }
  for {set n 0} {$n < $half} {incr n} {
    set south [expr {$n + $half}]
    if {[$outline($n) yMin] > [$outline($south) yMax] && [$outline($n) xMin] == [$outline($south) xMin]} {
      pass shard_column/$n "u_shard$n stands north of u_shard$south, spine [format %.1f [um [expr {[$outline($n) yMin] - [$outline($south) yMax]}]]] um"
    } else {
      fail shard_column/$n "u_shard$n and u_shard$south do not share a column with the north copy above"
    }
    if {$n == $half - 1} continue
    foreach first [list $n $south] {
      set next [expr {$first + 1}]
      set channel [um [expr {[$outline($next) xMin] - [$outline($first) xMax]}]]
      if {$channel > 0 && $channel <= $target(dragontail,channel_um)} {
        pass channel/$first-$next "[format %.1f $channel] um"
      } else {
        fail channel/$first-$next "[format %.1f $channel] um, expected over 0 and at most $target(dragontail,channel_um)"
      }
    }
  }
}

# Keep-outs around macros
set keepout [expr {round($target($level,keepout_um) * $dbu_per_um)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set legal [expr {![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL)}]
if {!$legal} {
  skip keepout "the placement is not legalized yet, so cells may still lie over the macros"
} else {
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $keepout}]
    set y0 [expr {[$box yMin] - $keepout}]
    set x1 [expr {[$box xMax] + $keepout}]
    set y1 [expr {[$box yMax] + $keepout}]
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
        incr intruders
        if {$intruders <= 3} { puts "      [$cell getName] lies within the keep-out of [$inst getName]" }
      }
    }
  }
  if {$intruders == 0} {
    pass keepout "no standard cell within $target($level,keepout_um) um of a macro"
  } else {
    fail keepout "$intruders standard cells within $target($level,keepout_um) um of a macro"
  }
}

# Pin sides
set misplaced {}
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signals
  set name [plain_name [$bterm getName]]
  set side [pin_side $bterm $die]
  if {$level eq "shard"} {
    set wanted $target(shard,pin_side)
  } else {
    set wanted ""
    foreach {pattern edge} $target(dragontail,pin_sides) {
      if {[string match $pattern $name]} {
        set wanted $edge
        break
      }
    }
    if {$wanted eq ""} {
      lappend misplaced "$name has no side in the targets"
      continue
    }
  }
  if {$side ne $wanted} { lappend misplaced "$name on $side, expected $wanted" }
}
if {[llength $misplaced] == 0} {
  pass pin_sides "$signals signal pins on their edges"
} else {
  fail pin_sides "[llength $misplaced] of $signals pins: [join [lrange $misplaced 0 4] {; }]"
}

# Delta bus pins at the west end of the shard's edge
if {$level eq "shard"} {
  set limit [expr {[$die xMin] + $target(shard,delta_fraction) * [$die dx]}]
  set far {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [plain_name [$bterm getName]]
    if {![string match $target(shard,delta_pins) $name]} continue
    incr count
    set bbox [$bterm getBBox]
    if {[$bbox xMax] > $limit} { lappend far $name }
  }
  if {$count > 0 && [llength $far] == 0} {
    pass delta_pins "$count pins within [format %.1f [um [expr {$limit - [$die xMin]}]]] um of the west side"
  } else {
    fail delta_pins "[llength $far] of $count pins beyond [format %.1f [um [expr {$limit - [$die xMin]}]]] um of the west side: [join [lrange $far 0 3] {, }]"
  }
}

# Routing layers
set top_level [layer_level $tech $target($level,routing_layer)]
set supply_level [layer_level $tech $target($level,supply_layer)]
set high {}
set supply_high {}
foreach bterm [$block getBTerms] {
  set pin_top [pin_level $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$pin_top > $supply_level} { lappend supply_high [$bterm getName] }
  } elseif {$pin_top > $top_level} {
    lappend high [$bterm getName]
  }
}
if {[llength $high] == 0} {
  pass pin_layers "no signal pin above $target($level,routing_layer)"
} else {
  fail pin_layers "[llength $high] signal pins above $target($level,routing_layer): [join [lrange $high 0 3] {, }]"
}
if {[llength $supply_high] == 0} {
  pass supply_layers "no supply pin above $target($level,supply_layer)"
} else {
  fail supply_layers "supply pins above $target($level,supply_layer): [join $supply_high {, }]"
}
set block_top [$block getMaxRoutingLayer]
if {$block_top <= 0} {
  skip block_layers "the database sets no signal routing layers yet"
} elseif {$block_top == $top_level} {
  pass block_layers "the database routes signals up to $target($level,routing_layer)"
} else {
  fail block_layers "the database routes signals up to level $block_top, expected $target($level,routing_layer)"
}
set settings [open $::env(CHECK_SETTINGS)]
set text [read $settings]
close $settings
if {[regexp -line {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $text -> setting]} {
  if {$setting eq $target($level,routing_layer)} {
    pass settings_layer "MAX_ROUTING_LAYER = $setting in $::env(CHECK_SETTINGS)"
  } else {
    fail settings_layer "MAX_ROUTING_LAYER = $setting in $::env(CHECK_SETTINGS), expected $target($level,routing_layer)"
  }
} else {
  fail settings_layer "$::env(CHECK_SETTINGS) sets no MAX_ROUTING_LAYER"
}

# Scan flops
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  if {[is_scan_flop $master]} {
    lappend scan_flops [$inst getName]
  } elseif {![is_async_flop $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] == 0 && [llength $scan_flops] > 0} {
  pass scan_flops "[llength $scan_flops] scan flops, every flop without an asynchronous reset"
} else {
  fail scan_flops "[llength $plain] flops are not scan flops, for example [join [lrange $plain 0 2] {, }]"
}

# Scan chains
set chains $target($level,chains)
set base [expr {$level eq "dragontail" ? $target(dragontail,chain_base) : 0}]
set stitched 0
for {set k 0} {$k < $chains} {incr k} {
  set bterm [find_port $block "scan_in\[[expr {$base + $k}]\]"]
  if {$bterm eq "NULL"} { error "no port scan_in\[[expr {$base + $k}]\]" }
  array unset probe
  if {[llength [scan_loads [$bterm getNet] probe]] > 0} { set stitched 1 }
}
set expect_stitched [expr {![info exists ::env(CHECK_STITCHED)] || $::env(CHECK_STITCHED)}]
if {!$stitched && $expect_stitched} {
  fail chains "no scan input reaches a flop, so the chains are not stitched"
} elseif {!$stitched} {
  skip chains "the chains are stitched at placement, after this database"
} else {
  array unset on_chain
  set lengths {}
  set ports [$block getBTerms]
  set inputs {}
  foreach bterm $ports {
    if {[regexp {^scan_in\[(\d+)\]$} [plain_name [$bterm getName]] -> index]} { lappend inputs $index }
  }
  foreach index [lsort -integer $inputs] {
    lassign [walk_chain $block "scan_in\[$index\]" on_chain] count end problem blocks
    if {$problem ne ""} {
      fail chain/$index $problem
    } elseif {$end ne "scan_out\[$index\]"} {
      fail chain/$index "ends at $end"
    } else {
      set through [expr {[llength $blocks] ? " through [join $blocks {, }]" : ""}]
      pass chain/$index "$count flops$through to $end"
      if {$index >= $base} { lappend lengths $count }
    }
  }
  set missing [expr {[llength $scan_flops] - [array size on_chain]}]
  if {$missing == 0} {
    pass chain_cover "every scan flop is on one chain"
  } else {
    fail chain_cover "$missing scan flops are on no chain"
  }
  if {[llength $lengths] == $chains} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest <= $shortest * (1.0 + $target(chain_balance_pct) / 100.0) + 1} {
      pass chain_balance "$shortest to $longest flops"
    } else {
      fail chain_balance "$shortest to $longest flops, over $target(chain_balance_pct)%"
    }
  }
}

} message]} {
  puts "FAIL  run: $message"
  incr failed
}

# Fail on a stale pending row
foreach item $listed {
  if {$item ni $listed_seen} {
    puts "FAIL  pending: floorplan-$::env(CHECK_LEVEL)-$item is listed but nothing fails under it"
    incr failed
  }
}

puts "floorplan check: $passed passed, $failed failed, $open_items open, $skipped skipped"
exit [expr {$failed > 0}]
