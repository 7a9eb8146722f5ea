# Top power grid

source flow/util.tcl
load_stage $::env(INPUT)

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid and the mesh
# Rails on M1 and M2 and straps on M5 and M6 serve the spine and channels, as
# in the shard. M7 straps run over everything, shards included. M8 and M9 form
# the mesh under the bumps, VDD and VSS each on a 50 um pitch, and the M9
# straps are the supply pins. The straps under the bumps are 2 um wide, the
# most that the deck allows on M8 and M9, and a second strap of 1.8 um runs
# 12.5 um beside each, so that each net has twice the straps. Single straps
# of 1.6 um gave 2.26% of static drop in sign-off (run top-10).
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
set bump_strap 2.0
foreach {offset width} [list 12.5 $bump_strap 25.0 1.8] {
  add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {25.0 - $width}] -pitch 50.0 -offset $offset
  add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {25.0 - $width}] -pitch 50.0 -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6
# pdngen's default arrays break the via spacing rules from V6 up, so M6 to M7
# and M8 to M9 get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the shards
# Their supply pins are M6 straps, which the M7 straps over them meet.
define_pdn_grid -name shards -macro -cells $::env(BLOCK) -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid shards -layers {M6 M7} -cut_pitch 0.078

# Build and check the grid
pdngen
check_supplies

# Write the bump locations
# A net's bumps stand where its 2 um M8 and M9 straps cross, so VDD and VSS
# each lie on a 50 um pitch. Each line holds x and y in um, the bump size in
# um and the supply in V, as analyze_power_grid -vsrc reads it. The supply is
# the power corner's (SS, 0.63 V), and the size is taken as 10 um.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {net_name volts} {VDD 0.63 VSS 0.0} {
  set columns {}
  set rows {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || min([$box getDX], [$box getDY]) != round($bump_strap * $dbu)} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M9 { lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] }
        M8 { lappend rows [expr {([$box yMin] + [$box yMax]) / 2}] }
      }
    }
  }
  set file $::env(OUT)/bumps_$net_name.csv
  set channel [open $file w]
  set bumps 0
  foreach x [lsort -integer -unique $columns] {
    foreach y [lsort -integer -unique $rows] {
      puts $channel [format "%.3f,%.3f,10,%.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $volts]
      incr bumps
    }
  }
  close $channel
  if {$bumps == 0} {
    utl::error FLW 52 "no M8 and M9 straps of $net_name cross"
  }
  puts "flow: wrote $bumps $net_name bumps to $file"
}

# Write the database
write_db $::env(DATABASE)
puts "flow: wrote $::env(DATABASE)"
