# Finishing

source flow/timing.tcl
set corners {SS TT FF}
load_corners $::env(INPUT) $corners 1
set out $::env(OUT)
set reports $::env(REPORTS)

# Rename nets that carry another port's name
# Stitching moves each scan output off the tie net that it shared with other
# constant outputs, and that net keeps the port's name. A netlist would join
# the two again under that name.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$net getId] != [[$bterm getNet] getId]} {
    set name [string map {[ _ ] {}} [$bterm getName]]_tie
    $net rename $name
    puts "flow: renamed net [$bterm getName] to $name"
  }
}

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_legal
check_supplies

# Write the layout
# The extractor drops the router's patches from the database, so the layout
# is written before it runs.
write_db $out/final.odb
write_def $out/final.def
puts "flow: wrote $out/final.odb and $out/final.def"

# Extract parasitics
# The platform has one set of extraction rules, so every corner's SPEF holds
# the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $corners {
  write_spef $out/final_$corner.spef
  read_spef -corner $corner $out/final_$corner.spef
}
puts "flow: wrote the SPEF of [join $corners {, }]"

# Report
report_corners $reports/final_timing.txt
report_clock_arrivals $reports/final_clock.txt
report_cells $reports/final_cells.txt
report_design_area

# Write the netlist and constraints
restore_crossings
write_verilog $out/final.v
write_sdc -no_timestamp $out/final.sdc
puts "flow: wrote $out/final.v and $out/final.sdc"

# Write the stream-out technology
# klayout looks for LEF files from the DEF's folder unless their paths are
# absolute, and a via it can't find is left out of the GDS with a warning
# only. Every LEF is therefore named by its absolute path.
set channel [open $::env(KLAYOUT_TECH)]
set technology [read $channel]
close $channel
set lefs ""
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lefs technology
regsub {<base-path>[^<]*</base-path>} $technology "<base-path>[file dirname $::env(KLAYOUT_TECH)]</base-path>" technology
set channel [open $out/final.lyt w]
puts -nonewline $channel $technology
close $channel
puts "flow: wrote $out/final.lyt"
