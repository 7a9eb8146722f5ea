# Static IR drop of one level

source [file join [file dirname [info script]] cell_groups.tcl]

proc stop {text} {
  puts "ir_drop: ERROR $text"
  exit 1
}

# Read the inputs
foreach name {DB ACTIVITY OUT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set database $::env(DB)
set activity $::env(ACTIVITY)
set out $::env(OUT)
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]
set bumps [expr {[info exists ::env(BUMPS)] ? $::env(BUMPS) : {}}]
set block_results [expr {[info exists ::env(BLOCK_RESULTS)] ? $::env(BLOCK_RESULTS) : {}}]
set inputs [concat $database $macro_libs]
if {$activity ne "vectorless"} {
  lappend inputs $activity
}
foreach file $inputs {
  if {![file exists $file]} {
    stop "$file does not exist"
  }
}
file mkdir $out
file delete -force $out/ir_drop.txt

# Plan figures
# The drop is shared out between the levels because their drops add, and
# every SRAM is taken at 3 mW since its Liberty view is typical only.
set limit_percent [dict create shard 1.0 dragontail 2.0]
set supply_v 0.63
set sram_master fakeram7_64x256
set sram_mw 3.0

# Read the block results
# Each hardened block draws the power that its own run of this script found.
set block_mw [dict create]
foreach entry $block_results {
  if {![regexp {^([^=]+)=(.+)$} $entry -> master file]} {
    stop "BLOCK_RESULTS entry $entry is not MASTER=FILE"
  }
  if {![file exists $file]} {
    stop "$file, the result of block $master, does not exist"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^power_mw (\S+)$} $text -> power] || ![string is double -strict $power]} {
    stop "$file gives no power_mw"
  }
  dict set block_mw $master $power
  puts "ir_drop: block $master draws $power mW, from $file"
}

# Read SS libraries of every flavour
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "ir_drop: reading SS libraries"
foreach flavour {RVT LVT SLVT SRAM} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Load the database
puts "ir_drop: reading $database"
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
if {![dict exists $limit_percent $level]} {
  stop "$level is not a level of the plan"
}
set limit [dict get $limit_percent $level]
set sdc constraints/${level}_func.sdc
if {![file exists $sdc]} {
  stop "$sdc does not exist"
}
read_sdc $sdc

# Check that every cell has a Liberty view
set missing {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[llength [get_lib_cells -quiet */$master]] == 0 && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend missing $master
  }
}
if {[llength $missing] > 0} {
  stop "$level: no Liberty view for [join $missing {, }]"
}

# Set layer resistance
# The platform gives M8 and M9 none, so the solver stops on the top's mesh.
# Both take 0.01 kohm per um of minimum-width wire, which is what sign-off
# uses and is above the extraction rules' 8.4e-3 and 8.9e-3.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Estimate wires and choose the clock mode
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {!$placed} {
  stop "$level is not placed"
}
estimate_parasitics -placement
set tree [llength [clock_tree_cells $block]]
if {$tree > 0} {
  set_propagated_clock [all_clocks]
  puts "ir_drop: $level: clock propagated through $tree clock tree cells"
} else {
  puts "ir_drop: $level: ideal clock, no clock tree yet, so clock buffers are not counted"
}

# Read the workload activity
# The dump is the one that power_ratio.sh wrote for this database, already
# named after its pins, so every pin in it must be annotated.
if {$activity eq "vectorless"} {
  puts "ir_drop: $level: vectorless default activity, not the workload"
} else {
  set channel [open $activity]
  set vcd_pins 0
  while {[gets $channel line] >= 0} {
    if {[string match {$enddefinitions*} $line]} {
      break
    }
    if {[string match {$var *} $line]} {
      incr vcd_pins
    }
  }
  close $channel
  read_vcd -scope $level $activity
  utl::teeStringBegin
  report_activity_annotation
  set text [utl::teeStringEnd]
  set annotated 0
  regexp -line {^\s*vcd\s+(\d+)\s*$} $text -> annotated
  if {$vcd_pins == 0 || $annotated != $vcd_pins} {
    stop "$level: $activity names $vcd_pins pins but $annotated were annotated, so it belongs to another netlist"
  }
  puts "ir_drop: $level: workload activity on $annotated pins from $activity, propagated to the rest"
}

