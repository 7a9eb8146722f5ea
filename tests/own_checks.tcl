# Small databases for the own checks

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)

# Read the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz \
                 SIMPLE_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
  }
}

# Place the netlist
read_verilog tests/cases/own_checks.v
link_design own_checks
initialize_floorplan -die_area {0 0 20 20} -core_area {1.08 1.08 18.9 18.9} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_initial_place -density 0.5
detailed_placement
write_db $out/placed.odb
puts "own_checks: wrote $out/placed.odb"

# Build an SLVT clock tree
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {enable d}]
set_output_delay 0 -clock clk [get_ports q]
source $platform/setRC.tcl
clock_tree_synthesis -buf_list BUFx4_ASAP7_75t_SL -root_buf BUFx4_ASAP7_75t_SL
write_db $out/cts.odb
puts "own_checks: wrote $out/cts.odb"

# Repair hold at the fast corner
# The hold uncertainty is far above the project's, so that the buffers outweigh
# the few cells of the netlist.
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 80 [get_clocks clk]
estimate_parasitics -placement
repair_timing -hold -hold_margin 50
write_db $out/hold.odb
puts "own_checks: wrote $out/hold.odb"
