# Top floorplan

source flow/util.tcl

# Read the netlist
read_libraries
read_physical
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints $::env(SDC)
check_constraints $::env(REPORTS)/2_floorplan_check_setup.txt

# Remove synthesis buffers
remove_buffers

# Find the shards
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BLOCK) && [regexp {^u_shard(\d)$} [$inst getName] -> index]} {
    set shard($index) $inst
  }
}
if {[array size shard] != 8} {
  utl::error FLW 50 "expected eight shards, found [array size shard]"
}
set master [$shard(0) getMaster]
set shard_width [expr {double([$master getWidth]) / $dbu}]
set shard_height [expr {double([$master getHeight]) / $dbu}]

# Size the die from two rows of four shards and the spine between them
# Column origins step on the 0.576 um grid that the M3, M5 and M7 tracks share,
# so the pins of every copy, mirrored or not, sit on the top's tracks.
set grid 0.576
set row 0.27
set column_pitch [expr {floor(($shard_width + $::env(CHANNEL)) / $grid) * $grid}]
set channel [expr {$column_pitch - $shard_width}]
set margin_x [expr {round($::env(EDGE_MARGIN) / $grid) * $grid}]
set margin_y [expr {round($::env(EDGE_MARGIN) / $row) * $row}]
set spine [expr {round($::env(SPINE_HEIGHT) / $row) * $row}]
set die_width [expr {2 * $margin_x + 3 * $column_pitch + $shard_width}]
set die_height [expr {2 * $margin_y + 2 * $shard_height + $spine}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $::env(CORE_MARGIN) $::env(CORE_MARGIN) [expr {$die_width - $::env(CORE_MARGIN)}] [expr {$die_height - $::env(CORE_MARGIN)}]]
source $::env(TRACKS_TCL)
puts [format "flow: die %.3f x %.3f um, channels %.3f um, spine %.2f um" $die_width $die_height $channel $spine]

# Place the shards
# Shards 0 to 3 form the north row (R0, pins down) and 4 to 7 the south row
# (MX, pins up), west to east, so shard n and n+4 share a column and their pins
# face each other across the spine.
set spine_bottom [expr {$margin_y + $shard_height}]
set spine_top [expr {$spine_bottom + $spine}]
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x [expr {$margin_x + $column * $column_pitch}]
  if {$index < 4} {
    set y $spine_top
    set orientation R0
  } else {
    set y $margin_y
    set orientation MX
  }
  place_macro -macro_name [$shard($index) getName] -location [list $x $y] -orientation $orientation
  set box [$shard($index) getBBox]
  puts [format "flow: u_shard%d at %.3f %.3f %s" $index [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orientation]
}

# Report the spine area
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  if {![$inst_master isBlock]} {
    set cell_area [expr {$cell_area + double([$inst_master getWidth]) * [$inst_master getHeight] / $dbu / $dbu}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - 8 * $shard_width * $shard_height}]
puts [format "flow: top cells %.0f um2 over %.0f um2 outside the shards (%.1f%%)" $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]

set horizontal {M4 0.012 0.048 0.024 M6 0.016 0.064 0.032}
set vertical {M3 0.009 0.036 0.018 M5 0.012 0.048 0.024 M7 0.016 0.064 0.032}

# Place the ingress pins at the west end of the spine
set placed 0
set inset 2.0
incr placed [place_pin_row [pin_names {in_valid in_ready in_data*}] west \
  [expr {$spine_bottom + $inset}] [expr {$spine_top - $inset}] $horizontal]

# Place the feed pins at the east end of the spine
incr placed [place_pin_row [pin_names {fd_valid fd_ready fd_data* top_valid top_ready top_data* t5_valid t5_ready t5_data*}] east \
  [expr {$spine_bottom + $inset}] [expr {$spine_top - $inset}] $horizontal]

# Place the AXI, clock, reset and test pins in the middle channel of the south row
# The clock pin takes the middle of the channel, AXI the west half and test
# the east half. About 190 pins share 12 um here, so they take M3, M5 and M7
# in turn.
set channel_west [expr {$margin_x + $column_pitch + $shard_width}]
set channel_east [expr {$margin_x + 2 * $column_pitch}]
set clock_x [expr {round(($channel_west + $channel_east) / 2.0 / $grid) * $grid + 0.012}]
place_pin -pin_name $::env(CLOCK_PORT) -layer M5 -location [list $clock_x 0.1] -pin_size {0.024 0.2}
incr placed
incr placed [place_pin_row [pin_names {s_axi_* axi_phase rst_n}] south \
  [expr {$channel_west + 0.5}] [expr {$clock_x - 0.2}] $vertical]
incr placed [place_pin_row [pin_names {scan_mode scan_en scan_in* scan_out*}] south \
  [expr {$clock_x + 0.2}] [expr {$channel_east - 0.5}] $vertical]
if {$placed != [llength [get_ports *]]} {
  utl::error FLW 51 "placed $placed of [llength [get_ports *]] pins"
}

# Insert taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Block the side channels of the south row
# Repair buffers on scan nets to the south edge were legalized into these
# channels, and the nets between them then had to cross a shard, where only M7
# is free. That overflowed M2. The channels stay free for wires, and such
# buffers go to the spine, the middle channel or the strip below the shards.
# The blockage leaves out the end caps at both sides of the channel rows.
# A window at half height is left open for repeaters. Without it a repeater
# on the scan nets that climb these channels could only stand at a channel
# end, and 200 um of wire reached 766.1 ps at SS (run t4).
set tap_width [[$db findMaster $::env(TAP_CELL)] getWidth]
foreach {west east} {4 5 6 7} {
  set west_box [$shard($west) getBBox]
  set east_box [$shard($east) getBBox]
  set row_starts {}
  set row_ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin] && [$box yMin] >= [$west_box yMin] && [$box yMax] <= [$west_box yMax]} {
      lappend row_starts [$box xMin]
      lappend row_ends [$box xMax]
    }
  }
  if {$row_starts eq ""} {
    utl::error FLW 53 "no rows in the channel between u_shard$west and u_shard$east"
  }
  set x_low [expr {[tcl::mathfunc::max {*}$row_starts] + $tap_width}]
  set x_high [expr {[tcl::mathfunc::min {*}$row_ends] - $tap_width}]
  set middle [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
  set half_window [expr {round($::env(CHANNEL_WINDOW) * $dbu / 2)}]
  odb::dbBlockage_create $block $x_low [$west_box yMin] $x_high [expr {$middle - $half_window}]
  odb::dbBlockage_create $block $x_low [expr {$middle + $half_window}] $x_high [$west_box yMax]
  puts [format "flow: placement blocked from %.3f to %.3f um between u_shard%d and u_shard%d, but for %.1f um at half height" \
    [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}] $west $east $::env(CHANNEL_WINDOW)]
}

# Write the floorplan
report_cells $::env(REPORTS)/2_floorplan_cells.txt
write_db $::env(DATABASE)
puts "flow: wrote $::env(DATABASE)"
