name,level,result,figure,limit,commit
flow,shard,PASS,final stage reached,,b77b508
flow,dragontail,PASS,final stage reached,,b77b508
signoff,shard,PASS,PASS,,b77b508
signoff/lock,shard,PASS,,,b77b508
signoff/design,shard,PASS,,,b77b508
signoff/bench,shard,PASS,bench_load_from_ns 666,,b77b508
signoff/coverage,shard,PASS,,,b77b508
signoff/mutants,shard,PASS,,,b77b508
signoff/gatesim,shard,PASS,,,b77b508
signoff/size,shard,PASS,synth_cells 3.68e+04,,b77b508
signoff/equiv,shard,PASS,,,b77b508
signoff/rtl,shard,PASS,,,b77b508
signoff/structure,shard,PASS,,,b77b508
signoff/crossings,shard,PASS,,,b77b508
signoff/frozen,shard,PASS,n/a,,b77b508
signoff/placement,shard,PASS,die_area_um2 1.963e+04,,b77b508
signoff/macros,shard,PASS,,,b77b508
signoff/grid,shard,PASS,,,b77b508
signoff/routing,shard,PASS,wire_length_um 3.116e+05,,b77b508
signoff/antenna,shard,PASS,n/a,,b77b508
signoff/power,shard,PASS,power_mw 22.53,,b77b508
signoff/ir,shard,PASS,,,b77b508
signoff/drc,shard,PASS,,,b77b508
signoff/lvs,shard,PASS,,,b77b508
signoff/corners,shard,PASS,,,b77b508
signoff/parasitics,shard,PASS,,,b77b508
signoff/slack,shard,PASS,period_ns 1.25,,b77b508
signoff/clocks,shard,PASS,,,b77b508
signoff/electrical,shard,PASS,,,b77b508
signoff/sdc,shard,PASS,,,b77b508
signoff/constrained,shard,PASS,timed_endpoints 2.984e+04,,b77b508
signoff/exceptions,shard,PASS,exceptions 4,,b77b508
signoff/rebuilt,shard,PASS,n/a,,b77b508
signoff/levels,shard,PASS,n/a,,b77b508
signoff/goals,shard,PASS,,,b77b508
signoff/faults,shard,PASS,n/a,,b77b508
signoff/record,shard,PASS,,,b77b508
signoff,dragontail,PASS,PASS,,b77b508
signoff/lock,dragontail,PASS,,,b77b508
signoff/design,dragontail,PASS,,,b77b508
signoff/bench,dragontail,PASS,bench_load_from_ns 666,,b77b508
signoff/coverage,dragontail,PASS,,,b77b508
signoff/mutants,dragontail,PASS,,,b77b508
signoff/gatesim,dragontail,PASS,,,b77b508
signoff/size,dragontail,PASS,synth_cells 5.735e+04,,b77b508
signoff/equiv,dragontail,PASS,,,b77b508
signoff/rtl,dragontail,PASS,,,b77b508
signoff/structure,dragontail,PASS,,,b77b508
signoff/crossings,dragontail,PASS,,,b77b508
signoff/frozen,dragontail,PASS,n/a,,b77b508
signoff/placement,dragontail,PASS,die_area_um2 2.483e+05,,b77b508
signoff/macros,dragontail,PASS,,,b77b508
signoff/grid,dragontail,PASS,,,b77b508
signoff/routing,dragontail,PASS,wire_length_um 1.492e+06,,b77b508
signoff/antenna,dragontail,PASS,n/a,,b77b508
signoff/power,dragontail,PASS,power_mw 193.2,,b77b508
signoff/ir,dragontail,PASS,,,b77b508
signoff/drc,dragontail,PASS,,,b77b508
signoff/lvs,dragontail,PASS,,,b77b508
signoff/corners,dragontail,PASS,,,b77b508
signoff/parasitics,dragontail,PASS,,,b77b508
signoff/slack,dragontail,PASS,period_ns 1.25,,b77b508
signoff/clocks,dragontail,PASS,,,b77b508
signoff/electrical,dragontail,PASS,,,b77b508
signoff/sdc,dragontail,PASS,,,b77b508
signoff/constrained,dragontail,PASS,timed_endpoints 8.242e+04,,b77b508
signoff/exceptions,dragontail,PASS,exceptions 12,,b77b508
signoff/rebuilt,dragontail,PASS,n/a,,b77b508
signoff/levels,dragontail,PASS,,,b77b508
signoff/goals,dragontail,PASS,,,b77b508
signoff/faults,dragontail,PASS,n/a,,b77b508
signoff/record,dragontail,PASS,,,b77b508
hold_share,shard,PASS,2.78%,under 10%,b77b508
hold_share,dragontail,PASS,4.44%,under 10%,b77b508
vt_share,shard,PASS,0.00%,28%,b77b508
vt_share,dragontail,PASS,0.00%,28%,b77b508
idle_power,shard,INFO,"5.89% (idle 0.3414 of 5.7978 mW), beside the subsystem's target",15%,b77b508
idle_power,dragontail,INFO,"16.97% (idle 2.1033 of 12.3950 mW), beside the subsystem's target",15%,b77b508
idle_power,subsystem,PASS,8.23% (idle 4.8345 of 58.7772 mW),15%,b77b508
floorplan/outline,shard,PASS,"upright, height over width 2.00",,b77b508
floorplan/utilization,shard,PASS,"55.4% at floorplan, cells and SRAMs over the core",,b77b508
floorplan/sram_count,shard,PASS,4 fakeram7_64x256,,b77b508
floorplan/sram_half/u_ask_hi.u_ram,shard,PASS,in the far half,,b77b508
floorplan/sram_orientation/u_ask_hi.u_ram,shard,PASS,"R0, pins face the centre column",,b77b508
floorplan/sram_half/u_ask_lo.u_ram,shard,PASS,in the far half,,b77b508
floorplan/sram_orientation/u_ask_lo.u_ram,shard,PASS,"R0, pins face the centre column",,b77b508
floorplan/sram_half/u_bid_hi.u_ram,shard,PASS,in the far half,,b77b508
floorplan/sram_orientation/u_bid_hi.u_ram,shard,PASS,"MY, pins face the centre column",,b77b508
floorplan/sram_half/u_bid_lo.u_ram,shard,PASS,in the far half,,b77b508
floorplan/sram_orientation/u_bid_lo.u_ram,shard,PASS,"MY, pins face the centre column",,b77b508
floorplan/sram_columns,shard,PASS,2 west and 2 east of the centre column,,b77b508
floorplan/keepout,shard,PASS,no standard cell within 1.0 um of a macro,,b77b508
floorplan/pin_sides,shard,PASS,972 signal pins on their edges,,b77b508
floorplan/delta_pins,shard,PASS,149 pins within 24.8 um of the west side,,b77b508
floorplan/pin_layers,shard,PASS,no signal pin above M6,,b77b508
floorplan/supply_layers,shard,PASS,no supply pin above M6,,b77b508
floorplan/block_layers,shard,PASS,the database routes signals up to M6,,b77b508
floorplan/settings_layer,shard,PASS,MAX_ROUTING_LAYER = M6 in flow/shard.mk,,b77b508
floorplan/scan_flops,shard,PASS,"6551 scan flops, every flop without an asynchronous reset",,b77b508
floorplan/chain/0,shard,PASS,1638 flops to scan_out[0],,b77b508
floorplan/chain/1,shard,PASS,1638 flops to scan_out[1],,b77b508
floorplan/chain/2,shard,PASS,1638 flops to scan_out[2],,b77b508
floorplan/chain/3,shard,PASS,1637 flops to scan_out[3],,b77b508
floorplan/chain_cover,shard,PASS,every scan flop is on one chain,,b77b508
floorplan/chain_balance,shard,PASS,1637 to 1638 flops,,b77b508
floorplan/shard_count,dragontail,PASS,8 shard instances,,b77b508
floorplan/shard_orientation/u_shard0,dragontail,PASS,R0,,b77b508
floorplan/shard_orientation/u_shard1,dragontail,PASS,R0,,b77b508
floorplan/shard_orientation/u_shard2,dragontail,PASS,R0,,b77b508
floorplan/shard_orientation/u_shard3,dragontail,PASS,R0,,b77b508
floorplan/shard_orientation/u_shard4,dragontail,PASS,MX,,b77b508
floorplan/shard_orientation/u_shard5,dragontail,PASS,MX,,b77b508
floorplan/shard_orientation/u_shard6,dragontail,PASS,MX,,b77b508
floorplan/shard_orientation/u_shard7,dragontail,PASS,MX,,b77b508
floorplan/shard_column/0,dragontail,PASS,"u_shard0 stands north of u_shard4, spine 135.0 um",,b77b508
floorplan/channel/0-1,dragontail,PASS,11.6 um,,b77b508
floorplan/channel/4-5,dragontail,PASS,11.6 um,,b77b508
floorplan/shard_column/1,dragontail,PASS,"u_shard1 stands north of u_shard5, spine 135.0 um",,b77b508
floorplan/channel/1-2,dragontail,PASS,11.6 um,,b77b508
floorplan/channel/5-6,dragontail,PASS,11.6 um,,b77b508
floorplan/shard_column/2,dragontail,PASS,"u_shard2 stands north of u_shard6, spine 135.0 um",,b77b508
floorplan/channel/2-3,dragontail,PASS,11.6 um,,b77b508
floorplan/channel/6-7,dragontail,PASS,11.6 um,,b77b508
floorplan/shard_column/3,dragontail,PASS,"u_shard3 stands north of u_shard7, spine 135.0 um",,b77b508
floorplan/keepout,dragontail,PASS,no standard cell within 1.0 um of a macro,,b77b508
floorplan/pin_sides,dragontail,PASS,1032 signal pins on their edges,,b77b508
floorplan/pin_layers,dragontail,PASS,no signal pin above M7,,b77b508
floorplan/supply_layers,dragontail,PASS,no supply pin above M9,,b77b508
floorplan/block_layers,dragontail,PASS,the database routes signals up to M7,,b77b508
floorplan/settings_layer,dragontail,PASS,MAX_ROUTING_LAYER = M7 in flow/dragontail.mk,,b77b508
floorplan/scan_flops,dragontail,PASS,"19593 scan flops, every flop without an asynchronous reset",,b77b508
floorplan/chain/0,dragontail,PASS,0 flops through u_shard0 to scan_out[0],,b77b508
floorplan/chain/1,dragontail,PASS,0 flops through u_shard0 to scan_out[1],,b77b508
floorplan/chain/2,dragontail,PASS,0 flops through u_shard0 to scan_out[2],,b77b508
floorplan/chain/3,dragontail,PASS,0 flops through u_shard0 to scan_out[3],,b77b508
floorplan/chain/4,dragontail,PASS,0 flops through u_shard1 to scan_out[4],,b77b508
floorplan/chain/5,dragontail,PASS,0 flops through u_shard1 to scan_out[5],,b77b508
floorplan/chain/6,dragontail,PASS,0 flops through u_shard1 to scan_out[6],,b77b508
floorplan/chain/7,dragontail,PASS,0 flops through u_shard1 to scan_out[7],,b77b508
floorplan/chain/8,dragontail,PASS,0 flops through u_shard2 to scan_out[8],,b77b508
floorplan/chain/9,dragontail,PASS,0 flops through u_shard2 to scan_out[9],,b77b508
floorplan/chain/10,dragontail,PASS,0 flops through u_shard2 to scan_out[10],,b77b508
floorplan/chain/11,dragontail,PASS,0 flops through u_shard2 to scan_out[11],,b77b508
floorplan/chain/12,dragontail,PASS,0 flops through u_shard3 to scan_out[12],,b77b508
floorplan/chain/13,dragontail,PASS,0 flops through u_shard3 to scan_out[13],,b77b508
floorplan/chain/14,dragontail,PASS,0 flops through u_shard3 to scan_out[14],,b77b508
floorplan/chain/15,dragontail,PASS,0 flops through u_shard3 to scan_out[15],,b77b508
floorplan/chain/16,dragontail,PASS,0 flops through u_shard4 to scan_out[16],,b77b508
floorplan/chain/17,dragontail,PASS,0 flops through u_shard4 to scan_out[17],,b77b508
floorplan/chain/18,dragontail,PASS,0 flops through u_shard4 to scan_out[18],,b77b508
floorplan/chain/19,dragontail,PASS,0 flops through u_shard4 to scan_out[19],,b77b508
floorplan/chain/20,dragontail,PASS,0 flops through u_shard5 to scan_out[20],,b77b508
floorplan/chain/21,dragontail,PASS,0 flops through u_shard5 to scan_out[21],,b77b508
floorplan/chain/22,dragontail,PASS,0 flops through u_shard5 to scan_out[22],,b77b508
floorplan/chain/23,dragontail,PASS,0 flops through u_shard5 to scan_out[23],,b77b508
floorplan/chain/24,dragontail,PASS,0 flops through u_shard6 to scan_out[24],,b77b508
floorplan/chain/25,dragontail,PASS,0 flops through u_shard6 to scan_out[25],,b77b508
floorplan/chain/26,dragontail,PASS,0 flops through u_shard6 to scan_out[26],,b77b508
floorplan/chain/27,dragontail,PASS,0 flops through u_shard6 to scan_out[27],,b77b508
floorplan/chain/28,dragontail,PASS,0 flops through u_shard7 to scan_out[28],,b77b508
floorplan/chain/29,dragontail,PASS,0 flops through u_shard7 to scan_out[29],,b77b508
floorplan/chain/30,dragontail,PASS,0 flops through u_shard7 to scan_out[30],,b77b508
floorplan/chain/31,dragontail,PASS,0 flops through u_shard7 to scan_out[31],,b77b508
floorplan/chain/32,dragontail,PASS,2450 flops to scan_out[32],,b77b508
floorplan/chain/33,dragontail,PASS,2450 flops to scan_out[33],,b77b508
floorplan/chain/34,dragontail,PASS,2450 flops to scan_out[34],,b77b508
floorplan/chain/35,dragontail,PASS,2450 flops to scan_out[35],,b77b508
floorplan/chain/36,dragontail,PASS,2450 flops to scan_out[36],,b77b508
floorplan/chain/37,dragontail,PASS,2450 flops to scan_out[37],,b77b508
floorplan/chain/38,dragontail,PASS,2450 flops to scan_out[38],,b77b508
floorplan/chain/39,dragontail,PASS,2443 flops to scan_out[39],,b77b508
floorplan/chain_cover,dragontail,PASS,every scan flop is on one chain,,b77b508
floorplan/chain_balance,dragontail,PASS,2443 to 2450 flops,,b77b508
ir_drop/VDD,shard,PASS,0.167% (1.05 mV),1.0%,b77b508
ir_drop/VSS,shard,PASS,0.225% (1.42 mV),1.0%,b77b508
ir_drop/VDD,dragontail,PASS,1.261% (7.94 mV),2.0%,b77b508
ir_drop/VSS,dragontail,PASS,1.218% (7.67 mV),2.0%,b77b508
ir_drop/VDD,subsystem,PASS,1.428%,3.0%,b77b508
ir_drop/VSS,subsystem,PASS,1.443%,3.0%,b77b508
flat_timing,subsystem,PASS,flat: PASS,,b77b508
clock_report,subsystem,PASS,flat: PASS,,b77b508
