run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
partition-place-1,vtt_partition,place,-1.57,-27.52,-0.12,,,430523,first full-size placement; 57.2% utilization; rebuffer chains after setup repair
partition-place-2,vtt_partition,place,-0.53,-6.70,-0.14,,,410735,two lanes; Booth multipliers; sizing across footprints; 52.2% utilization
partition-grt-3,vtt_partition,global route,-0.418,-5.3,0.062,0,,243338,one lane; outline left from the two-lane netlist (41.6%); placed 0.00 ns and after the tree -0.00 ns
partition-grt-4,vtt_partition,global route,-1.168,-26.9,0.075,0,,243160,one lane at 52.9%; banks clocked 0.35 to 0.5 ns ahead of their read registers; one Booth fanout net at -1.13 ns from placement on
partition-grt-5,vtt_partition,global route,-0.35,-0.87,0.072,0,,245267,one lane at 53.1%; placed -0.05 ns (TNS -0.09); after the tree -0.05 ns and hold 0.06 ns; no antenna violation left
partition-route-5,vtt_partition,detailed route and final report,0.28,0.00,0.025,0,0,269095,run 5 routed; router's own check clean after antenna repair; 55.3% utilization after the tree and hold repair; 3 slew and 7 fanout misses; KLayout DRC and LVS not run
top-floorplan-1,vtt_top,floorplan,,,,,,,provisional abstract; banks R90 and MXR90 strapped pin by pin (400 of 400 joined); 0 of 2906 macro pins without access; spine one extracted tree of 0.357 pF
top-place-1,vtt_top,detailed place (failed),,,,,,,routability mode counted 75% of tiles overflowed over the partitions; improve_placement stopped with bad optional access
top-place-2,vtt_top,detailed place (failed),,,,,,,rows under the banks lost their upper rail (PSM-0069 on VSS); banks moved to the core's south edge
top-place-3,vtt_top,place (failed),-18.57,-603.1,,,,,scan_replace emptied the crossing bounds' -to lists and write_sdc kept whole-clock bounds
top-place-4,vtt_top,place,-1.60,-609.81,,,,394812,density 0.60 spread the tracker over 4.3 mm of the north channel; register read mux -1.60 ns
top-place-5,vtt_top,place,0.01,0.00,-0.12,,,373652,partition's real abstract (1001.28 x 1077.30 um); density 0.72 and timing-driven; utilization 52.9%; ideal clocks
partition-signoff-5,vtt_partition,sign-off,-0.062,,-0.001,0,0,269095,sign-off on run 5: DRC LVS routing and IR pass; slew 0.69 ns at A_DIN; port skew 0.86 ns; output hold -0.001 ns at fast
partition-cts-6,vtt_partition,global route (stopped),-0.02,,0.08,,,244314,outline for 53% routed (50.7% placed); trunk on Metal5 blocked clock nets held to Metal4-Metal5 in global route
top-grt-1,vtt_top,global route (trial),,,,36075,,,placement top-place-5; 17684 of the overflow over the partitions from scan links stitched across them; 536 in the north channel
top-place-6,vtt_top,place,-0.03,-0.03,-0.11,,,374668,"outline height to the nearest row (54.5%); chains stitched along the west column, channel and central region; ideal clocks"
top-grt-2,vtt_top,global route (trial),,,,38724,,,placement top-place-6; 19415 of the overflow over the partitions on host_wdata/host_addr/host_rdata nets; 688 in the north channel; spine kept special and unrouted by the router
top-grt-3,vtt_top,global route (trial),,,,22755,,,placement top-place-6; obstruction pulled back from the pin edge 33162; lower upper-layer adjustments 22755; 441 nets across the channel at x 1090 against about 265 tracks
top-place-7,vtt_top,place,0.02,0.00,,,,371968,partition views of run 6 (1018.08 x 1107.54 um); outline for 41% (north channel 117.18 um); ideal clocks
top-grt-4,vtt_top,global route (trial),,,,265,,,placement top-place-7; obstruction clear of the pin-edge row; lower upper-layer adjustments; left: bank 1 tie-high nets under partition 2 and the broadcast at x 2000
top-cts-1,vtt_top,clock tree (incomplete),0.04,,0.06,,,,"with -clk_nets clk_top only (no tree on the gated clocks, pclk, tck); placement top-place-7; latency balancing tries to put delay cells in front of the partitions on the dont_touch spine (ODB-0372)"
partition-route-7,vtt_partition,sign-off,-0.107,,0.074,0,,272634,clock balance passes port skew; 53.2% finished; trunk re-laid after routing shorts 19 nets (routing and LVS); one slew miss 0.623 ns
top-cts-2,vtt_top,clock tree,0.04,,0.10,,,,partition clk pins off the spine for the tree step; every clock built; top registers 1.0 ns after the partition registers; banks 0.09 and 0.13 ns after their read registers; global route stopped unconverged
top-grt-5,vtt_top,global route (trial),,,,165,,,after the tree on the 41% outline; 1749 overflow at 0.3/0.1 adjustments and 165 at 0.15/0.05; channel corner at x 1750-2250 and partition south pins
top-grt-6,vtt_top,global route (stopped),,,,286,,,39% outline (channel 128.52 um) and both partition pin edges pulled back; 648 antenna cells crowd the south strip; a scratch session without them had 44
top-grt-7,vtt_top,global route,,,,62,,,antenna cells only on partition nets over 50 um (405); at most 3 tracks over in any global cell; handed to the detailed router
partition-route-8,vtt_partition,sign-off,0.078,0.00,0.084,0,0,271178,trunk as special wiring while routing then a regular wire; rebuffer chains removed; ECO round buffers 19 bank inputs; 53.09%; SIGNOFF PASS on run8-eco2
top-route-1,vtt_top,detailed route and final report,-0.77,,,62,0,,39% outline; own global-route step with 62 cells over; detailed route 0 violations in 73 min; 405 antenna cells; spine laid as regular wire after routing
top-signoff-1,vtt_top,sign-off,-1.435,-122.5,-0.079,,,,whole run on top-route-1: fails slack electrical ir crossings macros lvs; drc still running when recorded
top-eco-1,vtt_top,ECO round,-0.478,-31.97,,,0,,repair on the flow's extracted parasitics; 172 nets routed again clean; slack and electrical only: recovery -1.242 ns on the reset tree appears
partition-route-8r,vtt_partition,sign-off (rebuild),0.078,0.00,0.084,0,0,271178,rebuilt from an empty build folder at be4a6e8 on four threads; SIGNOFF PASS on the eco variant itself with figures equal to run8-eco2
top-grt-8,vtt_top,global route (scratch),0.16,0.00,0.00,0,,,scratch top against partition views from its clock-tree stage; repair on global-route parasitics took -0.86 to +0.16 ns
top-route-2,vtt_top,detailed route and final report,-0.82,-8.25,,67,0,,rebuilt against the final partition views; repair at global route (-1.06 to +0.15 ns); 0 router violations after three antenna rounds; feed straps and wide channel pair
top-signoff-2,vtt_top,sign-off (first ECO round),-1.908,-2.03,-0.017,,1182720,,whole run on base-eco: fails drc (via4 off grid at the banks) lvs row and record; ir 0.43%/0.46% passes; clocks macros crossings pass
top-eco-2,vtt_top,second ECO round (slack electrical clocks),-0.689,-17.5,0.051,,0,,base-eco2: hold met; 18 slew and 12 capacitance pins; fanout and clock slew met
top-signoff-3,vtt_top,sign-off (second ECO round and via grid repair),-0.689,-17.5,0.051,,0,,whole run on base-eco2-grid: 27 passed; drc lvs ir macros clocks pass; open slack electrical goals; record failed (run without --record)
top-grt-9,vtt_top,global route (stopped),0.00,0.00,0.10,10830,,,north band at 54% (die 4823.28 x 1205.82); stopped at iteration 20; overflow over both banks (Metal5 capacity 7 of 17 under the bank grid)
top-grt-10,vtt_top,global route (stopped),0.00,0.00,0.10,6778,,,bank grid Metal5 at 60 um; stopped at iteration 20; Metal5 capacity over a bank 7 tracks a cell from the macro itself
top-place-10,vtt_top,place (stopped),,,,,,,power-domain unit fences: GPL-0301 at 151% and thousands of cells over the banks and partitions; dropped
top-grt-11,vtt_top,global route (stopped),-4.21,,0.10,10627,,,54% band with the west end kept free beyond a 350 um pocket; stopped at iteration 20; overflow in both bank columns
partition-route-9,vtt_partition,sign-off,0.096,0.00,0.030,0,0,1127526,band outline 1183.68 x 952.56; first build failed routing and lvs on a trunk short at the root buffer; rebuilt from the tree: SIGNOFF PASS 29 checks; power 24.93 mW and IR 0.071% over the storm window
top-grt-12,vtt_top,global route,-2.09,-73.91,0.10,0,,,"band at 42% (variant band42, die 4959.36 x 1239.84): no overflow; rebuffer chains removed; repair at global route sizes and swaps only; wire buffers over partitions legalized within 1000 x 600 um"
top-route-3,vtt_top,global route,-0.86,-25.85,-1.07,0,,,rebuilt at 42% with 29.76 um channels; legalization after repair moved cells up to 477 um (-0.35 before it; -1.63 after); second repair after legalization; flow hold mixes corners (fast corner alone +0.10 in the probe)
top-route-3-d62,vtt_top,global route (stopped),-0.42,,0.10,,,,PLACE_DENSITY 0.62 probe: -0.73 after placement and -0.42 after the tree; global route needed congestion iterations; stopped and dropped
top-route-3,vtt_top,route (sign-off timing checks),-2.835,-122.4,0.065,0,2,6148813,"route without antenna rounds: 0 router violations; sign-off: 2 spine/supply shorts on Metal4, 175 antenna nets, 40 slew and 31 capacitance pins, port skew 0.869 ns, recovery -0.236 ns"
top-signoff-4,vtt_top,sign-off,-2.835,-122.4,0.065,0,2,6148813,SIGNOFF FAIL 21 passed; failed routing (2 spine/supply shorts) antenna (175) ir (on the shorted grid) drc (2 NW.b1) lvs (VDD-VSS-clk_spine) clocks (port skew 0.869); open slack electrical goals
top-route-4-base,vtt_top,route (reference),,,,,0,,old tap averaging and old layer adjustments: global route -1.25 ns after three repair rounds; detailed route 0 violations in 50 min with 141 antenna nets; its ECO round (318 diodes) routed clean then stood at 69 violations for over an hour after an in-session antenna repair and was stopped
top-route-4-grt,vtt_top,global route (scratch),-0.81,-49.7,,0,,,first global route alone from the clk clock tree: 56 band nets below the band at Metal3 0.15 / Metal5 0.05 (-12.09 ns); 19 at 0.10 / 0.05 (-2.51 ns); none at 0.10 / 0 (-0.81 ns)
top-route-4,vtt_top,global route,0.15,0.00,0.04,0,,,variant clk: taps balanced on every register (1.99 to 2.21 ns against 2.07 ns); three repair rounds +0.08 +0.13 +0.15 ns; legalization moves at most 36 um
top-route-4,vtt_top,sign-off (whole run; no ECO round),-1.978,-110.3,,,0,6148813,variant clk: SIGNOFF FAIL 21 passed; routing drc lvs clocks pass but for their pending rows; ir 3.17%/6.72% on a grid free of shorts; 165 antenna nets; 6 slew and 25 capacitance pins; recovery -0.324 ns; not recorded
top-signoff-5,vtt_top,sign-off (first ECO round; recorded),-0.657,-4.65,,,0,6148813,variant clk-eco: SIGNOFF FAIL 21 passed; routing drc lvs clocks find nothing and failed only on their pending rows (removed since); open antenna (22) ir (3.17%/6.72%) slack electrical (25 slew 19 capacitance) goals; recovery and hold met
top-pwr-1,vtt_top,IR trial on clk-eco (links alone),,,,,,,sign-off's power and IR checks alone on clk-eco with 2.2 um links (96 VDD 69 VSS): VDD 8.21 mV (0.684%) VSS 10.5 mV (0.876%)
top-pwr-2,vtt_top,IR trial on clk-eco (links with TopMetal1 straps),,,,,,,5.9 um links and TopMetal1 straps across the band (96 VDD 69 VSS): VDD 5.43 mV (0.453%) VSS 8.44 mV (0.704%)
top-pwr-3,vtt_top,IR trial on clk-eco (straps with jogs),,,,,,,as top-pwr-2 with jogs (96 VDD 95 VSS): VDD 5.43 mV (0.453%) VSS 5.67 mV (0.473%); make check-em-top passes (worst 0.573 of the derated limit)
top-signoff-6,vtt_top,sign-off (second ECO round),-0.788,-3.70,0.056,,53,6148813,variant clk-eco2: SIGNOFF FAIL 24 passed; ir 0.453%/0.472% (met); DRC 53 TM2.a at the links' 1.9 um jogs; 2 antenna nets; 2 slew 12 capacitance pins; tracker shift_line to integrate_value after a resized buffer's net was rerouted at 381 fF
top-signoff-7,vtt_top,sign-off (supply ECO on the second round; recorded),-0.788,-3.70,0.056,,0,6148813,variant clk-eco2s: SIGNOFF FAIL 25 passed; DRC LVS routing clocks grid power pass; ir 0.453%/0.472% met (failed only on its stale pending row); open antenna (2) slack electrical (2 slew 12 capacitance) goals; make check-em-top passes (0.570)
top-grt-13,vtt_top,global route (clean rebuild; links in the floorplan),-1.07,-102.10,0.07,0,,,variant links at seven threads: band supply links laid in the floorplan stage; repair rounds -0.80 to -1.67 -2.95 -1.07 ns as on the earlier band variant; legalization moves up to 438.5 um; dropped
top-route-5,vtt_top,global route (clean rebuild; links in the ECO round),0.14,0.00,0.01,0,,,variant late (now base) at seven threads: repair rounds -0.80 to +0.05 +0.03 +0.14 ns; legalization moves at most 105.8 um
top-route-5,vtt_top,detailed route and final report,-1.15,-7.42,,0,0,,0 router violations in 59 minutes at twelve threads; 178 antenna nets; a net sharing its name with a delay cell had no SPEF parasitics until the final report renamed it
top-signoff-8a,vtt_top,sign-off (first ECO round; not recorded),-0.502,-26.24,0.014,,0,6148813,variant base-eco: SIGNOFF FAIL 26 passed; drc lvs routing clocks ir (0.452%/0.454%) pass; recovery -0.164 ns; 18 antenna nets; 1 slew 8 capacitance pins; scan_in[17] unbuffered
top-signoff-8b,vtt_top,sign-off (second ECO round; not recorded),-1.533,-35.77,0.060,,0,6148813,variant base-eco2: SIGNOFF FAIL 26 passed; a buf_1 from the round's capacitance repair on the register read select at 461 fF after the reroute; 6 slew 7 capacitance pins; 4 antenna nets
top-signoff-8,vtt_top,sign-off (third ECO round; recorded),-0.580,-8.15,0.060,,0,6148813,variant base-eco3 (no buf_1; input port buffers): SIGNOFF FAIL 26 passed; failed only antenna on its stale pending row (0 nets; row removed); drc lvs routing clocks ir pass; 6 capacitance pins on bank outputs; flat timing -0.707 ns
top-route-6,vtt_top,global route (per-corner wire values),-1.56,-183.41,0.09,0,,,variant rc at seven threads (VTT_CORNER_RC=1): first route -0.68 ns; repair rounds -16.62 -1.60 -1.56 ns with legalization moves of 200.3 and 472.5 um; tracker shift_line to integrator
top-route-6,vtt_top,detailed route and final report,-0.64,-3.45,,0,0,,variant rc at four threads: 0 router violations in 1 h 42 min; base (twelve threads) read -1.15 ns
top-route-6,vtt_top,sign-off parasitics (not recorded),-1.317,-26.31,0.097,,,,variant rc: register read select; 1 slew and 9 capacitance pins; base read -1.84 ns TNS -115.9 ns at this point
top-route-6,vtt_top,sign-off of the first ECO round (not recorded),-0.568,-24.86,0.080,,,,variant rc-eco (per-corner values; setup repair with buffering; no buf_1; input port buffers): tracker shift_line to integrator; 4 capacitance pins on bank 0 outputs; 25 antenna nets; base's first round read -0.502 ns
release-1,vtt_partition,make signoff on a clean checkout (commit a8d0cb8),0.096,,0.030,,0,,SIGNOFF PASS 29 passed (lock not applicable outside the project folder); record 29 of 29; own checks pass
release-1,vtt_top,make signoff on a clean checkout (commit a8d0cb8),-0.580,-8.15,0.060,,0,6148813,SIGNOFF OPEN 27 passed; record 30 of 30; 3 h 57 min in all; first ECO round's routing 60 minutes; flat timing -0.707 ns and top floorplan utilization 45.8% fail as before
top-route-6,vtt_top,sign-off of the second ECO round (not recorded),-0.591,-23.65,0.074,,,,variant rc-eco2: tracker shift_line to integrator again; 5 capacitance pins on bank 0 outputs; 2 antenna nets at partition repeaters
top-route-6,vtt_top,first ECO round on base with per-corner values (stopped),,,,,1,,variant base-ecorc at four threads: routing at one violation from its 14th iteration; stopped after 48 iterations and 2 h 45 min
top-grt-13,vtt_top,global route (variant rb),-3.17,-221.26,0.10,0,,,line word read stage (27 flops; 75 broke the three scan chains of 1000); per-corner values; tracker shift_line to integrator with two nets detoured through the channels and the south strip (23 repair buffers below the band)
top-grt-14,vtt_top,place and global route (dropped),-3.57,-883.66,-2.63,0,,,levers on the tracker loop: fence (GPL-0305); PLACE_DENSITY 0.85 (the figures); no global routing below the band (-0.95 ns at first route; GRT-0228 in the third round); cell-free strips under the banks (DPL-0036)
top-grt-15,vtt_top,global route (variant rt),0.05,0.00,0.10,0,,,whole-answer register read stage; tracker integrator read a cycle ahead; 122 bank output repeaters; per-corner values by default; first route -0.88 ns
top-route-7,vtt_top,make signoff on commit 9cd10e0 (partition routed database already built),0.138,0.00,0.080,0,0,,third round's sign-off: SIGNOFF FAIL 25 passed; failed antenna (2 nets) slack and electrical (pending rows no longer matched) levels and record (figures moved with the RTL); no slew or capacitance pin; flat timing -0.148 ns inside partition 1; 2 h 46 min
top-route-7,vtt_top,fourth ECO round (base-eco4),0.14,,,,0,,2 antenna diodes; no timing repair needed; 6 minutes
top-signoff-9,vtt_top,sign-off of base-eco4 with --record,0.138,0.00,0.080,,0,434191,SIGNOFF OPEN 29 passed; open goals (die area 6186363 um2); antenna clean after the fourth round; power 150.37 mW; IR 0.4525%; first attempt discarded (overlapped the partition's run)
flat-timing-kit,vtt_top,flat timing of base-eco4 on both Liberty revisions (commit a678363),0.096,0.00,0.015,,,,make check-flat-timing with the flow platform's standard-cell Liberty: every mode and corner passes; make check-flat-timing-kit with the kit's revision 0.1.4: -0.148 ns func and bist slow (hold +0.021 ns); the kit revision's pin capacitance ranges were the 0.24 ns gap
top-grt-16,vtt_top,global route probe at 48% (variant u48; stopped),-0.03,,0.10,1321,,,band at 48% (die 4883.76 x 1220.94; 58 um under each bank) with a 400 um west pocket and the wider legalizer reach; 275 cells in the 26 um west gap beside partition 0; overflow 1321 after 20 iterations and 1436 after 20 more; about 300 in the bank columns; slack after the tree
top-grt-16,vtt_top,global route probe at 48% (variant u48k; stopped),-0.05,,0.10,732,,,as u48 with the end gaps kept free (VTT_END_KEEPOUTS=1): west end clear; 732 overflow after 20 iterations at the inner ends of both banks (bank data and write words; host address; tracker buses); 624 to 826 over the following rounds; slack after the tree
release-2,vtt_partition,make signoff on a clean checkout (commit a678363),0.096,0.00,0.030,,0,1127526,SIGNOFF PASS 29 passed; record passed; hand-off LEF and Liberty byte-equal to the project folder's
release-2,vtt_top,make signoff on a clean checkout (commit a678363),0.138,0.00,0.080,0,0,6186363,SIGNOFF OPEN 29 passed; open goals (die area); record passed; routed netlist and DEF byte-equal to top-route-7's base-eco4; own checks pass but the top floorplan check (utilization 45.1%; die area); flat timing +0.096 / hold +0.015 ns; 3 h 59 min; second ECO round's router 36 min on one thread
top-grt-17,vtt_top,global route of the band at 54% with Metal5 whole (variant band54f; provisional abstract),-0.730,,-0.129,0,,5816007,router's Metal5 halving over macro Metal4 obstructions traced (transition layer rule) and left out with TOP_FULL_METAL5=1; slack with one corner loaded on the global routes (March engine paths); hold at bank 0's write pins
top-grt-18,vtt_top,global route of the column floorplan at 54% (variant col54; provisional abstract),0.10,,-0.33,1399,,5816007,column of 462.24 um with both banks turned; 798 cells of capacity 0 over P2 from cells in the south strip; strip between the banks overflowed by repeaters placed for an upright bank
top-grt-18,vtt_top,column floorplan revision 1 (variant col54r1),0.07,,-0.46,405,,5816007,repeaters beside the turned banks' pins; south strip free under the column; 405 overflow over P2 from read registers placed in the south strip under P2; hold at slow corner
top-grt-18,vtt_top,column floorplan revision 2 (variant col54r2),0.15,,-0.73,0,,5816007,south strip free for 300 um on each side of the column; no overflow; hold at the banks' write pins at the slow corner; not taken further
top-route-8,vtt_top,global route of the band at 54% on the partition's views (variant band54),0.011,,-0.27,0,,5816007,slack with one corner loaded on the global routes; hold at bank 0's write pins at the slow corner
top-route-8,vtt_top,detailed route of band54 (stopped in the ninth iteration),,,,,2257,5816007,1753 Metal5 shorts in the banks' lowest 60 um: the partial cell row at the pin edge taken as open to Metal4; banks moved 0.5 um under a cell edge
top-route-8,vtt_top,revision 1: banks 0.5 um under a cell edge (variant band54r1),-1.33,-34.29,0.07,52,,5816007,flow's figures after three repair rounds (both corners loaded); strip under the banks 39.8 um; overflow in the strip and at the pin edges; taken back
top-route-9,vtt_top,global route with the pin-edge rows reduced (variant band54r2),-0.021,,-0.24,0,,5816007,slack with one corner loaded on the global routes
top-route-9,vtt_top,detailed route of band54r2 (stopped in the fifth pass),,,,,2444,5816007,1627 Metal5 shorts over the banks' inner ends from TopMetal1 steps between Metal5 rows (TopVia1 pads); TopMetal1 shut over the banks next
top-route-9,vtt_top,global route with TopMetal1 shut over the banks (variant band54r3; stopped),,,,240,,5816007,240 overflow on 215 cells after 20 iterations at the banks' pin edges and in the strip under them; clock rules dropped; not converging
partition-route-10,vtt_partition,signoff of the partition at the column outline (variant column-eco),-0.043,-0.043,0.041,,,1128648,SIGNOFF FAIL: one lane endpoint setup; 6 capacitance pins over (fanout buffers to 388 fF); record's wire length from the released outline; 53.3% utilization; 24.63 mW
top-grt-18,vtt_top,column floorplan revision 3 on the partition's own views with TopMetal1 shut over the banks (variant col54r3),-0.392,,,0,,5816007,slack with one corner loaded on the global routes (correlator line totals); partition views of run partition-route-10; detailed route started
top-route-10,vtt_top,detailed route of the column floorplan at 54% (variant col54r3),,,,0,0,5816007,converged in the sixth pass in 15 min 44 s at twelve threads; 2247479 um of wire; 119 antenna nets left to the ECO rounds
partition-route-11,vtt_partition,signoff of the partition at the column outline built again from synthesis at d525d25 with the corrected ECO round (variant column-eco),0.098,0,0.041,,0,1128648,SIGNOFF FAIL on record alone (the band partition's recorded wire length); 29 passed; 53.3%; 24.63 mW; 1076900 um of wire
top-route-11,vtt_top,column floorplan with the column tap (variant coltest) after one ECO round,0.012,,0.067,0,,5816007,sign-off slack and IR pass (DRC not run after the round; before it off-grid strap vias); 6 antenna nets; A_DIN[27] slew 0.638 ns; spine root fanout 9; die-area goal met
top-route-11,vtt_top,column floorplan with all fixes (variant column) after one ECO round,-0.039,,0.080,0,,5816007,recovery -0.106 ns on 14 reset pins; one pin at 344 fF; 7 antenna nets; IR; bank slews and root fanout pass; DRC and later rounds not run
top-route-12,vtt_top,column floorplan: ECO rounds 2 to 4 on the first round of top-route-11 (chain A) and sign-off,0.054,,0.079,0,181,5816010,SIGNOFF FAIL on drc (a band supply link past the straps' end at the east edge: 46 TM2.a and 135 TM2.b) and goals (the die-area pending row to remove); the project's clock balance (bank 1 0.0005 ns late at the fast corner) and EM (two via arrays not found by the check) failed
top-route-12,vtt_top,column floorplan: all four ECO rounds again with the link; bank clock and EM check fixes (chain B) and sign-off,0.073,,0.080,0,0,5816010,SIGNOFF PASS vtt_top: 30 passed; IR 0.44%; 145.39 mW; 2156760 um of wire; first round's route 38 min 7 s of which 30 min 30 s in the guides-tiles passes
release-3,both,make signoff on a clean clone of bde9894,0.073,,0.080,0,0,5816010,SIGNOFF PASS vtt_partition (29 passed); SIGNOFF FAIL vtt_top on record alone (excepted_endpoints 6976 against 6978 recorded); every own check passed; 2 h 44 min 50 s
release-4,both,make signoff on a clean clone of 13964f0 (release 1.2),0.073,,0.080,0,0,5816010,SIGNOFF PASS vtt_partition: 29 passed; SIGNOFF PASS vtt_top: 30 passed; every own check passed; status 0 in 2 h 16 min 47 s; databases equal to top-route-12 chain B
partition-route-12,vtt_partition,arithmetic repair: column outline fixed at 1085.76 x 1039.50; phasor stages rebalanced; trunk branch beside the root; ECO round sizing only (GRT-0703 on buffer removal),-0.099,-0.128,0.076,0,0,1128648,SIGNOFF FAIL on slack: two lane endpoints behind single-size gates driving 40 to 58 fF
partition-route-12,vtt_partition,arithmetic repair: ECO round with one buffer beside each driver over 0.45 ns on paths under the margin; sign-off with --record,0.104,0,0.076,0,0,1128648,SIGNOFF PASS vtt_partition: 29 passed; 25.63 mW; 285490 um2 of cells; 1107900 um of wire
top-route-13,vtt_top,arithmetic repair: tracker with a normalize stage and real-axis flags,,,,,,,stopped at global placement on the scan limit: 3078 clk flops need chains of 1026 over 1000
top-route-13,vtt_top,arithmetic repair: tracker fold and shift in the trigger cycle; odd z start then odd step in iteration 1,,,,,,,stopped at global placement on the scan limit: 3001 and then 3002 clk flops against 3000
top-route-13,vtt_top,arithmetic repair: correction in iteration 2; four ECO rounds; sign-off with --record,0.088,0,0.073,0,0,5816007,SIGNOFF PASS vtt_top: 30 passed; 153.58 mW; IR 0.49%; 2223204 um of wire; 3000 clk flops in three chains of 1000; own checks all pass (flat setup +0.033 ns)
partition-route-13,vtt_partition,bank input diodes after the repair at global route,0.032,0,0.077,0,0,1128648,SIGNOFF PASS vtt_partition: 30 passed; 25.64 mW; IR 0.07%; 302 bank input diodes; strict antenna deck: one gate in bank 0 at 233.3 (A_BIST_ADDR[4])
top-grt-19,vtt_top,diodes at partition and bank pins after every repair; a pin served by a diode within 20 um,-7.86,-31.57,0.07,,,5816007,a diode re-added after each repair where legalization had moved the last one over 20 um away; bank pins at up to 9.6 ns of slew; fanout buffers at 11 loads; not taken further
top-grt-19,vtt_top,diodes counted per net against its pins,-0.68,-0.68,0.08,,,5816007,one diode for each of up to five neighbouring bank pins on one net; fanout buffers at 9 and 10 loads against 8; not taken further
top-route-14,vtt_top,diodes counted per net and shared within 20 um; TopMetal2 pairs 5 um apart; fourth ECO round at 0.2 ns; sign-off with --record,0.063,0,0.050,0,0,5816007,SIGNOFF PASS vtt_top: 30 passed; 153.34 mW; IR 0.51%; 2308660 um of wire; flat setup +0.032 ns (-0.061 ns with the fourth round at 0.05 ns); strict antenna deck: top nets at most 200.5
partition-route-14,vtt_partition,a driver of its own at each bank input; ECO round at 0.1 ns,-0.014,-0.014,0.071,0,0,1128648,sign-off slack failed on a lane path (cosine[3] to i_cos_low[22]) at 0.101 ns below the round's estimate; 356 sg13g2_buf_4 bank drivers
partition-route-14,vtt_partition,a driver of its own at each bank input; ECO round at 0.2 ns; sign-off with --record,0.056,0,0.071,0,0,1128648,SIGNOFF PASS vtt_partition: 30 passed; 25.78 mW; IR 0.07%; strict antenna deck: highest 200.4 (a standard gate) and none in a bank; check-floorplan-final 55.1% against 53 +/- 2 (fails)
top-grt-20,vtt_top,sg13g2_buf_4 driver at each correlation bank input; driver and net held,,,,,,5816007,stopped in the first repair at global route with RSZ-3006 (a net feeding the drivers of both banks' pins)
top-grt-20,vtt_top,sg13g2_buf_4 driver at each correlation bank input; net held,-15.14,-172.75,-0.28,,,5816007,strip between the banks at 80% of its rows; legalization moved cells up to 530 um; rounds -28.45 -6.66 -15.14 ns; slews to 21.85 ns; not taken further
top-grt-21,vtt_top,sg13g2_buf_1 driver at each correlation bank input; net held,0.09,0,0.10,0,,5816007,306 drivers at most 33.3 um from their pins; taken to route (top-route-15)
top-grt-21,vtt_top,no correlation bank drivers (variant columnb),-1.73,-3.37,,,,5816007,built beside the buf_1 run for comparison; not taken further
top-route-15,vtt_top,a driver of its own (sg13g2_buf_1) at each correlation bank input; partition-route-14 views; four ECO rounds,0.212,0,0.081,0,0,5816007,SIGNOFF PASS vtt_top: 30 passed (--record run; the first run failed record on wire length 2233212 um against 2308660); 153.01 mW; IR 0.48%; flat setup +0.056 ns hold +0.083 ns; strict antenna deck passes on both levels (highest 200.4)
