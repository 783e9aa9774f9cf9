run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
001,2026-12-23,6c5bbd6,synthesis,3,0,,,,,50591,first synthesis at SAD_ENGINES 2 (synthesis estimate)
002,2026-12-23,6c5bbd6,synthesis,1,0,,,,,65698,trial synthesis at SAD_ENGINES 3 (synthesis estimate)
003,2026-12-23,6c5bbd6,detailed placement,19.4,0,,,,8836.5,54514,CI flow: SS func with placement parasitics and ideal clocks
004,2026-12-23,cbc9d9c,bench,,,,,,,,sign-off lock design bench coverage mutants: 26 of 30 and 18 of 20 mutants; lines 98.6% branches 97.2%; block_cycles 439
005,2026-12-23,before aa9767d (uncommitted flow),clock tree,29.9,0,14.8,,,9057.6,,flow estimate after repair with scan_en released under a multicycle of 10 (at 1 ns: -631 ps before repair and 6894 Vt swaps)
006,2026-12-23,before aa9767d (uncommitted flow),sign-off,36.8,0,10.3,0,0,9510.1,61691,first route; fails port_buffers (6 scan_out) and clock slew 76.4 ps at TT and VSS drop 5.85%; no record row
007,2026-12-23,aa9767d,sign-off,36.1,0,7.7,0,0,9435.2,61031,SIGNOFF PASS; denser SRAM and M7/M8 grid and four bump rows (drop 1.17% VDD 1.34% VSS); SRAM clock buffers; scan_out port buffers; recorded
008,2026-12-24,03cded9,sign-off,36.1,0,7.7,0,0,9435.2,61031,make signoff from a clean clone: SIGNOFF PASS 29 checks including record; own checks pass; same figures as run 007
009,2026-12-24,03cded9,views,,,,,,,,Liberty SS TT FF and LEF abstract and pin order; ports within 0.51 0.36 0.36 ps of flat timing (limit 10); SS model +20 ps caught at 21.49 ps; with the BUFx4 driver on both sides sync_in[5] setup differs by 10.57 ps at SS
010,2026-12-24,47e8898,sign-off,44.0,0,11.9,0,0,9436.2,60887,sync registers beside their pins; make signoff from a clean clone with --record: SIGNOFF PASS; own checks and all model checks pass; driven model difference 8.30 ps (was 10.57)
011,2026-12-24,856e9b5,layout,36.2,0,8.2,2,,,60852,port buffers beside their pins; sign-off --only slack electrical clocks parasitics and --only power ir pass; abutted sync slew 96.3 of 288.5 ps at SS (run 010 failed 289.7 of 265.0); driven models 3.22 3.58 2.70 ps; worst paths in 011-worst-paths.rst
012,2026-12-24,d21686d,function,,,,,,,,scan_enable_check in every simulation; pressure run (12 bench runs); mutants 26 of 30 and 18 of 20 with the same six survivors; coverage 98.58% lines 97.24% branches; long run of three 128 x 96 frames 16328606 cycles in 61 s
013,2026-12-24,f0a354a,layout,43.8,0,10.2,3,,,61607,single cell of every port net beside its pin (sync_in 13 and 15 drive an inverter); sign-off --only slack electrical clocks parasitics and --only power ir pass; abutted sync slew 38.9 of 319.7 ps at SS; driven models 2.35 1.48 1.52 ps
014,2026-12-24,97c7e8f,sign-off,43.8,0,10.2,,0,9516.8,61607,full sign-off of the run 013 layout rebuilt from a clean clone (same DEF digest) with --record: SIGNOFF PASS 29 passed; stock DRC markers 82104 in 15 rules; make signoff with --release --record stopped at SIGNOFF ERROR (a release compares with the record)
015,2026-12-24,754f9dd,release,43.8,0,10.2,,0,9516.8,61607,release 1.0: make signoff SIGNOFF_ARGS=--release from a clean clone: SIGNOFF PASS 30 passed; own checks long run model and SDC and abutment checks pass; 49 min 15 s; make views 5.5 s with views equal to those committed
016,2026-12-24,ea42781,eco layout,,,,,,,62152,ECO 1 first layout from an uncommitted first version of eco/eco1/eco.tcl; frozen placement failed with 4 release 1.0 cells moved by 1 to 5 sites during setup repair (cells_moved 4); locks then kept through repair
017,2026-12-24,9418a5e,eco layout,43.9,0,10.2,,,,62152,ECO 1 layout with release 1.0 cells locked through repair (router violations 0): 601 cells added 56 removed 0 resized 0 moved 997 nets rerouted; partial sign-off frozen equiv structure crossings parasitics slack clocks electrical pass; own checks pass; bench lock design pass; full sign-off DRC LVS power IR and views not run
018,2026-12-24,c24dd50,eco sign-off,43.9,0,10.2,,0,9591.7,62152,full sign-off of the ECO 1 layout of f09689f with --record after the views of c24dd50: SIGNOFF PASS dowagiac_hdr_eco1 30 passed; 601 cells added 56 removed 0 resized 0 moved 997 nets rerouted; hold SS TT FF +29.4 +18.9 +10.2 ps; own checks long run with levels model SDC abutment views-signed and eco1-checks pass; stock DRC markers 82478; runs/018-eco1-signoff.rst
019,2026-12-24,8c09d45,eco release,43.9,0,10.2,,0,9591.7,62152,release run of signoff/dowagiac_hdr_eco1.toml on the ECO 1 layout after the record of 8c09d45: SIGNOFF PASS dowagiac_hdr_eco1 31 passed (record 15 of 15 and rebuilt 7 of 7 pass)
020,2026-12-24,8c09d45,release,43.9,0,10.2,,0,9591.7,62152,release 1.1: make signoff SIGNOFF_ARGS=--release from a clean clone with an empty build: SIGNOFF PASS dowagiac_hdr 30 passed and SIGNOFF PASS dowagiac_hdr_eco1 31 passed; own checks long runs model SDC abutment views-signed and eco1-checks pass; DEF digests dd03c4d0 and 5fe08693 equal the main build; 104 min 10 s beside CI; make views 10.6 s with views/ and views/eco1/ equal to the build
021,2026-12-24,9032c81,endpoint table,43.9,0,,,,,,every endpoint under +101 ps at 1.0 GHz in the run 018 layout: 117 of 25809 in 12 classes; 116 would fail at 909 ps; worst slack equals sign-off; runs/021-grade-endpoints.rst
022,2026-12-24,3c30b91,grade trial,34.1,0,8.2,8,,,60619,speed grade 1100 from synthesis at 909 ps with release 1.0's floorplan grid and settings: --only slack electrical clocks parasitics pass; every class of run 021 closed; power 86.7 mW; IR 8.96 mV VDD 10.57 mV VSS over release 1.0's 8.20 and 9.38; runs/022-grade-trial.rst
023,2026-12-24,9032c81,grade grid trials,,,,,,,,five grids with denser M5 and M6 straps laid out in full and judged by --only power ir: SRAM M5 and M6 and core M6 at half pitch (grid C) gave 7.92 mV VDD 9.26 mV VSS
024,2026-12-24,a06f30d,grade layout,,,,28,,,60604,grade layout with grid C: router 0 violations; extraction and views of the grade; model SDC and abutment checks pass; views committed in 9f6f776; runs/024-grade-signoff.rst
025,2026-12-24,9f6f776,grade sign-off,62.4,0,11.5,,0,9495.6,60604,full sign-off of the grade with --record: SIGNOFF PASS dowagiac_hdr_1100 29 passed; hold SS TT FF +29.8 +19.8 +11.5 ps; power 86.7 mW; IR 7.92 mV VDD 9.26 mV VSS; own checks and LEF and pin-order comparisons pass; record in ef884c2
026,2026-12-24,e681be0,grade release,62.4,0,11.5,,0,9495.6,60604,release run of signoff/dowagiac_hdr_1100.toml after the record: SIGNOFF PASS dowagiac_hdr_1100 30 passed (record 15 of 15) in 21 min 17 s
027,2026-12-25,9ed2abc,release,62.4,0,11.5,,0,9495.6,60604,release 1.2: make signoff SIGNOFF_ARGS=--release from a clean clone: SIGNOFF PASS dowagiac_hdr 30 and dowagiac_hdr_eco1 31 and dowagiac_hdr_1100 30 passed; own checks long runs views IR LEF pin-order and stage checks pass; 25 bad inputs fail; DEF digests dd03c4d0 5fe08693 a68abf38 equal the main build; 130 min 46 s beside CI; make views 13 s with all committed views equal
028,2026-12-25,37e3358,spare trial,41.7,0,5.1,,,,62643,release 1.1's RTL at 1.0 GHz with 44 spare clusters (704 cells) through routing: signoff --only logic timing gatesim PARTIAL 14 passed; FF hold +5.1 ps into an SRAM input under the 6 ps budget; runs/028-spare-trial.rst
029,2026-12-25,654d48c,first builds,32.5,0,9.9,,,,61378,both levels of release 2.0 from synthesis with spares; 1.0 GHz netlist and DEF identical to run 028; worst paths by class after placement; grade signoff --only slack setup +32.5 hold +9.9 ps; runs/029-first-builds.rst
030,2026-12-25,6c4f481,hold trial,79.1,0,4.8,,,,,1.0 GHz level with 18 ps hold uncertainty at the SRAM clock pins for repair: FF hold +4.8 ps on the same path; not kept; runs/030-sram-hold.rst
031,2026-12-25,b52ec40,hold trial,41.0,0,6.6,,,,,1.0 GHz level with an early net derate of 0.5 on the nets into the SRAM data inputs for repair: FF hold +6.6 ps; kept; runs/030-sram-hold.rst
032,2026-12-25,b52ec40,sign-off,32.5,0,9.9,,0,9563.5,61378,make signoff SIGNOFF_ARGS=--record in a work tree of b52ec40: dowagiac_hdr FAIL on goals (VSS drop 9.67 mV over 9.38) and rebuilt; dowagiac_hdr_1100 28 passed and rebuilt failed on release 1.2's committed views; grade record and views kept (DEF 1834e1c5); runs/032-signoff.rst
033,2026-12-25,50ab4bc,sign-off,37.6,0,13.0,13,0,9567.6,62291,1.0 GHz level on the grid with the second M5 and M6 straps: signoff --record SIGNOFF PASS dowagiac_hdr 29 passed; VDD 7.22 mV VSS 8.43 mV; own checks views checks slot IR and spare checks pass; DEF 1bb54d36; records in ddd2da0; runs/032-signoff.rst
034,2026-12-25,ddd2da0,grade release,32.5,0,9.9,,0,9563.5,61378,signoff run signoff/dowagiac_hdr_1100.toml --release in the work tree of run 032 checked out at ddd2da0: SIGNOFF PASS dowagiac_hdr_1100 30 passed (record 15 of 15) in 44 min beside other runs; runs/032-signoff.rst
035,2026-12-25,ddd2da0,release,,,,,,,,signoff run signoff/dowagiac_hdr.toml --release in the main build: killed by the out-of-memory killer after 12 min (exit 137) with three sign-off runs on the machine; not repeated there; the clean clone's run 036 covers the configuration; runs/032-signoff.rst
036,2026-12-25,ddd2da0,release,37.6,0,13.0,,0,9567.6,62291,release 2.0: make signoff SIGNOFF_ARGS=--release from a clean clone: SIGNOFF PASS dowagiac_hdr 30 and dowagiac_hdr_1100 30 passed; own checks pass; 42 bad inputs fail; DEF digests 1bb54d36 and 1834e1c5 equal the main build; 119 min 58 s beside other runs; make views 8 s with committed views equal; runs/032-signoff.rst
037,2026-12-25,6be0925,mutant draws,,,,,,,,make mutant-draws on the hardened bench: seed 2 26 of 30 and 19 of 20; seed 3 26 of 30 and 19 of 20 (default draw 27 and 19); 16 min; survivors in tb/README.rst section 7
038,2026-12-25,2cdeb98,ci,,,,,,,,.ci/run from a clean clone with an empty HOME: pass in 22 min 6 s (an earlier CI run on the same commit stopped after 44 s on a full disk); runs/038-ci-and-traces.rst
039,2026-12-25,efce0ac,ci,,,,,,,,.ci/run from a clean clone with an empty HOME after the proof and the early sign-offs went side by side: pass in 16 min 35 s; runs/038-ci-and-traces.rst
040,2026-12-25,1e9691f,metal ECO,37.6,0,13.0,,0,9567.6,62291,metal-only ECO demonstration on run 033's layout: two spare inverters of cluster 08 on one load of net _044881_; 4 nets rerouted with 0 router violations; signoff --record SIGNOFF PASS dowagiac_hdr_metal_demo 29 passed with base layers logic and clock tree frozen; ECO netlist proved against rtl/; runs/040-metal-eco.rst
041,2026-12-25,c0ab528,ci,,,,,,,,.ci/run from a clean clone with an empty HOME after the metal-only ECO stage: pass in 15 min 15 s; runs/038-ci-and-traces.rst
042,2026-12-25,7d15add,ci,,,,,,,,.ci/run from a clean clone with an empty HOME after equiv and metal-equiv shared one recipe: pass in 15 min 45 s; make metal-demo metal-equiv and metal-equiv-bad (17 min 11 s) passed again in the main build; runs/038-ci-and-traces.rst
043,2026-12-25,0f0cfa1,baseline,37.6,0,13.0,,0,9567.6,62291,release 2.0 rebuilt from a clean clone of 0f0cfa1: DEF digests 1bb54d36 and 1834e1c5 equal; cell classes of both levels (runs/043-classes-*.json); grade power 86.912 mW (signoff --only parasitics power); hold needs by class; runs/043-baseline.rst
044,2026-12-25,81fc384,trials,,,,,,8137.2,45180,lever trials of both levels: clock gates (4 and 16 bits) SRAM clock level chain order margins 5 8 10 tree sizes hold cells power recovery tree skew bound port routing; kept gates of 16 bits SRAM level 1 chain order margin 10 tree sizes; trial f1: 1790 hold buffers 20.33 mW without SRAMs (grade f1g 1784 and 22.15 mW); figures of f1 from the flow summary; runs/044-lever-trials.rst
045,2026-12-25,81fc384,sign-off,40.5,0,8.6,,0,8229.6,45884,release 2.1 1.0 GHz level: signoff --record SIGNOFF PASS dowagiac_hdr 29 passed (a first attempt was killed by the OOM killer beside other runs); DEF 377a8800; class targets met: hold buffers 1790 cells 45180 area 8137.2 um2 power without SRAMs 20.330 mW SRAMs 50.649 mW; port chains 10 ports over the rule; own checks views checks slot IR and spare checks pass; runs/045-signoff.rst
046,2026-12-25,81fc384,sign-off,38.5,0,9.3,,0,8263.9,47037,release 2.1 speed grade 1100: signoff --record SIGNOFF PASS dowagiac_hdr_1100 29 passed (the first run's routing check was killed by the OOM killer and was run again whole); DEF 801b8aec; class targets met: hold buffers 1784 cells 46333 area 8171.6 um2 power without SRAMs 22.146 mW SRAMs 55.587 mW; port chains 5 ports over the rule; runs/045-signoff.rst
047,2026-12-25,9a051a5,release,40.5,0,8.6,,0,8229.6,45884,release 2.1: make signoff SIGNOFF_ARGS=--release from a clean clone: SIGNOFF PASS dowagiac_hdr 30 and dowagiac_hdr_1100 30 passed; record 15 of 15 each; DEF digests 377a8800 and 801b8aec; own checks pass but the port-chain rule (10 and 5 ports over) so make signoff ended with status 1; 44 bad inputs fail as expected; 88 min 17 s; runs/047-release.rst
048,2026-12-25,7cc20b4,ci,,,,,,,,.ci/run from a clean clone with an empty HOME: pass in 17 min 48 s beside the release run; runs/047-release.rst
049,2026-12-25,114ab8f,mutants,,,,,,,,make mutant-draws on release 2.1 (RTL and bench of run 037): seeds 2 and 3 each 26 of 30 and 19 of 20; PASS in 883 s; runs/045-signoff.rst
050,2026-12-25,281fa78,ci,,,,,,,,.ci/run from a clean clone with an empty HOME after compare_paths.py took its rows from classify_paths.py: pass in 14 min 46 s; runs/047-release.rst
051,2026-12-25,a2d74cc,eco,40.3,0,8.6,,0,,,ECO 2 mapped onto release 2.1 of both grades (22 spares each) and routed metal only: 0 router violations and 0 antenna faults; first scan link gave hold +5.9 ps at 1.0 GHz and was mended; final 1.0 GHz +40.3/+8.6 ps and 1100 +38.5/+9.3 ps; mask list M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7; own eqcheck recipe no answer; runs/051-eco2-layout.rst
052,2026-12-25,49e51ab,ci,,,,,,,,.ci/run from a clean clone with an empty HOME with ECO 2's patched bench and generator stop added: pass in 19 min 50 s (1190 s) beside two ECO sign-offs; runs/054-eco2-signoff.rst
053,2026-12-25,1c3eb3b,signoff,,,,,,,,first full sign-off of dowagiac_hdr_eco2: equiv FAIL (4 registers' next states differ: header_blend and queue_blend[0..2]) because the description took rst_n_q for the reset; the grade's run was stopped; runs/054-eco2-signoff.rst
054,2026-12-25,a01032f,signoff,40.4,0,8.6,,0,8229.6,45884,dowagiac_hdr_eco2 full sign-off with --record: 30 passed and goals failed on cells_added and cells_removed 22 (the renamed spares; base_layers equal); goals bound to 22 in 6de0536; DEF a313e047; runs/054-eco2-signoff.rst
055,2026-12-25,a01032f,signoff,38.6,0,9.3,,0,8263.9,47037,dowagiac_hdr_1100_eco2 full sign-off with --record: 30 passed and goals failed on cells_added and cells_removed 22 (the renamed spares); goals bound to 22 in 6de0536; DEF f791fc21; runs/054-eco2-signoff.rst
056,2026-12-25,1761f96,release,40.5,0,8.6,,0,8229.6,45884,make signoff SIGNOFF_ARGS=--release from a clean clone: SIGNOFF PASS dowagiac_hdr 30 passed with every own check and port-chains open; DEF 377a8800 and 801b8aec; the grade's sign-off killed for want of memory; both ECO chains stopped at the stage stamp (mended in 35a1a2c); 3409 s; runs/056-release.rst
057,2026-12-25,35a1a2c,release,40.4,0,8.6,,0,8229.6,45884,in the same clone after 35a1a2c: make eco2-signoff and grade-1100-eco2-signoff with --release side by side: SIGNOFF PASS dowagiac_hdr_eco2 32 and dowagiac_hdr_1100_eco2 32 passed; record 15 of 15 each; DEF a313e047 and f791fc21; every own check passed; port-chains open; 4651 and 4399 s; runs/056-release.rst
058,2026-12-25,25db09a,ci,,,,,,,,.ci/run from a clean clone with an empty HOME on the release 2.2 documents: pass in 20 min 4 s (1204 s); runs/056-release.rst
059,2026-12-26,eccd08c,bench,,,,,,,,probe bound into the bench in 18 runs: 442 cycles per block sustained with two engines at five widths from W = 2 to 240 (also on the patched RTL) and 318 to 402.5 with three; full rings wait with beat 3 on offer (luma up to 399 cycles and raw up to 4678); first beat at E1 + 2; runs/059-rate-and-waits.rst
060,2026-12-26,dbc82ab,ci,,,,,,,,.ci/run from a clean clone with an empty HOME on the documents of issue 32: pass in 21 min 6 s (1266 s); the ECO 2 patch applied with --fuzz=0 and its bench passed
061,2026-12-26,d61e90f,ci,,,,,,,,.ci/run from a clean clone with an empty HOME after the mended record of run 059: pass in 18 min 29 s (1109 s)
