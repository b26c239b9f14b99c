run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
die_size_plan,2026-12-22,e4eb153,place,0.455,0,,,,1260000,"die 2304 um; working-tree RTL of 23:15 (38,331 cells); utilization 67.8%"
die_size_2678,2026-12-22,e4eb153,place,0.659,0,,,,1186000,"die 2678.4 um; utilization 48.2%"
die_size_2635,2026-12-22,e4eb153,place,0.710,0,,,,1184000,"die 2635.2 um; utilization 49.8%"
sram_clock_register_tree,2026-12-22,e4eb153,cts,-1.272,-7.169,-0.389,,,,"SRAMs on the register tree; before repair; hold misses at SRAM inputs (slow); setup WNS from the scan input bound"
sram_clock_no_delay,2026-12-22,e4eb153,cts,-0.620,,0.130,,,,"SRAM branch from the pin without delay: SRAMs 1.32 ns ahead; match table A_MEN setup miss; before repair"
sram_clock_lead_0.9,2026-12-22,e4eb153,cts,-0.820,-5.112,0.050,,,1225177,"lead 0.9 ns, 3 delay stages; clk_core -0.012 ns after repair; WNS and TNS from the scan input bound"
channel_as_planned,2026-12-22,e4eb153,groute,-0.235,-1.238,0.059,313,,,"die 2635.2 um; 239 edges over adjusted capacity in the comparator channel, all with free tracks"
channel_density_0.45,2026-12-22,e4eb153,groute,-0.325,-1.676,0.050,225,,,"placement density 0.45; not kept"
channel_routability_0.85,2026-12-22,e4eb153,groute,0.044,0,0.018,295,,,"routability-driven placement with the router's adjustments; not kept"
channel_partial_blockage,2026-12-22,e4eb153,cts,-0.748,,0.031,,,,"40% partial blockage over the channel; 200% congestion east of it; not kept"
channel_200,2026-12-22,e4eb153,groute,,,,152,,,"channel of 200 um; not kept"
channel_220,2026-12-22,e4eb153,groute,,,,54,,,"channel of 220 um; not kept"
route_first,2026-12-22,e4eb153,route,-0.074,-0.169,0.111,313,0,,"first detailed route: 0 violations in 10 s; misses from the scan input bound only"
signoff_timing_first,2026-12-22,e4eb153,signoff,-0.067,,0.036,,,,"slack and electrical failed: scan input bound, 202 ports without buffer"
port_buffers,2026-12-22,e4eb153,place,0.757,0,,,,1195000,"buffer_ports: 187 inputs, 185 outputs; utilization 50.0% at 2635.2 um, then die 2640 um"
window_columns_flush,2026-12-22,e4eb153,groute,-0.486,-3.323,0.051,729,,,"die 2640 um; tightest 135% at the east edge beside the window copies"
window_columns_half_gaps,2026-12-22,e4eb153,groute,-0.220,-0.905,0.076,516,,,"free width shared as two gaps and half gaps at the core edges; kept"
route_no_routed_repair,2026-12-22,e4eb153,route,-0.269,-2.079,-0.017,516,0,,"clk_core setup miss at 6.896 ns; fast hold miss at an unbuffered scan input"
routed_repair,2026-12-22,e4eb153,route,-0.171,-0.726,0.054,1181,0,,"repair_routed_timing and scan port buffers; misses from the scan input bound only"
scan_input_bound,2026-12-22,e4eb153,signoff,0.176,,0.048,,,,"copy of the constraints: bounds from scan inputs keep the clock latency; slack, sdc, constrained, exceptions pass"
route_e4eb153,2026-12-22,e4eb153,route,0.157,0,0.042,619,0,1243900,"constraints changed; sign-off timing passed (setup 0.187, hold 0.035 ns at 7.142 ns); power and ir could not run: workload fails on this RTL"
route_dc91dc3,2026-12-23,dc91dc3,route,0.084,0,0.056,3,0,1034738,"BLOCK_BYTES 48; die 2510.4 um; sign-off timing and layout groups passed (setup 0.220, hold 0.051 ns at 7.142 ns; 80.1 mW; drop 0.15%)"
decap_refill,2026-12-23,dc91dc3,route,0.084,0,0.056,3,0,1034738,"fillers laid again from plain cells after the routed repair; 178 decap cells before, 0 after"
eco_hold_padding,2026-12-23,e4eb153,eco,0.156,0,0.085,,0,,"hold repair at 0.05 ns on every round: 1 cell resized and 343 hold buffers (0.66%); figures of the round's own two-corner session; not kept"
eco_145_e4eb153,2026-12-23,e4eb153,eco,0.226,0,0.042,,0,,"5 cells resized (0.01%); sign-off setup 0.165 to 0.236 ns and hold 0.035 ns at 6.896 ns; timing and frozen passed"
eco_145_dc91dc3,2026-12-23,dc91dc3,eco,0.201,0,0.056,,0,1034780,"12 cells resized (0.03%), 31 nets routed again; sign-off at 6.896 ns: setup 0.152 to 0.260 ns (worst 0.220, reset bound), hold 0.051 ns; timing, frozen, routing and goals passed; equal to the base netlist, no answer against the RTL"
signoff_base_40e8d76,2026-12-23,40e8d76,signoff,0.220,0,0.051,3,0,1034700,"whole sign-off at 7.142 ns: SIGNOFF PASS after --record; 29 checks passed"
signoff_base_64ca617,2026-12-23,64ca617,signoff,0.442,0,0.040,,0,1035200,"whole sign-off at 7.142 ns after the output queue reset fix: SIGNOFF PASS, 29 checks passed; 80.2 mW"
eco_145_64ca617,2026-12-23,64ca617,eco,0.191,0,0.039,,0,1035200,"round 1: 5 cells resized (0.01%); flow setup 0.103 to 0.191 ns at 6.896 ns; equal to its start"
signoff_eco_64ca617,2026-12-23,64ca617,signoff,0.235,0,0.040,,0,1035200,"whole ECO sign-off at 6.896 ns: 28 checks passed, power and ir failed on the workload's period (7.142 ns); fixed in the configuration (a6cf05f), both then passed"
channel_stacks_80_20,2026-12-23,7f2643d,groute,,,,6,,,"strap stacks cleared 80 um west to 20 um east of each gap; 13 tracks on 13 edges at first route, 6 on 6 after repair; not kept"
channel_stacks_120_20,2026-12-23,7f2643d,groute,,,,1,,,"strap stacks cleared 120 um west to 20 um east; 2 on 2 at first route, 1 on 1 after repair"
channel_metal3_0.35,2026-12-23,47e98e3,route,0.163,0,0.051,0,0,,"stacks cleared 120/20 and Metal3 reserve 35%; 1 on 1 at first route, 0 after repair; GR wire length 4,809,315 um; 0 router violations; WNS at 6.896 ns slow, 0.401 at 7.142 ns"
signoff_base_6be725d,2026-12-23,6be725d,signoff,0.369,0,0.052,0,0,1031600,"whole sign-off at 7.142 ns with --record: SIGNOFF PASS, 29 checks passed, die-area goal met; clk_core worst +0.401 ns; 80.2 mW; drop 0.23%/0.27%; every rtl compare point proved"
eco_145_6be725d,2026-12-23,6be725d,eco,0.205,0,0.051,,0,1031600,"round 1 on the closed base: 4 cells resized (0.01% of 43,644), none added; flow setup 0.163 to 0.205 ns at 6.896 ns; equal to its start and to the RTL"
signoff_eco_6be725d,2026-12-23,6be725d,signoff,0.194,0,0.052,0,0,1031600,"whole ECO sign-off at 6.896 ns with --record: SIGNOFF PASS, 30 checks passed, touched share 9.2e-05, die-area goal met; 82.9 mW; drop 0.24%/0.28%"
drc_full_base_6be725d,2026-12-23,6be725d,signoff,,,,,0,,"kit's full DRC deck (extra rules, 862 rules) on the base GDS: PASS 3 of 3, 0 markers, 10,503 s; density not checked"
drc_full_eco_6be725d,2026-12-23,6be725d,signoff,,,,,0,,"kit's full DRC deck on the ECO GDS: PASS 3 of 3, 0 markers, 10,508 s; density not checked"
release_1.0_cf33083,2026-12-23,cf33083,signoff,0.369,0,0.052,0,0,1031600,"make signoff from a clean clone: exit 0 in 52 min 49 s at THREADS=8; base and ECO SIGNOFF PASS, record 22 of 22 and 23 of 23; ECO setup 0.194 ns at 6.896 ns"
record_pad_404bac5,2026-12-23,404bac5,eco,0.401,0,0.050,0,0,1031600,"functional ECO of release 1.1 on the routed release 1.0 base: m_axis_tkeep buffers moved to a placed tie-high; 0 cells added/removed/resized/moved, 4 pins reconnected, 5 nets routed again, base layers unchanged; proved equal to the RTL (80 s)"
signoff_base_54c69e6,2026-12-23,54c69e6,signoff,0.369,0,0.052,0,0,1031600,"whole base sign-off of the record pad layout with --record: SIGNOFF PASS, 31 checks passed (fault byte_boundary_keep caught); frozen against release 1.0: 0 changes; 80.2 mW; drop 0.23%/0.27%"
eco_145_404bac5,2026-12-23,404bac5,eco,0.205,0,0.051,,0,1031600,"round 1 on the record pad base: the same 4 cells resized (0.01% of 43,644), none added; equal to its start"
signoff_eco_54c69e6,2026-12-23,54c69e6,signoff,0.194,0,0.052,0,0,1031600,"whole ECO sign-off at 6.896 ns with --record: SIGNOFF PASS, 30 checks passed, touched share 9.2e-05; 82.9 mW; drop 0.24%/0.28%"
drc_full_base_404bac5,2026-12-23,404bac5,signoff,,,,,0,,"kit's full DRC deck (862 rules) on the release 1.1 base GDS (cbf9857c): PASS 3 of 3, 0 markers, 12,224 s; density not checked"
drc_full_eco_404bac5,2026-12-23,404bac5,signoff,,,,,0,,"kit's full DRC deck on the release 1.1 ECO GDS (1618d357): PASS 3 of 3, 0 markers, 12,229 s; density not checked"
release_1.1_b6b12ec,2026-12-23,b6b12ec,signoff,0.369,0,0.052,0,0,1031600,"make signoff from a shallow clone beside the lock: exit 1 in 57 min 33 s; both SIGNOFF PASS, eco-equiv-rtl failed (no RTL sources passed), fixed in d9ff979"
release_1.1_d9ff979,2026-12-23,d9ff979,signoff,0.369,0,0.052,0,0,1031600,"make signoff from a shallow clone beside the lock: exit 0 in 60 min 22 s at THREADS=8; base SIGNOFF PASS 32, ECO 31; lock and record pass; all own checks pass"
power_11_base,2026-12-23,d9ff979,signoff,,,,,,,"sign-off power of the release 1.1 base (layout rebuilt by make record-pad): 80.23 mW; internal 64.40, switching 15.82, clock 15.73, sequential 40.30, combinational 7.76, macro 16.45 (runs/power.rst)"
power_11_eco,2026-12-23,d9ff979,signoff,,,,,,,"sign-off power of the release 1.1 ECO revision: 82.91 mW"
power_change1,2026-12-23,ff61b56,route,0.427,0,0.252,0,,,"clock gates on enable registers, isolated result FIFO and descriptor inputs: 71.99 mW; 29,324 cells after synthesis; slack at 7.142 ns (6.896: 0.189)"
power_change2,2026-12-23,f39ffc1,route,0.623,0,0.222,0,,,"write data by bank: 65.46 mW; 29,865 cells (6.896: 0.385)"
power_change3,2026-12-23,d6cb6f6,route,0.258,0,0.230,0,,,"no run-ahead read at a run's end: 65.01 mW; 29,909 cells; window reads 1.85 per byte (6.896: 0.020; ECO round resized 13 cells to 0.203)"
signoff_12_base,2026-12-23,4fa6218,signoff,0.491,0,0.046,0,0,1019770,"whole base sign-off --record: SIGNOFF PASS 30; 65.47 mW; drop VDD 0.30%, VSS 0.22%; mutants 30/30, 18/20 (98, 103 survive)"
eco_12_round1,2026-12-23,4fa6218,route,0.324,0,0.212,0,,,"145 MHz round on the release 1.2 base: 0 cells touched (slack at 6.896 ns before and after)"
signoff_12_eco,2026-12-23,f9c17da,signoff,0.376,0,0.046,0,0,1019770,"whole ECO sign-off --record on the layout of 4fa6218: SIGNOFF OPEN 28 passed; frozen and goals:eco_touched_share open (tool: start equals the final layout); 67.62 mW; drop VDD 0.31%, VSS 0.23%"
drc_full_base_4fa6218,2026-12-23,4fa6218,signoff,,,,,0,,"kit's full DRC deck (862 rules) on the release 1.2 base GDS (bc97ce97): PASS 3 of 3, 0 markers, 5,708 s; density not checked"
drc_full_eco_4fa6218,2026-12-23,4fa6218,signoff,,,,,0,,"kit's full DRC deck on the release 1.2 ECO GDS (same bytes as the base): PASS 3 of 3, 0 markers, 5,770 s"
release_1.2_f9c17da,2026-12-23,f9c17da,signoff,0.491,0,0.046,0,0,1019770,"make signoff from a shallow clone beside the lock: exit 2 in 43 min 38 s; both sign-offs failed on record alone (runs/signoff.csv of release 1.1 in that commit), every own check passed"
release_1.2_bd14f07,2026-12-23,bd14f07,signoff,0.491,0,0.046,0,0,1019770,"make signoff from a shallow clone beside the lock, empty HOME: exit 0 in 43 min 47 s at THREADS=8; base SIGNOFF PASS 31, ECO SIGNOFF OPEN 29 passed (frozen, goals: tool rows); lock and record pass; all own checks pass"
spares_13_margin005,2026-12-23,95a8df7,route,-0.060,-0.093,0.191,0,,,"first base with spares (39 clusters) at a flow period of 7.142 ns and setup margin 0.05 ns: 7.142 ns missed by 0.060 ns (u_framer.look); 6.896: -0.298"
spares_13_base,2026-12-23,a01ab9a,route,0.133,0,0.191,0,,,"release 1.3 base: spares, flow period 7.142 ns, setup margin 0.15 ns; 6.896: -0.105 (TNS -0.121); hold fast +0.050"
spares_13_none,2026-12-23,a01ab9a,route,0.197,0,0.192,0,,,"same layout with spare_mix emptied in a copy of the tree (no spares): 6.896: -0.041; 64.88 mW; 2,059 clock tree cells against 2,341 (runs/spares.rst)"
spares_13_tied,2026-12-23,a01ab9a,route,0.040,0,0.192,0,,,"spare flip-flops' clocks tied low instead of on clk_core (copy of the tree, not kept): 2,161 clock nets against 2,262; 6.896: -0.198"
signoff_13_base,2026-12-23,2cab8cd,signoff,0.117,0,0.019,0,0,1033894,"whole base sign-off --record on the layout of a01ab9a: SIGNOFF PASS 30; 66.89 mW; worst paths in runs/worst_paths_1.3_base.rst"
eco_13_round1,2026-12-23,a01ab9a,route,0.035,0,0.191,0,,,"145 MHz round on the release 1.3 base: 22 cells resized (0.05%), 41 nets routed again; slow 6.896 from -0.105 to +0.035"
signoff_13_eco,2026-12-23,2cab8cd,signoff,0.040,0,0.018,0,0,1033980,"whole ECO sign-off --record: SIGNOFF PASS 30, frozen 6/6 (22 resized, 0 added), touched share 5.1e-4; 69.10 mW"
drill_13,2026-12-23,abef10a,signoff,0.117,0,0.019,0,0,,"spare drill on the release 1.3 base: 6 spares, 15 nets routed again, 0 cells changed; drill sign-off 9 passed (frozen base_layers, equiv, rtl, routing, antenna, slack, electrical, drc, lvs)"
drc_full_base_13,2026-12-24,a01ab9a,signoff,,,,,0,,"kit's full DRC deck (862 rules) on the release 1.3 base GDS (23d71b6a): PASS 3 of 3, 0 markers, 5,185 s; density not checked"
drc_full_eco_13,2026-12-24,a01ab9a,signoff,,,,,0,,"kit's full DRC deck on the release 1.3 ECO GDS (53cf24bc): PASS 3 of 3, 0 markers, 5,217 s"
release_1.3_abef10a,2026-12-23,abef10a,signoff,0.117,0,0.019,0,0,1033894,"make signoff from a shallow clone beside the lock, empty HOME: exit 0 in 47 min 28 s at THREADS=8; base and ECO SIGNOFF PASS 31 each; lock and record pass; all own checks pass, spares and drill included"
measure_150_13,2026-12-24,605ffd2,route,-0.388,-2.053,0.018,0,0,,"release 1.3 base (abef10a) extracted again with the LEF's resistances, timed at 6.666 ns: 13 SRAM pins fail (comparator 10, match store 3); cost recursion +1.185 ns"
measure_150_13_round,2026-12-24,605ffd2,route,-0.201,-1.060,0.050,0,0,,"one round at 6.666 ns on the release 1.3 base: 42 resized, 1,035 hold buffers added (2.49% of 43,298, over the 2% limit); 11 pins still fail"
place_r0_13rtl,2026-12-24,605ffd2,place,0.294,0,,,,,"placement of the release 1.3 RTL at 6.666 ns, ideal clocks: window enables +0.547, window address +0.578, match table enables +0.430"
place_r1_case21,2026-12-24,605ffd2,place,0.406,0,,,,,"release 1.3 RTL with case 21 (read not held back at a run's end): window enables +1.270, address +0.978, match enables +0.618"
place_r2_case22,2026-12-24,605ffd2,place,0.407,0,,,,,"with cases 21 and 22 (read position register): window address +1.325, enables +1.263, match enables +0.555"
place_r3_case23,2026-12-24,605ffd2,place,0.542,0,,,,,"with cases 21 to 23 (match table fetch): window enables +1.694, address +1.438, match enables +0.843; 30,352 cells after synthesis"
base_14,2026-12-24,1c3dc2c,route,0.344,0,0.047,0,0,,"release 1.4 base at 7.142 ns in the flow (+0.106 at 6.896, -0.117 at 6.666 at 7 engine registers); hold at the fast corner; 42 spare clusters"
eco150_14,2026-12-24,1c3dc2c,route,0.204,0,0.047,0,0,,"one round at 6.666 ns on the release 1.4 base: 32 of 42,724 resized, none added, 75 nets routed again; the same DEF for the 145 MHz revision (eco-same)"
signoff_14_base,2026-12-24,1c3dc2c,signoff,0.315,0,0.048,0,0,1036512,"whole base sign-off --record: SIGNOFF PASS 30; 67.96 mW; IR VDD 0.44%"
signoff_14_eco,2026-12-24,1c3dc2c,signoff,0.445,0,0.048,0,0,1036574,"whole 145 MHz sign-off --record: SIGNOFF PASS 30, frozen 6/6, touched share 7.5e-4; 70.20 mW"
signoff_14_eco150,2026-12-24,1c3dc2c,signoff,0.222,0,0.048,0,0,1036574,"whole 150 MHz sign-off --record: SIGNOFF PASS 30, frozen 6/6, touched share 7.5e-4; 72.45 mW"
drill_14,2026-12-24,1c3dc2c,signoff,0.315,0,0.048,0,0,,"spare drill on the release 1.4 base: 6 spares of cluster 02, 14 nets routed again, 0 cells changed; drill sign-off 9 passed"
ci_14_79cdc46,2026-12-24,79cdc46,ci,,,,,,,"make ci via .ci/run from a shallow clone, empty HOME, THREADS=3: exit 0 in 7 min 12 s, beside the release 1.4 run and three DRC runs"
drc_full_base_14,2026-12-24,b5c97e6,signoff,,,,,0,,"kit's full DRC deck (862 rules) on the release 1.4 base GDS (756485ac): PASS 3 of 3, 0 markers, 5,074 s; density not checked"
drc_full_eco_14,2026-12-24,b5c97e6,signoff,,,,,0,,"kit's full DRC deck on the release 1.4 145 MHz GDS (2a350148): PASS 3 of 3, 0 markers, 5,131 s"
drc_full_eco150_14,2026-12-24,b5c97e6,signoff,,,,,0,,"kit's full DRC deck on the release 1.4 150 MHz GDS (2a350148, the same bytes): PASS 3 of 3, 0 markers, 5,072 s"
release_1.4_79cdc46,2026-12-24,79cdc46,signoff,0.315,0,0.048,0,0,1036512,"make signoff from a shallow clone beside the lock, empty HOME: exit 0 in 67 min 47 s at THREADS=8; base, 145 MHz and 150 MHz SIGNOFF PASS 31 each; lock and record pass; all own checks pass"
rebuild_older_14,2026-12-24,79cdc46,signoff,,,,,,,"rebuild of releases 1.3 (exit 0), 1.2 (exit 0, ECO OPEN as recorded), 1.1 (exit 0) and 1.0 (lock fails against today's locked bench, all else passes) from their commits; every GDS byte for byte its record"
layout_15e,2026-12-24,e474972,route,0.167,0,0.057,0,0,,"release 1.5 base, 15b's settings with the spare top-up after detailed placement: 44 clusters, placed farthest cell 243.3 um; flow timing at 7.142 ns (reset synchronizer bound; clk_core +0.221); -0.022 ns at 6.896 ns; THREADS=6"
eco_round_15e,2026-12-24,e474972,eco,0.169,0,0.057,0,0,,"one round at 6.666 ns on layout 15e, both ECO revisions: 90 of 43,909 resized (0.20%), none added; proved equal to its start; eco-same pass"
ci_15_9b42c25,2026-12-24,9b42c25,ci,,,,,,,"make ci via .ci/run from a shallow clone, env -i with an empty HOME, THREADS=3: exit 0 in 18 min 15 s, beside the three release 1.5 sign-offs (12 threads); spares-placed 44 clusters, 0 findings"
signoff_15_base,2026-12-24,9b42c25,signoff,0.176,0,0.056,0,0,1031600,"whole base sign-off of layout 15e --record: SIGNOFF PASS 30; 65.15 mW, clock class 12.07 mW; IR VDD 0.22%"
signoff_15_eco,2026-12-24,9b42c25,signoff,0.178,0,0.056,0,0,1031910,"whole 145 MHz sign-off of layout 15e's round --record: SIGNOFF PASS 30, touched share 2.1e-3; 67.30 mW, clock class 12.47 mW"
signoff_15_eco150,2026-12-24,9b42c25,signoff,0.178,0,0.056,0,0,1031910,"whole 150 MHz sign-off of layout 15e's round --record: SIGNOFF PASS 30, touched share 2.1e-3; 69.44 mW, clock class 12.87 mW"
drill_15e,2026-12-24,5f9179a,eco,0.167,0,0.057,0,0,,"spare drill on layout 15e with the clock verb: 6 spares (clusters 05, 01), 18 nets routed again incl. 2 clock nets, 0 cells changed; patched proof exit 0, unpatched exit 1 at m_axis_tuser; bad recipe refused"
release_1.5_aa0f372,2026-12-24,aa0f372,signoff,0.176,0,0.056,0,0,1031600,"make signoff from a shallow clone beside the lock, empty HOME: exit 0 in 162 min 17 s at THREADS=6 beside three DRC runs; base, 145 MHz and 150 MHz SIGNOFF PASS 31 each; lock and record pass; all 39 make signoff checks pass incl. the spare drill and its sign-off; GDS those of layout 15e"
rebuild_older_15,2026-12-24,aa0f372,route,,,,,,,"layouts of releases 1.4 (79cdc46), 1.3 (abef10a), 1.2 (bd14f07) and 1.1 (d9ff979) rebuilt from their commits with make gds and their ECO targets at THREADS=2: every GDS byte for byte its record; their make signoff not rerun"
drc_full_base_15,2026-12-24,9b42c25,signoff,,,,,0,,"kit's full DRC deck (862 rules) on the release 1.5 base GDS (7c2be8b0): PASS 3 of 3, 0 markers, 11,793 s beside the release run; density not checked"
drc_full_eco_15,2026-12-24,9b42c25,signoff,,,,,0,,"kit's full DRC deck on the release 1.5 145 MHz GDS (545b7d4d): PASS 3 of 3, 0 markers, 11,869 s"
drc_full_eco150_15,2026-12-24,9b42c25,signoff,,,,,0,,"kit's full DRC deck on the release 1.5 150 MHz GDS (545b7d4d, the same bytes): PASS 3 of 3, 0 markers, 11,846 s"
ci_15_be57e93,2026-12-24,be57e93,ci,,,,,,,"make ci via .ci/run from a shallow clone, env -i with an empty HOME, THREADS=6: exit 0 in 10 min 54 s, beside three DRC runs"
base_16,2026-12-24,4182424,route,0.180,0,0.071,1,0,,"release 1.6 base, reset tree with leaves of 7; 6.896 ns -0.058; flow timing"
compact_c16,2026-12-24,08a6c7d,route,0.346,0,0.048,1,0,,"compact derivative, first plan, strap offset 33.36; placed +0.568/+0.330; 6.896 ns +0.108"
compact_c16r,2026-12-24,08a6c7d,place,0.154,0,,,,,"comparator's named cells kept to the window field by a region; 6.896 ns -0.084; not routed"
compact_c16b,2026-12-24,08a6c7d,route,0.362,0,0.060,1,0,,"straps 10.6 um off the window copies' side edges (offset 36.4); 6.896 ns +0.124"
compact_16,2026-12-24,4182424,route,0.325,0,0.061,1,0,,"release 1.6 derivative, reset leaves of 7; 6.896 ns +0.087; round at 6.666 ns 71 cells"
records_16,2026-12-24,34167a5,signoff,0.241,,0.073,,0,,"--record sign-offs: base +0.241/+0.073, 145 MHz +0.470, 150 MHz +0.247, compact +0.415/+0.061, compact 145 MHz +0.460; all SIGNOFF PASS"
ci_16_4d63196,2026-12-24,4d63196,ci,,,,,,,"make ci via .ci/run from a shallow clone, env -i with an empty HOME, THREADS=3: exit 0 in 30 min 13 s beside four sign-offs and two DRC runs"
drc_full_16,2026-12-25,5f44044,signoff,,,,,0,,"kit's full DRC deck: base 13,429 s and compact 10,710 s, 0 markers"
slot_a_gated_untreed,2026-12-25,fc0d0ef,cts,,,,,,,"slot, ring 60 um: tree for the slot's registers alone; gated nets without a tree; clk_buf registers at 3.97 ns against 1.24 ns"
slot_c_tree_whole,2026-12-25,394da3b,route,0.595,0,0.052,,0,,"slot: encoder's clock pins off during the tree; clk_core -0.32 to -0.18 ns from target at slow after extraction; balance corrected after routing"
slot_e_ring60,2026-12-25,394da3b,global_route,,,,743,,,"slot: first global route over capacity at the pass-through pin columns with a ring of 60 um"
slot_f_ring120,2026-12-25,9ae7e78,route,0.600,0,0.082,0,0,,"slot: ring of 120 um west and east; no overflow; sign-off DRC 3 M2.b and 2 M3.b notches at edge pins"
slot_g_tracks,2026-12-25,1eb046e,signoff,0.657,,0.051,0,0,,"slot: encoder on the slot's tracks, blockages open at pins only; 22 layout, timing and deck checks pass in both slots"
slot_h_release,2026-12-25,104c6ec,signoff,0.657,,0.051,0,0,,"slot release layouts: sldc_slot +0.657/+0.051, sldc_slot_eco +0.669/+0.065 ns; flat timing PASS both, skew -126 to +44 ps"
release_17,2026-12-25,15833c2,signoff,0.657,,0.051,0,0,,"make signoff in three parts from fresh clones, THREADS=4 each: seven SIGNOFF PASS, GDS byte for byte; six make-level check failures fixed by 6efbb4e and passed from its clones"
ci_17_78267ef,2026-12-25,78267ef,ci,,,,,,,"make ci via .ci/run from a shallow clone, env -i with an empty HOME, THREADS=3: exit 0 in 17 min 49 s beside the release 1.7 parts"
drc_full_17,2026-12-25,15833c2,signoff,,,,,0,,"kit's full DRC deck: base ECO layout 11,434 s, sldc_slot 1,201 s, sldc_slot_eco 1,226 s, 0 markers"
rate_rings_place,2026-12-25,ff9ba64,place,0.478,0,,,,2065749,"rings of 3 x BLOCK_BYTES, tables in words, 16 descriptors: 34,522 cells after synthesis, utilization 54%; +0.240 ns at 6.896"
desc_queues_place,2026-12-25,312eb8d,place,0.463,0,,,,2290475,"descriptor queues of BLOCK_BYTES + 4: 39,888 cells, 60%; +0.225 at 6.896, +0.002 at 6.666 ns; worst path read_pointer to the comparator's grant"
queue_heads_place,2026-12-25,d134048,place,0.684,0,,,,2277876,"registered queue heads: +0.446 at 6.896, +0.223 at 6.666 ns; worst path u_emitter.decided to u_comparator.grant_valid"
trial_16desc,2026-12-25,915bbdb,signoff,0.332,,,,,,"three release parts on the RTL with 16 descriptors, stopped during sign-off once the deep queues were chosen; base flow +0.332 at 7.142, +0.094 at 6.896"
release_18_first,2026-12-25,162bf5f,signoff,0.409,,0.055,0,0,,"make signoff in three parts: all sign-offs FAIL on record only (figures moved); flat timing of sldc_slot 4 skew misses (-174 ps); compact ECO round at 6.666 ns added 1,482 buffers and moved cells; stopped"
release_18,2026-12-25,75d03b4,signoff,0.409,,0.055,0,0,,"make signoff SIGNOFF_FLAGS=--record in three parts from fresh clones, THREADS=4: seven SIGNOFF PASS; base +0.409/+0.055, 145 MHz +0.274, 150 MHz +0.051, compact +0.327/+0.084, compact 145 MHz +0.186; make-level misses in runs/release_1.8.rst"
pairs_place,2026-12-25,4bda93e,place,0.624,0,,,,2287028,"two-position emitter steps: 40,949 cells after synthesis, base die 59.8%; +0.386 at 6.896 ns; worst path the reset tree's recovery"
pairs_route,2026-12-25,4bda93e,route,0.381,0,0.047,0,0,,"base routed, development build; +0.143 at 6.896 ns; 145 MHz round 76 resized, +0.407 at 6.896 ns"
pairs_compact_2164,2026-12-25,4bda93e,place,,,,,,,"compact at release 1.8's 2164.8 um: 60.1%, over the floorplan check's 60%"
pairs_compact_2169,2026-12-25,10da248,place,,,,,,,"compact at 2169.6 um: 60.0%, still over; make compact-die-size gave 2174.4"
pairs_compact_2174,2026-12-25,10da248,route,0.412,0,0.060,0,0,,"compact at 2174.4 x 1812.0 um, 59.7% placed, strap offset 36.4 (one strap 0.7 um from a window copy's edge, one across); +0.174 at 6.896 ns; round 3 resized"
pairs_compact_strap,2026-12-25,032ea6c,route,0.236,0,0.059,0,0,,"compact with strap offset 26.9 (6.6 um from the copies' edges): -0.002 at 6.896 ns, 145 MHz round 56 resized, +0.138"
slot_drive,2026-12-25,be076c2,flat,,,,,,,"slot balance less the hand-off driver's delay: flat skew -96 to +114 ps (sldc_slot), -74 to +60 ps (sldc_slot_eco), both flat timings PASS; release 1.8 -64 to +132 and -85 to +151"
release_19,2026-12-25,032ea6c,signoff,0.448,,0.049,0,0,,"make signoff SIGNOFF_FLAGS=--record in three parts from fresh clones, THREADS=4: seven SIGNOFF PASS and every project check passed; base +0.448/+0.049, 145 MHz +0.421, 150 MHz +0.231, compact +0.287/+0.059, compact 145 MHz +0.222; slots' flat timing PASS"
ones_one_grant,2026-12-26,4429c8e,place,0.027,0,,,,,"one grant of the new table choice at the end of the slowest path (emitter's free to long_table): +0.027 at 6.896 ns placed, +0.265 at 7.142; not routed"
ones_free_split,2026-12-26,f20afc6,route,0.184,0,0.059,,,,"grants formed with and without the emitter's free: -0.054 at 6.896 ns routed; 150 MHz round (sizes and buffers) -0.277 to -0.172, 44 resized"
ones_words_split,2026-12-26,f20afc6,route,0.370,0,0.053,,,,"not committed: free split plus the words flag split: +0.132 at 6.896 ns; placed 60.1%, over the floorplan check's 60%; 150 MHz round (sizes and buffers) reached -0.017 and failed, 2 untouched cells moved"
ones_four_cases,2026-12-26,37c6c5c,route,0.203,0,0.065,,,,"grants for the four cases of write and free: placed +0.422 at 6.896 ns, 60.0% (check at 60% failed), routed -0.035 at 6.896; 150 MHz round with buffers added 1,223 and failed (78 cells moved), sizes only -0.258 to +0.167 with 90 resized; compact placed 59.9%"
ones_flag_cases,2026-12-26,37c6c5c,route,0.155,0,0.070,,,,"not committed: four cases from per-table flags, cycle for cycle the same as 37c6c5c in the compare bench: placed +0.017 at 6.896 ns, 60.3%; routed -0.083 at 6.896; 150 MHz round sized nothing (-0.306, engine result to output_address); dropped"
ones_case_lookup,2026-12-26,bc0708b,route,0.226,0,0.069,,,,"not committed: the grant's count lookup by case, table 2's count at index 3: 41,751 cells, placed +0.033 at 6.896 ns and 60.4%; routed -0.012 at 6.896; 150 MHz round -0.235 to -0.179 (26 resized) and refused (one untouched cell moved); dropped for a fourth entry with table 1's count, which synthesizes to 37c6c5c's netlist"
release_110,2026-12-26,8acfa8a,signoff,0.240,,0.065,0,0,,"make signoff SIGNOFF_FLAGS=--record in three parts from fresh clones, THREADS=4: seven SIGNOFF PASS and every project check passed (32 + 21 + 17); base +0.240/+0.065, 145 MHz +0.447, 150 MHz +0.224 (90 resized), compact +0.415/+0.065, compact 145 MHz +0.294 (5 resized); slots' flat timing PASS"