# Give macros their power
set sram_count 0
set blocks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {$master eq $sram_master} {
    set power $sram_mw
    incr sram_count
  } elseif {[dict exists $block_mw $master]} {
    set power [dict get $block_mw $master]
    dict incr blocks $master
  } else {
    stop "$level: macro [$inst getName] ($master) has no power, give its result in BLOCK_RESULTS"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * $power}]
}
set figures [sta::design_power [sta::cmd_scene]]
set cell_mw [expr {1e3 * ([lindex $figures 3] - [lindex $figures 19])}]
set macro_mw [expr {$sram_count * $sram_mw}]
dict for {master count} $blocks {
  set macro_mw [expr {$macro_mw + $count * [dict get $block_mw $master]}]
}
set total_mw [expr {$cell_mw + $macro_mw}]
puts [format "ir_drop: %s: %.3f mW, standard cells %.3f mW, %d SRAMs at %.1f mW, hardened blocks %s" \
  $level $total_mw $cell_mw $sram_count $sram_mw [expr {[dict size $blocks] ? $blocks : "none"}]]

# Find the supply nets
set supplies {}
foreach type {POWER GROUND} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq $type && [llength [$net getSWires]] > 0} {
      lappend supplies $net
    }
  }
}
if {[lsort -unique [lmap net $supplies {$net getSigType}]] ne {GROUND POWER}} {
  stop "$level needs a power and a ground net with a grid"
}

# Highest routing layer of a net's grid, and its wires there
proc top_wires {net} {
  set level 0
  set wires {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer_level [[$box getTechLayer] getRoutingLevel]
      if {$layer_level > $level} {
        set level $layer_level
        set wires {}
      }
      if {$layer_level == $level} {
        lappend wires $box
      }
    }
  }
  return $wires
}

# Read the bump locations
# BUMPS gives one file per net (VDD=FILE VSS=FILE) in the solver's source
# format, a bump a line: x and y of its centre in um, then optionally its pad
# size in um and the net's voltage. Without a size the source covers only the
# crossing of the net's straps, as a bump that barely touches its strap.
set bump_list [dict create]
set bump_files [dict create]
set bump_default_um 1.6
set supply_names [lmap net $supplies {$net getName}]
foreach entry $bumps {
  if {![regexp {^([^=]+)=(.+)$} $entry -> name file]} {
    stop "BUMPS entry $entry is not NET=FILE"
  }
  if {$name ni $supply_names} {
    stop "BUMPS names $name, which is not a supply net of $level"
  }
  if {![file exists $file]} {
    stop "$file does not exist"
  }
  set net_voltage [expr {[[$block findNet $name] getSigType] eq "POWER" ? $supply_v : 0.0}]
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
      continue
    }
    set fields [split [regsub -all {[ \t]*,[ \t]*|[ \t]+} $line ,] ,]
    set understood [expr {[llength $fields] >= 2 && [llength $fields] <= 4}]
    foreach field $fields {
      if {![string is double -strict $field]} {
        set understood 0
      }
    }
    if {!$understood} {
      close $channel
      stop "$file:$number: line not understood: $line"
    }
    lassign $fields x y size volts
    if {$size eq ""} {
      set size $bump_default_um
    }
    if {$volts ne "" && abs($volts - $net_voltage) > 1e-6} {
      close $channel
      stop "$file:$number: a source at $volts V cannot feed $name at $net_voltage V"
    }
    dict lappend bump_list $name [list $x $y $size]
  }
  close $channel
  dict set bump_files $name $file
}

