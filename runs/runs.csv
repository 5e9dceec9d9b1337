run,date,commit,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,utilization %
g02-fences,2026-12-23,2ff0b0b-dirty,group,place,-0.538,-25.929,-0.644,0.097,,540942,53.2
g03-fitter-wide,2026-12-23,2ff0b0b-dirty,group,place,-2.103,,,0.097,,,53.3
g04-proof,2026-12-23,2ff0b0b-dirty,group,synth (proof),,,,,,,
g05-place,2026-12-23,2ff0b0b-dirty,group,place,-0.458,-12.114,-0.644,0.097,,527677,52.4
s01-merge-split,2026-12-23,2ff0b0b-dirty,strip,place,-8.041,-255.130,-0.624,,,358190,72.5
s02-merge-sides,2026-12-23,2ff0b0b-dirty,strip,place,-1.487,,,,,,72.5
s03-links-first,2026-12-23,2ff0b0b-dirty,strip,place,-0.516,-14.326,-0.624,0.097,,350272,72.4
g06-outline,2026-12-23,8d8ac82-dirty,group,place,+0.653,0.000,,,,531049,47.8
s04-outline,2026-12-23,8d8ac82-dirty,strip,place,+0.534,0.000,,,,,74.2
g07-chains,2026-12-23,8d8ac82-dirty,group,place,+0.718,0.000,,,,,47.8
g08-trees,2026-12-24,8d8ac82-dirty,group,cts,+1.045,0.000,+0.057,,,567359,49.7
g09-route,2026-12-24,8d8ac82-dirty,group,route,+0.943,0.000,+0.047,7,0,581958,50.5
g10-signoff,2026-12-24,8d8ac82-dirty,group,signoff,-0.094,-0.264,+0.029,,0,588822,50.9
g11-route,2026-12-24,44bcbf0-dirty,group,route,+0.966,0.000,+0.055,1,0,573285,50.1
s05-route,2026-12-24,44bcbf0-dirty,strip,route,+0.553,0.000,+0.042,247,0,432020,74.8
b01-mutants,2026-12-24,0191d59,strip,bench and mutants,,,,,,,
b02-bench48,2026-12-24,6917e00,strip,bench,,,,,,,
g10b-signoff,2026-12-24,8d8ac82-dirty,group,signoff,+0.484,0.000,+0.038,,0,594670,
s06-route,2026-12-24,6917e00-dirty,strip,route,+0.502,0.000,+0.050,199,0,429554,74.7
c01-ci,2026-12-24,6917e00,both,landing checks,,,,,,,
g12-signoff,2026-12-24,44bcbf0-dirty,group,signoff,+0.574,0.000,+0.038,1,0,573285,50.1
g13-signoff,2026-12-24,6917e00-dirty,group,signoff,+0.925,0.000,+0.033,,0,568891,49.8
g14-route,2026-12-24,6917e00-dirty,group,route,+0.543,0.000,+0.056,1,0,571391,50.0
s06-signoff,2026-12-24,6917e00-dirty,strip,signoff (stopped in DRC),,,-1.118,,,435503,74.8
s07-route,2026-12-24,6917e00-dirty,strip,route,+0.003,0.000,+0.056,144,0,432390,74.8
s08-route,2026-12-24,6917e00-dirty,strip,route,-0.464,,+0.065,297,0,429998,74.7
s08-signoff,2026-12-24,6917e00-dirty,strip,signoff (stopped),-1.024,-6.623,-0.008,,,429998,74.7
s09-route,2026-12-24,6917e00-dirty,strip,route,+0.053,0.000,+0.095,167,0,425025,74.7
s09-signoff,2026-12-24,6917e00-dirty,strip,signoff (DRC and LVS running),-0.464,-1.737,-0.108,,,425025,74.7
g15-signoff,2026-12-24,a93593e-dirty,group,signoff (all but mutants),+0.709,0.000,-0.023,2,0,567570,52.8
g16-route,2026-12-24,a93593e-dirty,group,route,+0.822,0.000,+0.100,2,0,568400,52.8
g16-signoff,2026-12-24,a93593e-dirty,group,signoff (slack clocks electrical ir),+0.743,0.000,+0.018,,,568400,52.8
b03-mutants,2026-12-24,be82b72-dirty,both,mutants,,,,,,,
g18-signoff,2026-12-24,9f4f4e8-dirty,group,signoff (all checks; failed only the record row left in the pending list),+0.743,0.000,+0.018,2,0,568564,52.8
g19-signoff,2026-12-24,9f4f4e8-dirty,group,signoff (SIGNOFF PASS),+0.743,0.000,+0.018,2,0,568564,52.8
s11-signoff,2026-12-24,,strip,signoff (slack electrical clocks exceptions),-0.140,,,,,,
s12-route,2026-12-24,,strip,route,+0.262,,,,0,,73.9
s12-signoff,2026-12-24,,strip,signoff (slack electrical clocks exceptions),+0.305,,+0.021,,,,
s13-route,2026-12-24,,strip,route,+0.269,,,,0,,73.8
s13-signoff,2026-12-24,,strip,signoff (slack electrical clocks exceptions),+0.369,,+0.087,,,,
s14-route,2026-12-24,9f4f4e8-dirty,strip,route,+0.417,,,153,0,,73.7
s14-signoff,2026-12-24,9f4f4e8-dirty,strip,signoff (slack electrical clocks exceptions; all four pass),+0.500,0.000,+0.038,,,,
s15-route,2026-12-24,6d2375c,strip,route,+0.394,,,135,0,421198,73.7
s15-signoff,2026-12-24,6d2375c,strip,signoff (SIGNOFF OPEN: all checks pass but mutants 25 of 30),+0.486,0.000,+0.042,135,0,421198,73.7
e01-eco,2026-12-24,5a095b5,group,eco (5 cells changed),+0.656,0.000,+0.021,,0,,52.8
e01-eco,2026-12-24,5a095b5,strip,eco (136 cells changed),+0.247,0.000,+0.107,,0,,73.7
p01-bias,2026-12-24,fae5493,group,bench (pile-up error; RTL equal to the model on 1451 records),,,,,,,
m01-base,2026-12-24,a674af4,strip,mutants (25 of 30 all; 19 of 20 control),,,,,,,
m01-attempts,2026-12-24,a674af4-dirty,strip,mutants (25 of 30 all; 19 of 20 control; the new reset tests catch none),,,,,,,
h01-hold,2026-12-24,5a095b5,group,hold buffers (PASS both modes every corner: 567 buffers 7171 um2 1.26 %),,,+0.055,,,568582,
h01-hold,2026-12-24,5a095b5,strip,hold buffers (PASS both modes every corner: 491 buffers 6675 um2 1.58 %),,,+0.107,,,422648,
c02-clocks,2026-12-24,5a095b5,strip,clock trees (PASS both modes three corners; core_clk 4.573 to 4.899 ns slow; scan_clk 4.566 to 4.993 ns),,,,,,,
b03-gatesim,2026-12-24,8cd500f,group,sign-off design bench gatesim (PASS; bench of 544dc99 on the netlists of 5a095b5),,,,,,,
b03-gatesim,2026-12-24,8cd500f,strip,sign-off design bench gatesim (PASS; bench of 544dc99 on the netlists of 5a095b5),,,,,,,
r01-signoff,2026-12-24,5a095b5,group,make signoff (SIGNOFF PASS; 29 checks),+0.743,0.000,+0.018,,0,568582,52.8
r01-signoff,2026-12-24,5a095b5,strip,make signoff (SIGNOFF FAIL: record; mutants open 25 of 30; clock-tree check fails at slow),+0.287,0.000,+0.065,163,0,422648,73.7
r01-handoff,2026-12-24,041702f,strip,hand-off timing (PASS: 8 of 8 mode and corner pairs of both levels within 5 ps of r01-signoff; budget-removed case caught),,,,,,,
r02-signoff,2026-12-25,041702f,strip,signoff --record on the databases of r01 (SIGNOFF OPEN: 28 passed; mutants 25 of 30 open),+0.287,0.000,+0.065,163,0,422648,73.7
c03-ci,2026-12-25,7181ef8,both,make ci from a clean clone (7 of 7 passed in 11 min 26 s),,,,,,,
c04-clocks,2026-12-25,5de060c-dirty,strip,eco and signoff --only parasitics slack clocks electrical (PASS; clock-tree script PASS at slow both modes: core_clk 4.580 to 4.999 ns; scan_clk 4.593 to 5.058 ns),+0.305,,+0.106,,,,
c04-ci,2026-12-25,40e92e5,both,make ci from a clean clone (7 of 7 passed in 11 min),,,,,,,
r03-signoff,2026-12-25,4875782,group,make signoff (SIGNOFF PASS; 30 checks),+0.743,0.000,+0.018,,0,568582,52.8
r03-signoff,2026-12-25,4875782,strip,make signoff (SIGNOFF OPEN: mutants 25 of 30; every project check PASS; clock-tree core_clk 4.580 to 4.999 ns and scan_clk 4.593 to 5.058 ns slow),+0.305,0.000,+0.106,,0,422512,73.7
p02-bias,2026-12-25,0e2bee5-dirty,group,pile-up error of 1.0 and 1.1 at (2k+1)/16 and k/8 and 64 positions (0 mismatches in each run),,,,,,,
t01-cases,2026-12-25,7aea5d8,strip,three named tests: fail on the 1.0 RTL and pass on the 1.1 RTL; bench of strip_eco 22 of 22,,,,,,,
f01-eco,2026-12-25,2af69b1-dirty,group,functional ECO trials to sign-off (503 added / 277 removed cells; 1556 nets rerouted),+0.329,0.000,+0.031,,,571580,53.0
m02-group,2026-12-25,9c74a4b,group,mutants of release 1.1 (27 of 30 all; 17 of 20 control; no survivor reachable within the specification),,,,,,,
m02-strip,2026-12-25,9c74a4b,strip,mutants of release 1.1 (26 of 30 all; 19 of 20 control; send_index survivor not reachable),,,,,,,
c05-ci,2026-12-25,9c74a4b,both,make ci from a clean clone (9 of 9 passed in 12 min 12 s),,,,,,,
r04-eco,2026-12-25,9c74a4b,group,make eco from a clean clone (group_eco SIGNOFF PASS; 31 checks; 503 added / 277 removed / 0 moved cells; 1830 nets rerouted; every project check PASS),+0.229,0.000,+0.020,,0,571580,53.0
r04-eco,2026-12-25,9c74a4b,strip,make eco from a clean clone (strip_eco SIGNOFF OPEN: frozen (tool) and record (first run); mutants 26 of 30; database as released),+0.305,0.000,+0.106,,0,422512,73.7
r04-record,2026-12-25,9c74a4b,strip,signoff run strip_eco --record on the layout of r04-eco (30 passed; frozen open (tool); record wrote 29 figures; stale pending row then removed),+0.305,0.000,+0.106,,0,422512,73.7
c06-ci,2026-12-25,5dd5c8b,both,make ci from a clean clone (9 of 9 passed in 12 min 47 s),,,,,,,
b125-group,2026-12-25,36cacf8-dirty,group,signoff --only parasitics slack of release 1.1's routed group at 125 MHz (SIGNOFF PARTIAL; both pass; 121 core_clk endpoints under 0.7 ns),+0.069,0.000,+0.020,,,,
b125-strip,2026-12-25,36cacf8-dirty,strip,signoff --only parasitics slack of release 1.1's routed strip and group views at 125 MHz (SIGNOFF FAIL: 7 of 8480 endpoints miss setup; 245 core_clk endpoints under 0.7 ns),-0.370,-1.519,+0.106,,,,
f02-frozen,2026-12-25,9ab2874,group,signoff run group_eco --only frozen goals on the ECO of r04 with the exceptions from the stage's intent (frozen 7 of 7; goals of bench and size not run),,,,,,,
r05-eco,2026-12-25,748b252,group,make eco from a clean clone (group_eco SIGNOFF PASS 31; final.def equal to r04),+0.229,0.000,+0.020,,0,571580,53.0
r05-eco,2026-12-25,748b252,strip,make eco from a clean clone (strip_eco SIGNOFF PASS 32 with the routed netlist as frozen start; three ECO checks and the group flush failed on wrong folders),+0.305,0.000,+0.106,,0,422512,73.7
r05-fix,2026-12-25,048b525,both,second make in the r05 clone: ECO layout back to b5fde062 and the four failed steps pass,,,,,,,
c07-ci,2026-12-25,492e4e7,both,make ci from a clean clone (11 of 11 passed in 12 min 54 s),,,,,,,
g125-l01,2026-12-25,748b252-dirty,both,125 MHz grade first pass to final database (group +0.423 and 53.3 %; strip +0.174); 202 group pins moved (frozen),+0.174,,,5,,,53.3
g125-l02,2026-12-25,feb16f1-dirty,both,ports from release 1.1's frame; strip placed -6.366 on smp_rst_n through 70 group repair buffers,-3.476,,,298,,,53.3
g125-l03,2026-12-25,feb16f1,both,group fences released after placement; smp_rst_n arc 11.56 to 3.72 ns (group +0.375 and 52.6 %; strip +0.630),+0.375,,,1,,,52.6
g125-l04,2026-12-25,8cea9f4,both,group budgets 4.9 and 5.7 ns (group +0.123 and 52.8 %; strip +0.432),+0.123,,,1,,,52.8
r06-record,2026-12-25,6420302,both,signoff --record --only of the figures of group_125 and strip_125 on the layouts of r06 (29 and 29 figures),,,,,,,
r06-g125,2026-12-25,6420302,group,make g125 from a clean clone in three invocations (group_125 SIGNOFF PASS 31; frame equal to release 1.1),+0.431,0.000,+0.052,,0,564413,52.6
r06-g125,2026-12-25,6420302,strip,make g125 from a clean clone (strip_125 SIGNOFF PASS 32; project checks pass but the hand-off case with an outdated input),+0.602,0.000,+0.081,,0,421975,73.7
r06-fix,2026-12-25,d0c459b,both,hand-off case on the grade's hand-off folder in the r06 clone after the fix (1 of 1 caught),,,,,,,
c08-ci,2026-12-25,05cf7bc,both,make ci from a clean clone (11 of 11 passed in 11 min 39 s),,,,,,,
lp-l01,2026-12-25,fa8a05d-dirty,group,cts: release settings in release 1.1's frame (power estimate 32.6 mW),+0.963,,,,,,52.7
lp-l02,2026-12-25,fa8a05d-dirty,group,cts: fences released; leaves of 2/4/8 times buffers (estimate 29.6 mW),+1.093,,,,,,52.2
lp-l03,2026-12-25,fa8a05d-dirty,group,cts: RTL patch added (estimate 26.8 mW),+1.118,,,,,,52.4
lp-l04,2026-12-25,fa8a05d-dirty,group,cts: leaves of 2/4 times only (estimate 26.8 mW; smp_clk mean 2.47 ns; dropped),+0.864,,,,,,52.9
lp-l05,2026-12-25,fa8a05d-dirty,group,final; sign-off power check 24.241 mW,+0.982,0.000,+0.062,0,,565906,52.7
lp-x06..x15,2026-12-25,fa8a05d-dirty,strip,grt: layer shares and corner column (166 to 1 edges over capacity),,,,1,,,
lp-D,2026-12-25,fa8a05d-dirty,strip,grt: band fences at 45 % (0 edges over capacity),,,,0,,,
lp-l06,2026-12-25,fa8a05d-dirty,both,final of both levels at lp-D's settings (strip 0 edges over capacity),+0.429,0.000,+0.068,0,0,419751,73.7
lp-l07,2026-12-25,ac88fbe-dirty,both,final after the patch's review fixes (strip 1 edge over capacity; group clock slew 176 ps at sign-off),,,,1,,,
lp-F1..F3,2026-12-25,ac88fbe-dirty,strip,grt: link receivers at 60 % (0 0 8 edges over capacity),,,,0,,,
lp-l09,2026-12-25,83194d6-dirty,group,final with 8 times gate buffers (53.04 %),+0.959,0.000,,0,,572770,53.0
lp-V1,2026-12-25,83194d6-dirty,group,final with 0.1 ns setup margin (52.90 %),+1.048,0.000,+0.057,0,,570197,52.9
lp-l10,2026-12-25,83194d6-dirty,both,final of both levels with the settings kept (group 52.90 %; strip 0 edges over capacity),+0.945,0.000,+0.057,0,0,570197,52.9
lp-signoff,2026-12-25,6bb700b-dirty,group,signoff run group_lp --record on lp-l10 (SIGNOFF PASS 30; 24.401 mW),+1.089,0.000,+0.051,0,0,570197,52.9
lp-record,2026-12-25,216404a,both,signoff --record --only of the figures of group_lp and strip_lp on lp-l10 (29 and 29 figures; strip 112.94 mW),,,,,,,
c09-ci,2026-12-25,21e38a6,both,make ci from a clean clone with CI_JOBS=4 and CI_BENCH_JOBS=3 beside run r07-lp (15 of 15 passed in 17 min 48 s),,,,,,,
r07-lp,2026-12-26,21e38a6,group,make lp from a clean clone in one invocation (group_lp SIGNOFF PASS 31; 24.40 mW; 0 edges over capacity; frame equal to release 1.1),+1.089,0.000,+0.051,0,0,570197,52.9
r07-lp,2026-12-26,21e38a6,strip,make lp from a clean clone (strip_lp SIGNOFF PASS 32; 112.94 mW; 0 edges over capacity; every project check passed; 1 h 59 min),+0.865,0.000,+0.105,0,0,425069,73.7
r07-g125,2026-12-26,21e38a6,both,make g125-layout in the r07 clone (final.def 68dcc23c and 4d387fc2 as in r06),,,,,,,
c10-ci,2026-12-26,26ac5ec,both,make ci from a clean clone (15 of 15 passed in 13 min 11 s),,,,,,,
t01-faults,2026-12-26,77873a6,strip,four fault tests: fail on the 1.0 and 1.1 RTL; sign-off bench 20 of 22 (pileup and the new run fail),,,,,,,
r08-a,2026-12-26,212461a,strip,make eco-layout: detailed route left shorts (release settings; first merger repair),,,,526,518,,
r08-b,2026-12-26,212461a,strip,make eco-layout: routed; strip ECO stage left 28 faults (corner measures of release 1.3),+0.340,,+0.009,15,28,,73.9
r08-c,2026-12-26,e407531,strip,make eco-layout: detailed route gave up with 673 faults in the band strap's column (merger decides joins),+0.661,,,6,673,,73.9
x1,2026-12-26,700b727-dirty,strip,make route-strip THREADS=6 with 16 um clearance at the corner strap: routed,+0.804,,,0,0,,73.9
x2,2026-12-26,700b727-dirty,strip,make route-strip THREADS=6 with 24 um clearance at the corner strap: routed,+0.873,,,5,0,,73.9
x02-a,2026-12-26,27c24c9,strip,make eco-layout: routed clean; strip ECO stage left 2 capacitance misses a mode (scan_out[4] buffer 4.9 mm from its pin),+0.540,,+0.039,0,0,,73.9
x02-b,2026-12-26,1047321,strip,make eco-layout with the scan port buffers fenced at the west edge: detailed route left 2 Metal5 shorts over u_event_lo,+0.967,,,4,2,,73.9
r08-signoff,2026-12-26,f175238,group,make signoff (release 1.0; group signed off at 700b727 with equal final.def): SIGNOFF PASS 29,+0.471,0.000,+0.035,8,0,578498,53.4
r08-signoff,2026-12-26,f175238,strip,make signoff: SIGNOFF OPEN (mutants 25 of 30); clock-tree check fails in shift slow (scan_clk to 5.239 ns),+0.652,0.000,+0.108,1,0,439533,73.9
r08-eco,2026-12-26,f175238,group,make eco (ECO on the rebuilt release 1.0 group): SIGNOFF PASS 30; utilization 53.54 %,+0.177,0.000,+0.037,,0,581775,53.5
r08-eco,2026-12-26,f175238,strip,make eco: SIGNOFF FAIL on mutants alone (25 of 30; row added after the run),+0.652,0.000,+0.108,1,0,439533,73.9
r08-g125,2026-12-26,f175238,group,make g125-signoff-group: SIGNOFF PASS 30,+0.427,0.000,+0.053,4,0,,52.8
r08-g125,2026-12-26,f175238,strip,laid out; ECO stage left 3 capacitance misses a mode; only lock design and crossings run (PASS),+0.140,,+0.076,2,,,73.9
r08-lp,2026-12-26,f175238,group,make lp: SIGNOFF PASS 30 (24.56 mW),+0.790,0.000,+0.058,0,0,,53.1
r08-lp,2026-12-26,f175238,strip,make lp: SIGNOFF PASS 31 (113.46 mW); clock trees pass,+0.928,0.000,+0.112,0,0,,73.9
c11-ci,2026-12-26,f175238,both,make ci from a clean clone (16 of 16 passed; the SRAM input check among them),,,,,,,
c10b-ci,2026-12-26,549308b,both,make ci from a clean clone after the RTL repair (16 of 16 passed),,,,,,,
x03-a,2026-12-26,d2f9271-dirty,group,make gds-group in clone s1 (release 1.0): core_clk tree's scan input matched in shift (two delay cells); group spread in shift 0.32 ns on the scaled extraction,+0.584,,+0.022,7,0,574971,53.2
x03-b,2026-12-26,d2f9271-dirty,strip,make gds-strip with a scan_clk repeater every 400 um: shift trees landed at 5.248 ns; group 3 0.236 ns after its target once routed,,,,0,,,73.9
x03-c,2026-12-26,d2f9271-dirty,strip,make gds-strip with a repeater every 800 um: trees landed at 4.970 ns; sign-off extraction scan_clk 4.640 to 5.067 ns (skew 0.427),+0.150,,+0.035,0,0,,73.9
x03-d,2026-12-26,d2f9271-dirty,strip,release 1.2 strip ECO stage with nets over a limit split: 3 then 2 nets split; 0 misses after round 3,+0.140,,+0.076,2,0,,73.9
r09-signoff,2026-12-26,b35de3e,group,make signoff (release 1.0; group signed off at 31f6ba6 with equal inputs): SIGNOFF PASS 29,+0.655,0.000,+0.021,7,0,574971,53.2
r09-signoff,2026-12-26,b35de3e,strip,make signoff: SIGNOFF OPEN (mutants 25 of 30); every project check passes (scan_clk 4.640 to 5.067 ns),+0.209,0.000,+0.109,0,0,441872,73.9
r09-eco,2026-12-26,62ebe35,group,make eco (ECO on the rebuilt release 1.0 group): SIGNOFF PASS 30; utilization 53.35 %,+0.050,0.000,+0.036,,0,578251,53.4
r09-eco,2026-12-26,62ebe35,strip,make eco: SIGNOFF OPEN (mutants 25 of 30); every project check passes,+0.209,0.000,+0.109,0,0,441872,73.9
r09-g125,2026-12-26,62ebe35,group,make g125: SIGNOFF PASS 30 (final.def equal to r08-g125),+0.427,0.000,+0.053,4,0,568680,52.8
r09-g125,2026-12-26,62ebe35,strip,make g125: SIGNOFF FAIL on mutants alone (25 of 30; row added after the run); every project check passes,+0.170,0.000,+0.108,2,0,443301,73.9
r09-lp,2026-12-26,b35de3e,group,make lp-layout: final.def equal to r08-lp; its sign-off stands,+0.790,0.000,+0.058,0,0,,53.1
r09-lp,2026-12-26,b35de3e,strip,make lp-layout: final.def equal to r08-lp; its sign-off stands,+0.928,0.000,+0.112,0,0,,73.9
r09-g125b,2026-12-26,62ebe35 (pending of fee9fbf),strip,make g125-signoff-strip with the row strip_125:mutants: SIGNOFF OPEN (mutants 25 of 30),+0.170,0.000,+0.108,2,0,443301,73.9
t02-join-discard,2026-12-26,d67222d,strip,join_discard: fails on the landed RTL and passes with the merger repair; sign-off bench 22 of 22 on the repaired RTL,,,,,,,
r10-signoff,2026-12-26,567fed2,group,make signoff (release 1.0; final.def equal to r09-signoff): SIGNOFF PASS 29,+0.655,0.000,+0.021,7,0,574971,53.2
r10-signoff,2026-12-26,567fed2,strip,make signoff after the join repair: SIGNOFF OPEN (mutants 25 of 30); every project check passes (scan_clk 4.563 to 5.029 ns),+0.565,0.000,+0.082,0,0,441636,73.9
r10-eco,2026-12-26,567fed2,group,make eco (ECO group final.def equal to r09-eco): SIGNOFF PASS 30; utilization 53.35 %,+0.050,0.000,+0.036,,0,578251,53.4
r10-eco,2026-12-26,567fed2,strip,make eco (release 1.0's strip of r10-signoff): SIGNOFF OPEN (mutants 25 of 30); every project check passes,+0.565,0.000,+0.082,0,0,441636,73.9
r10-g125,2026-12-26,567fed2,group,make g125 (final.def equal to r09-g125): SIGNOFF PASS 30,+0.427,0.000,+0.053,4,0,568680,52.8
r10-g125,2026-12-26,567fed2,strip,make g125 after the join repair: SIGNOFF OPEN (mutants 25 of 30); every project check passes,+0.244,0.000,+0.111,1,0,442861,73.9
r10-lp,2026-12-26,567fed2,group,make lp (final.def equal to r08-lp): SIGNOFF PASS 30,+0.790,0.000,+0.058,0,0,573599,53.1
r10-lp,2026-12-26,567fed2,strip,make lp after the join repair: SIGNOFF PASS 31; lp: PASS,+0.601,0.000,+0.109,0,0,440504,73.9
