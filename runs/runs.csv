run,date,commit,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cell and macro area um2,flop clock skew ps (SS),port registers worst from mean ps (SS),clock-pin slew ps (SS)
001_first_synthesis,2026-12-22,892ce0b,synthesis,,,,,,15733,,,
002_first_placement,2026-12-22,892ce0b,placement,-45.4,-118.8,-9.7,0.195,,16587,,,
003_clock_tree_trial,2026-12-22,8fbaf39,clock tree,0.1,0.0,-22.5,,,17392,,,
004_resized_placement,2026-12-22,c0d975b,placement,-41.3,-179.9,-9.9,0.193,,16592,,,
005_placement_repair,2026-12-22,cabc9a1,placement,0.5,0.0,-10.2,0.194,,16588,,,
006_clock_tree,2026-12-22,4e9c6ab,clock tree,-0.4,-0.5,-50.2,,,17323,,,
007_routing,2026-12-22,4e9c6ab,detailed route (stopped),-10.2,-23.8,-21.3,0,66,17434,,,
008_grid_offset,2026-12-22,f76c416,placement,1.2,0.0,-11.9,0.194,,16594,,,
010_first_full_pass,2026-12-22,fc3a5d3,final (ECO stopped),-19.6,,-8.8,0,0,17610,,,
011_signoff,2026-12-22,d4af216,final after ECO (sign-off),-10.6,-41.3,5.7,0,0,17340,,,
012_scan_reorder_trial,2026-12-22,ac49ccf,clock tree (trial),,,,,,,,,
013_grid_study,2026-12-22,ac49ccf,clock tree database (drop proxy),,,,0,,,,,
014_grid_signoff,2026-12-23,9d36296,final before ECO (sign-off),-33.3,-904.3,-7.3,0,0,17306,186.0,93.8,97.3
015_grid_study_signoff_power,2026-12-23,74e8f2e,clock tree database (drop proxy),,,,,,,,,
016_eco_proof,2026-12-23,002befd,ECO repair and global route on run 014 (detailed route stopped),6.7,,10.0,,,,,,
017_grid_proxy,2026-12-23,41d28c2,clock tree database (drop proxy),,,,0,,,,,
018_balanced_tree,2026-12-23,9d7eb9b,clock tree (four trees; the present one),20.1,,5.0,,,,25.6,14.2,43.6
019_balanced_signoff,2026-12-23,41d28c2,final before ECO (sign-off; ECO route stopped on DRT-1231),-11.5,-120.4,-11.8,0,0,16975,65.9,30.7,84.9
020_eco_retry,2026-12-23,e05ffcf,final before ECO (sign-off; ECO route stopped twice on DRT-1231; third attempt unfinished),-26.2,-612.1,-7.4,0,0,17218,71.4,26.5,64.5
021_outline_placement,2026-12-23,25991f3,placement on the re-derived outline (226.53 x 141.48 um),-28.2,-71.4,,,,16596,,,
022_eco_landed,2026-12-24,d32261a,final after ECO (sign-off OPEN; ECO routed in one attempt),-42.3,,-19.7,0,0,17052.7,73.1,47.4,48.5
023_fanout_trial,2026-12-23,d32261a,global route (trial: fanout limit 32 in the flow's constraints),20.6,,-1.5,0,,,,,
024_fanout_limit,2026-12-24,f727fe8,final after ECO (sign-off FAIL on a stale slew pending row; setup and hold at SS open; clone of 8d48725 advanced to f727fe8 before the ECO; ECO route attempt 1 stopped on DRT-1231; the router's last count 615 on attempt 2; sign-off routing 0),-1.8,,-0.6,0,0,17089.8,79.5,46.6,53.1
025_eco_on_024,2026-12-24,032ddb4,final after ECO (sign-off PASS; flow files of 032ddb4 from the ECO on over run 024's build up to fill; ECO route attempt 1 stopped on DRT-1231; the router's last count 592 on attempt 2; sign-off routing 0),3.1,,8.6,0,0,17094.2,79.5,46.7,53.1
027_release,2026-12-24,4a3dc6d,final after ECO (closing and release run: make signoff from a clean clone; sign-off PASS 28 and --release PASS 29; own checks PASS; views checked; ECO route attempt 1 stopped on DRT-1231; the router's last count 592 on attempt 2; sign-off routing 0; final database equal to run 025's),3.1,,8.6,0,0,17094.2,79.5,46.7,53.1
028_release_base,2026-12-25,969a4af,final after release 1.1 ECO (release run: make base from a clean clone of b4637b5 continued at b469a43 with identity check PASS; ECO stages at ad77f2b to 969a4af; route and repair route at 0 in the router's count on their only attempt; sign-off PASS 28 with --record; views checked),4.2,,8.6,0,0,17112.4,79.5,46.6,53.1
029_eco_trial,2026-12-25,6ebb0ea,ECO route of release 1.1 on run 027's database (144 new cells in fill sites; logic check 18 points unproven; route stopped at 18 markers in its 12th iteration),,,,,18,,,,
030_eco_proven,2026-12-25,52c2ae1,final after release 1.1 ECO on run 027 (logic proven; route and repair route at 0 in the router's count on their only attempt; sign-off 27 passed with crossings and frozen failing on configuration and fixed by 420e66b and 969a4af; record not run),4.2,,8.6,0,0,17112.4,79.5,46.6,53.1
031_release_1_2,2026-12-25,bfd7137,final after ECO and VT swaps (release 1.2's layout: make final in a working copy of b6fe505; ECO route attempt 1 stopped on DRT-1231 and the router's last count 627 on attempt 2; first sign-off FAIL on setup -5.3 ps at SS; make swap at 7336c19 gave 12 cells SLVT; sign-off PASS 28 with --record and --release PASS 29; own checks PASS; views checked),18.5,,5.2,0,0,17108.6,68.5,24.2,54.8
032_clean_clone,2026-12-25,4fc31b3,global route (clean clone: synthesis to clock tree databases equal to run 031's by checksum; global route DEF and guides equal; not routed further),14.0,0.0,,,,,,,
033_release_1_2,2026-12-26,270e2b2,final after ECO and VT swaps (release 1.2: one make signoff NUM_CORES=8 from a clean clone of 270e2b2 in 214 min; SIGNOFF PASS 28 with --record and own checks PASS; --release PASS 29; views checked; final DEF and netlist byte-identical to run 031 and every sign-off figure equal but the simulation time; ECO route attempt 1 stopped on DRT-1231 and the router's last count 627 on attempt 2),18.5,,5.2,0,0,17108.6,68.5,24.2,54.8
