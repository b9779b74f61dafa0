run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,utilization_pct,note
r01,2026-12-22,4f3322e work tree,place,8.8,0.0,-8.4,0,not run,6859,45416,47.4,first full-size placement; outline widened to the macros; stitch and scan_en fixes
r02,2026-12-22,b00aad2 work tree,place,10.6,0.0,-8.3,0,not run,7114,46379,47.4,first make flow-ci; early sign-off on port constraints
r03,2026-12-22,7d4e616 work tree,place,-399.8,-168428.3,-8.4,0,not run,7752,51213,47.4,release engine rewrite in progress; tie nets found
r04,2026-12-22,7d4e616,place,21.3,0.0,-8.3,0,not run,6961,46442,47.4,committed RTL; tie fan-out repair; target of -62 ps met
r05,2026-12-22,0a751cc,place,-336.0,-130251.0,-8.1,0,not run,7710,51310,47.4,release waits for the zero write; release-to-grow path misses by 336 ps
r06,2026-12-22,929960b,place,23.7,0.0,-7.6,0,not run,7654,51300,47.4,registered release slots; spare clusters; setup met with 1441 spare cells
