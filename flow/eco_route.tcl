# Routed repair, detailed routing

set stage $::env(ECO_STAGE)
set reports $::env(REPORTS)
read_db $::env(OUT)/${stage}_unrouted.odb

# Route the nets without wires
# A DRT-1231 stop lists its pins in the stage's stops file and ends the
# session with status 2, so that flow/eco.tcl takes up the nets of those
# cells and starts a new session.
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $reports/${stage}_drc.rpt -output_maze $::env(OUT)/eco_maze.log \
    -drc_report_iter_step 5 -verbose 1
} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [lsort -unique [lmap {line pin} \
    [regexp -all -inline {Pin (\S+) does not have access point} "$text\n$message"] {set pin}]]
  if {[llength $pins] == 0} {
    utl::error FLW 56 "detailed routing stopped: $message"
  }
  set channel [open $::env(OUT)/${stage}_stops.txt w]
  puts $channel [join $pins \n]
  close $channel
  puts "flow: detailed routing stopped with DRT-1231 at [join $pins {, }]"
  exit 2
}

# Check the routing
# Unrouted nets stop the flow, and antenna violations are counted for
# sign-off to judge.
set violations [check_antennas -report_file $reports/${stage}_antennas.txt]
puts "flow: $violations nets break the antenna rules"
if {![design_is_routed]} {
  utl::error FLW 51 "the design has unrouted nets after the repair"
}
write_db $::env(OUT)/${stage}_routed.odb
puts "flow: wrote $::env(OUT)/${stage}_routed.odb"
