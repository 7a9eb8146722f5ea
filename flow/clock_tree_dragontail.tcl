# Top clock tree

source flow/clock_split.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet $::env(CLOCK_PORT)]
set trunk_buffer BUFx12f_ASAP7_75t_$::env(CLOCK_VT)
set delay_buffer BUFx2_ASAP7_75t_$::env(CLOCK_VT)

# Find the port and the shard clock pins
set port_box [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set shard_pins {}
set north_y {}
set south_y {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend shard_pins [list $iterm $x $y]
  if {[$inst getOrient] eq "R0"} {
    lappend north_y $y
  } else {
    lappend south_y $y
  }
}
if {[llength $shard_pins] != 8} {
  utl::error FLW 60 "expected eight shard clock pins on $::env(CLOCK_PORT), found [llength $shard_pins]"
}
set root_y [expr {([tcl::mathfunc::min {*}$north_y] + [tcl::mathfunc::max {*}$south_y]) / 2}]
set columns [lsort -integer -unique [lmap pin $shard_pins {lindex $pin 1}]]
if {[llength $columns] != 4} {
  utl::error FLW 61 "expected four shard columns, found [llength $columns]"
}

# Take every sink off the port net
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

# Climb the middle south channel to the root
# Two repeaters split the 270 um from the pin to the spine centre.
set net $clock_net
set step [expr {$root_y / 3}]
foreach index {0 1} {
  set net [add_clock_buffer clock_repeater_$index $trunk_buffer $root_x [expr {($index + 0.5) * $step}] $net]
}
set root_net [add_clock_buffer clock_root $::env(CLOCK_ROOT_BUFFER) $root_x $root_y $net]

# Split the trunk west and east
# Each half drives the pin buffers of its two columns from the midpoint
# between them, so every shard pin sees the same wire from the root. A tap
# buffer per column in between (run t1) put the shard pins at 320 ps at SS,
# and the shard's latest sink 8 ps over the insertion limit.
set tap_nets {}
foreach side {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
  set middle [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
  set side_net [add_clock_buffer clock_trunk_$side $trunk_buffer $middle $root_y $root_net]
  foreach column $pair {
    lappend tap_nets $side_net
  }
}

# Top branch from the root
# The root gates and the free registers hang on one net below the root.
set top_net [add_clock_buffer clock_top $trunk_buffer $root_x [expr {$root_y - 2.0 * $dbu}] $root_net]

# Move the sinks to the trunk halves and the top branch
# The divider's gate takes its clock from the second repeater, beside the
# AXI registers in the channel, because by way of the root its branch came
# 200 ps after the rest.
set tap_sinks 0
set pin_offset [expr {round(3.0 * $dbu)}]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match *u_axi_gate* [$inst getName]]} {
    $iterm connect [$block findNet clock_repeater_1_net]
    continue
  }
  if {![[$inst getMaster] isBlock]} {
    $iterm connect $top_net
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index [lsearch $columns $x]
  incr tap_sinks

  # Drive the shard pin from a buffer beside it
  # A tap that drove both pins of its column over the spine gave them 115 ps
  # of transition at SS, against sign-off's 60 ps at TT on every clock pin.
  set shard [$inst getName]
  set offset [expr {$y > $root_y ? -$pin_offset : $pin_offset}]
  set pin_net [add_clock_buffer clock_pin_[string range $shard 7 end] $trunk_buffer $x [expr {$y + $offset}] [lindex $tap_nets $index]]
  $iterm disconnect
  $iterm connect $pin_net
}
puts "flow: clock trunk from the root at [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] um, $tap_sinks shard pins on two trunk halves"

# Find the gated nets
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}

# Build the trees below the top branch and the gates
# With the nets listed, the tree builder keeps the trunk as it is. It takes
# each gate as a sink that carries the delay of the tree behind it. The trunk
# nets are left out, because for two shard pins it put two buffer levels
# (35 ps) in front of each.
set tree_nets [concat [list $top_net] $gated_nets]
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] -root_buf $trunk_buffer \
  -buf_list $::env(CLOCK_BUFFERS) -sink_clustering_enable -sink_clustering_size $::env(CLOCK_SINK_CLUSTER) \
  -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE) -apply_ndr none
puts "flow: clock trees built below the top branch and [llength $gated_nets] gates"

