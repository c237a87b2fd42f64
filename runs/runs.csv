run,design,stage,cells,registers,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
p1,units to parser and digests,global placement,75633,11543,10598,-3888,-1544918,-159,,,digest lanes combinational from parser stage 4 and back
p2,parser rewritten,global placement,58970,9170,8247,-102,-18818,-160,,,gate latency model set every gated flop 220 ps early
p3,gate latency model mended,global placement,58970,9170,8247,-57,-80813,-6,,,full adder carry chains in the per-offset sums
p4,full adder cell barred,global placement,62249,9170,8432,0.3,0,-6,,,met at placement
f1,all units (placement and recall in progress),global placement,97060,17755,13592,-257,-98215,-6,,,placement hold path misses by 329 ps at synthesis and relaxes the whole clock
f2,all units; record queue of 32 and bank spill table,global placement,112046,21258,15750,-239,-346262,-6,,,stitching needs 74 clk_core chains; placed with 80 in a build copy of the package
f3,all units as committed; package with 64 chains,global placement,103141,18810,14442,-234,-344289,-6,,,clk_core chains at exactly 300 flops; the next synthesis of 18863 flops needs 65
c1,f3 placed; balance target moving with each delay cell,clock tree,,18810,,,,,,,branches chased the latest one; clk_core 361 to 415 ps at SS and the clock report failed
c2,f3; tree builder timing-driven,clock tree,,18810,,-231,-352716,5.4,,,builder spent skew on data paths; clk_core 299 to 341 ps with 43 ps of skew; hold at SS only
c3,f3; tree builder without timing,clock tree,,18810,,-228,-348349,-14.5,,,clk_core 267 to 298 ps with 31 ps of skew; hold repaired at SS only and 337 ends fail at FF
c4,f3; hold repaired at SS and FF,clock tree,,18810,,-231,-352172,3.1,,,clk_core 267 to 299 ps with 31 ps of skew
g1,f3 as c4,global route,,18810,,-231,-352415,3.1,94,,94 gcell edges one track over the 30% reserve and none over the tracks
c5,h (design as committed); memory buffer lifted to a branch root,clock tree,,16822,,-305,-80816,2.8,,,ungated branch 263 to 390 ps and the clock report failed
c6,h; memory lifts bounded; LVT tree,clock tree,,16822,,-296,-77057,1.8,,,clk_core 298 to 347 ps with 49 ps of skew; hold -0.3 ps on the global-route estimate
c7,h; SLVT tree,clock tree,110861,16822,16101,-328,-85586,1.8,,,clk_core 233 to 275 ps with 42 ps of skew; rst_fab_n to ahb_hreadyout misses its bound by 471 ps; cells in the layout without taps
g2,h as c7,global route,110861,16822,16101,-328,-85563,1.8,107,,107 gcell edges one track over the 30% reserve and none over the tracks
c8,f3; SLVT tree,clock tree,115971,18810,16960,-230,-335325,7.8,,,clk_core 231 to 274 ps with 43 ps of skew; cells in the layout without taps
g3,f3 as c8,global route,115971,18810,16960,-230,-335209,5.3,106,,106 gcell edges one track over the 30% reserve and none over the tracks; setup 230 ps short so no detailed route
c9,f3; clk_mac and clk_fab at clk_core's arrival; hold repaired in both modes,clock tree,116921,18810,17018,-229,-335580,4.9,,,clk_core 231 to 274 ps with 43 ps of skew; hold at SS and FF in func and shift
g4,f3 as c9,global route,116921,18810,17018,-229,-335580,4.9,88,,88 gcell edges one track over the 30% reserve and none over the tracks
c10,h as c9,clock tree,111656,16822,16141,-303,-84273,2.5,,,clk_core 233 to 275 ps with 42 ps of skew; rst_fab_n to the AHB outputs misses by 474 ps (func) and 1712 ps (shift)
g5,h as c10,global route,111656,16822,16141,-303,-84273,2.5,108,,108 gcell edges one track over the 30% reserve and none over the tracks
f4,commit 5f96e1e from a clean clone (the CI run),global placement,112272,19068,15394,-55,-1056,-6,,,boundary loop u_prs.p3 to u_prs.old3; 3 endpoints in u_plc at -6 ps; 130280 DEF components with taps and macros
c11,f4,clock tree,112272,19068,,-47,-931,13.5,,,clk_core 251 to 288 ps at SS with 37 ps of skew and 138 to 179 ps at FF with 41 ps; clock report passes at both corners
g6,f4 as c11,global route,112272,19068,,-47,-931,3.0,125,,125 gcell edges over the 30% reserve by 127 tracks and none over the tracks; 4 scan inputs of u_ing over the slew limit; setup 47 ps short so no detailed route
f5,commit 3342095 from a clean clone (the CI run),global placement,124389,22259,17154,20,0,-6,,,write port with flop rings and the shortened boundary loop; worst u_prs.u_tracker read to s3_might_split; 93.0% of clk_core flops gated; SLVT 10.6%
c12,f5,clock tree,124389,22259,,24,0,15.0,,,clk_core 264 to 304 ps at SS with 40 ps of skew and 156 to 179 ps at FF with 23 ps; clock report passes at both corners
g7,f5 as c12,global route,124389,22259,,24,0,15.0,129,,129 gcell edges over the 30% reserve by 131 tracks and none over the tracks; one scan input (u_regs.rdata_q[27]/SI) 53 ps over the slew limit
r1,RTL of commit 225318b,detailed routing,124389,22259,31351,14,0,11,0,0,first routed layout; 0 router violations and 0 wiring faults; 193654 fill cells
s1,r1,sign-off (stopped),124389,22259,31351,,,-4,,,equiv lvs rtl power pass; structure grid crossings electrical fail; hold/shift/FF -4 ps at a scan input; stopped before the deck checks
s2,commit 0759622 from a clean clone (RTL of commit aa8403b),sign-off (stopped),131815,23259,32798,33,0,14,0,,every check that reported passes but ir: 6.97% VDD and 6.07% VSS at the FIFO column; drc mutants and audits not reported
s3,make signoff from a clean clone of commit 765c2a5 (RTL of commit aa8403b),sign-off,131815,23259,22335,44,0,13,0,0,SIGNOFF FAIL on record alone; ir 3.13% VDD and mutants 22/30 13/20 pending; all other checks pass
sz1,RTL of commit aa8403b with SLOTS = 1 in a build copy,synthesis,123893,22302,17282,,,,,,6.0% fewer cells than sz2; bench at SLOTS = 1: workload 123 Gb/s; short C2HData 85 to 110 Gb/s; one-beat segments 117 Gb/s
sz2,RTL of commit aa8403b (SLOTS = 2; make synth),synthesis,131815,23259,18434,,,,,,the planned size; bench: workload 200 Gb/s; 24-byte CapsuleResp 48 Gb/s at the completion channel's bound; 25-byte C2HData 188 Gb/s
sz3,RTL of commit aa8403b with SLOTS = 3 in a build copy,synthesis,141331,24155,19773,,,,,,7.2% more cells than sz2; bench not run
sz2u,sz2 with the units kept apart (make unit-size),synthesis,133549,23317,18557,,,,,,per-unit split; parser 45191 placement 38757 recall 29680 cells; 54 more registers in the parser and 4 in u_crg than sz2
i1,commit b8e2dc2 with the FIFO column's own M6 and M7 straps (RTL of commit aa8403b),sign-off ir only,131815,23259,,22,0,17,0,,static drop 2.09% VDD and 1.98% VSS (s3 3.13% and 2.39%); M7 tracks under supply straps 12.2% of the core and 19.4% over the FIFO column
v1,make final from commit 3c8e8f2 (RTL of commit aa8403b),hand-off views,131815,23259,,7.5,0,12.5,,0,layout of s3; make views and make check-views pass: port groups within 4.4 ps of flat timing and clock insertion within 4.4 ps of the report; clk_core 269.7 to 314.3 ps at SS on the hand-off SPEF
s4,make signoff-record from a clean clone of commit 7a18fd5 (RTL of commit aa8403b),sign-off (in progress),131815,23259,32797,22,0,17,0,,flow's own routed slack; sign-off's checks to ir all pass; drc clocks mutants record still running when recorded
rel1,make release from a clean clone of commit 7a18fd5,sign-off with release bars (stopped),131815,23259,,,,,,,stopped for memory after 88 minutes beside s4; 12 checks had passed
s5,make signoff-record from a clean clone of commit f03cdb8 (RTL of commit 6400ecc),whole sign-off,133657,23515,,34.4,0,12.6,0,0,SIGNOFF FAIL on ir (VDD 2.55% and VSS 2.71% beside the output staging macro) with mutants open (24/30 15/20); 25 checks pass; DRC 0 violations on 132 of 660 windows; every target script passes; views and check-views on the same DEF pass within 0.7 ps
i2,make final of commit b45eb55 (M5 pairs beside four macros; RTL of commit 6400ecc),sign-off ir only,133657,23515,,10.2,0,15.1,0,,static drop 1.49% VDD and 1.50% VSS (s5 2.55% and 2.71%); flow's own routed slack
s6,make signoff-record from a clean clone of commit 6a5ebf3 (grid of commit b45eb55; RTL of commit 6400ecc),whole sign-off,133657,23515,,31.2,0,11.8,0,0,SIGNOFF OPEN on mutants alone (24/30 15/20); 26 checks pass; static drop 1.49% VDD and 1.50% VSS; DRC 0 violations on 132 of 660 windows; every target script of that commit passes (latency with seed 1 alone); 1 h 44 min of sign-off at six jobs
rel2,make release from a clean clone of commit 80cf258 (flow built at 6a5ebf3 in the same clone; same DEF as s6),sign-off with release bars,133657,23515,,31.2,0,11.8,0,0,SIGNOFF FAIL on mutants alone under the release bars; 27 checks pass including record against s6; make views and check-views pass within 0.7 ps; 1 h 12 min of sign-off at eight jobs
i3,make signoff on a clean clone of commit 2f305b1 with runs/axi-write-dependency/fix.patch applied (not in the RTL),whole sign-off,,,,43.4,0,11.0,0,0,SIGNOFF FAIL on crossings (scan chain ends moved) ir (VDD 2.80% beside the FIFO column) and record (bench figures move) with mutants open (24/30 15/20); slack passes; latency 5 of 20 seeds
s7,make signoff-record from a clean clone of commit 938751c (write-order fix; memory-grid halo of commit 29568bd),whole sign-off,133979,23515,,42.6,0,13.7,0,0,SIGNOFF OPEN on mutants alone (24/30 15/20); 26 checks pass; static drop 1.56% VDD and 1.50% VSS; DRC 0 violations on 132 of 660 windows; target scripts pass but the latency bench (5 of 20 seeds); 1 h 20 min of sign-off at eight jobs
rel3,make release from a clean clone of commit b969e40 (same DEF as s7),sign-off with release bars,133979,23515,,42.6,0,13.7,0,0,SIGNOFF FAIL on mutants alone under the release bars; 27 checks pass including record against s7; make views and check-views pass within 1.5 ps; 1 h 22 min of sign-off at eight jobs
s8,make signoff-record from a clean clone of commit fe3b47f (bench with the ahb_hrdata hold and a clock-gate checker bound to the gate cells; RTL and layout of s7),whole sign-off (stopped),133979,23515,,,,,,,design fails: the bench reaches inside the design (bind to the gate cell); mutants 26/30 15/20 in an earlier --only run with that bench; stopped after about an hour with 17 checks passed
rel4,make release from a clean clone of commit fe3b47f (same as s8),sign-off with release bars (stopped),133979,23515,,,,,,,design fails as in s8; stopped after about an hour with 13 checks passed; the clock-gate checker moved to make gates (commit c09eadb)
s9,make signoff from a clean clone of commit a79e94e (RTL of commit 938751c; bench with the ahb_hrdata hold; same DEF as s7),whole sign-off,133979,23515,,42.6,0,13.7,0,0,SIGNOFF OPEN on mutants alone (25/30 15/20); 27 checks pass including record against s7; target scripts pass but the latency bench (5 of 20 seeds); 64 min of sign-off at eight jobs
s10,make signoff-record from a clean clone of commit f3522c2 (line-rate changes of commits 783aa64 f22e5ee b520c68),whole sign-off,136216,23596,,39.5,0,-3.0,0,0,SIGNOFF FAIL on slack alone: hold -3.0 ps at shift FF from scan_in[39] and scan_in[38]; mutants 25/30 15/20 on the pending row; static drop 1.52%; short alternating PDUs at 200 Gb/s; 77 min; led to the ECO stage of commit d8a6502
s11,make signoff-record from a clean clone of commit 2b6f00a (RTL of commit b520c68; ECO stage for shift-mode hold at FF),whole sign-off,136216,23596,,39.1,0,12.0,0,0,SIGNOFF OPEN on mutants alone (25/30 15/20); 26 checks pass; static drop 1.41% VDD and 1.52% VSS; DRC 0 violations on 132 of 660 windows; short alternating PDUs at 200 Gb/s; target scripts pass but the latency bench (5 of 20 seeds; 33 late beats); 70 min of sign-off at eight jobs
rel5,make release from a clean clone of commit 2dc37f3 (same DEF as s11),sign-off with release bars,136216,23596,,39.1,0,12.0,0,0,SIGNOFF FAIL on mutants alone under the release bars (25/30 15/20); 27 checks pass including record against s11; make views and check-views pass within 1.0 ps; 72 min of sign-off at eight jobs
s12,make signoff-record from a clean clone of commit 9004708 (read admission; AHB bridge region; ECO in both modes),whole sign-off (stopped),137625,23596,,-17.8,0,,0,,stopped after mutants: setup -17.8 ps at func SS from ECO hold buffers; slew 12 pins over 320 ps
s13,make signoff-record from a clean clone of commit df95b2a (head copy in flops; ECO in shift mode),whole sign-off (stopped),137625,23596,,,,,,,stopped: a check in the working tree read 45 pins over the slew limit on this layout
s14,make signoff-record from a clean clone of commit fa586d9 (slew margin 10%),whole sign-off (stopped),137625,23596,,,,,,,stopped: the mutants check would fail on the stale pending row
s15,make signoff-record from a clean clone of commit fc6cea1 (RTL of commit df95b2a),whole sign-off,137794,23605,,45.4,0,9.8,0,0,SIGNOFF PASS (27 checks); make signoff fails on make latency alone; mutants 26/30 15/20; IR 1.44/1.38%; 128.3 mW
rel6,make release from a clean clone of commit 2437e84 (same layout as s15),sign-off with release bars,137794,23605,,45.4,0,9.8,0,0,SIGNOFF PASS under the release bars (28 checks incl. record vs s15); views and check-views pass; make latency not run by the release
s16,make signoff-record from a clean clone of commit 68bd8d6 (RTL mends of the port defects),whole sign-off (stopped),136489,23377,,13.1,0,,,,flow to GDS (global route +13.1 ps by the flow's estimate); stopped: crossings failed the bridge's release marker as a first stage feeding logic
s17,make signoff-record from a clean clone of commit 245b38f on s16's layout,whole sign-off (not ended at the stop),136489,23377,,17.4,0,14.9,,,ended checks all PASS; slack 42/42; IR 1.50/1.35%; crossings 11/11; mutants/gatesim/drc/clocks/routing/record not ended (mutants 25/30 in CI)
s18,make signoff-record from a clean clone of commit ed08844 (RTL of commit 68bd8d6; same final DEF as s16),whole sign-off,136489,23377,23282.8,17.4,0,14.9,,0,"SIGNOFF OPEN: 26 passed, mutants 25/30 open; slack 42/42; IR 1.50/1.35%; DRC 0 in 132 windows; clocks 16/16; gatesim 24/24; make signoff fails on make latency and make line-rate (listed)"
s19,make signoff-record from a clean clone of commit de9c4ad (RTL of commit 89eb63e; hold ECO with functional setup),whole sign-off,136968,23377,23232.5,41.3,0,16.2,,0,"SIGNOFF OPEN: 26 passed, mutants 25/30 open; slack 42/42; IR 1.49/1.39%; DRC 0 in 132 windows; clocks 16/16; gatesim 24/24; an earlier sign-off of the same layout before the ECO change failed slack (setup -37.5 ps); make final-checks fails on make latency and make line-rate (listed)"
