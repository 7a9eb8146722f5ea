# Clock net splitting

# Add a placed clock cell on a new net
# The net is named after the cell with _net added, since a netlist reader
# rejects a cell and a net of one name.
proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# Split a clock net whose sinks see a slow edge
# The tree builder leaves some leaves driving 19 registers spread wide, and
# clusters a few AXI registers 150 um from their buffer. Each net whose worst
# register transition is over the limit at SS gives its far sinks (over 40 um
# from the driver, or else the half farther away) to new buffers of the
# driver's size, one per group of far sinks within 30 um of each other,
# placed among them or, for a far group, halfway to them. Each new buffer is
# fed from the driver's own input, so no level is added. On run t1 a single
# buffer at the middle of all far sinks, fed by the driver, left sinks up to
# 160 um apart and split again twice, which made the latest 60 registers 50
# to 135 ps later than their branch.
proc split_clock_net {net name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set ranked [lsort -real -index 3 [lmap sink $sinks {
    lassign $sink iterm x y
    list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  }]]
  set far [lmap sink $ranked {expr {[lindex $sink 3] > 40.0 * $dbu ? $sink : [continue]}}]
  if {[llength $far] == 0 || [llength $far] == [llength $ranked]} {
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  }

  # Feed the new buffers from the driver's input
  set driver_inst [$driver getInst]
  set feed $net
  if {[string match BUF* [[$driver_inst getMaster] getName]]} {
    set feed [[$driver_inst findITerm A] getNet]
  }

  # Group the far sinks by place
  set groups {}
  while {[llength $far] > 0} {
    lassign [lindex $far end] seed seed_x seed_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 30.0 * $dbu} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    lappend groups $group
    set far $rest
  }

  # Give each group a buffer among its sinks
  # A group behind a clock gate takes a BUFx12f, else the driver's size.
  set master [[$driver_inst getMaster] getName]
  if {![string match BUF* $master]} {
    set master BUFx12f_ASAP7_75t_$::env(CLOCK_VT)
  }
  # A group over 60 um from the driver takes its buffer halfway, so that the
  # wire is shared between the feed and the new net. On run t5 a buffer
  # placed among sinks 144 um from the driver, fed from there, clocked
  # u_merge_fd.output_data[208]_reg 68.0 ps after the port registers' mean
  # at SS (sign-off allows 62.5 ps).
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > 60.0 * $dbu} {
      set x [expr {round(($x + $driver_x) / 2.0)}]
      set y [expr {round(($y + $driver_y) / 2.0)}]
    }
    foreach sink $group {
      [lindex $sink 0] disconnect
    }
    set new_net [add_clock_buffer ${name}_$index $master $x $y $feed]
    foreach sink $group {
      [lindex $sink 0] connect $new_net
    }
    incr index
  }
  return [list [tcl::mathop::+ {*}[lmap group $groups {llength $group}]] [llength $groups]]
}

