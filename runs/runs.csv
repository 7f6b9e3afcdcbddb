run,level,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,endpoints_under_42ps,record
bank-1,mmc_bank,"layout stand-in, 9,766 cells, 2,742 flops",placed,64.2,0.0,not measured,not run,not run,1821.6,50.6,0,bank-standin.rst
bank-2,mmc_bank,"synthesis, 18,702 cells, 7,351 flops",placed,54.8,0.0,-6.6,0,not run,4076.4,60.7,0,bank-outline.rst
bank-3,mmc_bank,"synthesis, 7,453 flops",placed,59.9,0.0,-6.9,0,not run,4143.0,60.9,0,top-crossbar.rst
bank-4,mmc_bank,"synthesis, 22,532 cells, 8,873 flops",placed,47.1,0.0,-7.8,0,not run,4959.6,61.3,0,bank-outline.rst
top-1,mmc,"synthesis, 25,831 cells, 8,671 flops; bank-2 views",placed,-315.8,-257762.7,not measured,0,not run,6565.0,68.5,1249,top-crossbar.rst
top-2,mmc,same as top-1,placed,-422.5,-352157.6,not measured,not run,not run,7111.7,68.7,1381,top-crossbar.rst
top-3,mmc,"same netlist; bank-3 views",placed,-396.5,-273318.6,not measured,not run,not run,6870.9,68.6,1294,top-crossbar.rst
top-4,mmc,same as top-3,placed,-253.7,-183036.1,-0.1,0,not run,6733.0,68.5,1266,top-crossbar.rst
top-5,mmc,"synthesis, 25,981 cells, 8,677 flops; bank-4 views",placed,-336.6,-193998.7,-1.2,0,not run,7036.4,69.6,1280,top-crossbar.rst
top-6,mmc,same as top-5,placed,-265.0,-124682.5,-2.3,0,not run,6976.3,69.6,1088,top-crossbar.rst
bank-5,mmc_bank,"same as bank-4; wider M5 over the SRAMs, M5 at 2.7 um",placed,46.2,0.0,-8.5,0,not run,4959.8,61.3,0,bank-outline.rst
top-7,mmc,"synthesis, 25,630 cells, 8,694 flops; bank-5 views",placed,-297.0,-214415.4,-2.5,not run,not run,6917.8,69.5,1015,top-crossbar.rst
top-8,mmc,"same as top-7; last three mux gates in the destination boxes",placed,-659.4,-445314.6,3.1,not run,not run,7814.1,70.0,1052,top-crossbar.rst
bank-6,mmc_bank,"synthesis, 22,753 cells, 8,873 flops; clean rebuild",placed,42.6,0.0,-8.6,0,not run,4963.6,61.3,0,bank-outline.rst
top-9,mmc,"synthesis, 25,458 cells, 8,666 flops; bank-6 views; clean rebuild",placed,-272.1,-179326.3,-2.6,0,not run,7068.6,69.6,1016,top-crossbar.rst
bank-7,mmc_bank,"synthesis, 22,745 cells, 8,873 flops; first routed run",final,17.2,0.0,6.3,0,0,5347.2,63.5,2,bank-route.rst
bank-8,mmc_bank,"same as bank-7; port buffers, fill across the hold-buffer strips",final,34.7,0.0,7.4,0,0,5451.3,64.1,0,bank-route.rst
bank-9,mmc_bank,"synthesis, 22,488 cells, 8,874 flops; reset synchronizer at the pin",final,40.0,0.0,8.9,0,0,5404.9,63.8,0,bank-route.rst
top-10,mmc,"synthesis, 27,998 cells, 10,079 flops; offer registers; bank-7 views",placed,-131.8,-7552.0,-3.9,not run,not run,7195.7,69.7,473,top-routed.rst
top-11,mmc,"same as top-10; wires estimated on M6 and M7, repeaters every 150 um, port buffers, scan pins under the columns",placed,73.0,0.0,15.9,0,not run,8252.0,70.2,0,top-routed.rst
top-12,mmc,"synthesis, 27,837 cells, 10,080 flops; reset change; bank-9 views; clock trees and routing",final,12.9,0.0,9.0,0,0,8544.4,70.3,1,top-routed.rst
eco-bank-1,mmc_bank_1g,"bank-9 netlist from a copy of the routed base; ECO round 1, 15 gates swapped to LVT",final,44.8,0.0,8.9,not measured,0,5404.9,63.8,0,eco.rst
eco-top-1,mmc_1g,"top-12 netlist from a copy of the routed base, eco-bank-1 views; ECO round 1, 9 gates swapped to LVT",final,22.3,0.0,9.0,not measured,0,8544.4,70.3,0,eco.rst
eco-top-2,mmc_1g,"same as eco-top-1; ECO round 2 found no path under 15 ps and changed nothing",final,22.3,0.0,9.0,not measured,0,8544.4,70.3,0,eco.rst
eco-trial-bank-1,mmc_bank_1g,"copy of the base rebuilt with the grid and SRAM-grid via fixes; ECO round 1, 1 gate swapped to LVT",final,38.4,0.0,7.2,not measured,0,5443.5,64.0,0,eco.rst
eco-trial-top-1,mmc_1g,"copy of the rebuilt base, eco-trial-bank-1 views; ECO round 1, 11 gates swapped to LVT",final,9.4,0.0,8.9,not measured,0,8644.6,70.3,2,eco.rst
eco-trial-top-2,mmc_1g,"same as eco-trial-top-1; ECO round 2, 32 gates swapped to SLVT",final,23.7,0.0,8.9,not measured,0,8644.6,70.3,0,eco.rst
bank-10,mmc_bank,"synthesis, 22,488 cells, 8,874 flops; M4-M5 vias on the SRAM bars of one cut and 72 nm of M4",final,38.4,0.0,7.2,0,0,5443.5,64.0,0,top-ir.rst
top-13,mmc,"synthesis, 27,700 cells, 10,080 flops; bank-10 views; grid over the banks with M9 of 2.0 um at 7.2 um a rail; outputs held 30 ps for flat timing",final,-0.8,-0.8,8.8,0,0,8657.4,70.3,2,top-ir.rst
eco-bank-10-1,mmc_bank_1g,"bank-10 netlist; ECO round 1, 1 gate swapped to LVT",final,38.4,0.0,7.2,not measured,0,5443.5,64.0,not read,eco.rst
eco-top-13-1,mmc_1g,"top-13 netlist, eco-bank-10-1 views; ECO round 1, 11 gates swapped to LVT",final,9.3,0.0,8.8,not measured,0,not read,70.3,not read,eco.rst
eco-top-13-2,mmc_1g,"same; ECO round 2, 32 gates swapped to SLVT",final,23.6,0.0,8.8,not measured,0,not read,70.3,not read,eco.rst
eco-top-13-3,mmc_1g,"same; ECO round 3, 5 gates on the reset's path into mem_req_valid swapped to SLVT",final,23.6,0.0,8.8,not measured,0,not read,70.3,not read,eco.rst
ir-top-1,mmc,"routed top-12 with a trial grid: M7 pairs every 5.4 um, M8 0.76 um, M9 1.6 um at 7.2 um, pads; power and drop checks alone",drop,not read,not read,not read,not read,not read,not read,not read,not read,top-ir.rst
ir-top-2,mmc,"same as ir-top-1 with the VDD strap over the middle of the bank straps",drop,not read,not read,not read,not read,not read,not read,not read,not read,top-ir.rst
ir-top-3,mmc,"top-13 with M8 0.96 um and M9 2.0 um; power and drop checks alone",drop,not read,not read,not read,not read,not read,not read,not read,not read,top-ir.rst
bank-11,mmc_bank,"synthesis, 22,488 cells, 8,874 flops; scan chains by clock leaf, port budgets from flat hold, delay cells in hold repair; clean clone at 5cda9d2",final,34.3,0.0,10.2,0,0,5181.5,62.5,0,hold-recovery.rst
top-14,mmc,"synthesis, 27,873 cells, 10,080 flops; bank-11 views; scan chains by clock leaf, delay cells in hold repair; clean clone at 5cda9d2",final,30.9,0.0,10.3,0,0,8564.3,70.3,0,hold-recovery.rst
eco-bank-11-1,mmc_bank_1g,"bank-11 netlist; ECO round 1, 40 gates swapped to LVT",final,42.0,0.0,10.2,not measured,0,not read,not read,not read,eco.rst
eco-top-14-1,mmc_1g,"top-14 netlist, eco-bank-11-1 views; ECO round 1 found no path under 20 ps and changed nothing",final,30.9,0.0,10.3,not measured,0,not read,70.3,not read,eco.rst
eco-top-14-2,mmc_1g,"same; ECO round 2 found no path under 15 ps and changed nothing",final,30.9,0.0,10.3,not measured,0,not read,70.3,not read,eco.rst
eco-top-15-1,mmc_1g,"top-14 netlist, eco-bank-11-1 views; ECO round 1 at a 40 ps limit on sign-off's reading, 5 gates to LVT; clean clone at d09588e",final,30.9,0.0,10.3,not measured,0,not read,70.3,not read,eco.rst
eco-top-15-2,mmc_1g,"same; ECO round 2 found no path under 15 ps and changed nothing",final,30.9,0.0,10.3,not measured,0,not read,70.3,not read,eco.rst
eco-bank-1050-1,mmc_bank_1050,"eco-bank-11-1 netlist (the 1.0 GHz bank); ECO round 1 at 952.381 ps, timed in OpenROAD, changed nothing; working checkout at d0848fd",final,13.7,0.0,10.3,not measured,0,not read,not read,not read,eco.rst
eco-top-1050-1,mmc_1050,"eco-top-15-1 netlist (the 1.0 GHz top), eco-bank-1050-1 views; ECO round 1 at 952.381 ps, 195 hold cells taken off late crossbar ends; working checkout at d0848fd",final,-15.8,-42.9,10.3,not measured,0,not read,not read,not read,eco.rst
eco-top-1050-2,mmc_1050,"same; ECO round 2, 11 more hold cells out and 64 gates to SLVT; working checkout at d0848fd",final,10.4,0.0,10.3,not measured,0,not read,not read,not read,eco.rst
top-15,mmc,"synthesis, 27,809 cells, 10,088 flops; release 1.3 RTL with the reset synchronizers; bank-11 views (release 1.2's bank); working checkout at 7e040d5",final,-2.2,-4.5,9.2,"220 tracks, 0 edges short",0,9005.7,70.5,6,release-1.3.rst
eco-top-16-1,mmc_1g,"top-15 netlist, eco-bank-11-1 views; ECO round 1 at a 40 ps limit, 37 gates to LVT",final,-1.2,-1.2,9.2,not measured,0,not read,not read,not read,release-1.3.rst
eco-top-16-2,mmc_1g,"same; ECO round 2, 302 LVT gates on paths under 15 ps to SLVT",final,23.1,0.0,9.2,not measured,0,not read,not read,not read,release-1.3.rst
eco-top-1050-3,mmc_1050,"eco-top-16-2 netlist (the 1.0 GHz top), eco-bank-1050-1 views; ECO round 1 at 952.381 ps, 57 hold cells taken off 26 late crossbar ends",final,-18.0,-104.2,9.2,not measured,0,not read,not read,not read,release-1.3.rst
eco-top-1050-4,mmc_1050,"same; ECO round 2, 66 more hold cells out and 19 gates to SLVT",final,10.7,0.0,9.2,not measured,0,not read,not read,not read,release-1.3.rst
top-16,mmc,"top-15 netlist and placement; route stage's hold repair holds the outputs on clk to flat timing's reading of their setup; working checkout at cda8a4a",final,-2.2,-4.6,9.2,"220 tracks, 0 edges short",0,9005.6,70.5,5,release-1.3.rst
eco-top-17-1,mmc_1g,"top-16 netlist, eco-bank-11-1 views; ECO round 1 at a 40 ps limit, 35 gates to LVT",final,-1.2,-1.3,9.2,not measured,0,not read,not read,not read,release-1.3.rst
eco-top-17-2,mmc_1g,"same; ECO round 2, 302 LVT gates on paths under 15 ps to SLVT",final,23.1,0.0,9.2,not measured,0,not read,not read,not read,release-1.3.rst
eco-top-1050-5,mmc_1050,"eco-top-17-2 netlist (the 1.0 GHz top), eco-bank-1050-1 views; ECO round 1 at 952.381 ps, 52 hold cells taken off 24 late crossbar ends",final,-18.4,-105.9,9.2,not measured,0,not read,not read,not read,release-1.3.rst
eco-top-1050-6,mmc_1050,"same; ECO round 2, 63 more hold cells out and 19 gates to SLVT",final,10.6,0.0,9.2,not measured,0,not read,not read,not read,release-1.3.rst
eco-top-1050-7,mmc_1050,"same; ECO round 3, outputs on clk held to flat timing's reading, 29 gates to SLVT and 8 to LVT; working checkout at c7df657",final,10.6,0.0,9.2,not measured,0,not read,not read,not read,release-1.3.rst
