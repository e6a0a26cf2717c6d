run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tile_trial_lanes2,tile,synthesis,,,,,,4379,31435
tile_trial_lanes1,tile,synthesis,,,,,,3464,24316
tile_place_1,tile,detailed placement,24.1,0.0,11.1,0.099,,4701,31094
tile_place_2,tile,detailed placement,6.9,0.0,12.4,0.099,,4699,31188
top_place_1,top,global route,,,,7400,,3530,21526
top_place_2,top,global route,0.2,0.0,1.5,7556,,3531,21506
tile_cts_1,tile,clock tree,0.3,0.0,10.0,,,,
tile_cts_2,tile,clock tree,0.2,0.0,-30.7,,,,
tile_cts_3,tile,clock tree,0.1,0.0,4.5,,,,
tile_grt_1,tile,global route,-50.2,-16102.7,-0.2,0,,4868,
tile_grt_2,tile,global route,-4.6,-27.7,5.1,0,,4874,
top_place_3,top,global route,-70.9,-2803.8,1.3,0,,3610,23722
top_cts_1,top,clock tree (stopped in hold repair),-870.1,,-264.0,,,,
top_grt_repair_1,top,global route,9.1,0.0,1.3,0,,3617,23753
tile_route_1,tile,detailed route,-17.1,-17.1,2.5,0,0,4874,32468
tile_route_2,tile,detailed route,-1.6,-1.6,-2.9,0,0,,
tile_eco_1,tile,eco (vt swap),15.5,0.0,-2.9,0,0,,
tile_signoff_1,tile,sign-off,24.4,0.0,5.6,,,,31525
top_cts_2,top,clock tree (tree builder; stopped in hold repair),-126.7,,-27.1,,,,
top_cts_3,top,clock tree (own tile trunk),-102.6,,10.0,,,,
top_cts_4,top,clock tree (output register by enable),-137.5,,10.0,,,,
top_cts_5,top,clock tree (output stage by the east pins),-22.0,,-8.2,,,,
top_cts_6,top,clock tree (tile columns on the track grid),-13.2,,9.9,,,,
top_route_1,top,detailed route and final report (base),-25.1,-1087.7,-1.8,0,0,4566,32539
top_eco_1,top,routed ECO and grid via stage (handoff),-9.1,-166.3,-9.5,0,0,4700,33293
top_grt_6,top,global route (pins over tiles and north strip at 10%),-52.1,,,0,,,
top_grt_probe_2,top,global route probe (and M3 and M5 closed in the north channels),,,,356,,,
top_grt_probe_3,top,global route probe (closure 3 um into the tiles and strip at 30%),,,,761,,,
top_grt_probe_4,top,global route probe (closure 3 um into the tiles alone),,,,2,,,
top_cts_7,top,clock tree (output register leaves balanced),2.8,,-25.1,,,,
top_grt_7,top,global route,-14.6,,-25.1,0,,,
top_route_2,top,detailed route and final report (base),-16.7,-1651.8,,0,0,,
top_eco_2,top,routed ECO (eco variant; sign-off at f0a0634),-19.3,-57.0,-14.2,0,0,4830,33626
top_eco_3,top,routed ECO third attempt (eco variant; sign-off at 9f6b6c3),-19.6,-211.1,7.2,0,0,4840,33719
top_eco_fix_1,top,second routed repair with a new global route of the whole top (dropped; flow session),-14.1,,-11.1,,,,
top_eco_fix,top,second routed repair (eco_fix variant; flow of d31e2ce; flow session at SS/TT/FF),-14.1,-544.3,4.9,,0,,
top_eco_swap,top,threshold-voltage swaps (eco_swap variant; sign-off build/signoff_runs/top4),-13.5,-345.8,4.9,0,0,4840,33708
top_eco_fix_5a,top,second repair with clock leaf delays and strip nets routed again (first build of the fifth attempt; flow of 9b3fdcc; flow session at SS/TT/FF),-14.6,,3.7,,0,,
top_eco_swap_5a,top,swaps on the first build (swap stage of d31e2ce; sign-off build/signoff_runs/top5: clocks failed with 17 port registers over the window),-7.1,-32.4,2.1,0,0,4841,
top_eco_fix_5,top,second repair without delays on leaves that feed further clock buffers (second build of the fifth attempt; flow of d015e29; flow session at SS/TT/FF),-13.2,,5.0,,0,,
top_eco_swap_5,top,swaps on the second build (fifth attempt's hand-off; flow of d015e29; sign-off build/signoff_runs/top6),-3.0,-3.7,5.0,0,0,4840,33717
top_eco_trim_trial,top,last repair first trial (decisions without scan-input buffers; partial reroute stopped on DRT-1231 in the third iteration; full reroute; session of the top alone),-3.56,,6.7,,0,,
top_eco_trim,top,last repair as built (flow of 4a8fab2; 16 register clock delays and 74 input hold delays; session of the top alone at SS/TT/FF),-0.99,-2.44,7.0,,0,,
top_eco_trim2_stopped,top,second pass of the last repair with an 8 ps margin (flow of 4a8fab2; stopped in detailed routing; dropped),,,,,,,
top_eco_slew,top,slew swaps on the last repair (first sign-off of the sixth attempt; flow of 0f68dff; sign-off build/signoff_runs/top7),-2.07,-9.97,7.0,0,0,4847,33808
top_eco_vt,top,threshold-voltage swaps for slew and setup after the last repair (sixth attempt's hand-off; flow of fddd99a; sign-off build/signoff_runs/top8),-1.80,-4.47,7.0,0,0,4847,33808
top_eco_skew_r10_stopped,top,clock sink moves first run at a 10 um radius (35 moves; tex_data[299] unfitted; stopped before routing),,,,,,,
top_eco_skew_partial_stopped,top,clock sink moves with only the moved leaves routed again (41 moves; 1093 then 811 and 802 router violations with 274 M1 and 528 M2 spacing held; stopped in the fourth iteration),,,,,,,
top_eco_skew_partial_nofill_stopped,top,the same with the fillers out first (1093 router violations in the first iteration; stopped),,,,,,,
top_eco_skew,top,clock sink moves as built (flow of the seventh attempt; 91 moves at an 8 ps margin; full reroute; session of the top alone at SS/TT/FF; hold -10.06 ps at FF; not taken to sign-off; off the hand-off),-2.88,-4.45,-10.06,,0,,
top_eco_ndr_stopped,top,wide wires on 21 nets (double width and spacing on M2 to M7; widths outside the kit's width tables; 16413 then 3729 and 2879 router violations; stopped; script not kept),,,,,,,
top_grt_promotion_probe,top,global route probe (M2 and M3 closed over the 21 nets' pins; nets routed again in an incremental global route; net9863 kept 47 of 57 units of M3 guide),,,,,,,
top8_drc_seed2,top,sign-off DRC alone on another draw of 202 windows (--seed 2; eco_vt variant; 0 violations),,,,,0,,
top8_drc_seed3,top,sign-off DRC alone on another draw of 202 windows (--seed 3; eco_vt variant; 0 violations),,,,,0,,
top8_drc_seed4,top,sign-off DRC alone on another draw of 202 windows (--seed 4; eco_vt variant; 0 violations),,,,,0,,
top_eco_clock_vt_first_stopped,top,leaf clock buffers LVT to RVT first run (a slew unit error undid every swap; stopped at once),,,,,,,
top_eco_clock_vt,top,leaf clock buffers LVT to RVT as built (eighth attempt; 12 swaps; flow's final report of the eco_clock_vt variant; hold from the stage's session; tex_data[170] left at +0.24 ps; not taken to sign-off; off the hand-off),0.24,0.00,4.54,,,,
top_eco_branch_scan_stopped,top,branch skew first run (get_fanout from every input put all 5081 registers on port paths through scan_en; stopped at its start),,,,,,,
top_eco_branch_reset_stopped,top,branch skew second run (port registers from every non-scan input: 2973 through the resets' test bypass; stopped at its start),,,,,,,
top_eco_branch_root_stopped,top,branch skew third run (buffers in front of every register allowed; clkbuf_0_clk kept; the second round would have taken clkbuf_register_delay_0 for 0.58 ps; stopped),,,,,,,
top_eco_branch,top,branch skew as built (eighth attempt's hand-off; flow of 7aa4567; clkbuf_0_clk to SLVT; the stage's figures with port paths moved by the mean's change; window 43.54 ps),4.55,,7.01,,,,33808
top9,top,whole sign-off of the eco_branch variant (signoff run signoff/cancale_tex.toml -j 10 --record; SIGNOFF PASS with 29 checks; window 43.5 ps at SS; IR 1.89%; 159.9 mW),3.55,0.00,7.01,0,0,4847,33808
top_flat_timing_eco_branch,top,project's flat timing of both levels on the eco_branch variant (make own-flat-timing; func setup +7.49 ps at SS; hold +8.92 ps at SS and +0.71 ps at FF; shift met),7.49,0.00,0.71,,,,
top9_drc_seed2,top,sign-off DRC alone on another draw of 202 windows (--seed 2; eco_branch variant; 0 violations),,,,,0,,
release_1_1_tile,tile,release bars at ac06d76 (signoff run signoff/cancale_tile.toml --release -j 6; SIGNOFF PASS with 29 checks),,,,,0,,
release_1_1_top,top,release bars at ac06d76 on the eco_branch variant (signoff run signoff/cancale_tex.toml --release -j 7; SIGNOFF PASS with 30 checks),3.55,0.00,7.01,0,0,4847,33808
tile_repaired_route,tile,detailed route and final report (repaired RTL; base),-2.5,-2.5,,0,0,,
tile_repaired_eco,tile,eco (vt swap; 11 cells),7.1,0.0,,0,0,,
tile_repaired_signoff,tile,sign-off (repaired RTL; build/signoff_runs/tile),10.7,0.0,3.4,,0,4613,33049
top_repaired_cts_1,top,clock tree (repaired RTL; stopped in hold repair at the buffer limit; test_mode to apb_pready unbounded),-672.7,,,,,,
top_repaired_cts_2,top,clock tree (test_mode to apb_pready bounded; pop gate outside the output stage),-187.9,,-22.5,,,,
top_repaired_grt_3,top,global route (pop logic in the output stage by gate depth),-26.4,,1.9,0,,,
top_repaired_grt_4,top,global route (tex_ready capture registers on the late clock; after the incremental route -37.5 ps in a session of its own),-21.2,,5.9,0,,,
top_repaired_cts_5_trial,top,clock tree with tex_ready enable trees by place (trial; stopped in hold repair at the buffer limit; script not kept),-19.4,,,,,,
top_repaired_route,top,detailed route and final report (fourth build; base; 62.7 minutes on 12 threads),-35.87,-3044.56,,0,0,,
tile_rebuild_eco,tile,rebuilt from an empty build folder at ba383e9 (make tile-views NUM_CORES=12; 47 minutes; final report -2.46 ps; 11 cells to SLVT; figures equal to the first build's),7.1,0.0,,0,0,,
tile_rebuild_signoff,tile,sign-off of the rebuilt tile (signoff run signoff/cancale_tile.toml -j 3 --record; build/signoff_runs/tile; SIGNOFF PASS with 28 checks; runs/signoff.csv unchanged),10.7,0.0,3.4,,0,4613,33049
top_rebuild_route,top,rebuilt from the rebuilt tile's views at ba383e9 (make top-views; detailed route and final report of the base; 1 hour 51 minutes from synthesis; figures equal to the fourth build's),-35.87,-3044.56,,0,0,,
top_rebuild_base_checks,top,sign-off command's checks on the routed base (scratch configuration on the base variant; 17 checks; 15 pass; slack and electrical fail; build/signoff_runs/tex_base),-33.35,,-11.0,,,4864,
top_rebuild_eco,top,first routed repair of the rebuilt top (make top-eco; 90 minutes; 481 output flops to SLVT; 9 of 35 leaves delayed; 199 cells added; full detailed route in 72 minutes; figures equal to the first machine's),-20.73,-219.99,,,0,,
top_rebuild_eco_fix,top,second routed repair of the rebuilt top (make top-eco-fix; 70 minutes; 7 buffers sized up; 2 wire buffers; 2 clock leaf delay buffers; 39 channel nets routed again; full detailed route in 59 minutes),-7.17,-29.73,,,0,,
top_rebuild_eco_swap,top,threshold-voltage swaps on the rebuilt top (make top-eco-swap; 7 minutes; 16 cells to SLVT; no wire changed; worst tex_ready to tex_data[451] on a leaf that took no delay),-7.17,-28.21,0.9,,0,,
top_rebuild_eco_trim,top,last routed repair of the rebuilt top (make top-eco-trim; 57 minutes; 17 register clock delays; 31 input hold delays; place9341 to LVT for input hold; full detailed route in 44 minutes; worst tex_ready to tex_data[151] through place9341),-7.97,-67.41,,,0,,
top_rebuild_eco_vt_stopped,top,threshold-voltage swaps on the rebuilt top (make top-eco-vt; stopped on the stage's guard FLW-0858: setup at slow from -8.0 to -8.1 ps; no database written),,,,,,,
top_rebuild_eco_split_partial_stopped,top,load split first run routing only the three changed nets (make top-eco-split; net9340 split; stopped by hand in the router's first iteration after DRT-1231 on u_commit_core.commit_ack_toggle SE with 303 violations),,,,,,,
top_rebuild_eco_split,top,load split on the rebuilt top (make top-eco-split; 46 minutes; net9340 split with one BUFx12f copy for its 30 far loads and place9341 to BUFx6f; full detailed route in 38.8 minutes; final report with the port budgets measured on the eco_trim extraction),-0.28,-0.35,3.64,,0,,
eco_vt_trial_eco_trim,top,threshold-voltage swaps with the driver check on the eco_trim database (scratch variant; 17 cells to SLVT; ended at -8.0 ps at SS as the stage reads it; the two loads of net9340 refused),-8.0,,,,,,
top_rebuild_eco_vt,top,threshold-voltage swaps after the load split (make top-eco-vt; 22 cells to SLVT; constraints read on the variant's extraction; worst tex_ready to tex_data[38] through place9404 and clone13837),-2.03,-8.83,3.64,,0,,
top_rebuild_eco_branch_w44_stopped,top,branch skew on the eco_vt variant with a 44 ps window (port registers 44.06 ps from the mean at its start; stopped by hand once the second split was chosen),,,,,,,
top_rebuild_eco_split_m12_stopped,top,load split run again from eco_trim with a 12 ps setup margin and a 15 ps wire limit (same split of net9340 and no fit for net9403; stopped before its reroute since it would have repeated the first run's layout),,,,,,,
top_rebuild_eco_split2,top,second load split on the eco_vt variant (make top-eco-split2; 46 minutes; place9404 from BUFx24 to BUFx12f; full detailed route in 39.5 minutes; worst tex_ready to tex_data[261]),-1.77,-4.45,3.58,,0,,
top_rebuild_eco_vt2,top,threshold-voltage swaps after the second split (make top-eco-vt2; no LVT cell on the 14 endpoints within 3 ps; no change),-1.77,-4.45,3.58,,0,,
top_rebuild_eco_branch_w44_2_stopped,top,branch skew on the eco_vt2 variant with a 44 ps window (window 44.04 ps at its start; the one fitting buffer gained 0.32 ps; stopped by hand),,,,,,,
top_rebuild_eco_branch,top,branch skew on the eco_vt2 variant with a 46 ps window (make top-eco-branch; clkbuf_1_0_0_clk and clkbuf_leaf_15_clk to SLVT; the stage's figures with port paths moved by the mean's change; window 45.55 ps),1.78,,3.93,,0,,
top_rebuild_signoff,top,whole sign-off of the rebuilt top's eco_branch variant (signoff run signoff/cancale_tex.toml -j 12 --record; SIGNOFF PASS with 29 checks; window 45.6 ps at SS; IR 1.93%; 160.9 mW; logs build/signoff_runs/top),0.51,0.00,3.93,,0,4897.82,34295
top_rebuild_flat_timing,top,project's flat timing of both levels on the rebuilt top's eco_branch variant (make own-flat-timing; FAIL: func hold -4.45 ps at FF from l1_ret_data[459]; func setup +7.28 ps and hold +0.61 ps at SS; shift met),7.28,0.00,-4.45,,,,
top_rebuild_eco_hold_vt,top,input hold swaps on the eco_branch variant (make top-eco-hold-vt; 68 LVT cells to RVT and 33 SLVT cells to LVT on input hold paths below slow:20 typical:15 fast:15; 2 of 79 endpoints stay at 14.3 ps at FF; the stage's figures; no wire change),2.83,,3.93,,,,
top_rebuild_hold_vt_signoff,top,whole sign-off of the rebuilt top's eco_hold_vt variant (signoff run signoff/cancale_tex.toml -j 10 --record; SIGNOFF PASS with 29 checks; hold +19.7 ps at SS; window 45.6 ps at SS; IR 1.93%; 160.9 mW; logs build/signoff_runs/top),0.51,0.00,3.93,,0,4897.8,34295
top_rebuild_hold_vt_flat_timing,top,project's flat timing of both levels on the rebuilt top's eco_hold_vt variant (make own-flat-timing; PASS: func hold +1.48 ps at FF from tex_ready to beat[426] and +3.26 ps at SS; func setup +7.28 ps at SS; shift met),7.28,0.00,1.48,,,,
top_rebuild_hold_vt_drc_seed2,top,second DRC draw on the rebuilt top's eco_hold_vt GDS (signoff run signoff/cancale_tex.toml --only drc --seed 2 -j 8; 202 of 1008 windows; overlap with the first draw not counted; logs build/signoff_runs/top_drc_seed2),,,,,0,,
release_1_2_tile,tile,release bars at 59af252 (signoff run signoff/cancale_tile.toml --release -j 5; SIGNOFF PASS with 29 checks; logs build/signoff_runs/release_1_2_tile),10.73,,3.42,,0,4613.4,33049
release_1_2_top,top,release bars at 59af252 on the eco_hold_vt variant (signoff run signoff/cancale_tex.toml --release -j 9; SIGNOFF PASS with 30 checks; logs build/signoff_runs/release_1_2_top),0.51,0.00,3.93,,0,4897.8,34295
