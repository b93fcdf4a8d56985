run,rtl,stage,cells,flops,cell_area_um2,die_um,utilization_pct,wns_core_ps,tns_core_ps,wns_dp_ps,tns_dp_ps,hold_ps,pt_overflow,drc,ir_vdd_pct,ir_vss_pct,banned_pct,slvt_pct,record
synth_depth32,94ec6bf,synthesis,51754,12210,7743.0,,,,,,,,,,,,4.36,6.8,first_synthesis.rst
place_grid_m8_21.6,94ec6bf,detail placement,,12210,,237.330 x 158.220,,160.2,0.0,197.0,0.0,-12.2 (ideal clocks),,not run,5.11,12.70,,,grid_ir.rst
place_grid_m8_16.2,94ec6bf,detail placement,65456,12210,9504.5,237.330 x 158.220,57.8,76.5,0.0,129.6,0.0,-10.0 (ideal clocks),0,not run,9.84,4.76,,5.7,placement.rst
place_grid_m8_gaps,94ec6bf,detail placement,,12210,,237.330 x 158.220,56.9,125.3,0.0,193.0,0.0,-11.1 (ideal clocks),not run,0 (grid),2.64,3.27,,,grid_ir.rst
place_grid_frozen,94ec6bf,detail placement,62109,12210,9197.3,237.330 x 158.220,57.0,184.2,0.0,211.4,0.0,-11.5 (ideal clocks),0,0 (grid),1.84,1.96,,0.0,grid_ir.rst
tree_work_tree,work tree before 94ec6bf,clock tree,,,,,,-536.8,-2214982.1,,,-130.6 (before hold repair),not run,not run,,,,,clock_tree.rst
tree_sram_buffers,94ec6bf,clock tree,,12210,9932.2,237.330 x 158.220,59.0,-6.9,-6.9,92.7,0.0,-81.7 (before hold repair),not run,not run,,,,,clock_tree.rst
route_one_repair,94ec6bf,final (extracted),,12210,10594.2,237.330 x 158.220,60.9,-38.1,-38.1,,,3.5,0 (4447 into the router's reserve),0,,,,,routing.rst
route_two_repairs,94ec6bf,final (sign-off),75804,12210,10669.6,237.330 x 158.220,61.1,61.1 (worst of all groups),,,,4.0,0 (4426 into the router's reserve),0,,,,9.9,route_limits.rst
route_limits,94ec6bf,final (sign-off),76967,12210,10754.6,237.330 x 158.220,61.3,50.7,0.0,156.6,0.0,14.1,0 (4057 into the router's reserve),0,,,,5.0,route_limits.rst
signoff_1,94ec6bf,sign-off (layout of 654eca0),,12210,10581,237.330 x 158.220,,50.4 (worst of all groups),0.0,,,15.5,,158 (M4.S.2),within 2.5,2.61,,,signoff_1.rst
final_three_columns,94ec6bf,final (flow timing; layout of 4fab2de),72239,12210,,237.330 x 158.220,61,59.1,0.0,142.9,0.0,15.2,,not run,1.37 (flow),1.74 (flow),,6.9,signoff_1.rst
signoff_2,94ec6bf,sign-off (layout of 4fab2de),72239,12210,,237.330 x 158.220,,20.4 (worst of all groups),0.0,,,14.8,,174 (M4.S.2; 0 with the SRAM as a black box),0.96,2.41,,6.9,signoff_2.rst
signoff_3,94ec6bf,sign-off PASS (layout of 4fab2de; GDS of 9889a6f),72239,12210,10603,237.330 x 158.220,,20.4 (worst of all groups),0.0,,,14.8,,0,0.96,2.41,,6.9,signoff_3.rst
bump_plan,94ec6bf,sign-off power and ir (layout of 4fab2de; configuration of d551631),72239,12210,10603,237.330 x 158.220,,,,,,,,,0.926,1.236,,6.9,bump_plan.rst
final_twice,94ec6bf,final (two fresh clones of 23db9bc; same DEF and netlist as 4fab2de),72239,12210,,237.330 x 158.220,61.3,59.1,0.0,142.9,0.0,15.2,,,,,2.88,6.9,release_1.rst
kit_damage,94ec6bf,final at the raised RC (flow; layout of 23db9bc),72239,12210,,237.330 x 158.220,61.3,47.9,0.0,116.8,0.0,14.8,,,,,2.88,6.9,kit_damage.rst
eco_round3,94ec6bf,ECO sign-off FAIL electrical (whole; ECO of 3cb1d1a on the layout of 23db9bc),,12210,10781,237.330 x 158.220,,9.9 (worst of all groups),0.0,,,14.7,,0,0.98,1.27,0,,eco.rst
eco_round4,94ec6bf,ECO sign-off frozen electrical slack (ECO of 9b3f40e),74845,12210,,237.330 x 158.220,,9.8 (worst of all groups),0.0,,,14.9,,not run,,,0,7.3,eco.rst
release_1/rce,bfb59da (netlist of 94ec6bf),sign-off PASS --release (make signoff at e3a5122),72239,12210,10603,237.330 x 158.220,61.3,20.4 (worst of all groups),0.0,,,14.8,,0,0.926,1.236,2.88,6.9,release_1.rst
release_1/rce_eco,bfb59da (netlist of 94ec6bf),ECO sign-off PASS --release at the raised RC (make signoff at e3a5122),74845,12210,10782,237.330 x 158.220,,9.8 (worst of all groups),0.0,,,14.9,,0,0.979,1.270,0,7.3,release_1.rst
grade_gap/release,bfb59da (netlist of 94ec6bf),release 1.0's final database timed at 1.111 ns (flow; kit RC),72239,12210,,237.330 x 158.220,,-79.9,-21265.3,135.3,0.0,15.2,,,,,2.88,6.9,grade_gap.rst
grade_gap/eco,bfb59da (netlist of 94ec6bf),release 1.0's ECO database timed at 1.111 ns (flow; raised RC),74845,12210,,237.330 x 158.220,,-97.1,-34263.8,116.1,0.0,15.2,,,,,0,7.3,grade_gap.rst
grade_try0,bfb59da,grade final at 1.111 ns (flow; raised RC; release settings; first attempt stopped at the clock tree),78484,12210,10864.5,237.330 x 158.220,,38.6,0.0,125.7,0.0,6.1,,0 (router),,,0,4.0,grade_900.rst
grade_try1,bfb59da,grade final at 1.111 ns with spare cells (flow; raised RC; two attempts stopped at the stitch stage),79491,12234,10959.5,237.330 x 158.220,,59.1,0.0,129.1,0.0,15.8,,0 (router),,,0,8.0,grade_900.rst
so900_bench,bfb59da,sign-off lock design bench of rce_900 at the grade's clock (--only),,,,,,,,,,,,,,,,,grade_900.rst
so900_full,bfb59da,sign-off PASS of rce_900 (whole; --record; layout of grade_try1 built at dffa7bb),74291,12234,10808,237.330 x 158.220,,60.1 (worst of all groups),0.0,,,15.3,,0,0.988,1.872,0,8.6,grade_900.rst
release_2/rce,bfb59da,sign-off PASS --release (make signoff at 10f4d31),72239,12210,10603,237.330 x 158.220,,20.4 (worst of all groups),0.0,,,14.8,,0,0.934,1.241,2.88,6.9,release_2.rst
release_2/rce_eco,bfb59da,ECO sign-off PASS --release at the raised RC (make signoff at 10f4d31),74845,12210,10782,237.330 x 158.220,,9.8 (worst of all groups),0.0,,,14.9,,0,0.988,1.276,0,7.3,release_2.rst
release_2/rce_900,bfb59da,grade sign-off PASS --release at 1.111 ns and the raised RC (make signoff at 10f4d31),74291,12234,10808,237.330 x 158.220,,60.1 (worst of all groups),0.0,,,15.3,,0,0.988,1.872,0,8.6,release_2.rst
me1_try1,patched copy,metal-only ECO route (37 nets rerouted of 22 touched),79491,12234,10959.5,237.330 x 158.220,,63.4 (route stage),0.0,,,15.8,,0,,,0,8.0,grant_hold_me1.rst
me1_try8,patched copy,metal-only ECO route (22 nets rerouted of 22 touched),79491,12234,10959.5,237.330 x 158.220,,59.2 (final stage),0.0,,,15.8,,0,,,0,8.0,grant_hold_me1.rst
so_me1_full,patched copy,sign-off of rce_900_me1 (whole; --record; FAIL on bench build stopped from outside and goals),74291,12234,10808,237.330 x 158.220,,60.8 (worst of all groups),0.0,,,15.3,,0,,,0,8.6,grant_hold_me1.rst
so_me1_rec,patched copy,sign-off of rce_900_me1 (--only design bench goals; --record; bench PASS),,,,,,,,,,,,,,,,,grant_hold_me1.rst
release_3/rce,bfb59da,sign-off PASS --release (make signoff at 4dd6158),72239,12210,10603,237.330 x 158.220,,20.4 (worst of all groups),0.0,,,14.8,,0,0.934,1.241,2.88,6.9,release_3.rst
release_3/rce_900,bfb59da,grade sign-off PASS --release at 1.111 ns and the raised RC (make signoff at 4dd6158),74291,12234,10808,237.330 x 158.220,,60.1 (worst of all groups),0.0,,,15.3,,0,0.988,1.872,0,8.6,release_3.rst
release_3/rce_eco,bfb59da,ECO sign-off PASS --release at the raised RC (make signoff at 4dd6158),74845,12210,10782,237.330 x 158.220,,9.8 (worst of all groups),0.0,,,14.9,,0,0.988,1.276,0,7.3,release_3.rst
release_3/rce_900_me1,patched copy,grant hold (metal-only ECO) sign-off PASS --release at 1.111 ns and the raised RC (make signoff at 4dd6158),74291,12234,10808,237.330 x 158.220,,60.8 (worst of all groups),0.0,,,15.3,,0,0.988,1.872,0,8.6,release_3.rst
release_4/rce_900_me1,patched copy,grant hold sign-off PASS --release at 1.111 ns and the raised RC (make signoff at 5847422; the other three matched to release_3),74291,12234,10808,237.330 x 158.220,,60.8 (worst of all groups),0.0,,,15.3,,0,,1.872 (worst rail),0,8.6,release_4.rst
release_5/rce_900_me1,patched copy,grant hold sign-off PASS --release at 1.111 ns and the raised RC (make signoff at b8cd51f with SIGNOFF_ALWAYS=grade_900_me1; the other three matched to release_3),74291,12234,10808,237.330 x 158.220,,60.8 (worst of all groups),0.0,,,15.3,,0,,1.872 (worst rail),0,8.6,release_5.rst
room_synth/rce,509599f,synthesis of release 1.0 with the 16-bit room,55471,12466,,,,,,,,,,,,,,,grant_room.rst
room_synth/rce_900,509599f,synthesis of the grade with the 16-bit room,57144,12466,,,,,,,,,,,,,,,grant_room.rst
room_synth/rce_900_hold,patched copy,synthesis of the grade with the hold and the 16-bit room,56743,12468,,,,,,,,,,,,,,,grant_room.rst
so_rce_slack,509599f,release 1.0 laid out again: sign-off slack and electrical only,,12466,11126.9,237.330 x 158.220,,8.7 (worst of all groups),0.0,,,11.5,,,,,,,grant_room.rst
so_eco_slack,509599f,kit-update ECO on the new release 1.0: sign-off slack and electrical only,,12466,11325.2,237.330 x 158.220,,0.2 (worst of all groups),0.0,,,10.8,,,,,,,grant_room.rst
so_900_slack,509599f,grade laid out again: sign-off slack and electrical only,,12490,11494.9,237.330 x 158.220,,19.5 (worst of all groups),0.0,,,15.0,,,,,,,grant_room.rst
so_hold_slack,patched copy,grade with the hold laid out from its RTL: sign-off slack and electrical only,,12492,11749.4,237.330 x 158.220,,31.6 (worst of all groups),0.0,,,15.1,,,,,,,grant_room.rst
release_6/rce,40adcc0,release 1.0 sign-off FAIL --release on record only (make signoff at 40adcc0; 28 checks passed),76678,12466,10975,237.330 x 158.220,53.96,8.7 (worst of all groups),0.0,,,11.5,,0,1.024,1.316,3.08,5.9,release_6.rst
release_6/rce_eco,40adcc0,ECO sign-off killed for want of memory during its audits (make signoff at 40adcc0; 24 checks passed before),79524,12466,,237.330 x 158.220,,,,,,,,0,,,0,6.3,release_6.rst
so_hold_record,patched copy,grant hold whole sign-off PASS with --record at 1.111 ns and the raised RC,82264,12492,11598,237.330 x 158.220,,31.6 (worst of all groups),0.0,,,15.1,,0,,,0,16.3,release_6.rst
so_rce_release,40adcc0 RTL,release 1.0 sign-off PASS --release (at 68beb0b on release_6's database),76678,12466,10975,237.330 x 158.220,53.96,8.7 (worst of all groups),0.0,,,11.5,,0,1.024,1.316,3.08,5.9,release_6.rst
so_grade_checks,40adcc0 RTL,grade: every sign-off check but the constraint audits (--only; 25 passed) at c410ab9 on release_6's database,80222,12490,11343,237.330 x 158.220,,19.5 (worst of all groups),0.0,,,15.0,,0,1.011,1.647,0,16.4,release_6.rst
so_hold_release,patched copy,grant hold sign-off PASS --release at 1.111 ns and the raised RC (at 2858672 on release_6's database),82264,12492,11598,237.330 x 158.220,,31.6 (worst of all groups),0.0,,,15.1,,0,,,0,16.3,release_6.rst
release_7/rce_eco,40adcc0 RTL,ECO sign-off killed for want of memory in its first minutes (make signoff at 934078d; started beside release 1.0's in the same minute),79524,12466,,237.330 x 158.220,,,,,,,,,,,0,6.3,release_8.rst
release_8/rce,40adcc0 RTL,release 1.0 sign-off PASS --release (make signoff at a16ea7d on release_6's database),76678,12466,10975,237.330 x 158.220,53.96,8.7 (worst of all groups),0.0,,,11.5,,0,1.024,1.316,3.08,5.9,release_8.rst
release_8/rce_eco,40adcc0 RTL,ECO sign-off PASS --release (make signoff at a16ea7d; four jobs from 1f94871),79524,12466,11174,237.330 x 158.220,,0.2 (worst of all groups),0.0,,,10.8,,0,1.060,1.362,0,6.3,release_8.rst
release_8/rce_900,40adcc0 RTL,grade sign-off FAIL --release on clocks alone (four clock pins above 60 ps at TT; 29 checks passed),80222,12490,11343,237.330 x 158.220,,19.5 (worst of all groups),0.0,,,15.0,,0,,,0,16.4,release_8.rst
release_8/rce_900_hold,patched copy,grant hold sign-off PASS --release (make signoff at a16ea7d; four jobs from 1f94871),82264,12492,11598,237.330 x 158.220,,31.6 (worst of all groups),0.0,,,15.1,,0,1.010,1.385,0,16.3,release_8.rst
clock_eco_1,40adcc0 RTL,grade clock-sink ECO at 67f2e05 (two sinks moved and one leaf buffer added; flow timing; worst clock pin 48.7 ps at TT),80223,12490,,237.330 x 158.220,,1.6 (flow),,,,11.2 (flow),,0,,,0,,release_8.rst
so_grade_release,40adcc0 RTL,grade sign-off PASS --release on the clock-sink ECO database (make signoff-grade_900 at 67f2e05),80223,12490,11344,237.330 x 158.220,,19.5 (worst of all groups),0.0,,,10.1,,0,1.011,1.647,0,16.4,release_8.rst
release_9/rce,40adcc0 RTL,release 1.0 sign-off PASS --release (make signoff at 0be12e1 on built databases; all four passed),76678,12466,10975,237.330 x 158.220,53.96,8.7 (worst of all groups),0.0,,,11.5,,0,1.024,1.316,3.08,5.9,release_9.rst
release_9/rce_eco,40adcc0 RTL,ECO sign-off PASS --release (make signoff at 0be12e1),79524,12466,11174,237.330 x 158.220,,0.2 (worst of all groups),0.0,,,10.8,,0,1.060,1.362,0,6.3,release_9.rst
release_9/rce_900,40adcc0 RTL,grade sign-off PASS --release on the clock-sink ECO database (make signoff at 0be12e1),80223,12490,11344,237.330 x 158.220,,19.5 (worst of all groups),0.0,,,10.1,,0,1.011,1.647,0,16.4,release_9.rst
release_9/rce_900_hold,patched copy,grant hold sign-off PASS --release (make signoff at 0be12e1),82264,12492,11598,237.330 x 158.220,,31.6 (worst of all groups),0.0,,,15.1,,0,1.010,1.385,0,16.3,release_9.rst
