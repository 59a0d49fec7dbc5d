run,commit,H,stage reached,cells,cell area um2,utilization pct,WNS ps,TNS ps,hold ps,overflow,DRC,SLVT pct,record
001,working tree before bd885bc,4,synthesis,109611,18371,,,,,,,,001-first-synthesis.rst
002,8f2fab0 RTL / f4868be flow with the 8f2fab0 floorplan,2,detailed placement with scan,81277,15654,49.66,0.94,0,,0,,4.0,002-placement-h2.rst
003,8f2fab0 RTL / f4868be flow,2,detailed placement with scan,81277,15666,46.03,40.69,0,,0,,4.0,003-placement-scan-sized.rst
004,8f2fab0 RTL / 6e555c4 flow,2,detailed route stopped at 60% of the first pass,86881,16606,49,-17.84,-97.68,-0.43,0,,3.8,004-clock-tree-route-trial.rst
005,0c7492c RTL / 98be442 flow,2,detailed route stopped in its third pass (1889 violations),83059,16397,49,-2.46,-8.35,1.86,0,,5.4,005-frozen-rtl.rst
006,0c7492c RTL / a974e40 flow (shift constraints of the next commit for the timing rerun),2,GDS and whole sign-off (hold open),83074,16398,49,32.3,0,-14.9 func / -31.2 shift,0,0,5.43,006-routed.rst
007,0c7492c RTL / 0cfb25a flow (make signoff in a clean clone),2,GDS and whole sign-off (SIGNOFF OPEN: slack; electrical; record),84561,13331 (standard cells only; sign-off figure cell_area),49,37.6,0,-4.6 (1 endpoint at FF),0,0,5.3,007-clean-signoff.rst
008,0c7492c RTL / 1ce3b01 flow (make signoff in a clean clone),2,GDS and whole sign-off (SIGNOFF FAIL on a stale electrical row; open: slack; record),84580,13333 (standard cells only; sign-off figure cell_area),49,41.8,0,-0.091 (1 endpoint at FF),0,0,5.3,008-slew-and-scan-margin.rst
009,0c7492c RTL / f5f7026 flow (make signoff in the clone of run 008; ECO stage onwards redone),2,GDS and whole sign-off (every check met; FAIL only on the stale slack row; open: record),84580,13333 (standard cells only; sign-off figure cell_area),49,41.8,0,+0.63 (FF),0,0,5.3,009-eco-hold-swap.rst
010,0c7492c RTL / 13e9f00 flow (make signoff in a clean clone),2,GDS and whole sign-off (SIGNOFF PASS; 11 of 11 own checks),84580,13333 (standard cells only; sign-off figure cell_area),49,41.8,0,+0.63 (FF),0,0,5.3,010-clean-signoff-pass.rst
011,0c7492c RTL / 02bbdae flow (make signoff in a clean clone),2,GDS and whole sign-off (SIGNOFF PASS; 11 of 11 own checks),84580,13333 (standard cells only; sign-off figure cell_area),49,37.8,0,+6.9 (FF),0,0,5.3,011-hold-margin.rst
012,0c7492c RTL / d388400 to 7555777 flow (trials on run 011's databases: ECO route with nothing changed and with hold repairs; decaps and spare cells up to global route),2,ECO route trials; global route with decaps and spare cells,,,,+7.2 (global route),,,,0 router markers (no-op ECO route),,012-decaps-spares-eco-route.rst
013,0c7492c RTL / 32d3416 flow (make signoff in a clean clone; release 1.1),2,GDS and whole sign-off (SIGNOFF PASS; 11 of 11 own checks),85507,13437 (standard cells only; sign-off figure cell_area),49.7,18.9,0,+6.5 (FF),0,0,5.3,013-release-1.1.rst
014,0c7492c RTL / 32d3416 flow to detailed route; ECO and finish of c65ec1c (ECO trials with a hold repair to 9 ps; make signoff with the default ECO),2,"GDS and whole sign-off at c65ec1c (SIGNOFF PASS, lock not applicable; 11 of 11 own checks); real-repair ECO route left corner-spacing markers",85513,,,22.9,0,+6.7 (FF),0,0,5.3,014-eco-real-repair.rst
015,0c7492c RTL / 32d3416 flow to detailed route (run 014's routed database); ECO and onward of 14b2580 (hold repair to 9 ps; whole-database ECO route),2,"GDS and whole sign-off (SIGNOFF PASS, lock not applicable; 11 of 11 own checks); ECO route of 684 nets to 0 router markers",85854,13472 (standard cells only; sign-off figure cell_area),49.8,22.8,0,+8.1 (FF),0,0,5.3,015-eco-full-route.rst
016,0c7492c RTL / 119f17d flow (make signoff in a clean clone beside the locked copy),2,GDS and whole sign-off (SIGNOFF PASS 29 passed; 11 of 11 own checks),85513,,,22.9,0,+6.7 (FF),0,0,5.3,016-clean-signoff-head.rst
017,"0c7492c RTL / 32d3416 flow (run 014 and 016 databases read only); detail place, tree and global route of 02bbdae repeated from run 014's stitched database",2,timing comparison (global route repeated; no routed database written),,,,22.9 (run 016's final database as sign-off reads it),,,,,,017-setup-at-ss.rst
018,0c7492c RTL with eco/ patches / bf2fade to 1656c27 flow (run 016's final database as base),2,"ECO of 68 spare gates; route trials (held: 46 corner-spacing markers; kept: 1 cut-spacing marker on a routed net after three tries), no routed database",,,,,,,,,,018-revision-1.2.rst
019,"0c7492c RTL with eco/ patches / 8014853 flow for the base, f632736 for the revision (make signoff in a clean clone beside the locked copy)",2,"GDS and whole sign-off of the revised block (SIGNOFF PASS demod_r12, 29 passed); revision route from the guides to 0 markers",85507,13437 (sign-off figure cell_area),49.7,16.9,0,+6.6 (FF),0,0,5.27,019-release-1.2.rst
020,"b098068 (same sources as b69f110; one uninterrupted make signoff in a clean clone beside the locked copy)",2,"GDS and whole sign-off of the revised block (SIGNOFF PASS demod_r12, 29 passed, 13 of 13 own checks); base route 1 h 26 min, revision route from the guides 1 h 16 min to 0 markers",85513,13437 (sign-off figure cell_area),49.7,22.5,0,+6.2 (FF),0,0,5.27,020-release-1.2-clean.rst
021,"75c12e5 RTL and flow, 29d0aca shift SDC and crossing list (make signoff in a clean clone beside the locked copy, then with --record at 29d0aca)",2,"GDS and whole sign-off (SIGNOFF PASS demod, 28 passed with --record, 11 of 11 own checks); route 1 h 51 min to 0 markers",85888,13449 (sign-off figure cell_area),50,19.4,0,+6.7 (FF),0,0,4.51,021-release-1.3.rst
022,3d728f5 reference model (no RTL or layout change),2,"decode rates of release 1.3's rules near zero offset, over sixteen legal access addresses and at H = 8",,,,,,,,,,022-acquisition-losses.rst
023,"6304fbb RTL and flow, df446a9 shift SDC and crossing list (make signoff in a clean clone beside the locked copy, its sign-off replaced by make signoff --record at 95f0071)",2,"GDS and whole sign-off (SIGNOFF PASS demod, 28 passed with --record, 11 of 11 own checks); route 1 h 04 min to 0 markers",86766,13575 (sign-off figure cell_area),50,19.6,0,+5.8 (FF),0,0,6.04,023-release-1.4.rst
024,"3906061 RTL and flow, d0bd61a shift SDC notes and crossing list (make signoff in a clean clone beside the locked copy, its sign-off replaced by make signoff --record at 0429176)",2,"GDS and whole sign-off (SIGNOFF PASS demod, 28 passed with --record, 11 of 11 own checks); route 1 h 25 min to 0 markers",86724,13575 (sign-off figure cell_area),50,28.0,0,+7.2 (FF),0,0,3.38,024-release-1.5.rst
025,"6026225 RTL and flow, 55b0527 shift SDC notes and crossing list (make signoff in a clean clone beside the locked copy, its sign-off replaced by make signoff --record at 0e8dd7b)",2,"GDS and whole sign-off (SIGNOFF PASS demod, 28 passed with --record, 11 of 11 own checks); route 1 h 26 min to 0 markers",86844,13592 (sign-off figure cell_area),50,16.8,0,+7.7 (FF),0,0,3.82,025-release-1.6.rst
