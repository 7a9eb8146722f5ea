# Tie cell repair on the routed layout
#
# Global placement puts a tie cell on its load. Where that load is a shard
# pin, the point lies on the shard's edge, and legalization then takes the
# cell to the nearest free site that it finds. In run rel8 that was a side
# channel 213 um from u_shard6/dlt_data[105], the pin that the cell holds
# low, and the 35.8 fF wire gave the pin 367 ps of transition at SS against
# the 320 ps limit. The routed repair buffers and resizes drivers, but a tie
# cell has no timing arc, so it left the net as it was.
#
# Here every load farther than TIE_DISTANCE from its tie cell gets a tie
# cell of its own beside it. A tie cell whose loads are all far moves to the
# first of them instead. The new and moved cells are legalized with every
# other cell locked, and their nets are routed again in the routed repair's
# routing session (flow/eco_route.tcl). The stage fails if a load is still
# farther than TIE_DISTANCE, or if routing leaves a marker.

source flow/util.tcl
read_libraries
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round($::env(TIE_DISTANCE) * $dbu)}]
set stage 7_ties
set reports $::env(REPORTS)

# Tie cells and their loads
proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc ties {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && [tie_output $inst] ne "NULL"
        && [[tie_output $inst] getNet] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}
proc is_port {object} {
  return [string match *_p_odb__dbBTerm $object]
}
proc location {object} {
  if {[is_port $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  return [list $x $y]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc loads {inst} {
  set output [tie_output $inst]
  set net [$output getNet]
  set found [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm getId] != [$output getId]} {
      lappend found $iterm
    }
  }
  return $found
}
proc far_loads {inst} {
  set origin [location [tie_output $inst]]
  return [lmap load [loads $inst] {
    expr {[distance $origin [location $load]] > $::limit ? $load : [continue]}
  }]
}

# Place a tie cell at a load
# A point on a macro's edge or inside its halo moves out across the nearest
# side, so that the legalizer starts beside the pin.
set halo [expr {round([lindex $::env(MACRO_HALO) 0] * $dbu)}]
proc place_at {inst point} {
  global block halo
  lassign $point x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo - $width}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo - $height}]
    set top [expr {[$box yMax] + $halo}]
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
      continue
    }
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                 [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
  }
  $inst setLocation [expr {round($x - $width / 2.0)}] $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# Note every cell and every net's terminals as routed
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Give far loads their own tie cells
# The incremental global router follows the changes from here on.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -start_incremental
set nets [dict create]
set moved 0
set added 0
set index 0
foreach inst [ties] {
  set far [far_loads $inst]
  if {[llength $far] == 0} {
    continue
  }
  set origin [location [tie_output $inst]]
  set net [[tie_output $inst] getNet]
  dict set nets [$net getName] $net
  if {[llength $far] == [llength [loads $inst]]} {
    puts "flow: [$inst getName] moves [format %.1f [expr {[distance $origin [location [lindex $far 0]]] / double($dbu)}]] um to its load"
    place_at $inst [location [lindex $far 0]]
    incr moved
    set far [lrange $far 1 end]
  }
  foreach load $far {
    while {[$block findInst tie_repair_$index] ne "NULL" || [$block findNet tie_repair_${index}_net] ne "NULL"} {
      incr index
    }
    set tie [odb::dbInst_create $block [$inst getMaster] tie_repair_$index]
    set net [odb::dbNet_create $block tie_repair_${index}_net]
    $load disconnect
    $load connect $net
    [tie_output $tie] connect $net
    place_at $tie [location $load]
    puts "flow: tie_repair_$index takes a load [format %.1f [expr {[distance $origin [location $load]] / double($dbu)}]] um from [$inst getName]"
    incr added
  }
}
puts "flow: $moved tie cells moved and $added added for loads over $::env(TIE_DISTANCE) um away"
if {$moved + $added == 0} {
  write_db $::env(DATABASE)
  puts "flow: no tie cell is far from a load, wrote $::env(DATABASE) unchanged"
  exit
}

# Legalize the new and moved cells
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend moving $name
  }
}
set_placement_padding -instances [get_cells $moving] -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal
check_supplies

# Check the distances after legalization
set still {}
foreach inst [ties] {
  foreach load [far_loads $inst] {
    lappend still "[$inst getName] [format %.1f [expr {[distance [location [tie_output $inst]] [location $load]] / double($dbu)}]] um"
  }
}
if {[llength $still] > 0} {
  utl::error FLW 60 "[llength $still] tie loads are still over $::env(TIE_DISTANCE) um away after legalization: [lrange $still 0 9]"
}

# Take up the wires of the changed nets and of the nets over the changed cells
# A net changes with its terminals or with a new or moved cell on it: the
# nets of the repaired tie cells and of the new ones. The
# detailed router leaves an unchanged net's wires where they lie, so every
# net with a wire or via on M1 or M2 over a changed cell is routed again too.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
foreach inst $changed {
  set net [[tie_output $inst] getNet]
  dict set nets [$net getName] $net
}
set boxes [lmap inst $changed {$inst getBBox}]
set shape [odb::dbWirePathShape]
set path [odb::dbWirePath]
set paths [odb::dbWirePathItr]
proc over_changed {wire} {
  global boxes shape path paths
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getBottomLayer]
      } else {
        set layer [[$box getVia] getBottomLayer]
      }
      if {[$layer getName] ni {M1 M2}} {
        continue
      }
      foreach cell $boxes {
        if {[$box xMin] < [$cell xMax] && [$cell xMin] < [$box xMax] && [$box yMin] < [$cell yMax] && [$cell yMin] < [$box yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL" && ![dict exists $nets [$net getName]] && [over_changed $wire]} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "flow: routes $name again"
}

# Route the taken-up nets
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
write_db $::env(OUT)/${stage}_unrouted.odb
file delete -force $::env(OUT)/${stage}_routed.odb $reports/${stage}_drc.rpt
set ::env(ECO_STAGE) $stage
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco_route.tcl >@ stdout 2>@ stderr
set channel [open $reports/${stage}_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$markers > 0} {
  utl::error FLW 61 "$markers routing markers after the tie repair, see $reports/${stage}_drc.rpt"
}
file rename -force $::env(OUT)/${stage}_routed.odb $::env(DATABASE)
file delete $::env(OUT)/${stage}_unrouted.odb
puts "flow: [dict size $nets] nets routed again without a marker, wrote $::env(DATABASE)"
