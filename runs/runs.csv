run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
tile_synth_c3,dpa_tile,synthesis,,,,,,2543,tile_synth.rst
tile_synth_c4,dpa_tile,synthesis,,,,,,3363,tile_synth.rst
tile_synth_c5,dpa_tile,synthesis,,,,,,3323,tile_synth.rst
tile_place_1,dpa_tile,floorplan (grid failed),,,,,,,tile_place.rst
tile_place_2,dpa_tile,placement repair,-2.2,-5.1,2.7,0.10,,3651,tile_place.rst
tile_synth2_c3,dpa_tile,synthesis,,,,,,,tile_synth.rst
tile_synth2_c4,dpa_tile,synthesis,,,,,,,tile_synth.rst
tile_synth2_c5,dpa_tile,synthesis,,,,,,,tile_synth.rst
tile_cts_1,dpa_tile,clock tree and repair (earlier RTL),-1.9,,4.4,,,,tile_route.rst
tile_grt_1,dpa_tile,global route and repair (earlier RTL),-4.7,-13.6,,0,,,tile_route.rst
tile_route_1,dpa_tile,routed sign-off timing and layout (earlier RTL),-8.2,-19.6,-0.3,0,0,3886,tile_route.rst
tile_cts_2,dpa_tile,clock tree and repair,-7.2,,4.8,,,,tile_route.rst
tile_grt_2,dpa_tile,global route and repair,-5.1,-7.0,,0,,,tile_route.rst
tile_route_2,dpa_tile,routed (flow's final report),-32.3,-368.7,,0,0,4131,tile_route.rst
top_place_1,dpa_top,placement repair,-468.5,-1929.5,5.9,,,118863,top_place.rst
top_place_2,dpa_top,placement repair,-140.2,-772.1,7.5,,,118856,top_place.rst
top_route_check_1,dpa_top,global route without clock tree,,,,4034,,118856,top_place.rst
tile_place_3,dpa_tile,placement repair (registered drain index),-4.6,-6.0,10.9,,,,tile_route.rst
tile_route_3,dpa_tile,routed (sign-off),-23.2,-292.8,3.8,0,0,4112,tile_route.rst
top_place_3,dpa_top,placement repair (lent scan flip-flops),-249.3,-578.7,10.4,,,,top_place.rst
top_place_4,dpa_top,placement repair (buffers of the old scan nets removed),-28.3,-41.7,10.4,,,,top_place.rst
top_route_check_2,dpa_top,global route without clock tree,,,,3733,,,top_place.rst
top_cts_1,dpa_top,clock tree and repair (hold repair out of buffers),,,-126.7,,,,top_route.rst
top_place_5,dpa_top,placement repair (ungated W2 and FIFO gates),0.0,0.0,11.1,,,,top_route.rst
top_cts_2,dpa_top,clock tree and repair,-2.2,,-7.1,,,,top_route.rst
top_grt_1,dpa_top,global route (no repair after it),-127.1,,-87.8,6420,,,top_route.rst
top_route_1,dpa_top,routed (sign-off),-111.7,-4185,-61.3,6420,0,120381,top_route.rst
top_cts_3,dpa_top,grouped clock trees and repair (9820 hold buffers; one clone left unclocked),-13.2,,-15.3,,,119495,top_route.rst
top_grt_2,dpa_top,global route (no repair after it),-114.3,,-95.4,5572,,,top_route.rst
top_cts_4,dpa_top,"grouped clock trees, cloned roots given their groups' delays, HB delay cells for hold",-13.4,,-42.2,,,,top_route.rst
top_grt_3,dpa_top,global route before repair,-48.1,,-35.3,6129,,,top_route.rst
top_grt_4,dpa_top,global route after repair on the global routes,-24.4,,-35.3,6129,,,top_route.rst
top_signoff_d30b290,dpa_top,sign-off of the end-to-end run of commit d30b290,-67.4,-258,-59.5,,0,6059.8,top_route.rst
top_cts_5,dpa_top,shared clock tree on the signed-off tile (placement estimates),-366.8,,-37.6,,,,top_route.rst
top_grt_5,dpa_top,global route after repair on the global routes,-267.4,,-40.5,8625,,,top_route.rst
top_signoff_5,dpa_top,sign-off of the routed top of commit fdad01d's flow,-224.5,-333.2,-35.7,,0,6348.0,top_route.rst
top_cts_6,dpa_top,gate copies per tile row and channel groups by row node (placement estimates),-22.5,,-8.9,,,,top_clock_rebalance.rst
top_grt_6,dpa_top,global route after the balance on a first global route and repair,-30.1,,-7.9,8990,,,top_clock_rebalance.rst
top_signoff_6,dpa_top,sign-off of the routed top of commit 7a2972a's flow,-12.0,-18.9,-25.6,,0,6047.6,top_clock_rebalance.rst
top_eco_a,dpa_top,"timing ECO routed from its guides, run A, sign-off",-3.3,-10.9,4.6,,0,6108.2,top_eco.rst
top_eco_b,dpa_top,"timing ECO routed from its guides, run B, sign-off",5.7,0.0,-1.8,,0,6104.4,top_eco.rst
top_eco_c,dpa_top,"timing ECO routed from its guides, run C, sign-off (SIGNOFF PASS)",7.7,0.0,1.1,,0,6107.3,top_eco.rst
release_tile,dpa_tile,"make signoff of a clean clone of commit f8768d2, tile sign-off (SIGNOFF PASS, --release passes)",16.3,0.0,6.0,,0,4057.6,release.rst
release_top,dpa_top,"make signoff of a clean clone of commit f8768d2, top sign-off (SIGNOFF PASS, --release passes)",7.7,0.0,1.1,,0,6107.3,release.rst
top_class_grt,dpa_top,"W2 balanced by input class, tiles covered on M5, global route after repair",0.4,,3.6,0,,,top_class_balance.rst
top_class_eco,dpa_top,"W2 balanced by input class, timing ECO with the clock balance on extracted wires, sign-off (slack, clocks, macros and record fail)",-140.0,-146.5,2.8,0,0,6240.8,top_class_balance.rst
top_eco_inputs_y,dpa_top,"top from synthesis with commit 4fe1e1f (lag 5 ps, hold repair off the input nets, port registers bounded), ECO, sign-off (slack hold FF and clock slew fail; levels fails in the build folder)",4.8,0.0,-0.3,0,0,6225.6,top_eco_inputs.rst
top_eco_inputs_z,dpa_top,"ECO of commit 2c32d46 on run Y's base (pads to 10 ps, shift-mode pad pass, leaf split at the widest gap), sign-off without DRC and DRC apart (slack and clocks pass but for stale pending rows; levels fails in the build folder)",0.8,0.0,3.4,0,0,6241.7,top_eco_inputs.rst
release11_tile,dpa_tile,"make signoff of a clean clone of commit cec1446, tile sign-off (SIGNOFF PASS, --release passes)",16.3,0.0,6.0,,0,4057.6,release11.rst
release11_top,dpa_top,"make signoff of a clean clone of commit cec1446, top sign-off (SIGNOFF PASS; the --release run beside it read the record before it was written and failed on record alone; a second --release run after the record passes)",0.8,0.0,3.4,0,0,6241.7,release11.rst
eco_nonfinite_e,dpa_top,"functional ECO of STATUS.NONFINITE on the release 1.1 top (run E), sign-off without --record: 28 checks pass, frozen fails for want of its except list (passes with it), goals fails on nets_rerouted 395 against 200, record has no row",0.28,0.0,5.1,,0,6250.2,eco_nonfinite.rst
eco_nonfinite_f,dpa_top,"functional ECO run F: guides on the 164 changed nets only; the router kept 418 of its own markers in pass 4 and was stopped (no layout)",,,,,418,,eco_nonfinite.rst
relayout_tile,dpa_tile,"make signoff started at commit 0594bf2, tile stages up to date from the same inputs, tile sign-off with scan_en timed in shift (SIGNOFF PASS)",16.3,0.0,6.0,,0,4057.6,signoff_relayout.rst
relayout_top,dpa_top,"make signoff started at commit 0594bf2, top laid out afresh from the RTL with NONFINITE and the ABORTED change, timing ECO, sign-off (FAIL: shift hold from scan_en, slew on 2 pins, 1 M3 marker, crossings entries for shift)",4.8,0.0,-95.5,0,1,6324.4,signoff_relayout.rst
repair_a_top,dpa_top,"make signoff from commit e00e02c on the relayout's routed top: timing ECO with the shift pass mended and trims at a whole stage, post-route Vt swap for slew, sign-off (FAIL: shift hold on 2 endpoints from scan_en, 1 M3 marker; crossings and electrical fail only on their spent pending rows)",8.9,0.0,-12.5,0,1,6338.1,signoff_repair.rst
repair_b_tile,dpa_tile,"make signoff from commit c32b3e9, tile stages up to date (SIGNOFF PASS)",16.3,0.0,6.0,,0,4057.6,signoff_repair.rst
repair_b_top,dpa_top,"make signoff from commit c32b3e9 on the repaired top (post-route repair of 5011bb3: Vt swap, 21 hold pads, marker nets on new global routes, full reroute); top sign-off FAIL on levels alone, read before the tile's record was written",9.5,0.0,2.7,0,0,6339.3,signoff_repair.rst
repair_c_top,dpa_top,"top sign-off again on run B's layout once the tile's record was written (SIGNOFF PASS, 29 checks)",9.5,0.0,2.7,0,0,6339.3,signoff_repair.rst
