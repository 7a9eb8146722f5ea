# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set chains $::env(SCAN_CHAINS)
if {[llength $flops] < [llength $chains]} {
  utl::error FLW 30 "found [llength $flops] scan flops for [llength $chains] chains"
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

# Split the flops into strips by x, one chain each
set flops [lsort -integer -index 1 $flops]
set count [llength $chains]
set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
set length_total 0.0
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $count} {incr chain} {
  set bit [lindex $chains $chain]
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 31 "no scan ports for chain $bit"
  }

  # Order the strip by nearest neighbour from the scan input pin
  set box [$scan_in getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set order {}
  set length 0
  while {[llength $strip] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $strip {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $strip $best]
    set strip [lreplace $strip $best $best]
    lappend order [lindex $flop 0]
    set x [lindex $flop 1]
    set y [lindex $flop 2]
    set length [expr {$length + $best_distance}]
  }

  # Connect the chain
  # SDFH has only QN, so every stage inverts the shifted data.
  set net [chain_source $scan_in]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  [chain_sink $scan_out $bit] connect $net
  set length [expr {double($length) / $dbu}]
  set length_total [expr {$length_total + $length}]
  puts [format "flow: chain %2d has %4d flops, %.0f um from scan_in to the last flop" $bit [llength $order] $length]
}
puts [format "flow: stitched %d flops into %d chains, %.0f um of chain" [llength $flops] $count $length_total]
