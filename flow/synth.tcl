# Synthesis

yosys -import

set top $::env(TOP)
set reports $::env(REPORTS)
set netlist $::env(NETLIST)
file mkdir $reports

# Read cell libraries
puts "synth: reading cell libraries"
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read RTL
puts "synth: reading RTL for $top"
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach module $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Keep units apart until mapping
# Every cell of a unit then carries its instance path after the final flatten,
# which the floorplan uses for placement regions.
foreach module $::env(KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# Keep replicated registers
# The RTL copies some high-fanout selects once per load group on purpose, and
# the optimizer would otherwise merge the copies back into one register.
yosys proc
setattr -set keep 1 w:*select_copy* %ci1 c:* %i

# Elaborate and optimize
puts "synth: coarse synthesis"
synth -top $top -flatten -noabc -run :fine
puts "synth: fine synthesis"
synth -top $top -flatten -noabc -run fine:check
chformal -remove
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops
puts "synth: mapping flops"
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SEQ_LIB) {*}$dont_use
opt
setundef -zero

# Map logic
# The adder map stays empty, so ABC sees the carry logic whole and maps it for
# delay.
puts "synth: mapping logic at $::env(CLOCK_PERIOD) ps"
set libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend libs -liberty $lib
}
set constraints [file join [file dirname $netlist] abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER)"
puts $channel "set_load $::env(ABC_LOAD)"
close $channel
abc -D $::env(CLOCK_PERIOD) {*}$libs {*}$dont_use -constr $constraints

# Report units before they merge
set std_libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend std_libs -liberty $lib
}
tee -q -o $reports/synth_units.txt stat {*}$std_libs

# Flatten and clean up
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
splitnets
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge

# Check the netlist
tee -o $reports/synth_check.txt check -mapped
check -assert -mapped

# Report cells
# The log of stat also holds the messages of its Liberty reads, so the JSON
# starts at the first brace.
tee -q -o $reports/synth_stat.txt stat {*}$std_libs
set text [tee -q -s result.string stat -json {*}$std_libs]
package require json
set stat [json::json2dict [string range $text [string first "\{" $text] end]]
set counts [dict get $stat design num_cells_by_type]
set total 0
set groups [dict create flops 0 clock_gates 0 buffers 0 ties 0 logic 0 macros 0 RVT 0 LVT 0 SLVT 0]
dict for {type count} $counts {
  switch -glob $type {
    DFF* - SDF* { dict incr groups flops $count }
    ICG* { dict incr groups clock_gates $count }
    BUF* - INV* - HB* { dict incr groups buffers $count }
    TIE* { dict incr groups ties $count }
    *_ASAP7_75t_* { dict incr groups logic $count }
    default { dict incr groups macros $count; continue }
  }
  incr total $count
  switch -glob $type {
    *_75t_R { dict incr groups RVT $count }
    *_75t_L { dict incr groups LVT $count }
    *_75t_SL { dict incr groups SLVT $count }
  }
}
set cell_area [dict get $stat design area]
set channel [open $reports/synth_cells.txt w]
puts $channel [format "%-22s %s" level $::env(LEVEL)]
puts $channel [format "%-22s %d" standard_cells $total]
foreach group {flops clock_gates buffers ties logic} {
  puts $channel [format "%-22s %d" $group [dict get $groups $group]]
}
puts $channel [format "%-22s %d" macros [dict get $groups macros]]
puts $channel [format "%-22s %.1f" cell_area_um2 $cell_area]
foreach flavour {RVT LVT SLVT} {
  puts $channel [format "%-22s %.1f" ${flavour}_percent [expr {100.0 * [dict get $groups $flavour] / max($total, 1)}]]
}
close $channel
puts "synth: [string trim [exec cat $reports/synth_cells.txt]]"

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $netlist
puts "synth: wrote $netlist"
