# Clock gate timing view

# Write a copy of a Liberty file whose clock gates pass the clock when held open
# An ASAP7 ICG has a fall arc from CLK to GCLK with the condition ENA or SE,
# and an unconditional arc that carries the only rise. OpenSTA drops the
# unconditional arc once that condition is a constant 1, so a gate held open
# by scan_mode passes no rising edge and its registers go untimed. The copy
# drops the condition from the fall arc, after which both arcs stay in force
# and the falls differ by under 0.5 ps. With ENA and SE free, or both held
# low, the copy times exactly as the kit's file. A file without clock gates
# is returned as it is, and a clock gate without that arc is an error.
proc clock_gate_view {library folder} {
  set channel [open $library rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $library]} {
    set text [zlib gunzip $text]
  }
  set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
  if {$gates == 0} {
    return $library
  }

  # Make the enabled fall arc unconditional
  set edited [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n} \
    $text {\1} text]
  if {$edited != $gates} {
    error "$library holds $gates clock gates but $edited arcs from CLK to GCLK with the condition ENA or SE"
  }

  file mkdir $folder
  set view [file join $folder [file rootname [file tail [string map {.gz {}} $library]]]_open_gates.lib]
  set channel [open $view w]
  puts $channel "/* Written by flow/clock_gate_view.tcl from $library, with the CLK to GCLK fall arc of $gates clock gates made unconditional. */"
  puts -nonewline $channel $text
  close $channel
  return $view
}
