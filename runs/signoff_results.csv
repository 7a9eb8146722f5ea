name,level,result,figure,limit,commit
flow,shard,FAIL,not run,,d0ae7c2-dirty
flow,dragontail,FAIL,not run,,d0ae7c2-dirty
signoff,shard,PENDING,OPEN,,d0ae7c2-dirty
signoff/lock,shard,PASS,,,d0ae7c2-dirty
signoff/design,shard,PASS,,,d0ae7c2-dirty
signoff/bench,shard,PASS,bench_load_from_ns 666,,d0ae7c2-dirty
signoff/coverage,shard,PASS,,,d0ae7c2-dirty
signoff/mutants,shard,PASS,,,d0ae7c2-dirty
signoff/gatesim,shard,PASS,,,d0ae7c2-dirty
signoff/size,shard,PASS,synth_cells 3.24e+04,,d0ae7c2-dirty
signoff/equiv,shard,PASS,,,d0ae7c2-dirty
signoff/rtl,shard,PASS,,,d0ae7c2-dirty
signoff/structure,shard,PASS,,,d0ae7c2-dirty
signoff/crossings,shard,PASS,,,d0ae7c2-dirty
signoff/frozen,shard,PASS,n/a,,d0ae7c2-dirty
signoff/placement,shard,PASS,die_area_um2 1.963e+04,,d0ae7c2-dirty
signoff/macros,shard,PASS,,,d0ae7c2-dirty
signoff/grid,shard,PASS,,,d0ae7c2-dirty
signoff/routing,shard,PASS,wire_length_um 2.769e+05,,d0ae7c2-dirty
signoff/antenna,shard,PASS,n/a,,d0ae7c2-dirty
signoff/power,shard,PASS,power_mw 22.03,,d0ae7c2-dirty
signoff/ir,shard,PASS,,,d0ae7c2-dirty
signoff/drc,shard,PASS,,,d0ae7c2-dirty
signoff/lvs,shard,PASS,,,d0ae7c2-dirty
signoff/corners,shard,PASS,,,d0ae7c2-dirty
signoff/parasitics,shard,PASS,,,d0ae7c2-dirty
signoff/slack,shard,PENDING,period_ns 1.25,,d0ae7c2-dirty
signoff/clocks,shard,PASS,,,d0ae7c2-dirty
signoff/electrical,shard,PASS,,,d0ae7c2-dirty
signoff/sdc,shard,PASS,,,d0ae7c2-dirty
signoff/constrained,shard,PASS,timed_endpoints 2.855e+04,,d0ae7c2-dirty
signoff/exceptions,shard,PASS,exceptions 4,,d0ae7c2-dirty
signoff/rebuilt,shard,PASS,n/a,,d0ae7c2-dirty
signoff/levels,shard,PASS,n/a,,d0ae7c2-dirty
signoff/goals,shard,PASS,n/a,,d0ae7c2-dirty
signoff/faults,shard,PASS,n/a,,d0ae7c2-dirty
signoff/record,shard,PASS,n/a,,d0ae7c2-dirty
signoff,dragontail,FAIL,FAIL,,d0ae7c2-dirty
signoff/lock,dragontail,PASS,,,d0ae7c2-dirty
signoff/design,dragontail,PASS,,,d0ae7c2-dirty
signoff/bench,dragontail,PASS,bench_load_from_ns 666,,d0ae7c2-dirty
signoff/coverage,dragontail,PASS,,,d0ae7c2-dirty
signoff/mutants,dragontail,PASS,,,d0ae7c2-dirty
signoff/gatesim,dragontail,PENDING,12 items missed,,d0ae7c2-dirty
signoff/size,dragontail,PASS,synth_cells 4.469e+04,,d0ae7c2-dirty
signoff/equiv,dragontail,FAIL,1 items missed,,d0ae7c2-dirty
signoff/rtl,dragontail,FAIL,1 items missed,,d0ae7c2-dirty
signoff/structure,dragontail,PENDING,3 items missed,,d0ae7c2-dirty
signoff/crossings,dragontail,FAIL,1 items missed,,d0ae7c2-dirty
signoff/frozen,dragontail,PASS,n/a,,d0ae7c2-dirty
signoff/placement,dragontail,PASS,die_area_um2 2.483e+05,,d0ae7c2-dirty
signoff/macros,dragontail,PASS,,,d0ae7c2-dirty
signoff/grid,dragontail,PASS,,,d0ae7c2-dirty
signoff/routing,dragontail,PASS,wire_length_um 1.448e+06,,d0ae7c2-dirty
signoff/antenna,dragontail,PASS,n/a,,d0ae7c2-dirty
signoff/power,dragontail,FAIL,power_mw 183.9,,d0ae7c2-dirty
signoff/ir,dragontail,PENDING,2 items missed,,d0ae7c2-dirty
signoff/drc,dragontail,FAIL,2 items missed,,d0ae7c2-dirty
signoff/lvs,dragontail,FAIL,1 items missed,,d0ae7c2-dirty
signoff/corners,dragontail,PASS,,,d0ae7c2-dirty
signoff/parasitics,dragontail,FAIL,1 items missed,,d0ae7c2-dirty
signoff/slack,dragontail,PENDING,period_ns 1.25,,d0ae7c2-dirty
signoff/clocks,dragontail,PENDING,2 items missed,,d0ae7c2-dirty
signoff/electrical,dragontail,PENDING,2 items missed,,d0ae7c2-dirty
signoff/sdc,dragontail,PASS,,,d0ae7c2-dirty
signoff/constrained,dragontail,PASS,timed_endpoints 5.554e+04,,d0ae7c2-dirty
signoff/exceptions,dragontail,PASS,exceptions 12,,d0ae7c2-dirty
signoff/rebuilt,dragontail,PASS,n/a,,d0ae7c2-dirty
signoff/levels,dragontail,PENDING,1 items missed,,d0ae7c2-dirty
signoff/goals,dragontail,PASS,,,d0ae7c2-dirty
signoff/faults,dragontail,PASS,n/a,,d0ae7c2-dirty
signoff/record,dragontail,PASS,n/a,,d0ae7c2-dirty
hold_share,shard,PASS,2.48%,under 10%,d0ae7c2-dirty
hold_share,dragontail,PASS,2.13%,under 10%,d0ae7c2-dirty
vt_share,shard,PASS,0.00%,28%,d0ae7c2-dirty
vt_share,dragontail,PASS,0.00%,28%,d0ae7c2-dirty
idle_power,shard,PASS,6.91% (idle 0.3525 of 5.0986 mW),15%,d0ae7c2-dirty
idle_power,dragontail,FAIL,17.55% (idle 1.1778 of 6.7104 mW),15%,d0ae7c2-dirty
idle_power,subsystem,PASS,8.42% (idle 3.9980 of 47.4995 mW),15%,d0ae7c2-dirty
floorplan/outline,shard,PASS,"upright, height over width 2.00",,d0ae7c2-dirty
floorplan/utilization,shard,PASS,"53.1% at floorplan, cells and SRAMs over the core",,d0ae7c2-dirty
floorplan/sram_count,shard,PASS,4 fakeram7_64x256,,d0ae7c2-dirty
floorplan/sram_half/u_ask_hi.u_ram,shard,PASS,in the far half,,d0ae7c2-dirty
floorplan/sram_orientation/u_ask_hi.u_ram,shard,PASS,"R0, pins face the centre column",,d0ae7c2-dirty
floorplan/sram_half/u_ask_lo.u_ram,shard,PASS,in the far half,,d0ae7c2-dirty
floorplan/sram_orientation/u_ask_lo.u_ram,shard,PASS,"R0, pins face the centre column",,d0ae7c2-dirty
floorplan/sram_half/u_bid_hi.u_ram,shard,PASS,in the far half,,d0ae7c2-dirty
floorplan/sram_orientation/u_bid_hi.u_ram,shard,PASS,"MY, pins face the centre column",,d0ae7c2-dirty
floorplan/sram_half/u_bid_lo.u_ram,shard,PASS,in the far half,,d0ae7c2-dirty
floorplan/sram_orientation/u_bid_lo.u_ram,shard,PASS,"MY, pins face the centre column",,d0ae7c2-dirty
floorplan/sram_columns,shard,PASS,2 west and 2 east of the centre column,,d0ae7c2-dirty
floorplan/keepout,shard,PASS,no standard cell within 1.0 um of a macro,,d0ae7c2-dirty
floorplan/pin_sides,shard,PASS,972 signal pins on their edges,,d0ae7c2-dirty
floorplan/delta_pins,shard,PASS,149 pins within 24.8 um of the west side,,d0ae7c2-dirty
floorplan/pin_layers,shard,PASS,no signal pin above M6,,d0ae7c2-dirty
floorplan/supply_layers,shard,PASS,no supply pin above M6,,d0ae7c2-dirty
floorplan/block_layers,shard,PASS,the database routes signals up to M6,,d0ae7c2-dirty
floorplan/settings_layer,shard,PASS,MAX_ROUTING_LAYER = M6 in flow/shard.mk,,d0ae7c2-dirty
floorplan/scan_flops,shard,PASS,"6229 scan flops, every flop without an asynchronous reset",,d0ae7c2-dirty
floorplan/chain/0,shard,PASS,1558 flops to scan_out[0],,d0ae7c2-dirty
floorplan/chain/1,shard,PASS,1558 flops to scan_out[1],,d0ae7c2-dirty
floorplan/chain/2,shard,PASS,1558 flops to scan_out[2],,d0ae7c2-dirty
floorplan/chain/3,shard,PASS,1555 flops to scan_out[3],,d0ae7c2-dirty
floorplan/chain_cover,shard,PASS,every scan flop is on one chain,,d0ae7c2-dirty
floorplan/chain_balance,shard,PASS,1555 to 1558 flops,,d0ae7c2-dirty
floorplan/shard_count,dragontail,PASS,8 shard instances,,d0ae7c2-dirty
floorplan/shard_orientation/u_shard0,dragontail,PASS,R0,,d0ae7c2-dirty
floorplan/shard_orientation/u_shard1,dragontail,PASS,R0,,d0ae7c2-dirty
floorplan/shard_orientation/u_shard2,dragontail,PASS,R0,,d0ae7c2-dirty
floorplan/shard_orientation/u_shard3,dragontail,PASS,R0,,d0ae7c2-dirty
floorplan/shard_orientation/u_shard4,dragontail,PASS,MX,,d0ae7c2-dirty
floorplan/shard_orientation/u_shard5,dragontail,PASS,MX,,d0ae7c2-dirty
floorplan/shard_orientation/u_shard6,dragontail,PASS,MX,,d0ae7c2-dirty
floorplan/shard_orientation/u_shard7,dragontail,PASS,MX,,d0ae7c2-dirty
floorplan/shard_column/0,dragontail,PASS,"u_shard0 stands north of u_shard4, spine 135.0 um",,d0ae7c2-dirty
floorplan/channel/0-1,dragontail,PASS,11.6 um,,d0ae7c2-dirty
floorplan/channel/4-5,dragontail,PASS,11.6 um,,d0ae7c2-dirty
floorplan/shard_column/1,dragontail,PASS,"u_shard1 stands north of u_shard5, spine 135.0 um",,d0ae7c2-dirty
floorplan/channel/1-2,dragontail,PASS,11.6 um,,d0ae7c2-dirty
floorplan/channel/5-6,dragontail,PASS,11.6 um,,d0ae7c2-dirty
floorplan/shard_column/2,dragontail,PASS,"u_shard2 stands north of u_shard6, spine 135.0 um",,d0ae7c2-dirty
floorplan/channel/2-3,dragontail,PASS,11.6 um,,d0ae7c2-dirty
floorplan/channel/6-7,dragontail,PASS,11.6 um,,d0ae7c2-dirty
floorplan/shard_column/3,dragontail,PASS,"u_shard3 stands north of u_shard7, spine 135.0 um",,d0ae7c2-dirty
floorplan/keepout,dragontail,PASS,no standard cell within 1.0 um of a macro,,d0ae7c2-dirty
floorplan/pin_sides,dragontail,PASS,1032 signal pins on their edges,,d0ae7c2-dirty
floorplan/pin_layers,dragontail,PASS,no signal pin above M7,,d0ae7c2-dirty
floorplan/supply_layers,dragontail,PASS,no supply pin above M9,,d0ae7c2-dirty
floorplan/block_layers,dragontail,PASS,the database routes signals up to M7,,d0ae7c2-dirty
floorplan/settings_layer,dragontail,PASS,MAX_ROUTING_LAYER = M7 in flow/dragontail.mk,,d0ae7c2-dirty
floorplan/scan_flops,dragontail,PASS,"12902 scan flops, every flop without an asynchronous reset",,d0ae7c2-dirty
floorplan/chain/0,dragontail,PASS,0 flops through u_shard0 to scan_out[0],,d0ae7c2-dirty
floorplan/chain/1,dragontail,PASS,0 flops through u_shard0 to scan_out[1],,d0ae7c2-dirty
floorplan/chain/2,dragontail,PASS,0 flops through u_shard0 to scan_out[2],,d0ae7c2-dirty
floorplan/chain/3,dragontail,PASS,0 flops through u_shard0 to scan_out[3],,d0ae7c2-dirty
floorplan/chain/4,dragontail,PASS,0 flops through u_shard1 to scan_out[4],,d0ae7c2-dirty
floorplan/chain/5,dragontail,PASS,0 flops through u_shard1 to scan_out[5],,d0ae7c2-dirty
floorplan/chain/6,dragontail,PASS,0 flops through u_shard1 to scan_out[6],,d0ae7c2-dirty
floorplan/chain/7,dragontail,PASS,0 flops through u_shard1 to scan_out[7],,d0ae7c2-dirty
floorplan/chain/8,dragontail,PASS,0 flops through u_shard2 to scan_out[8],,d0ae7c2-dirty
floorplan/chain/9,dragontail,PASS,0 flops through u_shard2 to scan_out[9],,d0ae7c2-dirty
floorplan/chain/10,dragontail,PASS,0 flops through u_shard2 to scan_out[10],,d0ae7c2-dirty
floorplan/chain/11,dragontail,PASS,0 flops through u_shard2 to scan_out[11],,d0ae7c2-dirty
floorplan/chain/12,dragontail,PASS,0 flops through u_shard3 to scan_out[12],,d0ae7c2-dirty
floorplan/chain/13,dragontail,PASS,0 flops through u_shard3 to scan_out[13],,d0ae7c2-dirty
floorplan/chain/14,dragontail,PASS,0 flops through u_shard3 to scan_out[14],,d0ae7c2-dirty
floorplan/chain/15,dragontail,PASS,0 flops through u_shard3 to scan_out[15],,d0ae7c2-dirty
floorplan/chain/16,dragontail,PASS,0 flops through u_shard4 to scan_out[16],,d0ae7c2-dirty
floorplan/chain/17,dragontail,PASS,0 flops through u_shard4 to scan_out[17],,d0ae7c2-dirty
floorplan/chain/18,dragontail,PASS,0 flops through u_shard4 to scan_out[18],,d0ae7c2-dirty
floorplan/chain/19,dragontail,PASS,0 flops through u_shard4 to scan_out[19],,d0ae7c2-dirty
floorplan/chain/20,dragontail,PASS,0 flops through u_shard5 to scan_out[20],,d0ae7c2-dirty
floorplan/chain/21,dragontail,PASS,0 flops through u_shard5 to scan_out[21],,d0ae7c2-dirty
floorplan/chain/22,dragontail,PASS,0 flops through u_shard5 to scan_out[22],,d0ae7c2-dirty
floorplan/chain/23,dragontail,PASS,0 flops through u_shard5 to scan_out[23],,d0ae7c2-dirty
floorplan/chain/24,dragontail,PASS,0 flops through u_shard6 to scan_out[24],,d0ae7c2-dirty
floorplan/chain/25,dragontail,PASS,0 flops through u_shard6 to scan_out[25],,d0ae7c2-dirty
floorplan/chain/26,dragontail,PASS,0 flops through u_shard6 to scan_out[26],,d0ae7c2-dirty
floorplan/chain/27,dragontail,PASS,0 flops through u_shard6 to scan_out[27],,d0ae7c2-dirty
floorplan/chain/28,dragontail,PASS,0 flops through u_shard7 to scan_out[28],,d0ae7c2-dirty
floorplan/chain/29,dragontail,PASS,0 flops through u_shard7 to scan_out[29],,d0ae7c2-dirty
floorplan/chain/30,dragontail,PASS,0 flops through u_shard7 to scan_out[30],,d0ae7c2-dirty
floorplan/chain/31,dragontail,PASS,0 flops through u_shard7 to scan_out[31],,d0ae7c2-dirty
floorplan/chain/32,dragontail,PASS,1613 flops to scan_out[32],,d0ae7c2-dirty
floorplan/chain/33,dragontail,PASS,1613 flops to scan_out[33],,d0ae7c2-dirty
floorplan/chain/34,dragontail,PASS,1613 flops to scan_out[34],,d0ae7c2-dirty
floorplan/chain/35,dragontail,PASS,1613 flops to scan_out[35],,d0ae7c2-dirty
floorplan/chain/36,dragontail,PASS,1613 flops to scan_out[36],,d0ae7c2-dirty
floorplan/chain/37,dragontail,PASS,1613 flops to scan_out[37],,d0ae7c2-dirty
floorplan/chain/38,dragontail,PASS,1613 flops to scan_out[38],,d0ae7c2-dirty
floorplan/chain/39,dragontail,PASS,1611 flops to scan_out[39],,d0ae7c2-dirty
floorplan/chain_cover,dragontail,PASS,every scan flop is on one chain,,d0ae7c2-dirty
floorplan/chain_balance,dragontail,PASS,1611 to 1613 flops,,d0ae7c2-dirty
ir_drop/VDD,shard,PASS,0.167% (1.06 mV),1.0%,d0ae7c2-dirty
ir_drop/VSS,shard,PASS,0.164% (1.03 mV),1.0%,d0ae7c2-dirty
ir_drop/VDD,dragontail,PASS,1.752% (11.04 mV),2.0%,d0ae7c2-dirty
ir_drop/VSS,dragontail,PASS,1.671% (10.53 mV),2.0%,d0ae7c2-dirty
ir_drop/VDD,subsystem,PASS,1.919%,3.0%,d0ae7c2-dirty
ir_drop/VSS,subsystem,PASS,1.835%,3.0%,d0ae7c2-dirty
flat_timing,subsystem,FAIL,flat: FAIL in 3 of the sessions,,d0ae7c2-dirty
clock_report,subsystem,PASS,flat: PASS,,d0ae7c2-dirty
