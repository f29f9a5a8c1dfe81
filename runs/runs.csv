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
