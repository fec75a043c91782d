run,lanes,stage reached,synthesized cells,placed cells,taps,cell area um2,utilization %,WNS ps,TNS ns,hold ps (SS; ideal clocks before the tree),overflow,DRC,record
trial-synth-12,12,synthesis,83010,,,10799,,,,,,,runs/first_synthesis.rst
trial-synth-8,8,synthesis,76543,,,10053,,,,,,,runs/first_synthesis.rst
trial-place-8,8,global placement,76543,,,,,-608.6,-101.8,not run,no global route,not run,runs/first_placement.rst
place-adders,8,global placement,73465,74190,5578,11051,47.7,-166.1,-76.3,not run,no global route,not run,runs/first_placement.rst
place-ingress,8,global placement,78774,76756,5945,12132,46,-73.4,-1.09,not run,no global route,not run,runs/placement_closure.rst
place-fanout,8,global placement,76503,74639,5967,12281,45.6,-34.3,-1.06,20.6,no global route,not run,runs/placement_closure.rst
place-final,8,global placement,77061,74108,5959,12227,45.5,-0.8,-0.0008,20.7,no global route,not run,runs/placement_closure.rst
cts-stock,8,global route (stopped),77061,,,,,,,not judged,no figure (GRT-0229),not run,runs/clock_tree_trial.rst
full-1,8,detailed route (stopped),77054,84596,5967,,,-98.0,-0.498,1.5,0,not counted (stopped),runs/full_pass.rst
cts-gates,8,clock tree (trial on full-1 placement),77054,,,,,-35.0,-0.073,2.0,,,runs/full_pass.rst
full-2,8,detailed route (stopped in pass 2),77670,81335,5967,13561,48.0,-81.4,-3.039,3.8,0,107980 markers after pass 1,runs/full_pass.rst
full-3,8,detailed route (stopped after pass 1),77670,81147,5967,,47.98,-46.4,-0.046,10.0,0,32032 markers after pass 1,runs/full_pass.rst
full-4,8,GDS and whole sign-off run,77670,80127,6149,13287,45.63,-28.3 (sign-off SS),-0.378,-6.0 (sign-off FF),0,0 router markers; 4211 deck markers of 5 rules,runs/signoff_pass.rst
full-5,8,clock tree (stopped in repair),77591,,,,,-224.4,-19.7,,,not routed,runs/signoff_pass.rst
full-6,8,global route,77591,82418,6149,,45.86,-0.001,0.0,-55.0,0,not routed,runs/signoff_pass.rst
full-7,8,global route,77591,80463,6149,,45.56,0.094,0.0,10.0,0,not routed,runs/signoff_pass.rst
full-8,8,global route (from full-5 placement),77591,,,,,0.185,0.0,10.0,0,not routed,runs/signoff_pass.rst
full-9,8,GDS and whole sign-off run,77591,79221,6149,13274,45.60,5.6 (sign-off SS),0.0,0.6 (sign-off FF),0,0 router markers; sign-off 32965 deck markers from the ECO's reordered wires,runs/signoff_second.rst
full-10,8,GDS and whole sign-off run (full-9's routed database; SIGNOFF PASS),77591,79221,6149,13274,45.60,5.6 (sign-off SS),0.0,0.6 (sign-off FF),0,0 router markers; 0 judged deck markers,runs/signoff_second.rst
full-11,8,GDS and whole sign-off run from a clean clone of 22dfc15 (SIGNOFF FAIL),77591,80158,,13381,45.83,5.6 (sign-off SS),0.0,-6.4 (sign-off FF),0,0 router markers; 0 judged deck markers,runs/closure.rst
full-12,8,global route from a clean clone of 5224a62 (stopped to judge the tree),77591,79067,,,,0.1 (global route estimate SS),0.0,10.0 (global route estimate),0,,runs/closure.rst
full-13,8,GDS and whole sign-off run from a clean clone of e1ebfe3 (SIGNOFF FAIL on stale pending rows and views; signoff run on its build at 0c2a317 in runs/closure.rst),77591,79068,,13303,45.66,5.4 (sign-off SS),0.0,1.9 (sign-off FF),0,0 router markers; 0 judged deck markers,runs/closure.rst
full-14-wide,8,placement from a clean clone of cd28f97 (double width and spacing on 22 tree nets; stopped on the rule's review),77591,,,,,,,,,,runs/closure.rst
full-14,8,GDS and views from a clean clone of e9a01e8 (its signoff step stopped; signoff run on its build at 9a20d7d: SIGNOFF FAIL on hold at one scan input),77591,79138,,13310,45.68,6.4 (sign-off SS),0.0,-6.7 (sign-off FF),0,0 router markers; 0 judged deck markers,runs/closure.rst
full-15,8,GDS and views from a clean clone of 62f9515 (its signoff step stopped; signoff run on its build at e5288c3: SIGNOFF PASS),77591,79126,,13308,45.67,5.9 (sign-off SS),0.0,4.1 (sign-off FF),0,0 router markers; 0 judged deck markers,runs/closure.rst
full-16,8,make signoff from a clean clone of 250d14a (SIGNOFF PASS; every project check passing; exit status 0; build equal to full-15's),77591,79126,,13308,45.67,5.9 (sign-off SS),0.0,4.1 (sign-off FF),0,0 router markers; 0 judged deck markers,runs/closure.rst
full-17,8,make signoff from a clean clone of 1bd32c2 (SIGNOFF PASS; every project check passing; exit status 0; block equal to full-16's); release run on its build: release 1.3,77591,79126,,13308,45.67,5.9 (sign-off SS),0.0,4.1 (sign-off FF),0,0 router markers; 0 judged deck markers,runs/release_1_3.rst
eco-1,8,"ECO of release 1.4 on full-17's final database, to GDS and views (signoff run: SIGNOFF FAIL, rtl and equiv on u_parser.not_iq_q, power and ir on a configuration fault; gatesim of the later near-miss cases fails)",77291,79134,,13309,45.68,5.9 (sign-off SS),0.0,4.1 (sign-off FF),0,0 router markers; 0 judged deck markers,runs/eco_stag.rst
eco-2,8,"ECO of release 1.4 with the EtherType check corrected, on full-17's final database, to GDS (make eco-timing: tag cone setup -9.9 ps at SS with the match loaded by the forced copies; sign-off stopped, not signed off)",77291,79141,,,,-9.9 (make eco-timing SS),,4.1 (make eco-timing FF),,0 router markers,runs/eco_stag.rst
eco-3,8,"ECO of release 1.4 with the forced copies on a buffer of the match, on full-17's final database, to GDS and views (signoff run --record: SIGNOFF PASS, 30 passed; every project check passing; 16 cells added, 0 moved, 92 nets rerouted)",77291,79142,,13309,45.68,5.9 (sign-off SS),0.0,4.1 (sign-off FF),0,0 router markers; 0 judged deck markers,runs/eco_stag.rst
full-18,8,"make signoff from a clean clone of a018a5e (SIGNOFF PASS on both configurations; every project check passing on both blocks; exit status 0; release 1.3's block equal to full-17's but for pin access numbering in its databases; ECO block equal to eco-3's); release run on its build: release 1.4 (SIGNOFF PASS, 31 passed)",77291,79142,,13309,45.68,5.9 (sign-off SS),0.0,4.1 (sign-off FF),0,0 router markers; 0 judged deck markers,runs/release_1_4.rst
rate-place-1,8,global placement of be51c38 (truncated frame and frame rate repair),79667,,,,44.21,-123.4,-74.85,20.8,no global route,not run,runs/release_1_5.rst
rate-place-2,8,global placement of fcb23aa (parser paths shortened),80911,72508,6149,12159,44.37,-84.6,-3.75,20.75,no global route,not run,runs/release_1_5.rst
rate-grt-2,8,global route of fcb23aa (from rate-place-2; clock tree -12.9 ps setup and +7.5 ps hold after its repair),80911,,,,,-2.67,,10.01,0 (19.26%),not routed,runs/release_1_5.rst
full-19,8,"make gds and make views from a clean clone of d1b7ca1, views stopped (the record FIFO fault found while it routed); signoff run --only power,ir on its block: 65.2 mW at SS, drop 1.64% VDD and 1.90% VSS",80807,,,,,7.5 (ECO stage),,22.5 (ECO stage estimate at SS; +4.1 at FF),0 (19.74%),0 router violations,runs/release_1_5.rst
full-20,8,"make gds and make views from a clean clone of a6b90d1, then make signoff SIGNOFF_ARGS=--record at a058171 (SIGNOFF PASS, 29 passed; every project check passing; exit status 0); release run on its build: release 1.5 (SIGNOFF PASS, 30 passed)",80552,82576,6149,13753,46.63,5.4 (sign-off SS),0.0,4.8 (sign-off FF),0 (19.46%),0 router markers; 0 judged deck markers,runs/release_1_5.rst
