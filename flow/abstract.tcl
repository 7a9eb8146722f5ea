# Block abstract

source flow/util.tcl
set view $::env(VIEW)

if {[file extension $view] eq ".lef"} {

  # Write the physical view
  read_db $::env(INPUT)
  write_abstract_lef -bloat_occupied_layers $view

} else {

  # Load one corner on the built tree
  set corner $::env(CORNER)
  read_libraries $corner
  read_db $::env(INPUT)
  set ::clock_tree_built 1

  # Read the constraints without the clock port's driving cell
  # write_timing_model counts that driver into every arc of the view (about
  # 25 ps), which the top would then count twice.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set ports [lindex $args end]
    set kept [get_ports -quiet [lsearch -all -inline -not -exact [lmap port $ports {get_full_name $port}] $::env(CLOCK_PORT)]]
    if {[llength $kept] > 0} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
  }
  read_constraints $::env(SDC)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  # Write the timing view from the extracted parasitics
  # Without them (a view from the clock tree) the wires are estimated. The
  # view counts from the clock pin, so the source latency is zeroed.
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    read_wire_rc
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $view

  # Measure each output's fastest and slowest path from the registers
  # write_timing_model gives an output one arc, from its slowest path. On
  # release 1.0 top_data[1] read 293 ps at FF while its fastest path arrived
  # 77 ps sooner, so the top repaired no hold on it and flat timing missed by
  # 5.0 ps. The view's derates are the top's, so these are nominal.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  # Measure each output's hold budget
  # The hold requirement that the level's own constraints set at an output is
  # the earliest change that its sign-off allows. The fastest-path view
  # gives no arc later than that, so the top's flow repairs hold against the
  # budget and not against this layout's own margin over it.
  set hold_budget [dict create]
  sta::redirect_string_begin
  report_checks -path_delay min -to [all_outputs] -format end -group_path_count [llength [all_outputs]] -endpoint_path_count 1
  set text [sta::redirect_string_end]
  foreach {line name required} [regexp -all -inline -line {^(\S+) \(output\)\s+(\S+)\s+\S+\s+\S+} $text] {
    dict set hold_budget $name $required
  }
  if {[dict size $hold_budget] == 0} {
    utl::error FLW 41 "no output of $view has a hold requirement"
  }
  set_output_delay 0 -clock [get_clocks $::env(CLOCK_PORT)] [all_outputs]
  set arrivals [dict create]
  set outputs [all_outputs]
  set launch [all_registers -clock_pins]
  set shifts [dict create]
  foreach edge {rise fall} {
    foreach delay {min max} {
      sta::redirect_string_begin
      report_checks -path_delay $delay -from $launch -${edge}_to $outputs -format end \
        -group_path_count [llength $outputs] -endpoint_path_count 1
      set text [sta::redirect_string_end]
      foreach {line name value} [regexp -all -inline -line {^(\S+) \(output\)\s+\S+\s+(\S+)\s+\S+} $text] {
        dict set arrivals $edge $delay $name $value
      }
    }
    dict for {name value} [dict get $arrivals $edge max] {
      if {[dict exists $arrivals $edge min $name]} {
        dict set shifts $name $edge [expr {[dict get $arrivals $edge min $name] - $value}]
      }
    }
  }

  # Write the fastest-path view beside it
  # Each output arc is moved by its pin's difference, since both paths end in
  # the same output buffer, and then held to the pin's hold budget. The top's
  # flow reads it for hold alone.
  set min_view [file rootname $view]_min.lib
  set source [open $view]
  set target [open $min_view w]
  set pin ""
  set table ""
  set moved 0
  set held 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set table ""
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    } elseif {$table ne "" && [dict exists $shifts $pin $table] && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      set shift [dict get $shifts $pin $table]
      set arcs {}
      foreach value [split $values ,] {
        set arc [expr {[string trim $value] + $shift}]
        if {[dict exists $hold_budget $pin] && $arc > [dict get $hold_budget $pin]} {
          set arc [dict get $hold_budget $pin]
          incr held
        }
        lappend arcs [format %.5f $arc]
      }
      set line $head[join $arcs ,]$tail
      set table ""
      incr moved
    }
    if {[regexp {^\s*library\s*\(} $line]} {
      regsub {library\s*\(([^)]*)\)} $line {library (\1_min)} line
    }
    puts $target $line
  }
  close $source
  close $target
  if {$moved == 0} {
    utl::error FLW 40 "no output arc of $view was moved into $min_view"
  }
  puts "flow: wrote $min_view, $moved output tables moved to their fastest paths, $held entries held to the hold budget"
}

puts "flow: wrote $view"
