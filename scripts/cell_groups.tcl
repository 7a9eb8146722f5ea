# Cell groups for the own checks

# Threshold flavour from the kit's name suffix, or "" for a macro
proc cell_flavour {master} {
  if {[$master isBlock]} {
    return ""
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> suffix]} {
    error "cell [$master getName] has no known threshold suffix"
  }
  return [dict get {R RVT L LVT SL SLVT SRAM SRAM} $suffix]
}

# Taps, fillers and decaps have no logic function and are left out of cell counts
proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc is_sequential {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc is_clock_gate {master} {
  return [regexp {^ICG} [$master getName]]
}

proc master_area_um2 {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Clock sinks: clock-typed cell pins and the clock pins of macros
proc clock_sinks {block} {
  set sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [string tolower [$mterm getName]] eq "clk")} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Clock cells
# Walks back from every clock sink through buffers, inverters and clock gates
# to a port. A cell of any other kind that drives a clock, such as a divider
# flop, is a clock cell too, and the walk stops there.
proc clock_cells {block} {
  set cells [dict create]
  set seen [dict create]
  set nets {}
  foreach sink [clock_sinks $block] {
    lappend nets [$sink getNet]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set name [$net getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    dict set cells [$inst getName] $inst
    if {![is_buffer $master] && ![is_clock_gate $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[is_buffer $master] || [$mterm getSigType] eq "CLOCK"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [dict values $cells]
}

# Buffers and inverters on the clock network, which exist only after CTS
proc clock_tree_cells {block} {
  set tree {}
  foreach inst [clock_cells $block] {
    if {[is_buffer [$inst getMaster]]} {
      lappend tree $inst
    }
  }
  return $tree
}
