name,level,result,figure,limit,commit
flow,shard,PASS,final stage reached,,8199313-dirty
flow,dragontail,PASS,final stage reached,,8199313-dirty
signoff,shard,PASS,PASS,,8199313-dirty
signoff/lock,shard,PASS,,,8199313-dirty
signoff/design,shard,PASS,,,8199313-dirty
signoff/bench,shard,PASS,bench_load_from_ns 666,,8199313-dirty
signoff/coverage,shard,PASS,,,8199313-dirty
signoff/mutants,shard,PASS,,,8199313-dirty
signoff/gatesim,shard,PASS,,,8199313-dirty
signoff/size,shard,PASS,synth_cells 3.68e+04,,8199313-dirty
signoff/equiv,shard,PASS,,,8199313-dirty
signoff/rtl,shard,PASS,,,8199313-dirty
signoff/structure,shard,PASS,,,8199313-dirty
signoff/crossings,shard,PASS,,,8199313-dirty
signoff/frozen,shard,PASS,n/a,,8199313-dirty
signoff/placement,shard,PASS,die_area_um2 1.963e+04,,8199313-dirty
signoff/macros,shard,PASS,,,8199313-dirty
signoff/grid,shard,PASS,,,8199313-dirty
signoff/routing,shard,PASS,wire_length_um 3.099e+05,,8199313-dirty
signoff/antenna,shard,PASS,n/a,,8199313-dirty
signoff/power,shard,PASS,power_mw 22.52,,8199313-dirty
signoff/ir,shard,PASS,,,8199313-dirty
signoff/drc,shard,PASS,,,8199313-dirty
signoff/lvs,shard,PASS,,,8199313-dirty
signoff/corners,shard,PASS,,,8199313-dirty
signoff/parasitics,shard,PASS,,,8199313-dirty
signoff/slack,shard,PASS,period_ns 1.25,,8199313-dirty
signoff/clocks,shard,PASS,,,8199313-dirty
signoff/electrical,shard,PASS,,,8199313-dirty
signoff/sdc,shard,PASS,,,8199313-dirty
signoff/constrained,shard,PASS,timed_endpoints 2.984e+04,,8199313-dirty
signoff/exceptions,shard,PASS,exceptions 4,,8199313-dirty
signoff/rebuilt,shard,PASS,n/a,,8199313-dirty
signoff/levels,shard,PASS,n/a,,8199313-dirty
signoff/goals,shard,PASS,,,8199313-dirty
signoff/faults,shard,PASS,n/a,,8199313-dirty
signoff/record,shard,PASS,n/a,,8199313-dirty
signoff,dragontail,PENDING,OPEN,,8199313-dirty
signoff/lock,dragontail,PASS,,,8199313-dirty
signoff/design,dragontail,PASS,,,8199313-dirty
signoff/bench,dragontail,PASS,bench_load_from_ns 666,,8199313-dirty
signoff/coverage,dragontail,PASS,,,8199313-dirty
signoff/mutants,dragontail,PASS,,,8199313-dirty
signoff/gatesim,dragontail,PASS,,,8199313-dirty
signoff/size,dragontail,PASS,synth_cells 5.745e+04,,8199313-dirty
signoff/equiv,dragontail,PASS,,,8199313-dirty
signoff/rtl,dragontail,PASS,,,8199313-dirty
signoff/structure,dragontail,PASS,,,8199313-dirty
signoff/crossings,dragontail,PASS,,,8199313-dirty
signoff/frozen,dragontail,PASS,n/a,,8199313-dirty
signoff/placement,dragontail,PASS,die_area_um2 2.483e+05,,8199313-dirty
signoff/macros,dragontail,PASS,,,8199313-dirty
signoff/grid,dragontail,PASS,,,8199313-dirty
signoff/routing,dragontail,PENDING,wire_length_um 1.513e+06,,8199313-dirty
signoff/antenna,dragontail,PASS,n/a,,8199313-dirty
signoff/power,dragontail,PASS,power_mw 193.3,,8199313-dirty
signoff/ir,dragontail,PASS,,,8199313-dirty
signoff/drc,dragontail,PASS,,,8199313-dirty
signoff/lvs,dragontail,PASS,,,8199313-dirty
signoff/corners,dragontail,PASS,,,8199313-dirty
signoff/parasitics,dragontail,PASS,,,8199313-dirty
signoff/slack,dragontail,PASS,period_ns 1.25,,8199313-dirty
signoff/clocks,dragontail,PASS,,,8199313-dirty
signoff/electrical,dragontail,PASS,,,8199313-dirty
signoff/sdc,dragontail,PASS,,,8199313-dirty
signoff/constrained,dragontail,PASS,timed_endpoints 8.245e+04,,8199313-dirty
signoff/exceptions,dragontail,PASS,exceptions 12,,8199313-dirty
signoff/rebuilt,dragontail,PASS,n/a,,8199313-dirty
signoff/levels,dragontail,PASS,,,8199313-dirty
signoff/goals,dragontail,PASS,,,8199313-dirty
signoff/faults,dragontail,PASS,n/a,,8199313-dirty
signoff/record,dragontail,PASS,n/a,,8199313-dirty
hold_share,shard,PASS,2.96%,under 10%,8199313-dirty
hold_share,dragontail,PASS,7.71%,under 10%,8199313-dirty
vt_share,shard,PASS,0.00%,28%,8199313-dirty
vt_share,dragontail,PASS,0.00%,28%,8199313-dirty
scan_flush,shard,PASS,"4 of 4 chains (Verilator, two-state)",every chain,8199313-dirty
scan_flush_four_state,shard,PASS,"4 of 4 chains (Icarus, four-state)",every chain,8199313-dirty
scan_flush,dragontail,PASS,"40 of 40 chains (Verilator, two-state)",every chain,8199313-dirty
idle_power,shard,INFO,"5.90% (idle 0.3413 of 5.7881 mW), beside the subsystem's target",15%,8199313-dirty
idle_power,dragontail,INFO,"17.50% (idle 2.1563 of 12.3189 mW), beside the subsystem's target",15%,8199313-dirty
idle_power,subsystem,PASS,8.34% (idle 4.8869 of 58.6236 mW),15%,8199313-dirty
floorplan/outline,shard,PASS,"upright, height over width 2.00",,8199313-dirty
floorplan/utilization,shard,PASS,"55.4% at floorplan, cells and SRAMs over the core",,8199313-dirty
floorplan/sram_count,shard,PASS,4 fakeram7_64x256,,8199313-dirty
floorplan/sram_half/u_ask_hi.u_ram,shard,PASS,in the far half,,8199313-dirty
floorplan/sram_orientation/u_ask_hi.u_ram,shard,PASS,"R0, pins face the centre column",,8199313-dirty
floorplan/sram_half/u_ask_lo.u_ram,shard,PASS,in the far half,,8199313-dirty
floorplan/sram_orientation/u_ask_lo.u_ram,shard,PASS,"R0, pins face the centre column",,8199313-dirty
floorplan/sram_half/u_bid_hi.u_ram,shard,PASS,in the far half,,8199313-dirty
floorplan/sram_orientation/u_bid_hi.u_ram,shard,PASS,"MY, pins face the centre column",,8199313-dirty
floorplan/sram_half/u_bid_lo.u_ram,shard,PASS,in the far half,,8199313-dirty
floorplan/sram_orientation/u_bid_lo.u_ram,shard,PASS,"MY, pins face the centre column",,8199313-dirty
floorplan/sram_columns,shard,PASS,2 west and 2 east of the centre column,,8199313-dirty
floorplan/keepout,shard,PASS,no standard cell within 1.0 um of a macro,,8199313-dirty
floorplan/pin_sides,shard,PASS,972 signal pins on their edges,,8199313-dirty
floorplan/delta_pins,shard,PASS,149 pins within 24.8 um of the west side,,8199313-dirty
floorplan/pin_layers,shard,PASS,no signal pin above M6,,8199313-dirty
floorplan/supply_layers,shard,PASS,no supply pin above M6,,8199313-dirty
floorplan/block_layers,shard,PASS,the database routes signals up to M6,,8199313-dirty
floorplan/settings_layer,shard,PASS,MAX_ROUTING_LAYER = M6 in flow/shard.mk,,8199313-dirty
floorplan/scan_flops,shard,PASS,"6551 scan flops, every flop without an asynchronous reset",,8199313-dirty
floorplan/chain/0,shard,PASS,1638 flops to scan_out[0],,8199313-dirty
floorplan/chain/1,shard,PASS,1638 flops to scan_out[1],,8199313-dirty
floorplan/chain/2,shard,PASS,1638 flops to scan_out[2],,8199313-dirty
floorplan/chain/3,shard,PASS,1637 flops to scan_out[3],,8199313-dirty
floorplan/chain_cover,shard,PASS,every scan flop is on one chain,,8199313-dirty
floorplan/chain_balance,shard,PASS,1637 to 1638 flops,,8199313-dirty
floorplan/shard_count,dragontail,PASS,8 shard instances,,8199313-dirty
floorplan/shard_orientation/u_shard0,dragontail,PASS,R0,,8199313-dirty
floorplan/shard_orientation/u_shard1,dragontail,PASS,R0,,8199313-dirty
floorplan/shard_orientation/u_shard2,dragontail,PASS,R0,,8199313-dirty
floorplan/shard_orientation/u_shard3,dragontail,PASS,R0,,8199313-dirty
floorplan/shard_orientation/u_shard4,dragontail,PASS,MX,,8199313-dirty
floorplan/shard_orientation/u_shard5,dragontail,PASS,MX,,8199313-dirty
floorplan/shard_orientation/u_shard6,dragontail,PASS,MX,,8199313-dirty
floorplan/shard_orientation/u_shard7,dragontail,PASS,MX,,8199313-dirty
floorplan/shard_column/0,dragontail,PASS,"u_shard0 stands north of u_shard4, spine 135.0 um",,8199313-dirty
floorplan/channel/0-1,dragontail,PASS,11.6 um,,8199313-dirty
floorplan/channel/4-5,dragontail,PASS,11.6 um,,8199313-dirty
floorplan/shard_column/1,dragontail,PASS,"u_shard1 stands north of u_shard5, spine 135.0 um",,8199313-dirty
floorplan/channel/1-2,dragontail,PASS,11.6 um,,8199313-dirty
floorplan/channel/5-6,dragontail,PASS,11.6 um,,8199313-dirty
floorplan/shard_column/2,dragontail,PASS,"u_shard2 stands north of u_shard6, spine 135.0 um",,8199313-dirty
floorplan/channel/2-3,dragontail,PASS,11.6 um,,8199313-dirty
floorplan/channel/6-7,dragontail,PASS,11.6 um,,8199313-dirty
floorplan/shard_column/3,dragontail,PASS,"u_shard3 stands north of u_shard7, spine 135.0 um",,8199313-dirty
floorplan/keepout,dragontail,PASS,no standard cell within 1.0 um of a macro,,8199313-dirty
floorplan/pin_sides,dragontail,PASS,1032 signal pins on their edges,,8199313-dirty
floorplan/pin_layers,dragontail,PASS,no signal pin above M7,,8199313-dirty
floorplan/supply_layers,dragontail,PASS,no supply pin above M9,,8199313-dirty
floorplan/block_layers,dragontail,PASS,the database routes signals up to M7,,8199313-dirty
floorplan/settings_layer,dragontail,PASS,MAX_ROUTING_LAYER = M7 in flow/dragontail.mk,,8199313-dirty
floorplan/scan_flops,dragontail,PASS,"19601 scan flops, every flop without an asynchronous reset",,8199313-dirty
floorplan/chain/0,dragontail,PASS,0 flops through u_shard0 to scan_out[0],,8199313-dirty
floorplan/chain/1,dragontail,PASS,0 flops through u_shard0 to scan_out[1],,8199313-dirty
floorplan/chain/2,dragontail,PASS,0 flops through u_shard0 to scan_out[2],,8199313-dirty
floorplan/chain/3,dragontail,PASS,0 flops through u_shard0 to scan_out[3],,8199313-dirty
floorplan/chain/4,dragontail,PASS,0 flops through u_shard1 to scan_out[4],,8199313-dirty
floorplan/chain/5,dragontail,PASS,0 flops through u_shard1 to scan_out[5],,8199313-dirty
floorplan/chain/6,dragontail,PASS,0 flops through u_shard1 to scan_out[6],,8199313-dirty
floorplan/chain/7,dragontail,PASS,0 flops through u_shard1 to scan_out[7],,8199313-dirty
floorplan/chain/8,dragontail,PASS,0 flops through u_shard2 to scan_out[8],,8199313-dirty
floorplan/chain/9,dragontail,PASS,0 flops through u_shard2 to scan_out[9],,8199313-dirty
floorplan/chain/10,dragontail,PASS,0 flops through u_shard2 to scan_out[10],,8199313-dirty
floorplan/chain/11,dragontail,PASS,0 flops through u_shard2 to scan_out[11],,8199313-dirty
floorplan/chain/12,dragontail,PASS,0 flops through u_shard3 to scan_out[12],,8199313-dirty
floorplan/chain/13,dragontail,PASS,0 flops through u_shard3 to scan_out[13],,8199313-dirty
floorplan/chain/14,dragontail,PASS,0 flops through u_shard3 to scan_out[14],,8199313-dirty
floorplan/chain/15,dragontail,PASS,0 flops through u_shard3 to scan_out[15],,8199313-dirty
floorplan/chain/16,dragontail,PASS,0 flops through u_shard4 to scan_out[16],,8199313-dirty
floorplan/chain/17,dragontail,PASS,0 flops through u_shard4 to scan_out[17],,8199313-dirty
floorplan/chain/18,dragontail,PASS,0 flops through u_shard4 to scan_out[18],,8199313-dirty
floorplan/chain/19,dragontail,PASS,0 flops through u_shard4 to scan_out[19],,8199313-dirty
floorplan/chain/20,dragontail,PASS,0 flops through u_shard5 to scan_out[20],,8199313-dirty
floorplan/chain/21,dragontail,PASS,0 flops through u_shard5 to scan_out[21],,8199313-dirty
floorplan/chain/22,dragontail,PASS,0 flops through u_shard5 to scan_out[22],,8199313-dirty
floorplan/chain/23,dragontail,PASS,0 flops through u_shard5 to scan_out[23],,8199313-dirty
floorplan/chain/24,dragontail,PASS,0 flops through u_shard6 to scan_out[24],,8199313-dirty
floorplan/chain/25,dragontail,PASS,0 flops through u_shard6 to scan_out[25],,8199313-dirty
floorplan/chain/26,dragontail,PASS,0 flops through u_shard6 to scan_out[26],,8199313-dirty
floorplan/chain/27,dragontail,PASS,0 flops through u_shard6 to scan_out[27],,8199313-dirty
floorplan/chain/28,dragontail,PASS,0 flops through u_shard7 to scan_out[28],,8199313-dirty
floorplan/chain/29,dragontail,PASS,0 flops through u_shard7 to scan_out[29],,8199313-dirty
floorplan/chain/30,dragontail,PASS,0 flops through u_shard7 to scan_out[30],,8199313-dirty
floorplan/chain/31,dragontail,PASS,0 flops through u_shard7 to scan_out[31],,8199313-dirty
floorplan/chain/32,dragontail,PASS,2451 flops to scan_out[32],,8199313-dirty
floorplan/chain/33,dragontail,PASS,2451 flops to scan_out[33],,8199313-dirty
floorplan/chain/34,dragontail,PASS,2451 flops to scan_out[34],,8199313-dirty
floorplan/chain/35,dragontail,PASS,2451 flops to scan_out[35],,8199313-dirty
floorplan/chain/36,dragontail,PASS,2451 flops to scan_out[36],,8199313-dirty
floorplan/chain/37,dragontail,PASS,2451 flops to scan_out[37],,8199313-dirty
floorplan/chain/38,dragontail,PASS,2451 flops to scan_out[38],,8199313-dirty
floorplan/chain/39,dragontail,PASS,2444 flops to scan_out[39],,8199313-dirty
floorplan/chain_cover,dragontail,PASS,every scan flop is on one chain,,8199313-dirty
floorplan/chain_balance,dragontail,PASS,2444 to 2451 flops,,8199313-dirty
ir_drop/VDD,shard,PASS,0.167% (1.05 mV),1.0%,8199313-dirty
ir_drop/VSS,shard,PASS,0.164% (1.03 mV),1.0%,8199313-dirty
ir_drop/VDD,dragontail,PASS,1.260% (7.94 mV),2.0%,8199313-dirty
ir_drop/VSS,dragontail,PASS,1.217% (7.67 mV),2.0%,8199313-dirty
ir_drop/VDD,subsystem,PASS,1.427%,3.0%,8199313-dirty
ir_drop/VSS,subsystem,PASS,1.381%,3.0%,8199313-dirty
flat_timing,subsystem,PENDING,flat: FAIL in 1 of the sessions and tables,,8199313-dirty
clock_report,subsystem,PASS,flat: PASS,,8199313-dirty
