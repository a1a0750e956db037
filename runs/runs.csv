run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
002_placement,e897002,place,-15.4,-26.4,,,,18560,146226,ideal clocks at SS
003_stock_tree,860f65a,cts,,,,,,,,trial: stock tree; macro clocks 50 to 130 ps after the channel registers; not repaired
003_taps_on_tree,860f65a,cts,19.4,0,10.0,,,,,trial: SRAM gates fed from tree nets; 2868 hold cells (778 at macro inputs)
003_macros_turned,860f65a,cts,2.9,0,10.0,6962,,,,trial: macros upside down; 1781 hold cells; placed WNS -140 ps; dropped
003_own_branch,860f65a,cts,16.0,0,10.0,8709,,,,own SRAM branch at 12 um channels; 2117 hold cells (231 at macro inputs)
004_channels_24,860f65a,grt,8.6,0,10.0,1925,,,,trial: 24 um channels; setup and hold after the tree
004_adjust_015,860f65a,grt,,,,601,,,,trial: global-route adjustment 0.15
004_mouth_10,860f65a,grt,17.5,0,10.0,262,,,,trial: soft blockage below each channel mouth
004_channels_30,860f65a,grt,15.9,0,10.0,144,,,,trial: 30 um channels and 15 um blockage
004_adjust_010,860f65a,grt,,,,56,,,,adjustment 0.10 on M3 to M7; remaining edges have free tracks
005_routed,dd383b1,route,15.3,0,9.9,56,0,,,extracted at SS and FF; 133117 synthesized cells
005_inferred_gates,dd383b1,route,9.3,0,7.3,29,0,,,117144 synthesized cells; sign-off shift setup -5.13 ns and one slew pin over
006_signoff_build,50e7a7f,signoff,22.6,0,6.3,18,0,20425,136474,full sign-off: timing crashed in shift mode; VDD drop 218%; structure and crossings need entries; DRC stopped at 55 of 141 windows
006_grid_fix,5a2c6f6,route,15.8,0,7.8,12,0,20472,,M8 straps between M6 pairs; grid structure and crossings pass with the configuration entries
007_timing_shift_one_clock,789cecc,route,,,-200.4,,,,136474,sign-off timing on the 50e7a7f layout: shift hold misses 47 endpoints with one clock on both pins
007_timing_shift_two_clocks,cdf197e,route,21.3,0,4.2,,,,136474,sign-off timing group passes in both modes at SS TT FF on the 50e7a7f layout
008_whole_signoff,396adc9,signoff,21.3,0,4.2,12,0,20268,137287,whole sign-off from a clean clone: SIGNOFF PASS; own checks 14 of 14
009_leakage_recovery,7f025be,signoff,16.4,0,6.4,12,0,20282,137528,SLVT to LVT after global route and routed hold and slew repair: SIGNOFF PASS; idle at SS 12.1%; own checks 14 of 14
010_mutants,29f17f0,function,,,,,,,,bench mutants and coverage: 28 of 30 and 19 of 20 caught; survivors 8 9 and 105 shown equivalent; bench unchanged
011_views,29f17f0,views,,,,,,,,read-back of the views of the 7f025be layout: LEF sides and obstructions; Liberty within 1.04 ps at SS and 0.58 ps at FF; netlist links and SPEF annotates every loaded driver
012_closure,1d22cdf,route,8.5,0,8.0,0,0,,,2:1 die; lead delay buffers at early channel registers (leads 80 to 96 ps; no hold buffer at a macro input); M6 straps and gcell-aligned macro edges: zero global-route overflow at 8 threads; flow's final report
013_clock_slew,1d22cdf,signoff,15.5,0,10.8,0,0,20379,138767,whole sign-off from a clean clone: SIGNOFF FAIL on clocks (87.9 ps clock slew at TT at 192 pins behind the BUFx2 lead delay buffers); 27 checks passed
014_signoff,a100fc3,signoff,15.5,0,9.8,0,0,20384,138767,whole sign-off from a clean clone with the routed lead buffer ECO: SIGNOFF PASS 28 checks; clock slew 33.7 ps; own checks 14 of 14; views read back
015_release,5d9fdda,signoff,15.5,0,9.8,0,0,20384,138767,release run from a clean clone (make signoff RELEASE=1): SIGNOFF PASS 29 checks with the record compared; own checks 14 of 14; views read back
016a_scan_restitch,7212d65,route,8.9,0,12.0,1,0,,132460,trial at 7 threads: scan chains stitched again by leaf after the tree; hold buffers at scan inputs 5624 to 344; flow's final report
016b_scan_by_gate,7212d65,route,8.1,0,12.1,0,0,,131761,trial at 7 threads: first stitch by clock gate as well; 1407 leaf buffers; clock network 7.47 mW in the workload at TT; sign-off clocks and electrical failed (port register behind a lead delay buffer; scan enable slew)
017a_lvt_to_rvt,7212d65,route,0.5,,12.0,1,0,,132464,trial at 7 threads: first LVT to RVT recovery on 016a; -17.1 ps after recovery (registers could not go back)
017b_lvt_to_rvt,7212d65,route,0.7,0,12.1,1,0,,131767,trial at 7 threads: LVT to RVT recovery with registers that could not go back (-18.0 ps after recovery)
017c_recovery_fixed,7212d65,route,10.7,0,9.8,3,0,,129485,trial at 8 threads: recovery keyed by the timer name in three passes; with the narrower repair and the 48-load scan enable tree
017d_two_steps,7212d65,route,10.6,0,9.8,3,0,,129488,trial at 8 threads: two threshold steps a cell; 645 more SLVT cells stayed; rejected
018a_small_buffers,7212d65,route,0.8,0,12.2,1,0,,133272,trial at 6 threads: BUFx4f to BUFx12f and a 75 ps sink slew limit; 2400 leaves; rejected
018b_bufx6f_leaves,7212d65,route,18.1,0,9.0,3,0,,131904,trial at 7 threads: BUFx6f leaf buffers; tree skew 210 to 74 ps
018c_rvt_tree,7212d65,route,11.1,0,9.1,2,0,,131025,trial at 8 threads: RVT clock network; +0.88 mW clock power at TT; +2279 hold buffers; rejected
018d_bufx8_upper,714794e,route,15.2,0,9.1,3,0,,130440,trial at 8 threads: BUFx8 on upper levels; idle ratio at SS 13.1%; rejected
019a_few_cells,7212d65,route,0.6,0,12.1,2,0,,128784,trial at 7 threads: setup repair after the tree on failing paths only (with the recovery of 017b)
019b_few_cells,7212d65,route,15.2,0,9.1,5,0,,129398,trial at 7 threads: setup repair after the tree on failing paths only; 2506 fewer cells than 018b
017e_slvt_first,714794e,route,16.7,0,9.1,3,0,,129431,trial at 8 threads: SLVT passes first on the layout of 020a; 263 more SLVT cells stayed
020a_candidate,714794e,signoff-part,27.1,0,9.0,3,0,,129431,sign-off slack clocks electrical: electrical failed on scan enable slew (349 ps at SS); workload 17.91 mW at TT; idle ratio at SS 12.1%
020b_candidate,02a1e98,signoff-part,22.4,0,8.4,2,0,,128000,sign-off slack and electrical pass; workload 18.21 mW at TT; idle ratio at SS 12.6%
021a_record_02a1e98,02a1e98,signoff,,,,,,,128000,record run stopped: frozen failed on 32 south pins and 28 pin-order changes (scan ports moved with the chains); 17 checks passed before the stop
021b_record_dfbde34,dfbde34,route,10.8,0,9.2,,0,,131772,record run stopped after its flow: 1.0 pins kept; chains ended far from their scan outputs (-215 ps after the tree); 9111 rebuffer cells
021c_port_chains,38d6b2e,route,16.9,0,9.2,7,0,,129965,trial at 8 threads: chains assigned to the nearest 1.0 scan ports and restitched nets repaired for slew
022_signoff,38d6b2e,signoff,24.2,0,9.0,7,0,19585,129965,whole sign-off from a clean clone (make signoff RECORD=1): SIGNOFF PASS 29 checks incl. frozen against 1.0; own checks 14 of 14; views read back; workload 18.67 mW at TT; idle ratio at SS 11.9%
023_release,e17c03c,signoff,24.2,0,9.0,7,0,19585,129965,release run from a clean clone (make signoff RELEASE=1): SIGNOFF PASS 30 checks with the record compared and the frozen check against 1.0; pending holds two 1.1 targets only
024a_cluster_span_60,734b6b7,signoff-part,22.2,0,4.1,5,,,128063,sink clusters may span 60 um: clock network 5.90 mW and workload 17.00 mW at TT; idle ratio at SS 12.4%; sign-off slack electrical and clocks pass; hold end at a macro input
024b_cluster_span_40,734b6b7,route,10.1,0,9.2,4,0,,129971,trial: flow of 734b6b7 with a span of 40 um; workload 17.39 mW at TT; idle ratio at SS 12.0%; flow figures
024c_routed_margin_10,b4874bb,signoff-part,22.2,0,5.1,5,,,128082,routed hold margin 10 ps from make hold-gap on 024a (worst gap 8.6 ps at a macro input); sign-off slack passes
025a_record_734b6b7,734b6b7,signoff,22.2,0,4.1,5,0,,128063,record run from a clean clone: SIGNOFF PASS 29 incl. frozen against 1.0; stopped in the own checks when the routed hold margin changed; record not kept
025_signoff,b4874bb,signoff,22.2,0,5.1,5,0,19306,128074,whole sign-off from a clean clone (make signoff RECORD=1): SIGNOFF PASS 29 incl. frozen against 1.0; own checks 14 of 14; views read back; workload 17.00 mW at TT; idle ratio at SS 12.4%
026_release,48025e0,signoff,22.2,0,5.1,5,0,19306,128074,release run from a clean clone (make signoff RELEASE=1): SIGNOFF PASS 30 checks with the record compared and the frozen check against 1.0; pending holds the idle ratio target only
027_four_lane_synthesis,64668db,synth,-224.0,-91512.0,,,,20974,145966,four-lane synthesis (LANES 4; 16-entry egress FIFOs): 25719 registers against about 25400; slacks by ideal clocks and fan-out wires before repair; two-lane synthesis writes the 1.1 netlist (b34a2dd17c11)
028_unguided,64668db,place,-43.3,-182.6,,,,,,four-lane placement with no unit guides: lanes scattered around the window; ideal clocks at SS before repair
028_guides_10,43c274d,place,-165.3,-13678.7,,,,,,four-lane floorplan of the plan (lanes in a row under normal-depth and B); settings broadcast to lane 3 through weak inverters; ideal clocks at SS before repair
028_guides_10_grt,43c274d,grt,-14.1,-22.8,,21,,,,same layout after the tree and global route with repair; scan_out[0] port budget
029a_first_pass,43c274d,signoff,,,,,,,,"four-lane whole sign-off stopped at 20 min: scan_out[5] driven twice in the written netlist (structure, equiv, electrical, workload on the final netlist) and shift-mode hold at SE pins -9.1 ps"
029_first_pass,7180129,signoff,19.8,0,8.7,15,0,24829,164144,four-lane whole sign-off (signoff run -j 8): SIGNOFF FAIL 27 passed; clocks (port skew 66.6 ps at one port register) and record (no dnr_tile4 row) fail; own checks 14 of 14; clock-budget fails on six SRAM leads at FF; workload 29.45 mW at TT
030_two_lane_unchanged,7180129,final,,,,,,,128074,two-lane make final THREADS=8 after the derivative's changes: synthesis b34a2dd17c11 and final DEF fe70c88ff3a0 equal release 1.1's (run 026)
031_place,7379d05,place,-157.0,-8827.9,,,,,,four-lane placement read again on run 029's and 031's databases (both -157.0 ps; run 028's -165.3 ps was the layout of 43c274d); ideal clocks at SS
031_cts,7379d05,cts,12.0,0,,,,,,"after the tree with the setup repair in steps toward the period (run 029: -151.9 ps, the repair changed no cell); port registers held near the mean"
031_grt,7379d05,grt,-6.7,-6.8,,,,,,global route and its repair (run 029: -8.3 ps)
031_closure,7379d05,signoff,19.1,0,9.4,,0,,,four-lane whole sign-off after the clock fixes: every check passes; clocks and record fail only on pending rows that the layout no longer needs; port skew 30.6 ps; SRAM leads at FF +7.1 to +17.8 ps but colour B odd -12.9 ps
032_record,977006f,signoff,18.5,0,9.2,11,0,24919,164190,four-lane record run (signoff run --record): SIGNOFF PASS dnr_tile4 28 passed; own checks 14 of 14 and clock-budget fails on the colour B odd lead (-8.0 ps at FF); views read back; two-lane final DEF still fe70c88ff3a0
033_release_dnr_tile4,ea60179,signoff,18.5,0,9.2,11,0,24919,164190,four-lane release run from a clean clone (make signoff RELEASE=1 CONFIG=dnr_tile4; 81 min): SIGNOFF PASS dnr_tile4 29 with lock and record compared; final DEF as run 032; own checks 15 of 16 (clock budget: colour B odd lead -8.0 ps at FF; pending); views read back
033_release_dnr_tile,ea60179,signoff,22.2,0,5.1,5,0,19306,128074,two-lane release run from a clean clone (make signoff RELEASE=1; 62 min): SIGNOFF PASS dnr_tile 30 with the frozen check against 1.0 and the record compared; final DEF fe70c88ff3a0 as release 1.1; own checks 14 of 14; views read back
034_eco_route,b716411,eco,15.7,0,10.1,,0,,,"two-lane ECO on release 1.1's routed database: 15 changed endpoints, 162 cone cells in, 46 dead gates out, 89 spare islands (1,250 cells); 405 nets routed again, 0 violations; the routed repair's own reading, no cell added"
034_eco_two_lanes,b716411,signoff,22.2,0,5.1,,0,19452,129440,"two-lane ECO record run from a clean clone (make signoff RECORD=1 CONFIG=dnr_tile_eco; 55 min): SIGNOFF PASS dnr_tile_eco 30; frozen against fe70c88ff3a0 (0 moved); own checks 19 of 19 and views read back after commits 98cf4ac and dc8ea45; final DEF 910528bd3565"
036_metal,26bbcf5,eco,,,,,0,,,"metal-only rehearsal on the four-lane ECO layout: revision bit 0 from its TIELO to spare_revision_0, one net rerouted, 0 violations; frozen base layers, equiv, rtl, lvs, drc and slack pass; goals failed on the configuration (fixed in 1e3299c)"
035_eco_route,98cf4ac,eco,10.8,0,10.1,,0,,,"four-lane ECO on release 2.0's routed database: 15 changed endpoints, 155 cone cells in, 43 dead gates out, 113 spare islands (1,586 cells); 417 nets routed again, 0 violations; repair added 2 slew buffers"
035_eco_four_lanes,98cf4ac,signoff,18.5,0,9.2,,0,25102,165890,"four-lane ECO record run on a clean clone (make signoff RECORD=1 CONFIG=dnr_tile4_eco; sign-off stopped by the out-of-memory killer, then run alone: 59 min): SIGNOFF PASS dnr_tile4_eco 30; equiv against the ECO reference netlist; eco-equivalence EQUIVALENT; own checks 20 of 21 (clock budget lead -8.0 ps at FF, pending); views read back; final DEF 341823960e7b"
037_ingress_mend,c35d0e9,rtl,,,,,,,,"ingress mend in the ECO's patches: the port decides where a tile starts and ends; ingress_start fails on the released RTL and passes on the mended one at both lane counts; tile period 42,497 and 22,361 cycles (make interface-timing)"
038_eco_route,6633788,eco,15.8,0,10.1,,0,,,"two-lane ECO with the ingress mend: 67 changed endpoints (ring node, ingress, sequencer), 252 cone cells in, 91 dead gates out, 89 spare islands (1,250 cells); 0 route violations; the routed repair sized 3 cells and added 3 buffers for slew and capacitance, then 2 slew buffers"
038_eco_two_lanes_mended,6633788,signoff,22.3,0,5.1,,0,19457,,"two-lane ECO record run with the ingress mend from a clean clone (make signoff RECORD=1 CONFIG=dnr_tile_eco; sign-off 86 min): SIGNOFF PASS dnr_tile_eco 30; frozen against fe70c88ff3a0 (1,414 added, 91 removed, 0 moved, 777 nets); own checks 19 of 19; views read back; eco-equivalence EQUIVALENT; final DEF 9ae3e4a1e1bd"
039_eco_route,b89023f,eco,11.3,0,10.1,,0,,,"four-lane ECO with the ingress mend: 67 changed endpoints (ring node, ingress, sequencer), 243 cone cells in, 97 dead gates out, 113 spare islands (1,586 cells); 0 route violations; the routed repair sized 3 cells and added 10 buffers for slew and capacitance, then 1 resize and 2 slew buffers, and 2 port buffers in front of ECO gates on input ports"
039_eco_four_lanes_mended,b89023f,signoff,19.0,0,9.1,,0,25107,,"four-lane ECO record run with the ingress mend from a clean clone (make signoff RECORD=1 CONFIG=dnr_tile4_eco; sign-off 78 min): SIGNOFF PASS dnr_tile4_eco 30; frozen against ad1fe4805a2a (1,726 added, 97 removed, 0 moved, 980 nets); own checks 20 of 21 (clock budget lead -8.2 ps at FF, pending); views read back; eco-equivalence EQUIVALENT; final DEF b13809cbab63"
040_metal_rehearsal_mended,b89023f,signoff,19.0,0,9.1,,0,,,"metal-only rehearsal on the mended four-lane ECO layout (make eco CONFIG=dnr_tile4_metal): revision bit 0 to its TIEHI, 1 net rerouted, 0 route violations; frozen, equiv, rtl, lvs, drc, slack, bench, size, placement and goals pass in two selections (PARTIAL); DRC draws with seeds 1-4 on it and on the two-lane ECO, all clean: islands 71 of 113 and 56 of 89, ECO cells 228 of 257 and 253 of 257 in drawn windows (make drc-coverage, commit 480092b)"
041_release_two_lanes,3eda259,signoff,22.3,0,5.1,,0,19457,129490,"release run of 1.2 from a clean clone (make signoff RELEASE=1 CONFIG=dnr_tile_eco; 110 min, sign-off 75 min): SIGNOFF PASS dnr_tile_eco 31 with the lock and record compared; final DEFs fe70c88ff3a0 (1.1) and 9ae3e4a1e1bd (as run 038); own checks 19 of 19; views read back; revision ties pass; eco-equivalence EQUIVALENT; status 0"
041_release_four_lanes,3eda259,signoff,19.0,0,9.1,,0,25107,165936,"release run of 2.1 from a clean clone (make signoff RELEASE=1 CONFIG=dnr_tile4_eco; 142 min, sign-off 92 min): SIGNOFF PASS dnr_tile4_eco 31 with the lock and record compared; final DEFs ad1fe4805a2a (2.0) and b13809cbab63 (as run 039); own checks 20 of 21 (clock budget lead -8.2 ps at FF, pending); views read back; revision ties pass; eco-equivalence EQUIVALENT; status 2"
042_drc_draws,8643fad,drc,,,,,0,,,"further DRC draws of the released ECO layouts (signoff run --only drc, own draw and seeds 1-11 each, final DEFs b13809cbab63 and 9ae3e4a1e1bd rebuilt at eight threads): 24 draws, all clean; make drc-coverage: four lanes 486 of 800 windows, islands 87 of 113, ECO cells 229 of 257 (seed 7 left out: its window 158 not placed by the script); two lanes 451 of 722 windows, islands 71 of 89, ECO cells 257 of 257"
