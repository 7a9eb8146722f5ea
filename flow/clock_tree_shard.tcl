# Shard clock tree

# Take the memory clock pins off the clock
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers, so they join the register tree once it is built.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "clk"} {
        lappend memory_pins [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "flow: took [llength $memory_pins] memory clock pins off the clock"

# Build one tree from the clock pin
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_SINK_CLUSTER) \
  -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE) -balance_levels -apply_ndr none -repair_clock_nets

# Return the leaf nets below a clock net
# A leaf net drives register clock pins directly.
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaves [$output getNet]]
      }
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

# Hang each memory on the nearest leaf of its old clock net
foreach entry $memory_pins {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf [clock_leaves $root] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 40 "no leaf of $net_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "flow: %s clock on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
