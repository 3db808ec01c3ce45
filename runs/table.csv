run,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
depth4_synthesis,synthesis,3,,,not routed,not routed,5079
depth4_global_placement,global placement,-30.7,-48.6,26.8,not routed,not routed,5982
depth4_detailed_placement,detailed placement,43.9,0,26.8,not routed,not routed,5996
depth6_synthesis,synthesis,3,,,not routed,not routed,5767
depth6_global_placement,global placement,-58.5,-171.8,8.6,not routed,not routed,6744
depth6_detailed_placement,detailed placement,42.7,0,10.5,not routed,not routed,6766
depth6_arms_synthesis,synthesis,1,,,not routed,not routed,6316
depth6_arms_global_placement,global placement,-60.6,-381.3,16.3,not routed,not routed,7426
depth6_arms_detailed_placement,detailed placement,45.5,0,16.2,not routed,not routed,7411
depth5_arms_synthesis,synthesis,0,,,not routed,not routed,5925
depth5_arms_global_placement,global placement,-88.1,-1513.9,13.6,not routed,not routed,6942
depth5_arms_margin0_detailed_placement,detailed placement,57.2,0,13.6,not routed,not routed,6937
depth5_arms_margin0_routing_trial,detailed routing without a clock tree (timing at global routing),-67.9,-518.9,,0,0,6937
depth5_arms_margin40_detailed_placement,detailed placement,73.0,0,13.6,not routed,not routed,6961
depth5_arms_margin40_global_route_trial,global routing without a clock tree,-50.1,-281.6,,0,not routed,6961
depth5_arms_margin80_detailed_placement,detailed placement,78.7,0,13.6,not routed,not routed,6985
depth5_arms_margin80_global_route_trial,global routing without a clock tree,-40.2,-77.4,,0,not routed,6985
depth5_cts,clock tree and repair (both corners),9.6,0,10.0,not routed,not routed,7458
depth5_global_route,global routing before repair (slow setup; fast hold),-72.4,-476.3,-17.1,0,not routed,7458
depth5_global_route_repaired,global routing after repair (slow setup; fast hold),18.9,0,9.9,0,not routed,7765
depth5_routed,detailed routing with extracted parasitics (slow setup; fast hold),36.7,0,9.6,0,0,7765
paths3_synthesis,synthesis,5,,,not routed,not routed,
paths3_detailed_placement,detailed placement,94.4,0,21.5,not routed,not routed,6598
paths3_cts,clock tree and repair (both corners),8.0,0,10.0,not routed,not routed,7052
paths3_global_route,global routing before repair (slow setup; fast hold),-83.4,-444.2,-3.5,0,not routed,7052
paths3_routed,detailed routing with extracted parasitics (slow setup; fast hold),43.1,0,8.1,0,0,7238
depth4_after_path_fixes_detailed_placement,detailed placement,97.2,0,14.5,not routed,not routed,6719
grid2_synthesis,synthesis,11,,,not routed,not routed,
grid2_global_placement,global placement,-125.4,-1095.3,14.1,not routed,not routed,6700
grid2_detailed_placement,detailed placement,92.6,0,14.1,not routed,not routed,6726
grid2_cts,clock tree and repair (slow setup; fast hold),6.8,0,10.0,not routed,not routed,7208
grid2_global_route,global routing before repair (slow setup; fast hold),-60.9,-84.5,-10.7,0,not routed,7208
grid2_global_route_repaired,global routing after repair (slow setup; fast hold),16.7,0,9.7,0,not routed,7554
grid2_routed,detailed routing with extracted parasitics (slow setup; fast hold),26.6,0,10.0,0,0,7554
macroroot_cts,clock tree and repair (slow setup; fast hold),5.0,0,9.7,not routed,not routed,7273
macroroot_routed,detailed routing with extracted parasitics (slow setup; fast hold),23.0,0,2.2,0,0,7692
root_branch_signoff,whole sign-off from a fresh clone (make signoff),24.0,0,1.7,0,0,7692
eco_no_room,routed ECO with the fillers left in place: no buffer fitted (slow setup; fast hold),23.0,0,2.1,0,0,7692
eco_margin12_scan_free,routed ECO aiming 12 ps with scan left free (slow setup; fast hold),22.8,0,14.5,0,0,7938
eco_margin8_scan_free,routed ECO aiming 8 ps with scan left free (slow setup; fast hold),22.9,0,12.5,0,0,7862
eco_padded,routed ECO with every end padded (slow setup; fast hold),-6.9,-6.9,12.5,0,0,7884
eco_routed,routed ECO on ends that miss 8 ps (slow setup; fast hold),23.0,0,8.1,0,0,7697
eco_signoff,whole sign-off of the ECO layout (make signoff),22.1,0,7.9,0,0,7697
modes_setup_in_shift,clock tree stage with setup also repaired under shift.sdc (slow setup; fast hold),-486.2,-1132918.4,10.0,not routed,not routed,
modes_leaf_chains_padded,routed with hold by mode and chains by leaf (slow setup; fast hold),7.3,0,6.3,0,0,7256
modes_missed_only,routed ECO with hold repaired only where missed (slow setup; fast hold),23.3,0,8.2,0,0,7063
corridor_pins_moved,routed ECO with the monitor corridor's M5 obstruction (slow setup; fast hold),4.8,0,8.0,0,0,7084
hold_keeps_setup,routed ECO with 20 ps of setup kept by hold repair (slow setup; fast hold),30.0,0,8.1,0,0,7170
macro_tree_large_buffers,routed ECO with the macro tree of BUFx12 to BUFx24 (slow setup; fast hold),28.6,0,8.1,0,0,7124
closure_scan_slew_fail,whole sign-off of the corridor layout: 15 SE pins over slew at SS (slow setup; fast hold),29.2,0,6.5,0,0,7171
closure_port_buffer_fail,sign-off with the corridor's placement blockage: reg_rst_n without a buffer (slow setup; fast hold),38.2,0,7.4,0,0,7161
closure_eco8_signoff,sign-off with the ECO aiming at 8 ps: passed (slow setup; fast hold),42.5,0,6.3,0,0,7132
closure_signoff,whole sign-off of the final layout with the ECO aiming at 10 ps (slow setup; fast hold),40.6,0,7.0,0,0,7135
release_1_0,release run from a clean checkout of 4885ee3 (make release; slow setup; fast hold),40.6,0,7.0,0,0,7135
macro_root_repair_clock_nets,clock tree stage with repair_clock_nets on the macro tree: offsets 50.6 to 92.7 ps at FF; stopped,,,,not routed,not routed,
reset_release_budget,sign-off slack check of the final layout with the core reset released 120 ps after the falling edge (slow setup and recovery; fast hold),22.2,0,7.0,not run,not run,
spares_on_clock,routed ECO with 546 spare cells and the spare flops on core_clk (routed ECO's log; slow setup; fast hold),10.4,0,10.1,not measured,not measured,7254
spares_tied,routed ECO with 546 spare cells and the spare flops' clock pins tied (routed ECO's log; slow setup; fast hold),36.7,0,10.1,0,0,7230
trunk_h8b,routed ECO with the macro clock trunk alone (Release 1.0 constraints; slow setup; fast hold; clock net slew 107.3 ps at TT),36.0,0,10.1,not checked,not run,
trunk_dist60_r11,routed ECO with the trunk and buffers at most 60 um apart in both trees (slow setup; fast hold; macro offset 46.2 ps at FF under the floor),23.5,0,10.2,not checked,not run,
trunk_dist80_r12,routed ECO with the trunk and 80 um in the register tree (slow setup; fast hold; macro offset 50.0 ps at FF),35.6,0,10.1,not checked,not run,
trunk_shift2_r13,as r12 with the macro offset's routing allowance at 2 ps (slow setup; fast hold; clock net slew 61.3 ps at TT),25.2,0,10.0,not checked,not run,
spares_trunk_r14,as r13 with the spares merged (slow setup; fast hold; clock net slew 60.6 ps at TT),30.6,0,10.1,not checked,not run,
spares_reach_r15,as r14 at 70 um with the reset budget of 220 ps (slow setup; fast hold; spare check failed at 35.6 um),18.4,0,10.1,not checked,not run,
release_1_1_record,whole sign-off with --record of the Release 1.1 layout at 5a4fd9a (slow setup; fast hold),29.2,0,8.7,0,0,7407
metal_eco_rehearsal,metal-only ECO of the spare-bearing layout on a trial change of one register (sign-off slack; slow setup; fast hold; two spares and 7 nets rerouted),34.5,0,6.2,not measured,0,7230
metal_eco_flop_trial,metal-only ECO of the Release 1.1 layout on a trial change that adds a register on a spare flop (sign-off slack; slow setup; fast hold; four spares and 12 nets rerouted),29.5,0,8.2,not measured,not run,7407
metal_eco_r11_drc_seeds_2_1,sign-off DRC of the metal-only ECO rehearsal on the Release 1.1 layout on seeds 2 and 1 (every window of the 7 rerouted nets checked; 211 of 722 windows),not measured,not measured,not measured,not measured,0,
release_1_2_record,whole sign-off with --record of the Release 1.2 metal-only ECO layout at 1a307dd (slow setup; fast hold; two spares and 6 nets rerouted; masks M1 V1 M2 V2 M3),29.2,0,8.5,not measured,0,7407
release_1_2_drc_seeds_12_8,sign-off DRC of the Release 1.2 ECO layout on seeds 12 and 8 (every window of the 6 rerouted nets checked; 247 of 722 windows with the default draw),not measured,not measured,not measured,not measured,0,
metal_eco_flop_trial_held,the flop trial again with held routing on M2-M3 and on M2-M5 (record failed: 82 and 21 neighbouring nets moved),not measured,not measured,not measured,not measured,not run,7407
release_1_3_trials,39 full flows of the Release 1.3 settings (run record Release 1.3; layout timer; q1 has the release settings),28.6 (q1),0,9.5 (q1; FF),not measured,not run,7219
release_1_3_release_5500b64,make release of the Release 1.3 base layout at 5500b64 (sign-off failed only its record check against Release 1.2's figures; hand-off not reached),28.0,0,6.9,not measured,0 (default draw),7219
release_1_3_record,sign-off with --record on the layout of the first release run (16 checks passed; figures renewed),28.0,0,6.9,not measured,not run,7219
release_1_3_hold_margin_13,the release settings with the ECO hold margin at 13 ps (sign-off slack only: setup 15.5 ps; 50142 functional cells),15.5,0,9.4,not measured,not run,
metal_eco_flop_trial_1_3,the flop trial on the Release 1.3 layout (record passed: 11 nets rerouted and no other; masks M1 to M6 changed; frozen check failed; sign-off slack passed),26.6,0,6.1,not measured,not run,
release_1_3_release_b7dcf17,make release of Release 1.3 at b7dcf17 (SIGNOFF PASS with 29 checks; hand-off check and abstract comparison passed; 39 minutes),28.0,0,6.9,not measured,0 (default draw),7219
release_1_3_reset_free,the release settings with the reset synchronizer placed freely (recovery 61.8 ps at SS against 107.9 ps with the region; layout timer),not measured,not measured,not measured,not measured,not run,
release_1_3_drc_screen,61 seeds of sign-off's DRC stopped at their deck on the Release 1.3 GDS (663 windows drawn together; 59 by none),not measured,not measured,not measured,not measured,not run,
release_1_3_drc_draws,sign-off's DRC on 19 seeds of the plan besides the default draw (546 of 722 windows; each draw passed),not measured,not measured,not measured,not measured,0,
release_1_2_views_rebuilt,the Release 1.2 hand-off rebuilt from a clean worktree of 41431c9 for the timing model comparison (pin table equal to the committed copy),not measured,not measured,not measured,not measured,not run,
release_1_4_b13,"routed; Release 1.3 RTL and flow at 800 ps (layout timer, SS)",-3.3,-4.7,not measured,not measured,not run,
release_1_4_a1,"final and sign-off at both grades (electrical failed on slew); merge slot gates",14.3,0,6.8,not measured,0,
release_1_4_a2,"routed; gate groups joined onto one leaf after the tree (layout timer)",-59.4,-502.5,-0.4,not measured,not run,
release_1_4_a2b,"clock tree; learn intake gates (layout timer at the tree stage)",-41.9,-3502.8,not measured,not measured,not run,
release_1_4_a4,"final and sign-off at both grades (record and clock net slew failed); stream output selects",11.8,0,9.7,not measured,0,7351.2
release_1_4_a5,"final and sign-off to timing; a4 with gate groups drawn together",8.9,0,8.4,not measured,not run,
release_1_4_a6,"routed ECO; slot 1 closed while its word leaves, clock drivers sized in steps (layout timer)",-7.1,-7.1,12.0,not measured,not run,
release_1_4_a7,"routed ECO; a6 with gate groups drawn together (layout timer)",8.1,0,11.9,not measured,not run,
release_1_4_a8,"routed ECO; count and ready selected by the push last (layout timer)",8.7,0,12.1,not measured,not run,
release_1_4_a9,"routed ECO; a8 with gate groups drawn together (layout timer)",8.9,0,11.9,not measured,not run,
release_1_4_a10,"final and sign-off at both grades with --record; a8 with ECO hold margin 11 ps",10.5,0,8.7,not measured,not run,7281.16
release_1_4_a11,"routed ECO; a8 without delay cells in the ECO (layout timer)",8.7,0,12.1,not measured,not run,
release_1_4_a12,"routed ECO; a8 with ECO hold margin 11.5 ps (layout timer)",8.6,0,11.6,not measured,not run,
release_1_4_f6568ec,"release run: SIGNOFF PASS at 800 and 840 ps, hand-off check and comparison passed",10.5,0,8.7,not measured,0,7281.16
release_1_4_drc_screen,61 seeds of sign-off's DRC stopped at their deck on the Release 1.4 GDS (659 windows drawn together; 63 by none),not measured,not measured,not measured,not measured,not run,
release_1_4_drc_draws,sign-off's DRC on the default draw and 21 seeds of the plan on the Release 1.4 GDS (551 of 722 windows; each draw passed),not measured,not measured,not measured,not measured,0,
release_1_5_t23,"metal-only ECO of the Release 1.4 layout, 37 spares, 81 nets; layout timer at 800 ps (sign-off: setup +9.7 ps)",-2.9,-2.9,9.9,not measured,0,7281.16
release_1_5_f86dd75,"release run: SIGNOFF PASS at 800 and 840 ps, hand-off check and comparison passed; layout and figures those of t23",9.7,0,8.7,not measured,0,7281.16
release_1_5_t24,"t23 with register outputs read at their layout buffer before the spare choice; layout timer, not signed off",-16.0,-16.0,9.9,not measured,0,
release_1_5_t25,"t23 with register outputs read at their layout buffer after the spare choice; layout timer, not signed off",-5.5,-5.5,9.9,not measured,0,
release_1_5_9ce121f,"release run: SIGNOFF PASS at 800 and 840 ps, 30 checks each, hand-off check and comparison passed; slow model core_clk period 802.9 ps",9.7,0,8.7,not measured,0,7281.16
release_1_5_drc_screen,91 seeds of sign-off's DRC stopped at their deck on the Release 1.5 ECO GDS,not measured,not measured,not measured,not measured,not run,
release_1_5_drc_draws,"sign-off DRC on the release run's default draws and 14 seeds on the Release 1.5 ECO GDS (460 of 722 windows, all 107 that the changed nets cross; each draw passed)",not measured,not measured,not measured,not measured,0,
release_1_6_t35,"rules of drive with the register rewriting from _20238_ and _20234_; layout timer, not signed off",-45.8,-76.8,9.9,not measured,0,
release_1_6_e5,"reads by spare reach, the Release 1.5 buffering instead of the rules; layout timer, not signed off",-289.6,-1435.7,9.9,not measured,0,
release_1_6_e18,"rules of drive, reads where the read net runs nearest a spare, the flags on Release 1.5's spare flops; layout timer (sign-off: +9.95 ps setup, 8.8 ps hold, changed paths +32.5 to +72.8 ps)",3.7,0,10.1,not measured,0,7281.16
release_1_6_e23,"e18 with a weak layout driver read after a stronger one of its function; layout timer, not signed off",-4.6,-4.6,9.9,not measured,0,
release_1_6_e26,"e18 with the decode's OR2 on spare_learn_4; layout timer, not signed off",-55.7,-101.8,10.0,not measured,0,
release_1_6_723d77d,"release run: SIGNOFF FAIL at 800 ps (faults: no space left on the disk; record: two new bench figures not recorded) and at 840 ps (record); every other check passed",9.95,0,8.8,not measured,0,7281.16
release_1_6_drc_screen,12 seeds of sign-off's DRC stopped at their deck on the Release 1.6 ECO GDS,not measured,not measured,not measured,not measured,not run,
release_1_6_drc_draws,"sign-off DRC on the release run's default draws and seeds 51 1 3 10 2 5 on the Release 1.6 ECO layout (350 of 722 windows, all 51 that the changed nets cross; each draw passed)",not measured,not measured,not measured,not measured,0,
release_1_6_cfa9427,"release run: SIGNOFF PASS at 800 and 840 ps, 30 checks each; hand-off check passed with its period and internal-path items (slow model core_clk 781.9 ps, worst path inside the block +3.7 ps); abstract and pin table equal",9.95,0,8.8,not measured,0,7281.16
release_1_7_r1,"final and sign-off at both grades with --record; the current RTL (STATUS flags, BUSY falling with DONE) through Release 1.4's flow, ECO hold margin 11 ps; hold at FF under the specification's 8 ps",16.9,0,7.9,not measured,0,7467.4
release_1_7_h115,"r1's routed layout, routed ECO at a hold margin of 11.5 ps; sign-off's slack at 800 ps (the same end kept 7.9 ps)",16.9,0,7.9,not measured,not run,
release_1_7_h12,"r1's routed layout, routed ECO at a hold margin of 12 ps; sign-off at both grades with --record (the release layout)",16.9,0,9.4,not measured,0,7473.3
release_1_7_18ef527,"release run: SIGNOFF PASS at 800 and 840 ps, 29 checks each; hand-off check passed (slow model core_clk 775.4 ps, worst path inside the block +34.7 ps); abstract and pin table equal",16.9,0,9.4,not measured,0,7473.3
release_1_7_drc_draws,"sign-off DRC on the default draw and seeds 51 1 3 10 2 5 of the Release 1.7 layout (354 of 722 windows; each draw passed)",not measured,not measured,not measured,not measured,0,
release_1_6_rebuild_2aa4d27,"Release 1.6 rebuilt at 2aa4d27 to its hand-off views (ECO DEF and netlist byte-identical to the release's, slow model core_clk 781.9 ps); source of flow/release_1_6_models.tsv",not measured,not measured,not measured,not measured,not run,
depth6_core_reset_ded66d6,"testbench core_reset at write queue depth 6, seed 1: failed on the starved-bank probe (1/85 read, 1/300 expected); cause in the probe, which did not follow a later MOVE of its key",not measured,not measured,not measured,not measured,not run,
depth6_probe_c360756,"testbench with the probe following the newest word for its key: core_reset at depth 6 passes with seeds 1-3, all twelve runs at depths 4 and 6 pass; the oldest-match bad input fails on the probe (40 errors)",not measured,not measured,not measured,not measured,not run,
