# Standard-cell power of one run

source [file join [file dirname [info script]] cell_groups.tcl]

foreach name {DB SDC VCD SCOPE FROM_NS TO_NS TEST OUT} {
  if {![info exists ::env($name)]} {
    puts "power: ERROR $name is not set"
    exit 1
  }
}
set database $::env(DB)
set test $::env(TEST)
set out $::env(OUT)
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]
set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : {}}]
foreach file [concat $database $::env(SDC) $::env(VCD) $macro_libs $rtl_files] {
  if {![file exists $file]} {
    puts "power: ERROR $file does not exist"
    exit 1
  }
}
file mkdir $out

# Read SS libraries of every flavour
# The flow uses RVT and LVT only. SLVT and the SRAM flavour are read as well,
# so that a stray cell of either still has its power counted.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "power: $test: reading SS libraries"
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
puts "power: $test: reading $database"
read_db $database
set block [ord::get_db_block]
set level [$block getName]
read_sdc $::env(SDC)
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macros [[$inst getMaster] getName]
  }
}

# Check that every cell has a Liberty view
set missing {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[llength [get_lib_cells -quiet */$master]] == 0 && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend missing $master
  }
}
if {[llength $missing] > 0} {
  puts "power: ERROR $level: no Liberty view for [join $missing {, }]"
  exit 1
}

# Estimate wires from placement
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {$placed} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set wires "wire loads estimated from placement"
} else {
  set wires "no wire loads, since the design is not placed"
}
puts "power: $level $test: $wires"

# Choose the clock mode
set tree [llength [clock_tree_cells $block]]
if {$tree > 0} {
  set_propagated_clock [all_clocks]
  set clock_mode "propagated through $tree clock tree cells"
} else {
  set clock_mode "ideal, no clock tree yet, so clock buffers and clock wires are not counted"
}
puts "power: $level $test: clock network $clock_mode"

# List driver pins for the activity
set pins_file $out/pins.txt
set channel [open $pins_file w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $channel "port - [$bterm getName]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[is_sequential $master]} {
    set kind register
  } else {
    set kind cell
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    puts $channel "$kind [$inst getName] [$mterm getName]"
  }
}
close $channel

# Rename the RTL dump to the netlist
set netlist_vcd $out/activity.vcd
puts "power: $level $test: matching $::env(VCD) to the netlist"
set summary_file $out/matched.txt
exec python3 [file join [file dirname [info script]] power_activity.py] \
  --vcd $::env(VCD) --scope $::env(SCOPE) --pins $pins_file \
  --from-ns $::env(FROM_NS) --to-ns $::env(TO_NS) --name $level \
  --out $netlist_vcd --summary $summary_file --unmatched $out/unmatched.txt --rtl {*}$rtl_files >@ stdout
set matched [dict create]
set channel [open $summary_file]
foreach line [split [string trim [read $channel]] \n] {
  if {[regexp {^(register|port|macro|cell) (\d+) (\d+)$} $line -> kind found total]} {
    dict set matched $kind [list $found $total]
  } elseif {[regexp {^pins (\d+)$} $line -> written]} {
    set vcd_pins $written
  } else {
    puts "power: ERROR $summary_file: line not understood: $line"
    exit 1
  }
}
close $channel