# Place the sources
# Without bumps a net is fed over its own supply pins, as the level above
# feeds it. Every bump must lie on one of its net's top straps, since the
# solver moves a stray source to the nearest node without a word.
set fed [dict create]
set source_options [dict create]
foreach net $supplies {
  set name [$net getName]
  set voltage [expr {[$net getSigType] eq "POWER" ? $supply_v : 0.0}]
  if {$bumps eq ""} {
    set pins 0
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        incr pins [llength [$bpin getBoxes]]
      }
    }
    if {$pins == 0} {
      stop "$level: $name has no supply pin to feed it"
    }
    dict set fed $name "its $pins supply pin shapes"
    dict set source_options $name {}
    continue
  }
  if {![dict exists $bump_list $name]} {
    stop "BUMPS gives no bump on $name"
  }
  set wires [top_wires $net]
  set layer [[[lindex $wires 0] getTechLayer] getName]
  set source_file $out/$name.vsrc
  set sources [open $source_file w]
  foreach bump [dict get $bump_list $name] {
    lassign $bump x y size
    set half [expr {$size / 2.0 * $dbu}]
    set x0 [expr {$x * $dbu - $half}]
    set y0 [expr {$y * $dbu - $half}]
    set x1 [expr {$x * $dbu + $half}]
    set y1 [expr {$y * $dbu + $half}]
    set touched 0
    foreach box $wires {
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      close $sources
      stop "$level: the $name bump at ($x, $y) touches no $name strap on $layer"
    }
    puts $sources "$x,$y,$size,$voltage"
  }
  close $sources
  dict set fed $name "[llength [dict get $bump_list $name]] bumps on $layer from [dict get $bump_files $name]"
  dict set source_options $name [list -vsrc $source_file]
}

# Analyse each supply net
set failed 0
set channel [open $out/ir_drop.txt w]
puts $channel "level $level"
puts $channel "power_mw [format %.4f $total_mw]"
puts $channel "cell_mw [format %.4f $cell_mw]"
puts $channel "macro_mw [format %.4f $macro_mw]"
puts $channel "supply_v $supply_v"
puts $channel "limit_percent $limit"
foreach net $supplies {
  set name [$net getName]
  set voltage [expr {[$net getSigType] eq "POWER" ? $supply_v : 0.0}]
  set_pdnsim_net_voltage -net $name -voltage $voltage
  set options [concat -net $name -voltage_file $out/$name.voltage.csv [dict get $source_options $name]]
  puts "ir_drop: $level $name: fed at [dict get $fed $name]"

  # Run the solver
  # A warning from the solver means the grid or the sources are not what
  # they seem, so it stops the check.
  file delete -force $out/$name.voltage.csv
  utl::teeStringBegin
  set crashed [catch {analyze_power_grid {*}$options} message]
  set log [utl::teeStringEnd]
  if {$crashed} {
    stop "$level $name: analyze_power_grid failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) PSM-\d+\].*$} $log]
  if {[llength $warnings] > 0} {
    stop "$level $name: the solver warned: [join $warnings {; }]"
  }

  # Find the worst terminal
  if {![file exists $out/$name.voltage.csv]} {
    stop "$level $name: analyze_power_grid wrote no voltages"
  }
  set voltages [open $out/$name.voltage.csv]
  gets $voltages header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    stop "$level $name: voltage file header not understood: $header"
  }
  set worst -1.0
  set rows 0
  while {[gets $voltages line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6 || ![string is double -strict [lindex $fields end]]} {
      close $voltages
      stop "$level $name: voltage file line not understood: $line"
    }
    incr rows
    set drop [expr {abs([lindex $fields end] - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where "[join [lrange $fields 0 end-5] ,] at ([lindex $fields end-2], [lindex $fields end-1]) um"
    }
  }
  close $voltages
  if {$rows == 0} {
    stop "$level $name: the voltage file lists no terminal"
  }

  # Judge
  set percent [expr {100.0 * $worst / $supply_v}]
  set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "ir_drop: %s %s: %s worst drop %.2f mV, %.3f%% of %.2f V, limit %.1f%%, at %s over %d terminals" \
    $level $name $verdict [expr {1e3 * $worst}] $percent $supply_v $limit $where $rows]
  puts $channel "${name}_drop_mv [format %.3f [expr {1e3 * $worst}]]"
  puts $channel "${name}_drop_percent [format %.4f $percent]"
  puts $channel "${name}_verdict $verdict"
}
close $channel
puts "ir_drop: $level: figures in $out/ir_drop.txt"
exit $failed
