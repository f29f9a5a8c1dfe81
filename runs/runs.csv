run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,record
port-route-1,tsu_port,placement (flow estimate SS),-2.5,-2.5,,,,9000,33024,tsu_port_route.rst
port-route-1,tsu_port,clock tree and repair (flow estimate SS and FF),3.7,0.0,10.0,,,9062,,tsu_port_route.rst
port-route-1,tsu_port,global route (flow estimate SS and FF),3.0,0.0,10.1,0,,9434,,tsu_port_route.rst
port-route-1,tsu_port,detailed route (router),,,,0,0,9434,37947,tsu_port_route.rst
port-route-1,tsu_port,sign-off (extracted SS setup and FF hold),13.5,0.0,9.2,0,0,9434,37947,tsu_port_route.rst
port-r2-1,tsu_port,global route (flow estimate SS and FF),-29.6,-48.1,10.2,,,,,tsu_port_rev2.rst
port-r2-2,tsu_port,global route (flow estimate SS and FF),16.6,0.0,10.0,0,,,,tsu_port_rev2.rst
flat-1,flat,flat timing (extracted; func SS setup and FF hold),21.7,0.0,7.8,,,,,flat_rev2.rst
port-r2-2,tsu_port,sign-off (extracted SS setup and FF hold),31.6,0.0,9.0,0,0,,,tsu_port_signoff_r2.rst
port-final,tsu_port,sign-off (extracted SS setup and FF hold),21.7,0.0,6.3,0,0,5163,,signoff.csv
top-final-1,tsu_top,global route after repair (flow estimate),7.5,0.0,10.0,0,,,,tsu_top_final.rst
top-final-1,tsu_top,detailed route and hold ECO (extracted),5.0,0.0,11.2,0,73,,,tsu_top_final.rst
top-final-1,tsu_top,sign-off (top registers; extracted SS setup and FF hold),22.5,0.0,11.0,0,4,,,tsu_top_final.rst
flat-2,flat,flat timing (extracted; func SS setup and FF hold),15.7,0.0,7.1,,,,,flat_budget_check.rst
top-final-2,tsu_top,global route after repair (flow estimate SS and FF),-14.8,-28.0,10.1,0,,,,signoff_final.rst
top-final-2,tsu_top,detailed route and hold ECO (extracted),32.3,0.0,10.5,0,0,,22414,signoff_final.rst
flat-3,flat,flat timing (extracted; func SS setup and FF hold),33.2,0.0,7.1,,,,,flat_budget_check.rst
signoff-3,tsu_port,sign-off (extracted SS setup and FF hold),21.7,0.0,6.3,0,0,5163,,signoff_final.rst
signoff-3,tsu_top,sign-off (top registers; extracted SS setup and FF hold),33.3,0.0,7.8,0,0,3098,,signoff_final.rst
signoff-4,tsu_port,sign-off (extracted SS setup and FF hold),21.7,0.0,6.3,0,0,5163,,signoff_final.rst
signoff-4,tsu_top,sign-off (top registers; extracted SS setup and FF hold),33.3,0.0,7.8,0,0,3098,,signoff_final.rst
signoff-5,tsu_port,sign-off from a clean clone (extracted SS setup and FF hold),21.7,0.0,6.3,0,0,5163,,signoff_final.rst
signoff-5,tsu_top,sign-off from a clean clone (top registers; extracted SS setup and FF hold),33.3,0.0,7.8,0,0,3098,,signoff_final.rst
flat-3-check,both,frozen budget check on the flat-3 timing (54 budget rows short),33.2,0.0,7.1,,,,,budget_check_flat3.rst
handoff-1,tsu_top,hand-off read-back on the signoff-4 views (shift mode: 1742 unconstrained endpoints),43.9,0.0,7.3,,,,,handoff_readback.rst
t5,tsu_top,global route through the budget views,-70.5,-2112.9,24.0,0,,,,top_budget_closure.rst
t6,tsu_top,routed with ECO (flat check: 2 functional budget rows short; 180 router markers),-21.7,-490.9,1.0,0,180,,,top_budget_closure.rst
t9b,tsu_top,routed with ECO (flat check: scan_en at u_port1 12 ps short),-23.5,-184.4,10.4,0,0,,,top_budget_closure.rst
t10b,tsu_top,routed with ECO (flat check: every functional budget covered),-16.2,-109.1,10.0,0,0,72492,24017,top_budget_closure.rst
t10b-signoff,tsu_top,sign-off slack electrical and clocks (top registers; SS setup and FF hold),33.2,0.0,9.7,,,3318,,top_budget_closure.rst
signoff-6,tsu_port,make signoff from a fresh clone of 2058ae1 (extracted SS setup and FF hold),21.7,0.0,6.3,0,0,5163,,release_1.rst
signoff-6,tsu_top,make signoff from a fresh clone of 2058ae1 (top registers; SS setup and FF hold),33.2,0.0,9.7,0,0,3318,,release_1.rst
release-1,tsu_port,make signoff from a fresh clone of d4e68ad (extracted SS setup and FF hold),21.7,0.0,6.3,0,0,5163,37068,release_1.rst
release-1,tsu_top,make signoff from a fresh clone of d4e68ad (top registers; stopped at a failing proof's crash),33.2,0.0,9.7,0,0,3318,24013,release_1.rst
release-1,both,flat timing (functional) and budget check (36 shift rows short) and landing check (1181 pins),18.0,0.0,7.1,,,,,release_1.rst
release-2,tsu_port,make signoff from a fresh clone of f8065f2 (extracted SS setup and FF hold),21.7,0.0,6.3,0,0,5163,37068,release_1.rst
release-2,tsu_top,make signoff from a fresh clone of f8065f2 (top registers; SS setup and FF hold),33.2,0.0,9.7,0,0,3318,24013,release_1.rst
release-2,both,flat timing (functional) and budget check (36 shift rows short) and landing check (1181 pins),18.0,0.0,7.1,,,,,release_1.rst
t12a,tsu_top,global route through the budget views (closed abstract; M6 pins outside the bands),-162.4,-10585.0,10.0,722,,,,top_closed_abstract.rst
t12b,tsu_top,global route (far pair's host ports on the top edge),-225.3,-1606.5,-61.7,120,,,,top_closed_abstract.rst
t12j,tsu_top,global route (side margins for port buffers; parser and AHB ports beside the spine),-37.7,-247.3,3.6,0,,,,top_closed_abstract.rst
t12j,tsu_top,detailed route (stopped after five passes),,,,0,23545,,,top_closed_abstract.rst
t12t,tsu_top,global route (write port's fence held to the channel),-138.5,-1477.9,5.3,0,,,,top_closed_abstract.rst
t12w,tsu_top,detailed route and repair (80 nm pin margin; M4 pins in the bands),-128.7,-1630.0,5.8,0,1868,,,top_closed_abstract.rst
t12y,tsu_top,detailed route and repair (every spine-edge pin on M6),-27.4,-189.5,3.5,0,0,,,top_closed_abstract.rst
t12z,tsu_top,detailed route (60 nm pin margin; stopped),,,,0,98742,,,top_closed_abstract.rst
t12z3,tsu_top,detailed route (tracks beside the pins closed; two calls),,,,0,2032,,,top_closed_abstract.rst
t12g3,tsu_top,global route (pins 14 um; islands beside both pairs),-79.2,-5606.1,,285,,,,top_closed_abstract.rst
t12y2,tsu_top,detailed route and repair (near host ports beside the parser and AHB ports; scan enable branch per pair),-25.7,-228.3,2.1,0,0,,,top_closed_abstract.rst
t12r14,tsu_top,detailed route and repair (18.5 um port logic strip; fast view hold margin 14 ps),-19.3,-51.7,1.8,0,0,,,top_closed_abstract.rst
t12r14,both,flat timing (functional) and budget check (34 shift rows short),18.9,0.0,9.0,,,,,top_closed_abstract.rst
p12d,tsu_port,sign-off (pins 14 um; drop 2.2% VDD and 6.2% VSS),,,,,,,,top_closed_abstract.rst
p12e,tsu_port,sign-off (pins 10.8 um; every check but the record),12.9,0.0,8.1,0,0,,,top_closed_abstract.rst
release-3a,tsu_port,make signoff from a fresh clone of 04bce4f (SS setup and FF hold),8.4,0.0,8.3,0,0,5106.9,36354,release_1_1.rst
release-3a,tsu_top,make signoff from a fresh clone of 04bce4f (LVS: 21 shorts; stopped),,,,0,,,,release_1_1.rst
release-3,tsu_port,make signoff from a fresh clone of 3ded324 (extracted SS setup and FF hold),8.4,0.0,8.3,0,0,5106.9,36354,release_1_1.rst
release-3,tsu_top,make signoff from a fresh clone of 3ded324 (top registers; SS setup and FF hold),30.7,0.0,10.0,0,0,3035.8,21156,release_1_1.rst
release-3,both,flat timing (functional) and budget check (36 shift rows short) and landing check (1004 pins and outlines),20.8,0.0,9.4,,,,,release_1_1.rst
release-4,tsu_port,make signoff from a fresh clone of bb3a1bd: release 1.1 rebuilt (extracted SS setup and FF hold),8.4,0.0,8.3,0,0,5106.9,36354,release_1_2.rst
release-4,tsu_top,make signoff from a fresh clone of bb3a1bd: release 1.1 rebuilt (top registers; SS setup and FF hold),30.7,0.0,10.0,0,0,3035.8,21156,release_1_2.rst
release-4,tsu_port_eco,ECO 1 on the routed release 1.1 partition (extracted SS setup and FF hold; router violations),7.4,0.0,8.3,,0,5111.6,36382,eco_1.rst
release-4,tsu_top_eco,ECO 1 on the routed release 1.1 top (top registers; SS setup and FF hold; router violations),30.7,0.0,10.0,,0,3035.8,21156,eco_1.rst
release-4,both (ECO 1),flat timing (functional) and budget check (36 shift rows short) and landing check (1004 pins and outlines),20.8,0.0,9.4,,,,,release_1_2.rst
release-4b,both (ECO 1),make signoff repeated in a fresh clone of 8697d92 (JOBS=12): same verdicts and figures as release-4,20.8,0.0,9.4,,,,,release_1_2.rst
eco2-1,tsu_top_eco2,ECO 2 on the routed ECO 1 top in the working tree (top registers; SS setup and FF hold; router violations; sign-off PASS),30.7,0.0,10.0,,0,3035.8,21156,eco_2.rst
eco2-1,both (ECO 2),flat timing (functional) and budget check (36 shift rows short) and landing check (1004 pins and outlines),20.8,0.0,9.4,,,,,eco_2.rst
release-5a,both (ECO 2),trial make signoff in a fresh clone of aa82035 (JOBS=8; 89 min): both levels SIGNOFF PASS; only the budget and landing checks fail as listed,20.8,0.0,9.4,,,,,release_1_3.rst
release-5,tsu_port_eco,make signoff from a fresh clone of caab908 (JOBS=8; 95 min): ECO 1 partition (extracted SS setup and FF hold; SIGNOFF PASS),7.4,0.0,8.3,,0,5111.6,36382,release_1_3.rst
release-5,tsu_top_eco2,make signoff from a fresh clone of caab908: ECO 2 top (top registers; SS setup and FF hold; SIGNOFF PASS),30.7,0.0,10.0,,0,3035.8,21156,release_1_3.rst
release-5,both (ECO 2),flat timing (functional) and budget check (36 shift rows short) and landing check (1004 pins and outlines),20.8,0.0,9.4,,,,,release_1_3.rst
t20p3,tsu_port,trial: SRAM gates on the nearest leaf driver's input net; sign-off (all checks pass but the run record; 17.312 mW),5.6,0.0,7.8,,0,,,release_2_0_trials.rst
t20t1,tsu_top,trial on t20p3's views: end of top flow against the budget views; flat: smp_valid at u_port3 17.4 ps short,-31.4,-285.5,10.0,0,0,,20495,release_2_0_trials.rst
t20t2,tsu_top,trial on t20p4's views (gates at the common depth): global route stopped on overflow (18 cells),-29.3,-415.3,26.1,18,,,,release_2_0_trials.rst
t20t3,tsu_top,trial: views about the mean less release 1.3's offset: global route stopped on overflow (2 cells),-13.1,-144.8,25.9,2,,,,release_2_0_trials.rst
t20t4,tsu_top,trial: strip regions snapped to whole global-route cells: stopped (55 cells),-25.0,-87.0,26.2,55,,,,release_2_0_trials.rst
t20t5,tsu_top,trial: spine edge of the strip regions snapped: stopped (24 cells),-25.2,-152.6,26.7,24,,,,release_2_0_trials.rst
t20t6,tsu_top,trial: global route without timing: end of top flow against the budget views; flat: every functional budget covered (2.7 ps),-17.9,-62.5,27.9,0,0,,20741,release_2_0_trials.rst
release-6,tsu_port,make signoff from a fresh clone of eb05da8 (JOBS=8; 107 min): partition (extracted SS setup and FF hold; SIGNOFF PASS; 17.327 mW),12.1,0.0,7.3,0,0,5134.3,36757,release_2_0.rst
release-6,tsu_top,make signoff from a fresh clone of eb05da8: top (top registers; SS setup and FF hold; SIGNOFF PASS; 73.444 mW),38.2,0.0,9.8,0,0,2935.9,20737,release_2_0.rst
release-6,both,flat timing (functional) and budget check (34 shift rows short) and landing check (1097 pins and outlines),22.3,0.0,7.8,,,,,release_2_0.rst
t21p1,tsu_port,trial: partition from RTL (PORT_THREADS=4); its own timing on the flow's extraction (SS setup and FF hold),9.7,0.0,7.8,,,,,release_2_1_trials.rst
t21t1,tsu_top,trial: views at the mean of the same build with the derived margin; global route with timing: stopped on overflow (20 cells),-54.4,-1093.0,2.2,20,,,,release_2_1_trials.rst
t21t2,tsu_top,trial: far-pair buffers beside the near pair taken out before a timed global route: end of top flow against the budget views,-36.9,-352.7,9.1,0,0,,21553,release_2_1_trials.rst
t21t2,both,flat timing (functional) and budget check (34 shift rows short; every functional budget covered; 5.4 ps at the tightest),12.5,0.0,7.8,,,,,release_2_1_trials.rst
t21t2r,tsu_top,trial: global route of t21t2 run twice from the same inputs: same overflow and guides,-47.9,-448.8,7.3,0,,,,release_2_1_trials.rst
t21t2s,tsu_top,trial: sign-off slack and electrical on t21t2 (SS setup and FF hold; electrical fails: 32 slew misses on the far pair's long wires),20.8,0.0,10.1,,,,,release_2_1_trials.rst
t21t3,tsu_top,trial: spine beside the near pair held back by 0.2 on M3 M5 M7 for every net: global route stopped on overflow (357 cells),-51.8,-598.8,10.0,357,,,,release_2_1_trials.rst
t21t4,tsu_top,trial: a BUFx12f at the driver of each far-pair net: end of top flow against the budget views,-48.6,-354.5,1.7,0,0,,20563,release_2_1_trials.rst
t21t4,both,flat timing (functional) and budget check (34 shift rows short; mac_rx_sof at u_port3 6.5 ps short),6.4,0.0,7.8,,,,,release_2_1_trials.rst
t21t4r,tsu_top,trial: global route of t21t4 run twice from the same inputs: same overflow and guides,-54.2,-1213.6,2.2,0,,,,release_2_1_trials.rst
t21t4s,tsu_top,trial: sign-off slack clocks and electrical on t21t4 (SS setup and FF hold; all three pass),16.1,0.0,10.1,,,,,release_2_1_trials.rst
t21g1,tsu_top,trial: gated top RTL (29 gates) with release 2.0's flow: floorplan stopped (die 0.54 um shorter from the smaller cell area; band grid column check),,,,,,,,release_2_1_trials.rst
t21g3,tsu_top,trial: gated top RTL (29 gates) with release 2.0's flow and the global-route floor at -80 ps: global route against the budget views; own share 2.492 mW by sign-off's power check,-63.0,-635.8,1.2,0,,,,release_2_1_trials.rst
t21g4,tsu_top,trial: gated top RTL (32 gates) with the flow of t21t4: global route against the budget views,-51.2,-422.4,2.5,0,,,,release_2_1_trials.rst
t21g4,both,flat timing (functional) and budget check (34 shift rows short; every functional budget covered; 6.7 ps at the tightest; shift flat slack -3561.6 ps before the flat script left out the scan enable's paths to the fabric gates),6.7,,,,,,,release_2_1_trials.rst
release-7,tsu_port,make signoff from a fresh clone of 91bf625 (JOBS=8; 104 min): partition (extracted SS setup and FF hold; SIGNOFF PASS; 17.327 mW),12.1,0.0,7.3,0,0,5134.3,36757,release_2_1.rst
release-7,tsu_top,make signoff from a fresh clone of 91bf625: top (top registers; SS setup and FF hold; SIGNOFF PASS; 71.877 mW),38.0,0.0,10.5,0,0,3128.6,21693,release_2_1.rst
release-7,both,flat timing (functional) and budget check (34 shift rows short) and landing check (875 pins and outlines); hand-off read-back failed in the shift mode (scan enable to the fabric gates timed as a crossing),30.0,0.0,7.8,,,,,release_2_1.rst
release-7r,tsu_top,global route of release-7 run again from a copy of its build: same overflow and guides,-51.2,-422.4,2.5,0,,,,release_2_1.rst
release-8,tsu_port,make signoff from a fresh clone of ff0f48b (JOBS=8; 106 min): partition (extracted SS setup and FF hold; SIGNOFF PASS; 17.327 mW),12.1,0.0,7.3,0,0,5134.3,36757,release_2_1.rst
release-8,tsu_top,make signoff from a fresh clone of ff0f48b: top (top registers; SS setup and FF hold; SIGNOFF PASS; 71.877 mW),38.0,0.0,10.5,0,0,3128.6,21693,release_2_1.rst
release-8,both,flat timing (functional) and budget check (34 shift rows short) and landing check (875 pins and outlines),30.0,0.0,7.8,,,,,release_2_1.rst
rev3-s1,tsu_port,synthesis at 32 queues (synthesis's own layout estimate; 6957 registers; SLVT 2.6%),-6,,,,,9209.5,37102,rev3_first_layout.rst
rev3-s1,tsu_top,synthesis at 32 queues on rev3-p2's partition views (own cells; 3486 registers; SLVT 0.0%),,,,,,1904.6,11854,rev3_first_layout.rst
rev3-p1,tsu_port,placement (flow estimate SS; outline by script 127.494 x 152.550 um),4.9,0.0,,,,10093,39835,rev3_first_layout.rst
rev3-p1,tsu_port,detailed route stopped (SRAM columns 2.16 um apart; 310 M5 shorts at the spine-edge pins),,,,,393,,,rev3_first_layout.rst
rev3-p2,tsu_port,placement (flow estimate SS; SRAM columns on one row),1.7,0.0,,,,10094,39825,rev3_first_layout.rst
rev3-p2,tsu_port,global route (flow estimate SS and FF),16.3,0.0,10.0,0,,10556,,rev3_first_layout.rst
rev3-p2,tsu_port,detailed route (six opens at desc_data[50] to [55]) and the flow's final report,6.8,0.0,,,6,10556,,rev3_first_layout.rst
rev3-p3,tsu_port,detailed route alone on rev3-p2's global-route database (strap heads moved to 15.0 um),,,,,2,,,rev3_first_layout.rst
rev3-p4,tsu_port,detailed route alone on rev3-p2's global-route database (64 passes),,,,,0,,,rev3_first_layout.rst
rev3-p5,tsu_port,detailed route (M6 strap heads 1 um past the spine-edge pins) and the flow's final report,8.1,0.0,,,0,10555,,rev3_first_layout.rst
rev3-t1,tsu_top,global route through the budget views (stopped at the -60 ps floor),-81.8,-1938.4,4.2,0,,,,rev3_first_layout.rst
rev3-t2,tsu_top,global route through the budget views (clock gates held during the tree),-76.9,-1661.5,0.6,0,,,,rev3_first_layout.rst
rev3-t3,tsu_top,global route through the budget views (every near-pair buffer above the near pair out),-49.2,-431.3,3.6,0,,,,rev3_first_layout.rst
rev3-t4,tsu_top,global route through the budget views (near-pair buffers in the channel beyond the spine out; die 278.694 x 354.780 um),-48.9,-504.5,4.7,0,,,,rev3_first_layout.rst
rev3-t5,tsu_top,global route through the budget views on rev3-p5's partition,-54.1,-750.4,3.4,0,,,,rev3_first_layout.rst
base-1,tsu_top,routed and ECO through the budget views (first part's RTL; partition at PORT_THREADS=6),-48.3,-469.2,5.6,0,0,,23269,rev3_closure.rst
base-1,tsu_top,flat timing (func SS setup; FF hold),-14.9,-100.7,8.4,,,,,rev3_closure.rst
int-1,tsu_top,global route through the budget views (outline from the new synthesis),-51.8,-724.4,1.5,59,,,,rev3_closure.rst
int-3,tsu_port,final report (new RTL in the held core),16.8,0.0,,,0,,,rev3_closure.rst
int-3,tsu_top,routed and ECO through the budget views,-31.5,-209.0,3.6,0,0,,22607,rev3_closure.rst
int-3,tsu_top,flat timing (func SS setup; FF hold),9.8,0.0,7.5,,,,,rev3_closure.rst
int-7,tsu_top,ECO with the slew step through the budget views,-31.5,-179.6,3.6,0,0,,22609,rev3_closure.rst
release-9,tsu_port,sign-off (SS setup; FF hold),15.8,0.0,7.8,,0,19449,44497,release_3_0.rst
release-9,tsu_top,sign-off (SS setup; FF hold),25.6,0.0,11.0,0,0,98875,22609,release_3_0.rst
release-9,tsu_top,flat timing (func SS setup; FF hold),9.8,0.0,7.5,,,,,release_3_0.rst