# Buffer the gates that drive far loads
# A clock gate is a weak driver. The tree builder left the AXI divider's
# ICGx1 driving a 72 um wire to the read gate's buffer, on which the
# estimate gave 105.8 ps and the extracted route 73.6 ps at SS, so the
# branch that was balanced on the estimate ended 34.5 ps early (run t5). A
# gate with a load over 20 um away drives only a buffer beside it, which
# drives the loads.
set buffered 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  lassign [$gate getLocation] gate_x gate_y
  set far [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    expr {abs($x - $gate_x) + abs($y - $gate_y) > 20.0 * $dbu ? $iterm : [continue]}
  }]
  if {[llength $far] == 0} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set buffer_net [add_clock_buffer clock_gate_buffer_$buffered $trunk_buffer $gate_x $gate_y $net]
  foreach iterm $loads {
    $iterm connect $buffer_net
  }
  puts "flow: [$gate getName] drives [llength $loads] loads through clock_gate_buffer_$buffered, [llength $far] over 20 um away"
  incr buffered
}

# Split the clock nets whose sinks see a slow edge
set split_limit $::env(CLOCK_SINK_SLEW)
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set slow_nets [dict create]
  foreach pin [concat [all_registers -clock_pins] [get_pins u_shard*/$::env(CLOCK_PORT)]] {
    if {[get_property $pin slew_max] > $split_limit} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set slow_nets [$net getName] $net
    }
  }
  if {[dict size $slow_nets] == 0} {
    break
  }
  set index 0
  dict for {name net} $slow_nets {
    lassign [split_clock_net $net clock_split_${round}_$index] moved buffers
    puts "flow: split $name, $moved sinks to $buffers buffers clock_split_${round}_${index}_*"
    incr index
  }
}
puts "flow: clock sinks over $split_limit ps at SS after splitting: [llength [lmap pin [all_registers -clock_pins] {expr {[get_property $pin slew_max] > $split_limit ? $pin : [continue]}}]]"

# Upsize the tree buffers that drive a slow edge
# The tree builder drives nets of up to 243 um with BUFx12f and BUFx16f,
# and the splits above hang more buffers on them. On run rel7's layout
# (rebuilt as run rel8) the branch behind core_gated_clk[39] drove its 377
# registers through two BUFx12f on nets of 161 and 189 um, whose buffer
# loads saw up to 162 ps at SS, and the branch came 38 ps after every other
# gate's. A buffer below the trunk whose loads see more than buffer_limit at
# SS takes the root's larger size. On a trial of rel8's placement that
# upsized 34 buffers and took the gap to 31 ps, since most of the slow edge
# is the wire's own. The trunk and the shard pin buffers keep their sizes.
set buffer_limit 100.0
set large_buffer $::env(CLOCK_ROOT_BUFFER)
set trunk_cells {clock_repeater_0 clock_repeater_1 clock_root clock_top clock_trunk_west clock_trunk_east}
proc slow_tree_drivers {limit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || $master eq $::large_buffer || [$inst getName] in $::trunk_cells
        || [string match clock_pin_* [$inst getName]] || [string match clock_delay_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 1 && [get_property $pin slew_max] > $limit} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set slow [slow_tree_drivers $buffer_limit]
  foreach inst $slow {
    replace_cell [get_cells [$inst getName]] $large_buffer
  }
  puts "flow: round $round, [llength $slow] tree buffers driving loads over $buffer_limit ps at SS take $large_buffer"
  if {[llength $slow] == 0} {
    break
  }
}
estimate_parasitics -placement
puts "flow: tree buffers driving loads over $buffer_limit ps at SS after upsizing: [llength [slow_tree_drivers $buffer_limit]]"

# Measure each branch below the top net
# A branch is the registers behind one top-level gate, or the free
# registers behind their first buffer. Arrivals are late ones at the slow
# corner.
proc clock_driver {iterm} {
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

proc branch_head {iterm roots} {
  set head ""
  set current $iterm
  while {1} {
    set driver [clock_driver $current]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst getName] in $roots} {
      return $head
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set head $inst
      set current [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      if {$head eq "" || ![string match ICG* [[$head getMaster] getName]]} {
        set head $inst
      }
      set current [$inst findITerm A]
    } else {
      return ""
    }
  }
}

proc branch_arrivals {roots} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set branches [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set head [branch_head $iterm $roots]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$head eq "" || $path eq "NULL"} {
      continue
    }
    dict lappend branches $head [expr {[$path arrival] * 1e12}]
  }
  set means [dict create]
  dict for {head arrivals} $branches {
    dict set means $head [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  }
  return $means
}

# Add delay buffers in front of a pin
# As above, each buffer's output net takes a name of its own.
proc add_clock_delay {iterm count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::delay_buffer]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master ${name}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  $iterm disconnect
  $iterm connect $net
}

