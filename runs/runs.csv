run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
partition-sweep-ways,synthesis,,,,,,4293.3,"WAYS 2 to 6: 10205, 12728, 14817, 17390, 19894 cells; area at WAYS 4 with the 8 macros"
partition-place-1,detailed placement,-0.017,-0.017,-0.007,0,,2300.1,"first run on the RTL; worst path from test_mode, left free in the flow; SLVT 17.5%"
partition-place-2,detailed placement,0.124,0.000,-0.009,0,,2309.4,"test_mode held, resets and part_id bounded; loop is the worst path; SLVT 22.4%; early sign-off passes"
top-place-1,detailed placement,-0.036,-1.833,-0.008,5035,,2275.7,"on the placed partition's views; channels filled with logic; M7 cut by the full-width M6 to M8 via bars"
partition-cts-1,clock tree,-0.009,,-0.003,,,,"stock tree: skew 238 ps, insertion up to 384 ps, 2382 hold buffers; setup miss is scan_en, flow only"
top-place-2,detailed placement,-0.031,-1.189,-0.009,9120,,2291.8,"channels kept plain, M7 supply straps; misses are scan_en at 1 GHz, flow only; M7 overflow over the south pair open"
top-place-3,detailed placement,-0.029,-0.558,-0.009,9206,,2284.8,"rerun on the views of partition-place-2; misses still scan_en only, flow only; M7 overflow over the south pair open"
partition-cts-2,clock tree,0.000,0.000,0.010,,,2491,"gates and macros apart, M5 wires, BUFx16f SLVT; latest late arrival 278 ps (mean 234), port registers within 6 ps; 1079 hold buffers; flow SDC, scan_en free"
partition-route-1,sign-off,0.060,0.000,-0.043,0,0,2511.3,"routed clean in 14 min; sign-off FAIL: hold in mode shift (253 inputs, flow repaired func only), scan_out unbuffered, stale pending rows, unread fb_data bits, 815 unlisted crossings"
top-place-4,detailed placement,0.019,0.000,-0.009,0,,2267.1,"the router zeroed M7 over the partitions' M6 obstruction while M7 was its top layer; M8 listed at no capacity halves it instead, top blocks the M6 bands itself; overflow 9206 to 0"
top-cts-1,clock tree,0.002,0.000,0.010,,,,"partition pins early by 248-273 ps (slow, target 255) on run-time view copies with the partition's tree; 278 clock and delay buffers, 1827 hold buffers; flow-only scan_en setup taken out"
top-route-1,detailed route,0.006,0.000,-0.038,0,0,2612.6,"routed clean, no signal above M7, 270732 um, GDS with the partition's routed GDS; sign-off on the views as written: layout groups pass, hold -23.5 ps ring_out_data (func) and -37.6 ps rst_n (shift), test_mode and one clock net over the slew limit, scan_out unbuffered"
partition-route-2,sign-off,0.057,0.000,0.005,0,0,2561.5,"flow SDC takes mode shift input hold and keeps the resets hold, scan_out buffered; every design check passes, verdict FAIL only on two stale pending rows, record open; clk latest late arrival 245 ps extracted"
partition-signoff-1,sign-off,0.057,0.000,0.005,0,0,2561.5,"SIGNOFF PASS, 27 checks, recorded in runs/signoff.csv; pending rows of route-2 removed"
top-signoff-1,sign-off,0.006,,-0.038,0,,2618.6,"whole run: gatesim, equiv, placement, routing, clocks pass; misses IR 5.4%, DRC 324 markers and an earlier partition cell, hold -23.5 ps ring_out and -37.6 ps shift, test_mode and clock-leaf slew"
top-route-2,detailed route,0.029,0.000,-0.003,0,0,2555.7,"abstract copy without the M6 obstruction, top's own M6 bands, no dummy M8; clock nets cut to 60 um; test_mode buffered; global route 281820 um, detailed 248757 um, 0 violations"
top-signoff-2,sign-off,0.029,,-0.003,0,69,2555.7,"fed at the bump array: IR 6.14% VDD; 11 shorts and 69 bend markers at the south pair's pin strip; 69 slew pins (0.47 ns); hold -3.3 ps FF one input; macro LEF differs (routing copy)"
top-route-3,detailed route,0.018,0.000,-0.029,0,0,2626.8,"abstract obstructs the partition's wires in its pin strip; slew margin 20%; hold margin 15 ps; M7 every 10.8 um a rail; five M9 straps a bump column; 254476 um, 0 violations"
top-signoff-3,sign-off,0.018,,-0.029,0,0,2626.8,"DRC and LVS clean; IR 3.04% VDD, 2.66% VSS at the bumps; hold -29.2 ps mode shift on rst_n; 18 slew pins 0.40 ns; clock pin slew 73.5 ps TT on 8 pins"
flat-timing-1,flat timing,0.013,,-0.026,,,,"both levels extracted: every path through partition ports has slack; block misses hold only in mode shift (-25.7 ps SS, rst_n)"
top-route-4,detailed route,0.035,0.000,0.009,0,40,2614.1,"M7 straps in the partitions' macro grid every 5.4 um a rail, M8 every 2.7 um, clock nets cut to 40 um, hold hook after global route; 251269 um, 0 violations"
top-signoff-4,sign-off,0.035,,0.009,0,40,2614.1,"slack, clocks, LVS pass; IR 2.23% VDD, 2.08% VSS; 19 slew pins 0.45 ns; 40 V7 markers where stacks land in M7 strap arrays"
top-eco-1,eco,0.036,0.000,0.011,0,0,2618.6,"slew and hold repaired on extracted parasitics, 230 nets rerouted, 0 violations; 16 stacked V7 arrays removed"
top-signoff-5,sign-off,0.036,,0.011,0,0,2618.6,"29 passed; DRC, LVS, slack, clocks pass; failed electrical: 39 slew pins 0.50 ns (ECO buffers on long nets); open IR 2.23%, record"
flat-timing-2,flat timing,0.021,,-0.0001,,,,"on the top after its ECO: the top's own misses are gone; hold -0.1 ps at FF inside u_part3, 5.4 ps worse than the partition alone"
top-eco-2,eco,-0.095,,0.006,0,,,"experiment on a copy: slew and load at 40% to spare, 498 buffers, 1550 nets rerouted; setup -95 ps, 40 slew and 17 cap pins; not taken"
partition-route-3,sign-off,,,-0.0051,0,0,,"first run on the rebudget: hold -5.1 ps shift FF and no port buffer on scan_in[0]; views carried the SDC's input loads (fb_valid 29.7 fF); record open"
partition-route-4,sign-off,-0.0267,-0.2325,0.0027,0,0,2510.8,"scan_in buffered, views without input loads: 27 passed; setup -26.7 ps on a g_subbank[3] loop path, 13 endpoints; power 24.4 mW, IR 0.51% at 2.5 mW a register file"
partition-eco-1,eco,,,,,218,,"setup and hold repair with a 10 ps margin, 303 nets rerouted; DRT-1231 then a full reroute stuck at 218 markers (clock nets against rails, 4 shorts); not taken"
partition-eco-2,eco,,,,,,,"same-footprint setup repair, 4 nets; DRT-1231 then the same full reroute; stopped"
partition-eco-3,eco,0.0393,0,0.0027,,0,2510.8,"17 cells to SLVT on paths under 10 ps, no wire touched (flow/lib/eco_vt.tcl)"
partition-signoff-2,sign-off,0.0393,0,0.0027,0,0,2510.8,"SIGNOFF PASS, 29 checks, recorded; setup +39.3 ps, hold +2.7 ps, power 24.4 mW, IR 0.51%"
top-route-5,detailed route,0.0109,,0.0006,0,,2759.5,"dry run: 720 buffers at the band's edge for the north pair; 46 slew misses at global route (81 before), M7 15.4%; after its ECO 27 slew pins 0.73 ns (cells left in the row channel, HB1xp67 repeaters in the ECO); IR 1.30%"
top-route-6,detailed route,0.0183,0.000,0.0078,0,0,2659.7,"signed-off partition's views; 305 cells moved from above the band, 686 buffers at its edge; 30 slew misses at global route; final report 0 slew violators; 262116 um"
top-eco-3,eco,,,,,394,,"slew, setup and hold repair, 224 nets rerouted; DRT-1231 then a full reroute stuck at 394 markers (198 shorts); not taken"
top-signoff-7,sign-off,0.0230,,0.0068,0,4,2659.7,"final layout without the supply-via fix: 30 passed; DRC 4 V7 markers at stacked arrays; electrical and IR pass (slew 0.313 ns, IR 1.17%)"
top-eco-4,eco,0.0230,,0.0068,0,0,2659.7,"Vt-only ECO (no cell under 10 ps) and the supply-via fix: 16 V7 arrays removed"
top-signoff-8,sign-off,0.0230,,0.0068,0,0,2659.7,"SIGNOFF PASS, 31 checks, recorded; slew 0.313 ns worst, IR 1.17% VDD and 1.05% VSS at 2.5 mW a register file, power 112.6 mW"
flat-timing-3,flat timing,0.0088,,0.0027,,,,"both levels signed off: FLAT TIMING PASS; hold budgets read 2 to 72 ps more than flat after the top's tree moved the partition pins' clock by up to 75 ps"
partition-release-1,sign-off,0.0393,0,0.0027,0,0,2510.8,"signoff run --release on commit 356eb17's layout: SIGNOFF PASS, 30 checks"
top-release-1,sign-off,0.0230,,0.0068,0,0,2659.7,"signoff run --release on commit 356eb17's layout: SIGNOFF PASS, 32 checks; the project's own open item port-slew is not a sign-off check"
clean-signoff-1,sign-off,0.0393,0,0.0027,0,0,2510.8,"make signoff (eight flow threads) in a clean clone of 79e4241: partition rebuilt to the same figures; rebuilt check failed, write_timing_model had swapped scan_en's clk and ring_clk checks in the slow and fast views; stopped before the top"
top-grt-exp-1,global route,,,,0,,,"global route alone on top-route-6's tree: M7 adjustment 0.10 to 0 took the worst partition pin from 311 to 193 ps; a BUFx2 in the row channel at each north pin took it to 44 ps (runs/top_route_6.rst)"
top-route-7,detailed route,0.0190,0,0.0094,0,0,2783.4,"686 buffer pairs for the north pair, M7 adjustment 0; 0 violations in 29 min; final report 4 slew pins in the band, worst 357.6 ps"
top-eco-5,eco,0.0190,,0.0094,0,0,2783.4,"Vt-only ECO with slew: 3 drivers of the 4 slew pins to SLVT, 0 pins over after"
top-signoff-9,sign-off,0.0232,,0.0088,0,0,2783.4,"31 checks passed, record failed: cell area 2783.4 against 2659.7 recorded; north pins at most 44 ps, u_part1/req_pos[57] 323 ps (port report)"
top-signoff-10,sign-off,0.0232,,0.0088,0,0,2783.4,"SIGNOFF PASS, 31 checks, recorded (--record): the layout of top-signoff-9; slew 0.311 ns worst, IR 1.30% VDD and 1.05% VSS, power 112.6 mW"
flat-timing-4,flat timing,0.0054,,0.0027,,,,"top-signoff-10 with the partition of partition-signoff-2: FLAT TIMING PASS; every port group of every instance with slack, tightest hold 10.3 ps at FF; make ir-sum 1.81% VDD"
top-release-2,sign-off,0.0232,,0.0088,0,0,2783.4,"signoff run --release on the layout of top-signoff-10 (commit 9e63912): SIGNOFF PASS, 32 checks"
clean-signoff-2,sign-off,0.0230,,0.0068,0,0,2659.7,"make signoff and make handoff in a clean clone of 48295bf: both levels SIGNOFF PASS with the recorded figures, reset check and own checks pass; 108 min and 1 min"
clean-signoff-3,sign-off,0.0232,,0.0088,0,0,2783.4,"release 1.0: make signoff and make handoff in a clean clone of 9e63912: both levels SIGNOFF PASS with the recorded figures, reset check and own checks pass, flat timing equal to flat-timing-4; 123 min and 1 min"
top-repeat-1,eco,0.0190,,0.0094,0,0,2783.4,"rerun of clean-signoff-3's top in its clone, make final eco on eight threads: every stage's odb, netlist, DEF and SDC byte for byte equal to the reference; GDS and SPEF differ only in their dates"
top-repeat-2,eco,0.0196,,0.0088,0,0,2779.2,"as top-repeat-1 with one more environment variable of 128 characters: north pair's buffer pairs numbered from u_part3 (partitions sorted by handle in north_buffers.tcl), first difference in 3_5 detailed placement; 257137 um, 0 slew drivers to SLVT, the other machine's figures"
top-repeat-3,clock tree,,,,,,2544.6,"north_buffers.tcl sorting the partitions by name, in top-repeat-2's environment, floorplan to clock tree: every database up to 4_cts byte for byte equal to the reference's"
partition-signoff-3,sign-off,0.0393,0,0.0027,0,0,2510.8,"views with max_transition on every input and boundary files, rebuilt check on them too: SIGNOFF PASS, 30 checks, figures of partition-signoff-2"
top-route-8,detailed route,0.0263,0,0.0078,0,0,,"views with max_transition on every partition input, clock stage (pin buffers, 31 alignment buffers); 0 violations; final report 7 pins over their limit, six u_part1 request pins up to 331 ps against 213 (nets over the partition on M6 and M7)"
top-route-9,detailed route,0.0284,0,0.0066,0,0,2802.0,"partition pins over their limit at global route get a buffer of their own (6, then 1); 0 violations; final report 0 pins over their limit"
top-eco-6,eco,0.0284,,0.0066,0,0,2802.0,"Vt-only ECO: no cell under 10 ps, no slew pin, 0 cells to SLVT"
top-signoff-11,sign-off,0.0353,,0.0018,0,0,2802.0,"SIGNOFF PASS, 31 checks, recorded (--record); hold +1.8 ps on rst_n to the reset synchronizer, mode shift, FF; slew 0.312 ns worst; IR 1.32% VDD, 1.05% VSS; power 112.6 mW; every partition input within its limit (port report)"
partition-release-2,sign-off,0.0393,0,0.0027,0,0,2510.8,"signoff run --release with the views of release 1.1: SIGNOFF PASS, 30 checks"
top-release-3,sign-off,0.0353,,0.0018,0,0,2802.0,"signoff run --release on the layout of top-signoff-11 (commit ea78a04): SIGNOFF PASS, 32 checks"
flat-timing-5,flat timing,0.0353,,0.0018,,,,"top-signoff-11 with the partition of partition-signoff-3, the top timed with its hand-off SDC: FLAT TIMING PASS; func FF hold +2.7 ps, shift FF hold +1.8 ps; partition registers -36.1 to -8.3 ps (clk) and -2.3 to +16.1 ps (ring_clk) against the top's at FF; with the project SDC the same layouts read -11.0 ps on block inputs"
handoff-1,hand-off,,,,,,,"make handoff and make handoff-sdc-check on the layouts of top-signoff-11 and partition-signoff-3: 29 files with the boundary files, HANDOFF GDS PASS, HANDOFF SDC PASS, 16 comparisons, all 128 figures 0.0000 ps apart"
clean-signoff-4,sign-off,0.0353,,0.0018,0,0,2802.0,"release 1.1: make signoff and make handoff in a clean clone of ea78a04 with an empty HOME: both levels SIGNOFF PASS with the recorded figures, record check passed at both, reset check and own checks pass (flat timing with the top's hand-off SDC); top's routed DEF and netlist equal to top-route-9's; 7874 s and 65 s, 29 hand-off files"
eco1-route-2,eco,,,,,820,,"release 1.2 ECO on partition-signoff-3's layout, 132 new cells, the 244 changed nets routed with the other nets' guides cleared: DRT-1231 in the third pass on SE of g_subbank[3].u_subbank.loop_way[9], an untouched net (attempt 1, guides on every net, rerouted the whole block and was stopped)"
eco1-route-3,eco,,,,,269,,"as eco1-route-2 with pin_access for the whole block and a site of padding at the new cells: the same DRT-1231"
eco1-route-6,eco,,,,,0,,"other nets held as pinless special nets with their shapes, nets within 0.5 um of a new cell routed again: 1283 nets routed clean, held wires back unchanged (attempt 4: shapes on the nets themselves, 26 left; attempt 5: crash writing access points)"
eco1-full-1,eco,0.0562,,0.0038,0,0,,"fallback: the patched placement routed in full with every cell fixed, 0 violations after 9 passes; abstract differs in the pin strip (214 LEF lines in that build)"
partition-signoff-eco1-1,sign-off,0.0576,0,0.0032,0,160,2525.6,"changed nets routed alone (618, margin 0): equivalence failed on 48 F1 count bits against the set_count form of the patch, then routing and DRC failed on 161 corner-spacing and end-of-line markers against held wires; patch moved to F1's input, patches held too"
eco1-route-9,eco,,,,,314,,"held nets with a convex corner within 20 nm of a rerouted wire join the next round: 618, 985, 1299 nets, 297 then 314 corners at each new edge; stopped"
partition-signoff-eco1-3,sign-off,0.0562,0,0.0038,0,0,2525.6,"release 1.2 partition, full route of the patched placement: 30 checks pass (equiv, frozen, routing, DRC, LVS, faults, mutants); goal nets_rerouted 9552 against 806 failed, now pending; cells added 132, moved 0"
top-signoff-eco1-1,sign-off,0.0353,,0.0018,0,0,2802.0,"release 1.1's top on the release 1.2 partition views and assembled GDS: 29 checks pass (LVS, DRC 100 windows, routing against the new abstract); macros fails as the layout was made with release 1.1's abstract, levels as the partition is open; both pending"
flat-timing-6,flat timing,0.0353,,0.0018,,,,"release 1.2: FLAT TIMING PASS, func SS setup +35.3 ps, FF hold +4.1 ps; shift FF hold +1.8 ps; port report: every input within its limit, smallest margin 15.6 ps at FF"
handoff-2,hand-off,,,,,,,"release 1.2 hand-off (make handoff): 29 files from the eco1 sign-off runs and results, HANDOFF GDS PASS; make handoff-sdc-check: HANDOFF SDC PASS, 16 comparisons within 0.1 ps"
partition-signoff-eco1-4,sign-off,0.0562,0,0.0038,0,0,2525.6,"rerun of partition-signoff-eco1-3's layout with the pending row: SIGNOFF OPEN, 31 checks pass (record check within 2%), open: goals (nets_rerouted)"
own-checks-eco1-1,own checks,0.0353,,0.0018,,,,"make own-checks-eco1 on release 1.2: OWN CHECKS PASS; scan shift through every chain of both netlists, SLVT 22.62% partition and 6.00% top, clock report, IR sum 1.822%, flat timing"
eco1-route-10,eco,,,,,221,,"as eco1-route-2, and a net whose pin stops the router (DRT-1231) loses its wires in a next round: rounds 1 and 2 stopped on SE of g_subbank[3].u_subbank.loop_way[9] and SI of g_subbank[2].u_subbank.loop_row[2]; round 3 held at 221 violations from pass 4 to 14, 177 of 275 after pass 1 spacing of clock nets with the tree's non-default rules to the rails; stopped"
eco1-route-11,eco,,,,,16,,"as eco1-route-10 from round 3, the clock nets' non-default rules off while the detailed router runs: 650, 76, 66 violations, then 16 from pass 8 to 10, shorts at the new cells against held nets that cross them; stopped"
eco1-route-12,eco,,,,,0,,"as eco1-route-11 with the nets crossing a new cell routed too (625 nets, six threads): clean after 7 passes; sign-off's routing, DRC (36 windows) and frozen checks pass, 690 nets routed again"
eco1-changed-1,eco,0.0557,,0.0031,0,0,,"make eco1-layout with ECO1_ROUTE=changed on eight threads: 623 nets routed in one round, 2200 violations after pass 1 and none after pass 7, no antenna violation, no Vt swap; loop 151.8, 100.9, 79.4, 55.7 ps; abstract byte for byte release 1.1's, arcs within 0.07 ps"
partition-signoff-eco1-5,sign-off,0.0557,0,0.0031,0,0,2525.6,"release 1.2 partition on the route of the changed nets: SIGNOFF PASS, 31 checks; cells added 132, moved 0, nets routed again 688 of at most 806; 24.42 mW, IR 0.51%"
top-signoff-eco1-2,sign-off,0.0353,,0.0018,0,0,2802.0,"release 1.1's top on the release 1.2 views and assembled GDS: SIGNOFF PASS, 31 checks, macros and levels pass now; 112.66 mW, IR 1.32%"
partition-release-eco1-1,sign-off,0.0557,0,0.0031,0,0,2525.6,"signoff run signoff/mf_partition_eco1.toml --release on partition-signoff-eco1-5's layout: SIGNOFF PASS, 32 checks, record check within 2%"
top-release-eco1-1,sign-off,0.0353,,0.0018,0,0,2802.0,"signoff run signoff/bosten_mf_eco1.toml --release after partition-release-eco1-1: SIGNOFF PASS, 32 checks, record check within 2%"
flat-timing-7,flat timing,0.0353,,0.0018,,,,"release 1.2 on the route of the changed nets (make own-checks-eco1): FLAT TIMING PASS, func SS setup +35.3 ps, FF hold +3.1 ps; shift FF hold +1.8 ps; budget figures within 0.6 ps of release 1.1's; port report: every input within its limit, smallest margin 15.5 ps at FF"
own-checks-eco1-2,own checks,0.0353,,0.0018,,,,"make own-checks-eco1 after partition-release-eco1-1 and top-release-eco1-1: OWN CHECKS PASS; scan shift through every chain of both netlists, SLVT 22.62% partition and 6.00% top, clock report, IR sum 1.825%, flat timing (flat-timing-7)"
handoff-3,hand-off,,,,,,,"release 1.2 hand-off (make handoff) from the route of the changed nets: 29 files, HANDOFF GDS PASS; make handoff-sdc-check: HANDOFF SDC PASS, 16 comparisons within 0.1 ps"
clean-signoff-5,sign-off,0.0353,,0.0018,0,0,2802.0,"release 1.2: make signoff and make handoff in a clean clone of a7d3840 with an empty HOME: release 1.1's levels and both ECO configurations SIGNOFF PASS, every figure equal to the project's runs, ECO routed in one round to the same DEF and netlist, reset check and own checks of both releases pass; 11645 s and 44 s, 29 hand-off files"
ndr-spacing-1,review,,,,,,,"make ndr-spacing on release 1.2's routed partition against release 1.1's: 71 places where a rerouted wire passes an NDR net's wire below the rule's spacing (M2 6, M3 30, M4 18, M5 17), all at the LEF's spacing and all new; NDR SPACING FAIL (runs/ndr_spacing_1.txt)"
ndr-spacing-2,review,,,,,,,"make ndr-spacing on release 1.1's routed partition alone: 18 places, all on clock wires written without the rule near pins (17 on M2 at 18 nm, 1 on M3 at 34 nm); NDR SPACING FAIL (runs/ndr_spacing_2.txt)"
ndr-spacing-3,review,,,,,,,"make ndr-spacing on release 1.2's routed partition alone: 87 places"
ndr-spacing-4,review,,,,,,,"make ndr-spacing on release 1.2's patched placement before its route: 18 places, release 1.1's"
ndr-spacing-5,review,,,,,,,"make ndr-spacing on release 1.1 against itself: no place, NDR SPACING PASS"
loop-paths-1,review,,,,,,,"worst loop path of each sub-bank on release 1.1's routed partition, SS, extracted: 151.5, 79.2, 96.7, 39.3 ps; sub-bank 2 ends at f1_row[117], sub-bank 3 at f1_row[50]"
loop-paths-2,review,,,,,,,"the same on release 1.2: 151.8, 100.9, 79.4, 55.7 ps; sub-bank 2's worst now ends at f1_row[96] behind the ECO's AO22 (+30.1 ps), sub-bank 3's rerouted buffer net gained 20.7 ps"
sources-bench-1,sign-off,,,,,,,"release 1.3 sources (release 1.2's change merged): signoff run signoff/bosten_mf.toml --only lock,design,bench,mutants,coverage: all five pass; bench 12 of 12 runs, coverage 609/609 lines and 203/203 branches, mutants 29 of 30 and 17 of 20"
sources-partition-1,sign-off,,,,,,,"signoff run signoff/mf_partition.toml --only lock,design,bench,faults: all four pass, both planted faults of the kept count caught"
sources-partition-mutants-1,sign-off,,,,,,,"signoff run signoff/mf_partition.toml --only mutants: 29 of 30 (1 set aside), 17 of 20, the same draws and verdicts as partition-release-eco1-1"
sources-make-bench-1,bench,,,,,,,"make bench: 12 of 12 runs pass; 4.000 bytes per cycle, latency 14, spread 0"
sources-mutants-1,bench,,,,,,,"make feedback-mutants: release 1.2's seven mutants of the changed compare on the merged sources, all caught by the runs counts and feedback"
sources-model-1,model,,,,,,,"make model: all five Murphi runs as expected, state counts unchanged"
partition-signoff-4,sign-off,0.0545,,0.0047,0,0,2587.4,"release 1.3 partition (new layout with 380 spares and 50 tie cells): signoff run signoff/mf_partition.toml: 30 checks pass, record fails on cell area 2587.4 against release 1.1's 2510.8 (spares and tie cells 48.7 um2) and on excepted endpoints 752 against 750 (the ring reset's test-mode bypass maps to two gates, AO21 and AOI21, where release 1.1's synthesis gave one OA21, so its max delay and hold false path each cover one more gate input)"
partition-signoff-5,sign-off,0.0545,,0.0047,0,0,2587.4,"the same layout with --record: SIGNOFF PASS, 30 checks; release 1.3's figures recorded; power 24.49 mW, IR 0.44% VDD 0.43% VSS, clock latency 210.4 ps, skew 26.5 ps at SS"
view-compare-1,views,,,,,,,"make view-compare, release 1.3's partition views against release 1.2's: VIEW COMPARE PASS; 383 pins and the outline equal, obstructions differ only in the pin strip (803 to 797 rectangles); mean clk latency 2.3 ps later at SS; 614 arcs in every corner; cell area 4727.0 to 4788.7 um2"
ndr-spacing-6,review,,,,,,,"make ndr-spacing on release 1.3's routed partition, full route with the rules on: 15 places on M2 at 18 nm and 236 beside the rails (M1 at 25 nm, M2 at 27 nm), every one on a clock wire the router tapered at a pin; 2078 of 3615 rule shapes written with the rule; NDR SPACING FAIL by its rule that any place fails"
loop-report-1,loop,,,,,,,"make loop-report on release 1.1's sign-off run (partition-signoff-3): worst setup into F1 per sub-bank 151.5 / 79.2 / 96.7 / 39.3 ps, from the register files' read data 185.0 / 181.6 / 190.7 / 133.8 ps; LOOP REPORT PASS"
loop-report-2,loop,,,,,,,"make loop-report on release 1.2's (partition-signoff-eco1-5): into F1 151.8 / 100.9 / 79.4 / 55.7 ps, from the read data 186.8 / 176.9 / 177.5 / 137.6 ps"
loop-report-3,loop,,,,,,,"make loop-report on release 1.3's (partition-signoff-5): into F1 80.2 / 67.8 / 132.4 / 95.8 ps, every worst path from loop_from_macro; from the read data 159.4 / 146.6 / 185.4 / 163.2 ps"
r13-partition-1,route,0.0548,,0.0047,0,0,2587.4,"release 1.3 partition, make abstract on eight threads: spares in 10 islands at their centroids, legalization at most 2.6 um; clock tree setup +50.8 ps, hold +6.9 ps; detailed route 0 violations; Vt ECO nothing to swap, setup +54.8 ps, hold +4.7 ps"
partition-release-r13-1,sign-off,0.0545,,0.0047,0,0,2587.4,"signoff run signoff/mf_partition.toml --release on release 1.3: SIGNOFF PASS, 31 checks, record within 2%"
r13-top-1,route,0.0162,,0.0057,0,0,,"release 1.3 top on release 1.3's partition views: 420 spares in 9 islands; clock stage 28 alignment buffers; Vt ECO setup +16.2 ps, hold +5.7 ps, one pin still over its slew limit"
top-signoff-12,sign-off,,,,,,,"signoff run signoff/bosten_mf.toml on r13-top-1: electrical fails on u_part1/req_row[23], 122.9 ps against 90.6 ps at FF, driven from a repair buffer in the channel north of u_part1; stopped before drc, every other check run had passed"
r13-top-2,route,0.0129,,0.0064,0,0,2858.1,"release 1.3 top with the pin buffers for inputs driven from the north: 4 partition pins buffered at global route (u_part1/req_pos[60], req_row[21], [22], [23]), 0 over their limit after routing; Vt ECO nothing to swap, setup +12.9 ps, hold +6.4 ps"
top-signoff-13,sign-off,0.0168,,0.0050,0,0,2858.1,"signoff run signoff/bosten_mf.toml --record on r13-top-2: SIGNOFF PASS, 31 checks; worst setup s_axis_tkeep[2] to u_stream_in.position[15] (+16.8 ps, release 1.2's worst endpoint too, +35.3 ps there); power 112.97 mW; DRC 0 in 100 windows, LVS clean"
handoff-4,hand-off,,,,,,,"release 1.3 hand-off (make handoff) from partition-signoff-5 and top-signoff-13: 29 files, HANDOFF GDS PASS"
own-checks-r13-1,own checks,0.0168,,0.0047,,,,"make own-checks on release 1.3: OWN CHECKS PASS; scan shift through every chain of both netlists, SLVT 20.26% partition and 5.48% top, clock report, IR sum 1.760%, flat timing (flat-timing-8), spare report of both levels"
flat-timing-8,flat timing,0.0168,,0.0047,,,,"release 1.3: FLAT TIMING PASS, func SS setup +16.8 ps, FF hold +4.7 ps; shift FF hold +5.0 ps; port report: every input within its limit, smallest margin 7.6 ps at FF; u_part1 ring_clk +26.7 ps against the window's +25.0"
spare-report-1,own checks,,,,,,,"make spare-report on release 1.3: partition 380 spares and 50 tie cells, 1.80% of 2587.4 um2; top 420 and 56, 1.81% of 2857.8 um2; every check passes on both levels"
spare-power-1,own checks,,,,,,,"make spare-power on release 1.3 at TT, vectorless: partition spares and ties 0.074 mW (flops 0.037), top 0.084 mW (flops 0.042)"
spare-report-fails-1,own checks,,,,,,,"make spare-report-fails on release 1.3's partition: the damaged copy (one spare input left floating, one dont_touch cleared, one tie cell moved a site) fails inputs_tied, dont_touch and unmoved, each naming its item"
top-release-r13-1,sign-off,0.0168,,0.0050,0,0,2858.1,"signoff run signoff/bosten_mf.toml --release on release 1.3: SIGNOFF PASS, 32 checks, record within 2%"
handoff-sdc-4,hand-off,,,,,,,"make handoff-sdc-check on release 1.3's hand-off: HANDOFF SDC PASS, 16 comparisons, every figure within 0.1 ps"
ci-r13-2,ci,,,,,,,".ci/run on a clean clone of cbc8ee0 with an empty HOME: 4 passed (signoff of the sources, the partition with its planted faults, reset check, flow with the spares through global placement), 8 min 32 s"
clean-signoff-6,sign-off,0.0168,,0.0050,0,0,2858.1,"release 1.3: make signoff and make handoff in a clean clone of 15f407f with an empty HOME: both levels SIGNOFF PASS with the recorded figures, DEFs and netlists byte-equal to the project build, reset check and own checks (spare report among them) pass; 7182 s and 41 s, 29 hand-off files, 21 byte-equal to handoff-4, SPEFs differ in *DATE only"
ci-r13-1,ci,,,,,,,".ci/run on a clean clone of 2149bf2 with an empty HOME: 4 passed, 9 min 29 s"
reset-probe-1,probe,,,,,,,"one partition node of release 1.3 (mf_ring_node with both mf_reset_sync and mf_part_regs) in Verilator: ring reset during a write of SCRATCH, next command at the 8th ring edge after the release; held 8 ring_clk cycles, 48 to 459 of 2,560 trials fail at clk 28 to 800 ns, none up to 27 ns; held also 3 or 4 clk cycles, none at 1 to 800 ns; probe bench not in the repository (runs/reset_lengths.rst)"
reset-probe-2,probe,,,,,,,"same node, power-up from random start states without ring traffic: rst_n released after 16 clk cycles at 1 GHz, an access after the core reset in 0, 6 and 6 of 400 at ring_clk 4, 6 and 8 ns; rst_n also held 8 ring_clk cycles, either reset released first, none of 300 at each ring_clk period from 4 to 40 ns"
reset-probe-3,probe,,,,,,,"same node, write of SCRATCH taken around a core reset of 16 cycles at clk 1 to 100 ns: answered error when taken up to the 3rd or 4th clk edge after the rise, done from the 4th to 7th; errors from the 1st to 3rd edge after the fall; no trial against the new words of section Core reset alone"
ci-26-1,ci,,,,,,,".ci/run on a clean clone of dff60a7 with an empty HOME: 4 passed (signoff of the sources, the partition with its planted faults, reset check, flow through global placement), 665 s"
clean-signoff-7,sign-off,0.0168,,0.0050,0,0,2858.1,"release 1.3: make signoff and make handoff in a clean clone of 1860c27 with an empty HOME on a machine without an earlier build: both levels SIGNOFF PASS with the recorded figures, reset check and own checks pass; 9626 s and 68 s, 29 hand-off files; no byte comparison with clean-signoff-6"
