# Shard floorplan

source flow/util.tcl

# Read the netlist
read_libraries
read_physical
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints $::env(SDC)
check_constraints $::env(REPORTS)/2_floorplan_check_setup.txt

# Remove synthesis buffers
# Placement buffers the nets again once it knows the wire lengths.
remove_buffers

# Size the die
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
set bottom $::env(CORE_MARGIN_BOTTOM)
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $bottom [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(TRACKS_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
puts "flow: die $die_width x $die_height um, core [$core dx] x [$core dy] dbu"

# Find the book memories
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_(bid|ask)_(lo|hi)} [$inst getName] -> side half]} {
    set sram($side,$half) $inst
  }
}
if {[array size sram] != 4} {
  utl::error FLW 10 "expected four book memories, found [array names sram]"
}

# Place the memories in the far half
# The bid words stand in the west column and the ask words in the east one,
# mirrored so that every pin edge faces the datapath column between them. The
# lo words sit lower, nearer the record logic. Origins lie on the 48 nm M4
# pitch, which puts the memory pins on the M4 tracks.
set master [$sram(bid,lo) getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set pitch 0.048
set hi_y [expr {floor(($core_top - $sram_height) / $pitch) * $pitch}]

# Leave a gap of two M4 pitches between the stacked memories
# Each memory's M4 obstruction is wide metal, which needs 72 nm to any other
# M4 shape. Stacked with no gap, the hi word's first output pin sat 48 nm
# above the lo word's obstruction and its wire broke that spacing.
set stack_gap [expr {2 * $pitch}]
set lo_y [expr {$hi_y - $sram_height - $stack_gap}]
set west_x [expr {ceil($core_left / $pitch) * $pitch}]
set east_x [expr {floor(($core_right - $sram_width) / $pitch) * $pitch}]
foreach {side half x y orientation} [list \
    bid lo $west_x $lo_y MY \
    bid hi $west_x $hi_y MY \
    ask lo $east_x $lo_y R0 \
    ask hi $east_x $hi_y R0] {
  place_macro -macro_name [$sram($side,$half) getName] -location [list $x $y] -orientation $orientation
  puts "flow: [$sram($side,$half) getName] at $x $y $orientation"
}
set column [expr {$east_x - $west_x - $sram_width}]
puts "flow: datapath column [format %.2f $column] um wide"
if {$lo_y < $die_height / 2.0 - 1.0} {
  utl::error FLW 11 "the memories reach below the far half (lo words at $lo_y um)"
}

# Report the starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "flow: starting utilization %.1f%% (cells %.0f um2, memories %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]

# Place the pins on the bottom edge
# The clock pin sits at the middle, where the top's trunk taps between two
# facing shards. The delta bus takes the west quarter of the edge, because
# ingress lies west of every shard and its budget assumes that short trip.
# The full-depth, resync, reset and test pins follow up to the clock pin, and
# the top and top-five pins fill the east half. Each bus keeps its bit order,
# and neighbouring pins alternate between M3 and M5.
set delta {dlt_valid dlt_data* dlt_tag* dlt_seq_error dlt_marker* dlt_credit}
set west {fd_valid fd_ready fd_data* fd_tag* ord_fd_floor* ord_t5_resync ord_top_resync rst scan_mode scan_en scan_in* scan_out*}
set east {top_valid top_ready top_data* top_tag* ord_top_floor* t5_valid t5_ready t5_data* t5_tag* ord_t5_floor*}
set clock_x [expr {round($die_width / 2.0 / 0.576) * 0.576 + 0.012}]
set quarter [expr {$die_width / 4.0}]
place_pin -pin_name $::env(CLOCK_PORT) -layer M5 -location [list $clock_x 0.1] -pin_size {0.024 0.2}
set vertical {M3 0.009 0.036 0.018 M5 0.012 0.048 0.024}
set placed 1
incr placed [place_pin_row [pin_names $delta] south 1.0 [expr {$quarter - 1.0}] $vertical]
incr placed [place_pin_row [pin_names $west] south [expr {$quarter - 0.5}] [expr {$clock_x - 0.5}] $vertical]
incr placed [place_pin_row [pin_names $east] south [expr {$clock_x + 0.5}] [expr {$die_width - 1.0}] $vertical]
if {$placed != [llength [get_ports *]]} {
  utl::error FLW 12 "placed $placed of [llength [get_ports *]] pins"
}

# Insert taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Write the floorplan
report_cells $::env(REPORTS)/2_floorplan_cells.txt
write_db $::env(DATABASE)
puts "flow: wrote $::env(DATABASE)"
