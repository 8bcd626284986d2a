run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit_or_note
annex_sdd-1,annex_sdd,place_repair,0,0,,0.0979,,70963.8,21355,stand-in tile 77.976 um; development SDC; placed WNS -241.9
annex_sdd-2,annex_sdd,place_repair,0,0,,0.0997,,49660.2,29618,tile abstract 61.02 um; scan_en timed in function; placed WNS -392.4
annex_sdd-3,annex_sdd,place_repair,0,0,,0.0991,,50424.2,20770,tile abstract 61.56 um; outline 355.05 x 142.02; placed WNS -113.3
annex_sdd-4,annex_sdd,place_repair,0,0,,0.0985,,50424.2,17345,as annex_sdd-3 with M6 and M7 wire RC; not adopted
sdd_tile-1,sdd_tile,place_repair,64.7,0,15.8,,,1824.8,12514,first tile RTL body; trial outline 64.152 x 64.26 um; ideal clocks; barred cells in repair
sdd_tile-2,sdd_tile,place_repair,44.3,0,15.7,,,1821.4,12483,outline 61.56 x 61.56 um at 52.2%; barred cells fixed; ideal clocks
sdd_tile-3,sdd_tile,route,35.3,0,7.0,0,0,1954.4,13669,sign-off timing on 6_final.def; clock latency 238.6 ps at SS
sdd_tile-4,sdd_tile,place_repair,45.2,0,15.7,,,1826.6,12466,tile RTL newer than 7eca31a; 52.3%; ideal clocks; early sign-off PARTIAL
sdd_tile-4,sdd_tile,route,48.4,0,7.8,0,0,1916.4,13314,tile RTL newer than 7eca31a; sign-off timing on 6_final.def; clock latency 206 ps at SS
sdd_tile-5,sdd_tile,place_repair,53.8,0,15.5,,,2831.9,21392,32 test patterns; outline 76.68 x 76.68 um; ideal clocks
annex_sdd-5,annex_sdd,place_repair,-101.5,-4682.3,,,,69155.9,,outline 415.8 x 166.32 um; broadcast +270.3 collector +344.7; worst is the APB feedthrough window
sdd_tile-6,sdd_tile,route,25.6,0,8.8,0,0,2941.2,22491,RVT clock tree; flow extraction; clock latency 239.3 ps at SS over the 220 ps budget
sdd_tile-7,sdd_tile,route,35.1,0,10.0,0,0,2897.5,21836,LVT clock tree; flow extraction; clock latency 178.0 ps at SS; views written
sdd_tile-7,sdd_tile,signoff,44.6,0,10.0,0,0,2898.0,21848,whole sign-off of 6_final.def; FAIL on coverage mutants gatesim record (pending); clock latency 177.0 ps at SS
annex_sdd-6,annex_sdd,route,4.7,0,,0.0996,610,69155.9,,feedthrough chains and clock trunk; 601 violations at the pin edge of SRAM column 0; grt slack; extraction refused the shorts
annex_sdd-7,annex_sdd,route,9.4,0,,0.0989,629,69155.9,,SRAM tap of its own; port registers 4.3 ps from the mean at SS; column 0 still 625 violations; grt slack
annex_sdd-8,annex_sdd,route,9.8,0,,0.0971,2348,69155.9,,SRAM columns moved by M5 track; every column with the track 6 nm inside its pins fails; grt slack
annex_sdd-9,annex_sdd,route,18.0,0,,0.0998,0,69155.9,34253,column 0 two sites west; flow extraction; insertion 371 ps and flat skew 25 ps at SS; pclk_s lead 33.9 to 92.3 ps
annex_sdd-10,annex_sdd,route,10.0,0,,0.0985,0,69155.9,35735,M6 every 5.4 um outside the tiles and M5 every 1.35 um over the SRAMs; flow drop 11.6 mV VDD and 14.4 mV VSS; pclk_s lead 31.9 to 99.6 ps
annex_sdd-11,annex_sdd,route,16.9,0,,0.0985,0,69155.9,35980,M8 phase puts two straps of each net across every SRAM and M7 every 2.7 um over them; flow drop 7.7 mV VDD and 8.4 mV VSS; pclk_s lead 32.1 to 93.3 ps
annex_sdd-11,annex_sdd,signoff,20.4,0,9.1,0.0985,0,69155.9,35980,whole sign-off of 6_final.def; worst setup is the feedthrough window (register setup +144 ps at SS); drop 1.72% VDD 1.39% VSS in a power and ir run; FAIL on lvs wells (tool) levels record and bench-fed checks
sdd_tile-7,sdd_tile,signoff,44.6,0,10.0,0,0,2898.0,21848,whole sign-off at commit 4f4c888 (bench with the tile case list); SIGNOFF PASS with 27 checks
annex_sdd-11,annex_sdd,signoff,20.4,0,9.1,0.0985,0,69155.9,35980,whole sign-off on the design of 4f4c888 with --record; SIGNOFF OPEN with 28 checks passed and lvs wells open as a tool fault; drop 1.72% VDD 1.39% VSS
annex_sdd-12,annex_sdd,signoff-partial,20.4,0,9.1,,,69155.9,35980,top's rows on the tiles' RVT tap cell and the GDS streamed with each kit cell once; lvs 7 of 7 (wells passes); parasitics slack clocks electrical as annex_sdd-11
annex_sdd-13,annex_sdd,signoff-partial,21.8,0,10.9,,,69155.9,35918,forward delay cells of the APB feedthrough HB1xp67 L R L; pclk_s lead 73.2 to 84.1 ps SS and 34.9 to 46.7 ps FF; parasitics and slack of the sign-off on a byte-identical layout
sdd_tile-7,sdd_tile,signoff,44.6,0,10.0,0,0,2898.0,21848,release 1.0: make signoff on a clean clone of 221a5d4 with --record; SIGNOFF PASS 27 checks; --release SIGNOFF PASS 28 checks
annex_sdd-13,annex_sdd,signoff,21.8,0,10.9,,0,69155.9,35918,release 1.0: make signoff on a clean clone of 221a5d4 with --record; SIGNOFF PASS 30 checks; 13 own checks pass; DRC on 344 of 714 windows over the whole run and four seeds
annex_sdd-14,annex_sdd,route,,,,,3,,19088,noise cures off and delay cells for hold behind the tree; short at an SRAM pin left by the router; final report not reached
annex_sdd-15,annex_sdd,signoff-partial,12.8,0,6.0,,0,69155.9,18182,hold margins by step and tile origins on the track grid; own power 15.07 mW; electrical failed on scan_out[10]
annex_sdd-16,annex_sdd,signoff-partial,22.3,0,9.6,,0,69155.9,18290,scan port buffers; hold repair on global routes; pclk_s RVT output cell; own power 15.49 mW
annex_sdd-17,annex_sdd,signoff-partial,22.0,0,10.9,,0,69155.9,18581,hold margins 17 and 18 ps; own power 15.17 mW; power slack clocks electrical
sdd_tile-7,sdd_tile,signoff,44.6,0,10.0,0,0,2898.0,21848,release 1.2: make signoff on a clean clone of 1f85cab with --record; SIGNOFF PASS 27 checks; --release SIGNOFF PASS 28 checks
annex_sdd-17,annex_sdd,signoff,22.0,0,10.9,,0,69155.9,18581,release 1.2: make signoff on a clean clone of 1f85cab with --record; SIGNOFF PASS 30 checks; --release SIGNOFF PASS 31 checks; own power 15.17 mW; 17 own checks pass
sdd_tile-8,sdd_tile,signoff,35.7,0,13.7,0,0,2964.4,22558,spare clusters and hold repair on global routes at 18 ps; whole sign-off of the development build; record failed on area and power against release 1.2
annex_sdd-18,annex_sdd,signoff-partial,20.1,0,10.9,,0,69155.9,19700,spare clusters; own power 15.43 mW; four classes lose margin under the crosstalk bound
annex_sdd-19,annex_sdd,signoff-partial,28.0,0,12.0,,0,69155.9,19816,bus repeaters sized for crosstalk, feedthrough first cells at the pins, SRAM inputs to 45 ps of hold, router seed 2; own power 16.24 mW
sdd_tile-eco-trial,sdd_tile,signoff,35.7,0,13.7,0,0,2964.4,22558,two spare inverters in series into one net by metal only; 4 nets rerouted; SIGNOFF PASS with frozen and equiv
annex_sdd-19,annex_sdd,signoff,28.0,0,12.0,,0,69155.9,19816,release 1.3: make signoff on a clean clone of 006f992 with --record; sdd_tile-8 SIGNOFF PASS 27 checks and annex_sdd-19 30; --release SIGNOFF PASS 28 and 31; own power 16.24 mW; 18 own checks pass
sdd_tile-9,sdd_tile,route,,,,,0,,,clock nets at double spacing on M4 to M7 (168 nets); tile alone under one-factor crosstalk bound +15.6 ps setup at SS
annex_sdd-20,annex_sdd,route,,,,,558,69155.9,,clock rule with the feedthrough chains; placement swung apart (822 mm against 595); router left 558 violations; extraction stopped
annex_sdd-21,annex_sdd,route,,,,,0,69155.9,,placement without its own buffering (556 mm); clock rule on 278 nets; one-factor bound top -1.7 ps setup and -8.5 ps hold
annex_sdd-22,annex_sdd,route,,,,,0,69155.9,,feedthrough chains on the clock rule: slowest forward chain 201 ps at SS and greatest lead 109 ps; chains back to the default rule
sdd_tile-10,sdd_tile,signoff,73.5,0,13.2,,0,2969.3,22722,repairs aim at 50 ps of setup; SIGNOFF PASS 27 checks in the development build of 033b447 and again of 98faaa6 (same GDS bytes)
annex_sdd-23,annex_sdd,signoff,26.2,0,11.9,,0,69155.9,20495,V4 blocked at the SRAM rails (default seed); broadcast repair to 250 ps; SRAM hold 65 ps; feedthrough trim; SIGNOFF FAIL on rebuilt alone (release/ of 1.3); own power 16.71 mW
annex_sdd-24,annex_sdd,signoff,20.0,0,12.0,,0,69155.9,20376,trunk at 0.16 um on M6 and M7 (47 nets); default seed and seeds 1 and 3 clean; SIGNOFF PASS 30 checks with --record after release views of this build (98faaa6); own power 16.77 mW; 18 own checks and their faults pass
annex_sdd-25,annex_sdd,signoff,23.5,0,9.5,,0,69155.9,20159,handshakes kept through an APB reset; presetn on its own virtual clock; spare clusters searched within three pitches; SIGNOFF FAIL on top_own_power_mw alone (17.009 mW); build of 152a450 gave SIGNOFF PASS 30 with spare-reach failing
annex_sdd-26,annex_sdd,signoff,23.5,0,13.5,,0,69155.9,20081,power recovery on the broadcast lines after their setup repair (other cells held; no buffer under BUFx6f or inverter under INVx3); SIGNOFF PASS 30 with --record after release views of this build; own power 16.58 mW; 18 own checks and their faults pass