# Read the activity
read_vcd -scope $level $netlist_vcd
utl::teeStringBegin
report_activity_annotation
set text [utl::teeStringEnd]
set origins [dict create]
foreach line [split [string trim $text] \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    dict set origins $origin $count
  } elseif {![regexp {^Annotated \d+ pin activities\.$} $line]} {
    puts "power: ERROR report_activity_annotation: line not understood: $line"
    exit 1
  }
}
set annotated [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
set unannotated [expr {[dict exists $origins unannotated] ? [dict get $origins unannotated] : 0}]
if {$annotated != $vcd_pins} {
  puts "power: ERROR $level $test: the VCD names $vcd_pins pins but $annotated were annotated"
  exit 1
}
lassign [dict get $matched register] registers_found registers_total
set register_share [expr {$registers_total > 0 ? 100.0 * $registers_found / $registers_total : 0.0}]
puts [format "power: %s %s: register outputs annotated %d of %d (%.1f%%), pins annotated %d of %d (%.1f%%)" \
  $level $test $registers_found $registers_total $register_share $annotated [expr {$annotated + $unannotated}] \
  [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]]
puts "power: $level $test: every other pin takes activity propagated from the annotated registers, ports and macro outputs"

# Stop on too few registers
# Below this share the figure would rest mostly on propagated guesses.
set register_floor 90.0
if {$register_share < $register_floor} {
  puts [format "power: ERROR %s %s: only %.1f%% of register outputs found an RTL register, below %.0f%%" \
    $level $test $register_share $register_floor]
  exit 1
}

# Report power
report_power -digits 4
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 24} {
  puts "power: ERROR design_power returned [llength $figures] figures instead of 24"
  exit 1
}
foreach group {total sequential combinational clock macro pad} index {0 1 2 3 4 5} {
  set power($group) [lindex $figures [expr {4 * $index + 3}]]
}
set sum [expr {$power(sequential) + $power(combinational) + $power(clock) + $power(macro) + $power(pad)}]
if {abs($sum - $power(total)) > 1e-4 * max($power(total), 1e-12)} {
  puts "power: ERROR the power groups do not add up to the total: $figures"
  exit 1
}
set standard_cell [expr {$power(sequential) + $power(combinational) + $power(clock)}]

# Add the unbuffered clock pins
# Before CTS the clock port drives these pins itself, so no cell's power
# includes their switching. Their load at each pin's own activity is added to
# the standard cells, since the tree's last buffers will carry it. Pins behind
# a clock gate are already in the gate's power, and macro pins are left out.
set supply_v 0.63
set clock_pins 0
set clock_cap 0.0
set clock_pin_power 0.0
foreach iterm [clock_sinks $block] {
  if {[[[$iterm getInst] getMaster] isBlock] || [net_driver [$iterm getNet]] ne ""} {
    continue
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "power: ERROR clock pin $name is not found in the timing graph"
    exit 1
  }
  set cap [[$pin liberty_port] capacitance [sta::cmd_scene] max]
  set density [lindex [get_property $pin activity] 0]
  incr clock_pins
  set clock_cap [expr {$clock_cap + $cap}]
  set clock_pin_power [expr {$clock_pin_power + 0.5 * $cap * $supply_v * $supply_v * $density}]
}
set standard_cell [expr {$standard_cell + $clock_pin_power}]

# Write the figures
set mw [dict create]
foreach group {sequential combinational clock macro total} {
  dict set mw $group [format %.4f [expr {1e3 * $power($group)}]]
}
puts [format "power: %s %s: unbuffered clock pins %d, %.3f pF, %.4f mW at their activity" \
  $level $test $clock_pins [expr {1e12 * $clock_cap}] [expr {1e3 * $clock_pin_power}]]
puts [format "power: %s %s: standard cells %.4f mW (sequential %s, combinational %s, clock %s, unbuffered clock pins %.4f), macros %s mW left out" \
  $level $test [expr {1e3 * $standard_cell}] [dict get $mw sequential] [dict get $mw combinational] \
  [dict get $mw clock] [expr {1e3 * $clock_pin_power}] [dict get $mw macro]]
set channel [open $out/power.txt w]
puts $channel "level $level"
puts $channel "test $test"
puts $channel "standard_cell_mw [format %.6f [expr {1e3 * $standard_cell}]]"
foreach group {sequential combinational clock macro total} {
  puts $channel "${group}_mw [format %.6f [expr {1e3 * $power($group)}]]"
}
dict for {master count} $macros {
  puts $channel "copies_$master $count"
}
puts $channel "unbuffered_clock_pins $clock_pins"
puts $channel "unbuffered_clock_pin_mw [format %.6f [expr {1e3 * $clock_pin_power}]]"
puts $channel "register_share_percent [format %.2f $register_share]"
puts $channel "annotated_pins $annotated"
puts $channel "unannotated_pins $unannotated"
puts $channel "clock_mode $clock_mode"
puts $channel "wires $wires"
close $channel
puts "power: $level $test: figures in $out/power.txt"