# Read the shard's insertion from its slow timing view
# The view gives the earliest and the latest sink behind the clock pin. The
# top's registers are balanced to the middle of that spread, which keeps the
# skew over all sinks near the shard's own and leaves the insertion set by the
# shard's latest sink.
set view [open [lindex $::env(MACRO_LIBS) 0]]
set text [read $view]
close $view
set pattern {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach bound {min max} {
  if {![regexp $bound$pattern $text -> shard_$bound]} {
    utl::error FLW 62 "no ${bound}_clock_tree_path on the shard's clock pin in [lindex $::env(MACRO_LIBS) 0]"
  }
}
set shard_insertion [expr {($shard_min + $shard_max) / 2.0}]
puts [format "flow: shard sinks %.1f to %.1f ps behind the pin, balanced to %.1f ps" $shard_min $shard_max $shard_insertion]

# Balance the branches
# The tree builder leaves the branches up to 250 ps apart. The target
# is the arrival that 80% of the top's registers reach, or the middle of
# the shard's sinks if later. Each earlier branch gets delay buffers in
# front of its head in two rounds. The first round counts 20 ps a buffer
# and rounds down, to stay short of the target on long chains. The second
# counts 15 ps and rounds to the nearest buffer. The trunk halves take up
# any lead of the shard registers. The shard's
# insertion takes the same 5% late derate as the top's cells.
#
# The balancing only adds delay, so a branch that the tree leaves later
# than the rest sets the skew by itself. The target is therefore also no
# earlier than branch_allowance before the latest branch. On run rel8, the
# layout of rel7 rebuilt, the branch behind core_gated_clk[39] lay 38 ps
# after the next at the tree, and the skew of the top's registers was
# 115.1 ps there and 115.0 ps on the extracted routing, as in rel7's clock
# report (117.3 ps). The later target raises the shard pins by as much.
# They arrived at 267 to 275 ps at SS on rel8's extracted routing, and the
# shard's view puts its latest sink 272 ps behind the pin, about 50 ps
# inside the insertion limit, so the allowance is not smaller.
set_propagated_clock [all_clocks]
set roots {clock_repeater_0 clock_repeater_1 clock_root clock_top clock_trunk_west clock_trunk_east
  clock_pin_0 clock_pin_1 clock_pin_2 clock_pin_3 clock_pin_4 clock_pin_5 clock_pin_6 clock_pin_7}
set branch_allowance 30.0
foreach {round delay_step rounding} {1 20.0 0.0 2 15.0 0.5} {
  set means [branch_arrivals $roots]
  set order [lsort -real -index 1 [lmap {head value} $means {list $head {*}$value}]]
  set total [tcl::mathop::+ {*}[lmap item $order {lindex $item 2}]]
  set count 0
  foreach item $order {
    incr count [lindex $item 2]
    if {$count >= 0.8 * $total} {
      set target [lindex $item 1]
      break
    }
  }
  set shard_late 0.0
  foreach index {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_shard$index/$::env(CLOCK_PORT)]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set shard_late [expr {max($shard_late, [$path arrival] * 1e12 + 1.05 * $shard_insertion)}]
  }
  set target [expr {max($target, $shard_late, [lindex $order end 1] - $branch_allowance)}]
  set added 0
  foreach item $order {
    lassign $item head mean
    set stages [expr {int(($target - $mean) / $delay_step + $rounding)}]
    if {$stages > 0} {
      set pin [expr {[string match ICG* [[$head getMaster] getName]] ? [$head findITerm CLK] : [$head findITerm A]}]
      add_clock_delay $pin $stages clock_delay_${round}_[$head getId]
      incr added $stages
      puts [format "flow:   %-50s %4d registers at %6.1f ps, %2d buffers" [$head getName] [lindex $item 2] $mean $stages]
    }
  }
  set stages [expr {int(($target - $shard_late) / $delay_step)}]
  if {$stages > 0} {
    foreach side {west east} {
      add_clock_delay [[$block findInst clock_trunk_$side] findITerm A] $stages clock_delay_${round}_$side
    }
    incr added [expr {2 * $stages}]
  }
  puts [format "flow: round %d, branches %.1f to %.1f ps, shard registers %.1f ps, target %.1f ps, %d delay buffers" \
    $round [lindex $order 0 1] [lindex $order end 1] $shard_late $target $added]
}
set means [branch_arrivals $roots]
set values [lmap {head value} $means {lindex $value 0}]
puts [format "flow: branches now %.1f to %.1f ps at the slow corner" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
