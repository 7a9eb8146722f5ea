# Register match between miter copies

# Assert every register of u_gold equal to its twin in u_mutant while the
# miter wire named by the first argument is high, except registers whose
# names match one of the glob patterns that follow. The asserts make the
# induction see only pairs of states that the copies can share, and each is
# proven itself.
set enable [lindex $argv 0]
set skip [lrange $argv 1 end]

# list the registers, each as its cell, width and output
yosys write_rtlil state_match_before.il
set file [open state_match_before.il]
set design [read $file]
close $file
set registers {}
set outputs {}
set type ""
foreach line [split $design "\n"] {
  if {[regexp {^  cell (\S+) (\S+)$} $line -> type cell]} {
    set bits 0
  } elseif {[regexp {^    parameter \\WIDTH ([0-9]+)$} $line -> bits]} {
  } elseif {[regexp {^    connect \\Q (.*)$} $line -> signal]
            && [lsearch -exact {$dff $dffe $ff $sdff $sdffe $sdffce} $type] >= 0} {
    lappend registers [list $cell $bits $signal]
    lappend outputs $signal
  }
}

# pair each gold register with its twin
set added ""
set count 0
set skipped 0
foreach register $registers {
  lassign $register cell bits signal
  if {![string match {*u_gold.*} $signal]} {
    continue
  }
  set plain [regsub -all {\S*u_gold\.} $signal {}]
  set keep 1
  foreach pattern $skip {
    if {[string match $pattern $plain] || [string match "*u_gold.$pattern *" "$signal "]} {
      set keep 0
    }
  }
  if {!$keep} {
    incr skipped
    continue
  }
  regsub -all {u_gold\.} $signal {u_mutant.} twin_signal
  if {[lsearch -exact $outputs $twin_signal] < 0} {
    error "state_match: no twin for $signal"
  }
  if {$bits == 0} {
    error "state_match: no width for $cell"
  }
  append added "  attribute \\src \"$enable $plain\"\n"
  append added "  wire \$${enable}_equal_$count\n"
  append added "  cell \$eq \$${enable}_compare_$count\n"
  append added "    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH $bits\n"
  append added "    parameter \\B_SIGNED 0\n    parameter \\B_WIDTH $bits\n    parameter \\Y_WIDTH 1\n"
  append added "    connect \\A $signal\n    connect \\B $twin_signal\n    connect \\Y \$${enable}_equal_$count\n  end\n"
  append added "  attribute \\src \"$enable $plain\"\n"
  append added "  cell \$assert \\${enable}_equal_$count\n"
  append added "    connect \\A \$${enable}_equal_$count\n    connect \\EN \\$enable\n  end\n"
  incr count
}
if {$count == 0} {
  error "state_match: no gold registers found"
}
puts "state_match: $count register pairs asserted equal under $enable, $skipped left out"

# add the asserts before the module's end and read the design back
set last [string last "\nend\n" $design]
if {$last < 0} {
  error "state_match: module end not found"
}
set patched "[string range $design 0 $last]$added[string range $design [expr {$last + 1}] end]"
set file [open state_match_$enable.il w]
puts -nonewline $file $patched
close $file
yosys design -reset
yosys read_rtlil state_match_$enable.il
