run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,utilization_pct,note
r01,2026-12-22,4f3322e work tree,place,8.8,0.0,-8.4,0,not run,6859,45416,47.4,first full-size placement; outline widened to the macros; stitch and scan_en fixes
r02,2026-12-22,b00aad2 work tree,place,10.6,0.0,-8.3,0,not run,7114,46379,47.4,first make flow-ci; early sign-off on port constraints
r03,2026-12-22,7d4e616 work tree,place,-399.8,-168428.3,-8.4,0,not run,7752,51213,47.4,release engine rewrite in progress; tie nets found
r04,2026-12-22,7d4e616,place,21.3,0.0,-8.3,0,not run,6961,46442,47.4,committed RTL; tie fan-out repair; target of -62 ps met
r05,2026-12-22,0a751cc,place,-336.0,-130251.0,-8.1,0,not run,7710,51310,47.4,release waits for the zero write; release-to-grow path misses by 336 ps
r06,2026-12-22,929960b,place,23.7,0.0,-7.6,0,not run,7654,51300,47.4,registered release slots; spare clusters; setup met with 1441 spare cells
r07,2026-12-23,240a2e0,cts,13.2,0.0,0.7,0,not run,8352,55571,50.1,first clock trees; stitch grouped by clock gate cut SI hold cells from 2092 to 344
r08,2026-12-23,240a2e0,route,-4.8,-5.8,1.8,0,stopped,8367,55713,50.1,detailed route stopped on 22 bank pins off the M4 tracks (DRT-0255); figures at global route
r09,2026-12-23,e5bbb58,route,16.2,0.0,-15.2,0,0,8346,55727,50.1,macro pins on tracks and port buffers; routed clean; sign-off before ECO (hold FF -15.2 ps; IR VSS 8.26%)
r10,2026-12-23,52e9f35,eco,8.6,0.0,-7.3,0,0,8361,55837,50.2,ECO on one extracted SPEF: cfg_clk balance and hold repaired and every net routed again; make signoff gives SIGNOFF FAIL (ir; one hold endpoint; clock and data slew)
r11,2026-12-23,1155db2,eco,2.3,0.0,-17.8,0,0,8680,58954,50.9,new grid to both core edges and bumps to the east edge; a buffer per macro clock pin; make signoff passes ir and clock slew; 3 hold endpoints and 1 slew pin left by the ECO's full route
r12,2026-12-23,7b01895,hold,,,,,stopped,,,,hold round on r11's routed ECO database with an incremental route; 2.0 million router violations in the first pass and a stop on a port net; taken out
r13,2026-12-23,cd5250d,signoff,3.5,0.0,1.8,0,0,8683,58983,50.9,clean build; threshold swaps after the ECO route (12 launching flops and 9 clock drivers) take hold from -19.0 to +1.8 ps with no wire change; make signoff-kva gives SIGNOFF PASS with every own check passing
r13-a1,2026-12-23,cd5250d,a1 signoff,3.5,0.0,1.8,0,4,8683,58983,50.9,A1 metal-only ECO on r13's A0 (7 and 22 spares); timing and equivalence pass; 64 V1 vias change M1 (XOR 165 on M1) and 12 corner spacings; so A1 is not signed off
r14,2026-12-23,aaafa78,a1 signoff,3.5,0.0,1.8,0,0,8683,58983,50.9,A1 on r13's A0 with every changed pin on its A0 V1 via and 27 corner spacings mended by line-end patches; XOR 0 below V1; SIGNOFF PASS at kva_a1 with every own check passing
r15,2026-12-23,aaafa78,signoff,6.7,0.0,0.4,0,0,8684,58990,50.9,release run: A0 from an empty build folder in a fresh clone; SIGNOFF PASS at kva with every own check passing; --release passes
r15-a1,2026-12-23,aaafa78,a1 signoff,6.7,0.0,0.4,0,0,8684,58990,50.9,release run: A1 on r15's A0 (7 and 22 spares; 24 corner spacings mended by patches); XOR 0 below V1; SIGNOFF PASS at kva_a1 with every own check passing
r16,2026-12-24,b441ea4,signoff,3.5,0.0,1.8,0,0,8683,58983,50.9,release build repeated on a new machine from an empty build folder; figures equal r13's; SIGNOFF PASS at kva with every own check passing; --release passes
r16-a1,2026-12-24,b441ea4,a1 signoff,3.5,0.0,1.8,0,0,8683,58983,50.9,A1 on r16's A0 (7 and 22 spares; 27 corner spacings mended by patches); figures equal r14's; XOR 0 below V1; SIGNOFF PASS at kva_a1 with every own check passing; --release passes
r17a,2026-12-24,325bcb0,swap,16.3,0.0,3.2,,not run,,,,ECO margins 8/12 ps and setup swaps on r16's routed database; 410 hold insertions reported by the ECO against 3973 (insertion points not cells; see r18); flow extraction only; not signed off
r17b,2026-12-24,work tree,groute,-1.2,-1.2,-21.6,0,not run,,,,macro clock feed points chosen at the tree stage on r16's placed database; 406 hold insertions reported by the tree stage against 1843 (insertion points not cells; see r18)
r18,2026-12-24,ea9bfd9,signoff,1.1,0.0,9.5,0,0,8461,56806,50.4,first full build of the recovery flow; 3730 hold cells against 5908; SIGNOFF FAIL at kva (clocks: port registers 64.3 ps from the mean; faults: check-final fails clean on core_clk skew 129.8 ps); macro clock buffers at their macros loaded nets near the root; A1 ECO stopped on STA-2204
t18,2026-12-24,work tree,cts,-0.2,,1.5,,not run,,55367,,tree stage of ea9bfd9 on r16's placement (equal to r18's); 2299 delay cells in the database against 332 insertions reported
t18b,2026-12-24,work tree,cts,,,,,not run,,,,-balance_levels added; the builder ignores it (CTS-0132); stopped
t18e,2026-12-24,work tree,cts,3.5,,-2.5,,not run,,,,clock gates moved onto the register tree; skew estimate 226.2 ps against 192.1; 749 hold insertions against 332; not taken
t18g,2026-12-24,work tree,cts,-0.3,,1.5,,not run,,,,65 balance buffers in front of early clock gates; 1269 hold insertions against 332; not taken
t18h,2026-12-24,work tree,route,-1.2,-6.3,-20.5,0,0,,54693,,macro clock buffers at their feed net's driver; tree stage 1345 delay cells against 2299 and skew estimate 132.9 ps against 192.1; taken into main; routed (0 violations) before the ECO check-final read core_clk skew 96.5 ps and 56.0 ps from the mean at SS (limit 62.5); timing figures are global route
r19,2026-12-25,2ac8fe8,signoff,17.6,0.0,10.5,0,0,8385,56062,50.2,second full build of the recovery flow; every A0 check passes but four stale pending rows; 2991 hold cells; skew 96.7 ps; power 17.06 mW; macro clock pins up to 358 ps slew (new check-final item fails); A1 routing fails one M2 minimum area at a kept A0 via
t19a,2026-12-25,work tree,groute,8.6,0.0,-12.4,0,not run,,,,global route with -resistance_aware on r19's tree; clock nets with guides below M4 442 to 1; 1902 delay cells against 1621; taken into main; detailed route beside the A1 sign-off stopped by the out-of-memory killer; routed again alone with 0 violations: before the ECO core_clk skew 100.0 ps and 60.1 ps from the mean at SS (limit 62.5); macro clock slew 206.0 ps (limit 227)
t19b,2026-12-25,work tree,cts,13.1,,0.4,,not run,,,,macro clock buffer at the feed net's pin nearest its macro; macro clock wire estimate 2959 to 2614 um; 1362 delay cells against 1345; not taken
r19a,2026-12-25,0eccd59 files in r19's clone,signoff,17.5,0.0,10.5,0,0,8385,,50.2,A1 rebuilt on r19's A0 with the minimum-area pass; routing passes; sign-off fails only on its own stale pending row; check-final fails macro clock slew (358.3 ps) as on A0; XOR zero below V1
r20,2026-12-25,fd7d24d A0 / 91c3c68 A1,signoff,28.8,0.0,10.0,0,0,8268,56168,49.8,mended RTL and reset constraints; A0 passes every check but the die area goal (45329 um2: the outline followed the synthesized area); core_clk skew 47.7 ps; 3086 hold cells; 17.00 mW; A1 edit used 8 and 27 spares but failed equivalence and gatesim (grant gates behind a buffered pop_request kept) and one M4 corner spacing
t20a,2026-12-25,aa9d3c0 work tree,groute,-5.8,-5.8,-2.1,0,not run,,,,outline frozen at RTL freeze (core 241.488 x 179.55 um; 47.2% starting utilization) on the mended RTL at four threads; place +15.2 / +10.3; tree +2.7 / +2.4
r20b,2026-12-25,4006f6a eco_a1.tcl in r20's clone,signoff,,,,0,0,8268,,49.8,third A1 build on r20's A0 with the grant query through buffered request copies and inverters; 8 and 27 spares; equivalence and rtl and gatesim and setup and hold pass; fails slew of the new grant net (489.5 ps at SS) and one M4 end-of-line spacing on it and the die area
t21a,2026-12-25,3ee9612 eco_a1.tcl on r20's A0,signoff --only,28.8,0.0,9.8,0,not run,8268,,49.8,A1 change 1 reaches its far grant load through two spare inverter pairs (12 and 27 spares); electrical and routing and equiv and slack pass; grant_available_n setup 175.2 ps (was 52.0); no M4 fault on the new wires
r21,2026-12-25,2457698,signoff,14.5,0.0,10.2,0,0,8368,57193,50.2,frozen outline (45196.7 um2); A0 SIGNOFF PASS with every own check; core_clk skew 90.9 ps; 4073 hold cells; 17.08 mW outside the macros
r21-a1,2026-12-25,3ee9612 in r21's clone,a1 route,,,,0,1,,,,A1 edit used 12 and 27 spares; the first route pass left one M2 short between the held net6272 and the tie net spare_7_low and the route script stopped
r21b-a1,2026-12-25,6318708 in r21's clone,a1 signoff,14.5,0.0,10.2,0,2,8368,57193,50.2,net6272 rerouted in pass 2; sign-off passes every check but routing (2 M2 corner spacings at kept A0 via enclosures); every A1 own check passes; XOR zero below V1
r22,2026-12-26,7bda842,signoff,14.5,0.0,10.2,0,0,8368,57193,50.2,new machine; A0 repeats r21 exactly; SIGNOFF PASS with every own check
r22-a1,2026-12-26,50b24e8 in r22's clone,a1 signoff,14.5,0.0,10.2,0,4,8368,57193,50.2,held router patches kept in the A1 route; r21's two M2 faults gone; 4 M3 corner spacings between line ends that stop at the same y on neighbouring tracks; sign-off stopped after drc
r22b-a1,2026-12-26,e88ee5b in r22's clone (A1 ECO at 04ffdf8),a1 signoff,14.5,0.0,10.2,0,0,8368,57193,50.2,corner pass counts line ends that stop at the same coordinate (11 mended in pass 2); A1 SIGNOFF PASS (29 passed) with every own check; XOR zero below V1
