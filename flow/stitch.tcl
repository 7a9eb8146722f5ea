# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan flops, their places and clock branches
# A branch is the clock net at the flop's pin and the edge it captures on.
# Before the tree is built that net is the output of one clock gate or the
# clock port. Every lockup here is a negative latch, so a falling-edge flop
# stops the flow.
set flops {}
set branches [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 32 "scan flop [$inst getName] has no clock"
  }
  set edge [expr {[string match SDFL* $master_name] ? "fall" : "rise"}]
  if {$edge eq "fall"} {
    utl::error FLW 34 "[$inst getName] captures on the falling edge, which needs a positive lockup latch"
  }
  set branch "[$clock_net getName] $edge"
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $branch]
  lappend flops $flop
  dict lappend branches $branch $flop
}
set chains $::env(SCAN_CHAINS)
if {[llength $flops] < [llength $chains]} {
  utl::error FLW 30 "found [llength $flops] scan flops for [llength $chains] chains"
}
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
if {$lockup_master eq "NULL"} {
  utl::error FLW 33 "no lockup latch $::env(LOCKUP_CELL)"
}

# Return the net that the chain starts from
# That is the scan input port's net, or the output of the port buffer on it.
proc chain_source {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Cut the chain's scan output free of what the RTL drives it with
# The RTL ties the port low, and the tie net may be shared with other constant
# outputs. A port buffer of its own keeps its place and only its input moves.
# Otherwise the port gets a net and a buffer of its own, so the chain drives
# no other port.
proc chain_sink {port name} {
  set block [ord::get_db_block]
  set net [$port getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set own [expr {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1}]
  if {$own && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
  } else {
    set old $net
    $port disconnect

    # Rename the net that the port leaves
    # It keeps the port's name otherwise, and the written netlist then drives
    # the port from both the chain and the old tie.
    if {[$old getName] eq [$port getName]} {
      $old rename scan_tie_$name
    }
    set port_net [odb::dbNet_create $block scan_out_net_$name]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(BUFFER_CELL) 0]] scan_out_buffer_$name]
    [$buffer findITerm Y] connect $port_net
    set input [$buffer findITerm A]
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }

  # Remove a tie that drives nothing any more
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  return $input
}

# Return the flops of a chain in nearest-neighbour order from a point
proc nearest_order {flops x y} {
  set order {}
  set length 0
  while {[llength $flops] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    set x [lindex $flop 1]
    set y [lindex $flop 2]
    set length [expr {$length + $best_distance}]
  }
  return [list $order $length]
}

# Line the branches up from west to east
# Each branch keeps its flops together, sorted by x, so a chain that is cut
# from this line crosses a branch boundary only where two branches meet.
set line {}
set ranked {}
dict for {branch members} $branches {
  set sum 0.0
  foreach flop $members {
    set sum [expr {$sum + [lindex $flop 1]}]
  }
  lappend ranked [list $branch [expr {$sum / [llength $members]}]]
}
foreach entry [lsort -real -index 1 $ranked] {
  set branch [lindex $entry 0]
  lappend line {*}[lsort -integer -index 1 [dict get $branches $branch]]
  puts [format "flow: clock branch %-48s %5d flops" $branch [llength [dict get $branches $branch]]]
}

# Cut the line into chains of equal length
set count [llength $chains]
set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
set length_total 0.0
set lockups_total 0
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $count} {incr chain} {
  set bit [lindex $chains $chain]
  set members [lrange $line [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 31 "no scan ports for chain $bit"
  }

  # Order each branch's stretch by nearest neighbour, from the scan input pin
  set box [$scan_in getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set order {}
  set length 0
  set segments {}
  foreach flop $members {
    set branch [lindex $flop 3]
    if {[llength $segments] == 0 || [lindex $segments end 0] ne $branch} {
      lappend segments [list $branch {}]
    }
    lset segments end 1 [concat [lindex $segments end 1] [list $flop]]
  }
  foreach segment $segments {
    lassign [nearest_order [lindex $segment 1] $x $y] stretch stretch_length
    lappend order {*}$stretch
    set x [lindex $order end 1]
    set y [lindex $order end 2]
    set length [expr {$length + $stretch_length}]
  }

  # Connect the chain
  # SDFH has only QN, so every stage inverts the shifted data. Where the
  # chain passes to another branch, a latch that is open while the launching
  # branch's clock is low holds the bit for half a period, so the skew
  # between the branches can't cause a shift hold miss.
  set net [chain_source $scan_in]
  set branch ""
  set lockups 0
  set previous ""
  foreach flop $order {
    set inst [lindex $flop 0]
    if {$branch ne "" && [lindex $flop 3] ne $branch} {
      set name "scan_lockup_${bit}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      set box [$previous getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set branch [lindex $flop 3]
    set previous $inst
  }
  [chain_sink $scan_out $bit] connect $net
  set length [expr {double($length) / $dbu}]
  set length_total [expr {$length_total + $length}]
  incr lockups_total $lockups
  puts [format "flow: chain %2d has %4d flops and %d lockup latches over %d branches, %.0f um from scan_in to the last flop" \
    $bit [llength $order] $lockups [llength $segments] $length]
  puts "flow: chain $bit ends on [$previous getName]"
}
puts [format "flow: stitched %d flops into %d chains with %d lockup latches, %.0f um of chain" \
  [llength $flops] $count $lockups_total $length_total]
