name,level,result,figure,limit,commit
flow,shard,PASS,final stage reached,,1c35f05
flow,dragontail,PASS,final stage reached,,1c35f05
signoff,shard,PASS,PASS,,1c35f05
signoff/lock,shard,PASS,,,1c35f05
signoff/design,shard,PASS,,,1c35f05
signoff/bench,shard,PASS,bench_load_from_ns 666,,1c35f05
signoff/coverage,shard,PASS,,,1c35f05
signoff/mutants,shard,PASS,,,1c35f05
signoff/gatesim,shard,PASS,,,1c35f05
signoff/size,shard,PASS,synth_cells 3.68e+04,,1c35f05
signoff/equiv,shard,PASS,,,1c35f05
signoff/rtl,shard,PASS,,,1c35f05
signoff/structure,shard,PASS,,,1c35f05
signoff/crossings,shard,PASS,,,1c35f05
signoff/frozen,shard,PASS,n/a,,1c35f05
signoff/placement,shard,PASS,die_area_um2 1.963e+04,,1c35f05
signoff/macros,shard,PASS,,,1c35f05
signoff/grid,shard,PASS,,,1c35f05
signoff/routing,shard,PASS,wire_length_um 3.118e+05,,1c35f05
signoff/antenna,shard,PASS,n/a,,1c35f05
signoff/power,shard,PASS,power_mw 22.53,,1c35f05
signoff/ir,shard,PASS,,,1c35f05
signoff/drc,shard,PASS,,,1c35f05
signoff/lvs,shard,PASS,,,1c35f05
signoff/corners,shard,PASS,,,1c35f05
signoff/parasitics,shard,PASS,,,1c35f05
signoff/slack,shard,PASS,period_ns 1.25,,1c35f05
signoff/clocks,shard,PASS,,,1c35f05
signoff/electrical,shard,PASS,,,1c35f05
signoff/sdc,shard,PASS,,,1c35f05
signoff/constrained,shard,PASS,timed_endpoints 2.984e+04,,1c35f05
signoff/exceptions,shard,PASS,exceptions 4,,1c35f05
signoff/rebuilt,shard,PASS,n/a,,1c35f05
signoff/levels,shard,PASS,n/a,,1c35f05
signoff/goals,shard,PASS,,,1c35f05
signoff/faults,shard,PASS,n/a,,1c35f05
signoff/record,shard,PASS,,,1c35f05
signoff,dragontail,PASS,PASS,,1c35f05
signoff/lock,dragontail,PASS,,,1c35f05
signoff/design,dragontail,PASS,,,1c35f05
signoff/bench,dragontail,PASS,bench_load_from_ns 666,,1c35f05
signoff/coverage,dragontail,PASS,,,1c35f05
signoff/mutants,dragontail,PASS,,,1c35f05
signoff/gatesim,dragontail,PASS,,,1c35f05
signoff/size,dragontail,PASS,synth_cells 5.735e+04,,1c35f05
signoff/equiv,dragontail,PASS,,,1c35f05
signoff/rtl,dragontail,PASS,,,1c35f05
signoff/structure,dragontail,PASS,,,1c35f05
signoff/crossings,dragontail,PASS,,,1c35f05
signoff/frozen,dragontail,PASS,n/a,,1c35f05
signoff/placement,dragontail,PASS,die_area_um2 2.483e+05,,1c35f05
signoff/macros,dragontail,PASS,,,1c35f05
signoff/grid,dragontail,PASS,,,1c35f05
signoff/routing,dragontail,PASS,wire_length_um 1.492e+06,,1c35f05
signoff/antenna,dragontail,PASS,n/a,,1c35f05
signoff/power,dragontail,PASS,power_mw 193.1,,1c35f05
signoff/ir,dragontail,PASS,,,1c35f05
signoff/drc,dragontail,PASS,,,1c35f05
signoff/lvs,dragontail,PASS,,,1c35f05
signoff/corners,dragontail,PASS,,,1c35f05
signoff/parasitics,dragontail,PASS,,,1c35f05
signoff/slack,dragontail,PASS,period_ns 1.25,,1c35f05
signoff/clocks,dragontail,PASS,,,1c35f05
signoff/electrical,dragontail,PASS,,,1c35f05
signoff/sdc,dragontail,PASS,,,1c35f05
signoff/constrained,dragontail,PASS,timed_endpoints 8.242e+04,,1c35f05
signoff/exceptions,dragontail,PASS,exceptions 12,,1c35f05
signoff/rebuilt,dragontail,PASS,n/a,,1c35f05
signoff/levels,dragontail,PASS,,,1c35f05
signoff/goals,dragontail,PASS,,,1c35f05
signoff/faults,dragontail,PASS,n/a,,1c35f05
signoff/record,dragontail,PASS,,,1c35f05
hold_share,shard,PASS,2.78%,under 10%,1c35f05
hold_share,dragontail,PASS,4.24%,under 10%,1c35f05
vt_share,shard,PASS,0.00%,28%,1c35f05
vt_share,dragontail,PASS,0.00%,28%,1c35f05
idle_power,shard,INFO,"5.89% (idle 0.3413 of 5.7979 mW), beside the subsystem's target",15%,1c35f05
idle_power,dragontail,INFO,"16.50% (idle 2.0331 of 12.3229 mW), beside the subsystem's target",15%,1c35f05
idle_power,subsystem,PASS,8.11% (idle 4.7639 of 58.7064 mW),15%,1c35f05
floorplan/outline,shard,PASS,"upright, height over width 2.00",,1c35f05
floorplan/utilization,shard,PASS,"55.4% at floorplan, cells and SRAMs over the core",,1c35f05
floorplan/sram_count,shard,PASS,4 fakeram7_64x256,,1c35f05
floorplan/sram_half/u_ask_hi.u_ram,shard,PASS,in the far half,,1c35f05
floorplan/sram_orientation/u_ask_hi.u_ram,shard,PASS,"R0, pins face the centre column",,1c35f05
floorplan/sram_half/u_ask_lo.u_ram,shard,PASS,in the far half,,1c35f05
floorplan/sram_orientation/u_ask_lo.u_ram,shard,PASS,"R0, pins face the centre column",,1c35f05
floorplan/sram_half/u_bid_hi.u_ram,shard,PASS,in the far half,,1c35f05
floorplan/sram_orientation/u_bid_hi.u_ram,shard,PASS,"MY, pins face the centre column",,1c35f05
floorplan/sram_half/u_bid_lo.u_ram,shard,PASS,in the far half,,1c35f05
floorplan/sram_orientation/u_bid_lo.u_ram,shard,PASS,"MY, pins face the centre column",,1c35f05
floorplan/sram_columns,shard,PASS,2 west and 2 east of the centre column,,1c35f05
floorplan/keepout,shard,PASS,no standard cell within 1.0 um of a macro,,1c35f05
floorplan/pin_sides,shard,PASS,972 signal pins on their edges,,1c35f05
floorplan/delta_pins,shard,PASS,149 pins within 24.8 um of the west side,,1c35f05
floorplan/pin_layers,shard,PASS,no signal pin above M6,,1c35f05
floorplan/supply_layers,shard,PASS,no supply pin above M6,,1c35f05
floorplan/block_layers,shard,PASS,the database routes signals up to M6,,1c35f05
floorplan/settings_layer,shard,PASS,MAX_ROUTING_LAYER = M6 in flow/shard.mk,,1c35f05
floorplan/scan_flops,shard,PASS,"6551 scan flops, every flop without an asynchronous reset",,1c35f05
floorplan/chain/0,shard,PASS,1638 flops to scan_out[0],,1c35f05
floorplan/chain/1,shard,PASS,1638 flops to scan_out[1],,1c35f05
floorplan/chain/2,shard,PASS,1638 flops to scan_out[2],,1c35f05
floorplan/chain/3,shard,PASS,1637 flops to scan_out[3],,1c35f05
floorplan/chain_cover,shard,PASS,every scan flop is on one chain,,1c35f05
floorplan/chain_balance,shard,PASS,1637 to 1638 flops,,1c35f05
floorplan/shard_count,dragontail,PASS,8 shard instances,,1c35f05
floorplan/shard_orientation/u_shard0,dragontail,PASS,R0,,1c35f05
floorplan/shard_orientation/u_shard1,dragontail,PASS,R0,,1c35f05
floorplan/shard_orientation/u_shard2,dragontail,PASS,R0,,1c35f05
floorplan/shard_orientation/u_shard3,dragontail,PASS,R0,,1c35f05
floorplan/shard_orientation/u_shard4,dragontail,PASS,MX,,1c35f05
floorplan/shard_orientation/u_shard5,dragontail,PASS,MX,,1c35f05
floorplan/shard_orientation/u_shard6,dragontail,PASS,MX,,1c35f05
floorplan/shard_orientation/u_shard7,dragontail,PASS,MX,,1c35f05
floorplan/shard_column/0,dragontail,PASS,"u_shard0 stands north of u_shard4, spine 135.0 um",,1c35f05
floorplan/channel/0-1,dragontail,PASS,11.6 um,,1c35f05
floorplan/channel/4-5,dragontail,PASS,11.6 um,,1c35f05
floorplan/shard_column/1,dragontail,PASS,"u_shard1 stands north of u_shard5, spine 135.0 um",,1c35f05
floorplan/channel/1-2,dragontail,PASS,11.6 um,,1c35f05
floorplan/channel/5-6,dragontail,PASS,11.6 um,,1c35f05
floorplan/shard_column/2,dragontail,PASS,"u_shard2 stands north of u_shard6, spine 135.0 um",,1c35f05
floorplan/channel/2-3,dragontail,PASS,11.6 um,,1c35f05
floorplan/channel/6-7,dragontail,PASS,11.6 um,,1c35f05
floorplan/shard_column/3,dragontail,PASS,"u_shard3 stands north of u_shard7, spine 135.0 um",,1c35f05
floorplan/keepout,dragontail,PASS,no standard cell within 1.0 um of a macro,,1c35f05
floorplan/pin_sides,dragontail,PASS,1032 signal pins on their edges,,1c35f05
floorplan/pin_layers,dragontail,PASS,no signal pin above M7,,1c35f05
floorplan/supply_layers,dragontail,PASS,no supply pin above M9,,1c35f05
floorplan/block_layers,dragontail,PASS,the database routes signals up to M7,,1c35f05
floorplan/settings_layer,dragontail,PASS,MAX_ROUTING_LAYER = M7 in flow/dragontail.mk,,1c35f05
floorplan/scan_flops,dragontail,PASS,"19593 scan flops, every flop without an asynchronous reset",,1c35f05
floorplan/chain/0,dragontail,PASS,0 flops through u_shard0 to scan_out[0],,1c35f05
floorplan/chain/1,dragontail,PASS,0 flops through u_shard0 to scan_out[1],,1c35f05
floorplan/chain/2,dragontail,PASS,0 flops through u_shard0 to scan_out[2],,1c35f05
floorplan/chain/3,dragontail,PASS,0 flops through u_shard0 to scan_out[3],,1c35f05
floorplan/chain/4,dragontail,PASS,0 flops through u_shard1 to scan_out[4],,1c35f05
floorplan/chain/5,dragontail,PASS,0 flops through u_shard1 to scan_out[5],,1c35f05
floorplan/chain/6,dragontail,PASS,0 flops through u_shard1 to scan_out[6],,1c35f05
floorplan/chain/7,dragontail,PASS,0 flops through u_shard1 to scan_out[7],,1c35f05
floorplan/chain/8,dragontail,PASS,0 flops through u_shard2 to scan_out[8],,1c35f05
floorplan/chain/9,dragontail,PASS,0 flops through u_shard2 to scan_out[9],,1c35f05
floorplan/chain/10,dragontail,PASS,0 flops through u_shard2 to scan_out[10],,1c35f05
floorplan/chain/11,dragontail,PASS,0 flops through u_shard2 to scan_out[11],,1c35f05
floorplan/chain/12,dragontail,PASS,0 flops through u_shard3 to scan_out[12],,1c35f05
floorplan/chain/13,dragontail,PASS,0 flops through u_shard3 to scan_out[13],,1c35f05
floorplan/chain/14,dragontail,PASS,0 flops through u_shard3 to scan_out[14],,1c35f05
floorplan/chain/15,dragontail,PASS,0 flops through u_shard3 to scan_out[15],,1c35f05
floorplan/chain/16,dragontail,PASS,0 flops through u_shard4 to scan_out[16],,1c35f05
floorplan/chain/17,dragontail,PASS,0 flops through u_shard4 to scan_out[17],,1c35f05
floorplan/chain/18,dragontail,PASS,0 flops through u_shard4 to scan_out[18],,1c35f05
floorplan/chain/19,dragontail,PASS,0 flops through u_shard4 to scan_out[19],,1c35f05
floorplan/chain/20,dragontail,PASS,0 flops through u_shard5 to scan_out[20],,1c35f05
floorplan/chain/21,dragontail,PASS,0 flops through u_shard5 to scan_out[21],,1c35f05
floorplan/chain/22,dragontail,PASS,0 flops through u_shard5 to scan_out[22],,1c35f05
floorplan/chain/23,dragontail,PASS,0 flops through u_shard5 to scan_out[23],,1c35f05
floorplan/chain/24,dragontail,PASS,0 flops through u_shard6 to scan_out[24],,1c35f05
floorplan/chain/25,dragontail,PASS,0 flops through u_shard6 to scan_out[25],,1c35f05
floorplan/chain/26,dragontail,PASS,0 flops through u_shard6 to scan_out[26],,1c35f05
floorplan/chain/27,dragontail,PASS,0 flops through u_shard6 to scan_out[27],,1c35f05
floorplan/chain/28,dragontail,PASS,0 flops through u_shard7 to scan_out[28],,1c35f05
floorplan/chain/29,dragontail,PASS,0 flops through u_shard7 to scan_out[29],,1c35f05
floorplan/chain/30,dragontail,PASS,0 flops through u_shard7 to scan_out[30],,1c35f05
floorplan/chain/31,dragontail,PASS,0 flops through u_shard7 to scan_out[31],,1c35f05
floorplan/chain/32,dragontail,PASS,2450 flops to scan_out[32],,1c35f05
floorplan/chain/33,dragontail,PASS,2450 flops to scan_out[33],,1c35f05
floorplan/chain/34,dragontail,PASS,2450 flops to scan_out[34],,1c35f05
floorplan/chain/35,dragontail,PASS,2450 flops to scan_out[35],,1c35f05
floorplan/chain/36,dragontail,PASS,2450 flops to scan_out[36],,1c35f05
floorplan/chain/37,dragontail,PASS,2450 flops to scan_out[37],,1c35f05
floorplan/chain/38,dragontail,PASS,2450 flops to scan_out[38],,1c35f05
floorplan/chain/39,dragontail,PASS,2443 flops to scan_out[39],,1c35f05
floorplan/chain_cover,dragontail,PASS,every scan flop is on one chain,,1c35f05
floorplan/chain_balance,dragontail,PASS,2443 to 2450 flops,,1c35f05
ir_drop/VDD,shard,PASS,0.167% (1.05 mV),1.0%,1c35f05
ir_drop/VSS,shard,PASS,0.226% (1.42 mV),1.0%,1c35f05
ir_drop/VDD,dragontail,PASS,1.261% (7.94 mV),2.0%,1c35f05
ir_drop/VSS,dragontail,PASS,1.218% (7.67 mV),2.0%,1c35f05
ir_drop/VDD,subsystem,PASS,1.428%,3.0%,1c35f05
ir_drop/VSS,subsystem,PASS,1.444%,3.0%,1c35f05
flat_timing,subsystem,FAIL,flat: FAIL in 2 of the sessions and tables,,1c35f05
clock_report,subsystem,PASS,flat: PASS,,1c35f05
