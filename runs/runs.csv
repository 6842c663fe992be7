run,configuration,date,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,note
route_first,hornbill_occ,2026-12-22,6_2_route (failed),19.3,0,3.5,5,1084,20123,V8 cuts of the M8 mesh and the rail stacks on one centre; see grid_vias.rst
grid_mid_row,hornbill_occ,2026-12-22,6_final,20.2,0,12.8,12,0,20230,M8 straps mid-row and a site between bank pairs; overflow along the M9 straps; see route_reserve.rst
chain_1,hornbill_occ,2026-12-22,6_final,19.2,0,12.2,0,0,20252,clean build from place with a 0.20 global route reserve; layout sign-off passed; netlist replaced by the new texel loader
chain_2,hornbill_occ,2026-12-22,6_final,26.4,0,10.4,0,0,20281,new netlist; weight SRAM clock buffer BUFx4 at 66 ps slew; see sram_clock_slew.rst
chain_3,hornbill_occ,2026-12-22,6_final,27.0,0,11.9,0,0,20263,SRAM clock buffer held to 45 ps slew; layout sign-off passed; timing sign-off failed port_buffers and parasitics; see port_buffers_names.rst
chain_4,hornbill_occ,2026-12-22,6_final,21.6,0,11.8,0,0,20266,buffers on every port and distinct scan_en buffer names; layout and timing sign-off passed (SS setup +30.7 ps and FF hold +11.3 ps there); see chain_4.rst
scan_out_fix,hornbill_occ,2026-12-23,6_final,34.1,0,13.0,0,0,20292,scan outputs' old cone removed; structure allowances; see scan_out_drivers.rst
signoff_pass,hornbill_occ,2026-12-23,signoff,40.1,0,12.7,0,0,20292,whole sign-off PASS in both modes at SS TT FF; IR 1.93%; see signoff_first_pass.rst
clean_checkout,hornbill_occ,2026-12-23,signoff,40.1,0,12.7,0,0,20292,make signoff from a clean checkout of 8cf6c0b: SIGNOFF PASS and own checks pass; see signoff_clean_checkout.rst
closure,hornbill_occ,2026-12-23,signoff,40.1,0,12.7,0,0,20292,whole sign-off of 965468b in the working folder under the outline goal with committed views: SIGNOFF PASS (30 passed; rebuilt 7 of 7; goals 5 of 5)
release_1.0,hornbill_occ,2026-12-23,signoff,40.1,0,12.7,0,0,20292,make signoff from a clean checkout of 937bf4f: SIGNOFF PASS and own checks pass; release bars pass; hand-off package; see release_1.0.rst
grade_trial_default,hornbill_occ_1250,2026-12-23,5_detail_place,-43.6,-2164.5,-,-,-,20144,synthesis at 800 ps with release 1.0's settings; the lanes' multipliers bind; repair stopped by its price of speed; see grade_1250.rst
grade_trial_price,hornbill_occ_1250,2026-12-23,5_detail_place,-2.0,-3.9,-,-,-,20079,same placement with the repair's price of speed at 20; see grade_1250.rst
grade_place_scan_en,hornbill_occ_1250,2026-12-23,5_detail_place,-36.5,-,-,-,-,20136,grade flow; scan_en at half the period made the repair give up (RSZ-9960); TNS not kept; see grade_1250.rst
grade_pins_free,hornbill_occ_1250,2026-12-23,6_final,33.2 (flow),0,12.8 (flow),0,0,-,floorplan check failed on 5 read-mux cells; 277 pins differed from release 1.0's abstract; see grade_1250.rst
grade_signoff_1,hornbill_occ_1250,2026-12-23,signoff,38.3,0,4.8,0,0,-,pins from release 1.0; whole sign-off PASS; RVT hold buffers at 159 SRAM inputs; see grade_1250.rst
grade_signoff_2,hornbill_occ_1250,2026-12-23,signoff,38.7,0,10.8,0,0,-,SLVT hold buffers at the SRAM pins; ECO floor 8 ps; whole sign-off PASS; see grade_1250.rst
grade_route_margin,hornbill_occ_1250,2026-12-23,6_final,34.7 (flow),0,14.5 (flow),0,0,-,hold repaired to 15 ps on global routes: 7.0 ps routed before the ECO; dropped; see grade_1250.rst
grade_signoff,hornbill_occ_1250,2026-12-23,signoff,46.7,0,15.0,0,0,20586,SLVT hold buffers over the SRAM input cones; ECO floor 10 ps; whole sign-off PASS (29 passed); 54135 cells; SLVT 14.91%; see grade_1250.rst
release_1.1,hornbill_occ,2026-12-23,signoff,40.1,0,12.7,0,0,20292,make signoff from a clean checkout of 40d727b: SIGNOFF PASS (30 passed); release bars pass; own checks pass; final DEF equal to release 1.0's; see release_1.1.rst
release_1.1,hornbill_occ_1250,2026-12-23,signoff,46.7,0,15.0,0,0,20586,make signoff from a clean checkout of 40d727b: SIGNOFF PASS (30 passed); release bars pass; own checks pass; final DEF equal to grade_signoff's; see release_1.1.rst
eco1_trial_xnor,hornbill_occ_eco1,2026-12-23,6_3_eco,-99.9 (flow),-1023.0 (flow),13.0 (flow),0,0,-,the plan's 32-bit equality per node: 868 logic cells and 7 flops; 1536 start nets tapped; existing argmax paths lost up to 109 ps; a held-start repair reached -71.1 ps and padded 608 hold buffers; dropped; see eco1.rst
eco1_trial,hornbill_occ_eco1,2026-12-23,6_final,20.8 (flow),0,13.0 (flow),0,0,-,equality from each compare's propagate tree: 200 logic cells and 7 flops; -33.9 ps before the repair of new cells; sign-off frozen showed fill is not counted in cells_added (207); see eco1.rst
eco1_1250_trial,hornbill_occ_1250_eco1,2026-12-23,6_final,15.2 (flow),0,12.7 (flow),0,0,-,230 logic cells and 7 flops; -14.4 ps before the repair of new cells; see eco1.rst
eco1_signoff,hornbill_occ_eco1,2026-12-23,signoff,33.8,0,12.7,0,0,20315,whole sign-off before the patched bench: every layout and logic check passed; bench checks failed on the released bench as expected; 207 cells added; 0 moved or resized; see eco1.rst
eco1_1250_signoff,hornbill_occ_1250_eco1,2026-12-23,signoff,23.8,0,12.2,0,0,20611,whole sign-off before the patched bench: every layout and logic check passed; bench checks failed on the released bench as expected; 237 cells added; 0 moved or resized; see eco1.rst
release_1.2,hornbill_occ,2026-12-23,signoff,40.1,0,12.7,0,0,20292,make signoff from a clean checkout of 2b494cc: SIGNOFF PASS (30 passed); release bars pass; own checks pass; final DEF equal to release 1.0's; see release_1.2.rst
release_1.2,hornbill_occ_1250,2026-12-23,signoff,46.7,0,15.0,0,0,20586,make signoff from a clean checkout of 2b494cc: SIGNOFF PASS (30 passed); release bars pass; own checks pass; final DEF equal to release 1.1's; see release_1.2.rst
release_1.2,hornbill_occ_eco1,2026-12-23,signoff,33.8,0,12.7,0,0,20315,make signoff from a clean checkout of 2b494cc: SIGNOFF PASS (31 passed); release bars pass; own checks pass; final DEF equal to eco1_signoff's; power split rerun after b49f2f8; see release_1.2.rst
release_1.2,hornbill_occ_1250_eco1,2026-12-23,signoff,23.8,0,12.2,0,0,20611,make signoff from a clean checkout of 2b494cc: SIGNOFF PASS (31 passed); release bars pass; own checks pass; final DEF equal to eco1_1250_signoff's; power split rerun after b49f2f8; see release_1.2.rst
handoff_1.2.1,hornbill_occ,2026-12-24,views,40.1,0,12.7,0,0,20292,"rebuilt layout, final DEF equal to release 1.2's; shift-mode hand-off SDCs time every register and scan port (3,333 registers untimed before); scan_en settle 97.1 ps, hold 154.1 ps at SS; models within +0.8/-16.9 ps of flat; see handoff_sdc.rst"
handoff_1.2.1,hornbill_occ_1250,2026-12-24,views,46.7,0,15.0,0,0,20586,"rebuilt layout, final DEF equal to release 1.2's; shift coverage 0 untimed (3,333 registers and scan_in[4] before); scan_en settle 309.5 ps, hold 79.1 ps at SS; models within +0.6/-17.8 ps of flat; see handoff_sdc.rst"
handoff_1.2.1,hornbill_occ_eco1,2026-12-24,views,33.8,0,12.7,0,0,20315,"rebuilt layout, final DEF equal to release 1.2's; shift coverage 0 untimed (3,333 before); scan_en settle 97.1 ps at SS; models within +0.8/-16.9 ps of flat; see handoff_sdc.rst"
handoff_1.2.1,hornbill_occ_1250_eco1,2026-12-24,views,23.8,0,12.2,0,0,20611,"rebuilt layout, final DEF equal to release 1.2's; shift coverage 0 untimed (3,333 and scan_in[4] before); scan_en settle 309.6 ps at SS; models within +0.6/-17.8 ps of flat; see handoff_sdc.rst"
faults_1.2.1,hornbill_occ_eco1,2026-12-24,signoff --only faults,-,-,-,-,-,-,six tie mutants planted as [[fault]] entries; each fails bench run test=argmax; see eco1.rst
faults_1.2.1,hornbill_occ_1250_eco1,2026-12-24,signoff --only faults,-,-,-,-,-,-,six tie mutants planted as [[fault]] entries; each fails bench run test=argmax; see eco1.rst
release_1.2,hornbill_occ,2026-12-23,signoff,40.1,0,12.7,0,0,20292,make signoff from a clean checkout of 2b494cc: SIGNOFF PASS (30 passed); release bars pass; own checks pass; final DEF equal to release 1.0's; see release_1.2.rst
release_1.2,hornbill_occ_1250,2026-12-23,signoff,46.7,0,15.0,0,0,20586,make signoff from a clean checkout of 2b494cc: SIGNOFF PASS (30 passed); release bars pass; own checks pass; final DEF equal to release 1.1's; see release_1.2.rst
release_1.2,hornbill_occ_eco1,2026-12-23,signoff,33.8,0,12.7,0,0,20315,make signoff from a clean checkout of 2b494cc: SIGNOFF PASS (31 passed); release bars pass; own checks pass; final DEF equal to eco1_signoff's; power split rerun after b49f2f8; see release_1.2.rst
release_1.2,hornbill_occ_1250_eco1,2026-12-23,signoff,23.8,0,12.2,0,0,20611,make signoff from a clean checkout of 2b494cc: SIGNOFF PASS (31 passed); release bars pass; own checks pass; final DEF equal to eco1_1250_signoff's; power split rerun after b49f2f8; see release_1.2.rst
compact_grid_island,hornbill_occ_compact,2026-12-23,2_power_grid (failed),-,-,-,-,-,-,70% floorplan with release 1.0's grid at an 8.1 um pitch: the east bank column and weight macro cut off from VSS (PSM-0069); no rows in the 2.83 um gap between the macros; see compact.rst
compact_grid_link,hornbill_occ_compact,2026-12-23,2_power_grid,-,-,-,-,-,-,M9 straps in VDD/VSS pairs with one pair over both the weight macro and the bank above it: joined only through the macros' M4 bars (PSM-9097); kept for the trials below and replaced; see compact.rst
compact_fp_free,hornbill_occ_compact,2026-12-23,6_2_global_route,14.8 (flow),0,13.5 (flow),8,-,20203,free placement at density 0.68 on the paired grid; 8 single-track edges over; map 97.1% at most; see compact.rst
compact_fp_channels,hornbill_occ_compact,2026-12-23,6_2_global_route,6.5 (flow),0,13.8 (flow),1966,-,20550,bank queues held to their pair channels and front ends to the middle channel; long wires back to the strip; dropped; see compact.rst
compact_fp_front,hornbill_occ_compact,2026-12-23,6_2_global_route,-120.1 (flow),-2260.3 (flow),9.2 (flow),1450,-,20266,front ends held to the middle channel: pin entry crowded (113%); bias path lost 120 ps; dropped; see compact.rst
compact_fp_density,hornbill_occ_compact,2026-12-23,6_2_global_route,21.0 (flow),0,13.4 (flow),3,-,20192,free placement at the density from the count (0.63); edges over under M9 strap pairs; see compact.rst
compact_fp_blend,hornbill_occ_compact,2026-12-23,6_2_global_route,17.5 (flow),0,13.7 (flow),26,-,20225,blend held to the strip under pairs 1 to 2; queues 2 and 3 pulled west; dropped; see compact.rst
compact_fp_density61,hornbill_occ_compact,2026-12-23,6_2_global_route,15.8 (flow),0,13.8 (flow),4,-,-,free placement at 0.61; edges over under M9 strap pairs; see compact.rst
compact_fp_mesh,hornbill_occ_compact,2026-12-23,6_2_global_route,18.5 (flow),0,12.3 (flow),2,-,-,alternating M9 straps and an M8 VDD/VSS pair through the gap: grid joined by wires; 2 M6 edges over a bank corner; see compact.rst
compact_fp_reserve,hornbill_occ_compact,2026-12-23,6_2_global_route,19.4 (flow),0,12.3 (flow),1,-,20224,M6 reserve 0.15 over the banks; one M2 edge in the MLP one track over; see compact.rst
compact_fp_density66,hornbill_occ_compact,2026-12-23,6_2_global_route,15.9 (flow),0,13.3 (flow),68,-,20278,density 0.66; dropped; see compact.rst
compact_route_1,hornbill_occ_compact,2026-12-23,6_final,23.6 (flow),0,13.7 (flow),0,0,-,first route: 0 violations; sign-off slack and electrical passed (+30.8/+13.4 ps); floorplan check failed on 2 read-mux cells legalised below their channels; see compact.rst
compact_route,hornbill_occ_compact,2026-12-24,6_final,24.0 (flow),0,9.8 (flow),0,0,20217,read muxes returned twice; floorplan check and project checks pass; sign-off slack +35.3 ps and hold +10.9 ps; see compact.rst
compact_signoff,hornbill_occ_compact,2026-12-24,signoff,35.3,0,10.9,0,0,20217,whole sign-off of compact_route: SIGNOFF PASS (29 passed) after --record wrote its rows; release bars pass (30 passed); die 28549.9 um2; 49207 cells; SLVT 4.58%; 62.53 mW; IR 0.94%/0.90%; see compact.rst
release_1.2.1,hornbill_occ,2026-12-24,signoff,40.1,0,12.7,0,0,20292,make signoff from a clean checkout of 09c3830 (exit 0): SIGNOFF PASS with the release bars (30 passed); own checks pass; final DEF equal to release 1.2's; see release_1.2.1.rst
release_1.2.1,hornbill_occ_1250,2026-12-24,signoff,46.7,0,15.0,0,0,20586,make signoff from a clean checkout of 09c3830 (exit 0): SIGNOFF PASS with the release bars (30 passed); own checks pass; final DEF equal to release 1.2's; see release_1.2.1.rst
release_1.2.1,hornbill_occ_eco1,2026-12-24,signoff,33.8,0,12.7,0,0,20315,make signoff from a clean checkout of 09c3830 (exit 0): SIGNOFF PASS with the release bars (32 passed; six tie faults caught); own checks pass; final DEF equal to release 1.2's; see release_1.2.1.rst
release_1.2.1,hornbill_occ_1250_eco1,2026-12-24,signoff,23.8,0,12.2,0,0,20611,make signoff from a clean checkout of 09c3830 (exit 0): SIGNOFF PASS with the release bars (32 passed; six tie faults caught); own checks pass; final DEF equal to release 1.2's; see release_1.2.1.rst
ci_compact,hornbill_occ_compact,2026-12-24,5_detail_place,-,-,-,-,-,-,".ci/run in a clean clone of 4dc52d8: exit 0 in 863 s with the derivative's flow, early sign-off and floorplan check; see compact.rst"
compact_package,hornbill_occ_compact,2026-12-24,signoff,35.3,0,10.9,0,0,20217,"working folder on merged main: same final DEF; SIGNOFF PASS with the release bars (30 passed); project checks pass; package built; see compact.rst"
release_1.3,hornbill_occ,2026-12-24,signoff,40.1,0,12.7,0,0,20292,make signoff from a clean checkout of dc93d99 (exit 0 in 8214 s): SIGNOFF PASS with the release bars (30 passed); own checks pass; final DEF equal to release 1.2.1's; see release_1.3.rst
release_1.3,hornbill_occ_1250,2026-12-24,signoff,46.7,0,15.0,0,0,20586,make signoff from a clean checkout of dc93d99 (exit 0 in 8214 s): SIGNOFF PASS with the release bars (30 passed); own checks pass; final DEF equal to release 1.2.1's; see release_1.3.rst
release_1.3,hornbill_occ_eco1,2026-12-24,signoff,33.8,0,12.7,0,0,20315,make signoff from a clean checkout of dc93d99 (exit 0 in 8214 s): SIGNOFF PASS with the release bars (32 passed; six tie faults caught); own checks pass; final DEF equal to release 1.2.1's; see release_1.3.rst
release_1.3,hornbill_occ_1250_eco1,2026-12-24,signoff,23.8,0,12.2,0,0,20611,make signoff from a clean checkout of dc93d99 (exit 0 in 8214 s): SIGNOFF PASS with the release bars (32 passed; six tie faults caught); own checks pass; final DEF equal to release 1.2.1's; see release_1.3.rst
release_1.3,hornbill_occ_compact,2026-12-24,signoff,35.3,0,10.9,0,0,20217,make signoff from a clean checkout of dc93d99 (exit 0 in 8214 s): SIGNOFF PASS with the release bars (30 passed); own checks pass; final DEF equal to compact_signoff's; see release_1.3.rst
ci_1.3_serial,hornbill_occ_compact,2026-12-24,5_detail_place,-,-,-,-,-,-,".ci/run in a clean clone of dc93d99: exit 0 in 1146 s, the ECO function checks one after the other behind the grade's part; see compact.rst"
ci_1.3,hornbill_occ_compact,2026-12-24,5_detail_place,-,-,-,-,-,-,".ci/run in a clean clone of e7302b6: exit 0 in 477 s with the parts side by side; see compact.rst"
compact_equiv,hornbill_occ_compact,2026-12-24,5_detail_place,-,-,-,-,-,-,"make VARIANT=compact equiv_placed in the working folder on a placed netlist equal to the release run's: EQUIVALENT (exit 0) in 14 s; see compact.rst"
ci_1.3_equiv,hornbill_occ_compact,2026-12-24,5_detail_place,-,-,-,-,-,-,".ci/run in a clean clone of f81bb86: exit 0 in 446 s with the derivative's equivalence proof in its part; see compact.rst"
shift_signoff_1.3.1,hornbill_occ,2026-12-24,signoff (timing only),40.1,0,12.7,-,-,-,"signed-off shift mode with scan_en free, on release 1.3's layout: signoff --only timing 8 of 8 passed, shift setup +4616.9 ps at SS (+4727.3 before); shift coverage 0 of 8449 registers untimed at SS and FF (3333 before); see handoff_sdc.rst"
shift_signoff_1.3.1,hornbill_occ_1250,2026-12-24,signoff (timing only),46.7,0,15.0,-,-,-,"as for hornbill_occ: shift setup +4418.0 ps at SS (+4722.7 before); coverage 0 of 8449 untimed (3333 and scan_in[4] before); see handoff_sdc.rst"
shift_signoff_1.3.1,hornbill_occ_eco1,2026-12-24,signoff (timing only),33.8,0,12.7,-,-,-,"as for hornbill_occ: shift setup +4616.7 ps at SS (+4727.3 before); coverage 0 of 8456 untimed (3333 before); see handoff_sdc.rst"
shift_signoff_1.3.1,hornbill_occ_1250_eco1,2026-12-24,signoff (timing only),23.8,0,12.2,-,-,-,"as for hornbill_occ: shift setup +4417.6 ps at SS (+4722.5 before); coverage 0 of 8456 untimed (3333 and scan_in[4] before); see handoff_sdc.rst"
shift_signoff_1.3.1,hornbill_occ_compact,2026-12-24,signoff (timing only),35.3,0,10.9,-,-,-,"as for hornbill_occ: shift setup +4629.3 ps at SS (+4721.5 before); coverage 0 of 8456 untimed (3314 before); see handoff_sdc.rst"
ci_1.3.1,hornbill_occ_compact,2026-12-24,5_detail_place,-,-,-,-,-,-,".ci/run in a clean clone of a9bd989, beside the release_1.3.1 run: exit 0 in 650 s"
release_1.3.1_nospace,hornbill_occ_eco1,2026-12-24,signoff,33.8,0,12.7,0,0,-,"make signoff from a clean checkout of a9bd989: exit 2 after 4389 s, the disk full; hornbill_occ and hornbill_occ_1250 had passed, hornbill_occ_eco1's faults could not copy the project (31 passed, faults in error), the grade's ECO and the derivative stopped writing files; see release.rst"
release_1.3.1,hornbill_occ,2026-12-24,signoff,40.1,0,12.7,0,0,20292,"make signoff from a clean checkout of a9bd989 (exit 0 in 7897 s): SIGNOFF PASS with the release bars (30 passed); own checks pass, shift coverage of the signed-off shift mode 0 untimed; final DEF equal to release 1.3's; see release.rst"
release_1.3.1,hornbill_occ_1250,2026-12-24,signoff,46.7,0,15.0,0,0,20586,"make signoff from a clean checkout of a9bd989 (exit 0): SIGNOFF PASS with the release bars (30 passed); own checks pass, shift coverage 0 untimed; final DEF equal to release 1.3's; see release.rst"
release_1.3.1,hornbill_occ_eco1,2026-12-24,signoff,33.8,0,12.7,0,0,20315,"make signoff from a clean checkout of a9bd989 (exit 0): SIGNOFF PASS with the release bars (32 passed, six tie faults caught); own checks pass, shift coverage 0 untimed; final DEF equal to release 1.3's; see release.rst"
release_1.3.1,hornbill_occ_1250_eco1,2026-12-24,signoff,23.8,0,12.2,0,0,20611,"make signoff from a clean checkout of a9bd989 (exit 0): SIGNOFF PASS with the release bars (32 passed, six tie faults caught); own checks pass, shift coverage 0 untimed; final DEF equal to release 1.3's; see release.rst"
release_1.3.1,hornbill_occ_compact,2026-12-24,signoff,35.3,0,10.9,0,0,20217,"make signoff from a clean checkout of a9bd989 (exit 0): SIGNOFF PASS with the release bars (30 passed); own checks pass, shift coverage 0 untimed; final DEF equal to release 1.3's; 82.34% over the rows' box, 74.66% over the floorplan's core; see release.rst"
docs_1.3.1,hornbill_occ,2026-12-25,signoff,40.1,0,12.7,0,0,20292,"make signoff from a clean checkout of b72d040 (exit 0 in 12225 s): SIGNOFF PASS with the release bars (30 passed); own checks pass; final DEF equal to release 1.3.1's; see docs_1.3.1.rst"
docs_1.3.1,hornbill_occ_1250,2026-12-25,signoff,46.7,0,15.0,0,0,20586,"make signoff from a clean checkout of b72d040 (exit 0): SIGNOFF PASS with the release bars (30 passed); own checks pass; every stage ran after the flow SDC's comment changed, final DEF equal to release 1.3.1's; see docs_1.3.1.rst"
docs_1.3.1,hornbill_occ_eco1,2026-12-25,signoff,33.8,0,12.7,0,0,20315,"make signoff from a clean checkout of b72d040 (exit 0): SIGNOFF PASS with the release bars (32 passed); own checks pass; final DEF equal to release 1.3.1's; see docs_1.3.1.rst"
docs_1.3.1,hornbill_occ_1250_eco1,2026-12-25,signoff,23.8,0,12.2,0,0,20611,"make signoff from a clean checkout of b72d040 (exit 0): SIGNOFF PASS with the release bars (32 passed); own checks pass; final DEF equal to release 1.3.1's; see docs_1.3.1.rst"
docs_1.3.1,hornbill_occ_compact,2026-12-25,signoff,35.3,0,10.9,0,0,20217,"make signoff from a clean checkout of b72d040 (exit 0): SIGNOFF PASS with the release bars (30 passed); own checks pass; final DEF equal to release 1.3.1's; see docs_1.3.1.rst"
ci_before_order,hornbill_occ_compact,2026-12-25,5_detail_place,-,-,-,-,-,-,".ci/run in a clean clone of 4c01083 on an idle machine: exit 0 in about 860 s, the old order; load average up to 28.8 in its second half; see compact.rst"
ci_order,hornbill_occ_compact,2026-12-25,5_detail_place,-,-,-,-,-,-,".ci/run in a clean clone of b9205fe on an idle machine: exit 0 in 666 s, two function checks beside each half of the flows; load average up to 25.0 in its first half; see compact.rst"
ci_order_docs,hornbill_occ_compact,2026-12-25,5_detail_place,-,-,-,-,-,-,".ci/run in a clean clone of 6b58b17 on an idle machine: exit 0 in 650 s; see compact.rst"
ci_order_final,hornbill_occ_compact,2026-12-25,5_detail_place,-,-,-,-,-,-,".ci/run in a clean clone of b330cda on an idle machine: exit 0 in 712 s; CI's own run of the same commit exited 2 when the mutants check of hornbill_occ could not start a bench; see compact.rst"
ci_retry,hornbill_occ_compact,2026-12-25,5_detail_place,-,-,-,-,-,-,".ci/run in a clean clone of b79d74c, with the sign-off runs run again after a bench that could not start: exit 0 in 763 s, no run again needed; see compact.rst"
ci_retry_docs,hornbill_occ_compact,2026-12-25,5_detail_place,-,-,-,-,-,-,".ci/run in a clean clone of a75f9a9: exit 0 in 943 s, its placement and mutants checks slower than in ci_retry; no run again needed; see compact.rst"
