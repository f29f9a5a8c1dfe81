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
