run,commit,level,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),GR overflow,DRC count,std-cell area (um2),cells,note
link_checker 07:40,earlier netlist (RECORDS_PER_BEAT = 2),link_checker,clock tree,9.0,0,14.8,,,6926,,placed WNS -15.8 ps; die 127.0 x 164.5 um
link_checker 14:20,89dbed3,link_checker,global route,98.4 (tree),0,14.3 (tree),0,,,50370,placed WNS +94.8 ps; stopped: scan_en unbuffered (fanout 7017) under the flow's case analysis
link_checker 14:40,89dbed3 + scan_en free,link_checker,global route,-178.9 (global route),,,0,,,,stopped: scan_en and test_mode timed at 1 GHz from a 500 ps input delay
link_checker 14:55,2c5fca5 without the track snap,link_checker,detailed route,9.2 (global route),0,15.0 (global route),0,failed (DRT-0255),,,placed WNS +97.3 ps; error log pins off the M4 tracks
link_checker 15:25,2c5fca5,link_checker,sign-off,30.5 (sign-off SS),0,6.1 (sign-off),0,1 (router) / 0 (deck),7466.6,,die 125.93 x 163.11 um; sign-off FAIL: routing (abutting banks); electrical; clocks port_skew; record
link_checker 16:32,622cb69,link_checker,sign-off,-4.3 (sign-off SS),-4.3,-4.9 (sign-off FF),0,0 (router) / 0 (deck),7411.4,51625,banks 1.08 um apart; global route setup +1.4 ps; sign-off FAIL: slack; clocks port_skew 56.4 ps; electrical; 25 checks pass
link_checker 16:32 ECO,f3e65a2 and later,link_checker,ECO detailed route,+21.2 (flow SS),,+15.0 (flow),,failed (DRT-1231),,,three rounds; runs/partition_eco.rst
holme_lbc E1,early partition views,holme_lbc,detailed route (stopped),-73.6 (global route),-73.6,15.0 (global route),0,10482 (stopped),1723 (placed),12857,partition corners off the M6 tracks; DRT not converging
holme_lbc F1,views of 16:31,holme_lbc,detailed route (stopped),-104.6 (global route),-104.6,15.0 (global route),0,~10100 (stopped),1728 (placed),12900,u_link0/log_ready through the margins
holme_lbc F4,views of 17:41,holme_lbc,GDS,-12.45 (routed),-23.5,-76.95 (routed ring_clk),0,0,1944,14836,corners on 8.64 um by 1.728 um; ring clock gates on the partitions' tree
holme_lbc F6,views of 17:41,holme_lbc,sign-off,-16.0 (sign-off SS),-16.0,-25.2 (sign-off FF),0,0 (router) / 0 (deck),1940.3,14782,sign-off FAIL: slack; clocks; electrical; ir; gatesim; levels; 23 checks pass
holme_lbc F7,views of 17:41,holme_lbc,global route,-0.5 (global route SS),-0.9,+29.5 (global route SS),0,,,,outline fixed; M2 to M9 global routing with no capacity on M8 and M9; grid straps between bumps; runs/top_closure.rst
holme_lbc F8,views of 17:41,holme_lbc,sign-off,-4.2 (sign-off SS output),-6.6,+7.3 (sign-off),0,0 (router; deck not run),1909.8,14493,ring_clk spine; log_ready registers on their own tree; FAIL: slack (cor_data output); electrical (40 log_data slew pins); ir VSS 1.98%
holme_lbc F9,views of 17:41,holme_lbc,detailed route (stopped),,,,0,,,,channel repeaters at the pins' x and spine lanes; clock slew 84 ps at SS at global route on a receiver's gated registers
holme_lbc F10,views of 17:41,holme_lbc,sign-off,-6.7 (sign-off SS output),-22.3,+10.1 (sign-off),0,0 (router; deck not run),1921.7,14591,strip repeater among its loads; third VSS strap pair; FAIL: slack (cor_data output); electrical (12 slew pins on 9 hops through the margin); ir VDD 1.64%
holme_lbc F11,views of 17:41,holme_lbc,detailed route (stopped),,,,0,,,,no layer adjustment on M7; 9 hops still through the margin at global route
holme_lbc F12,views of 17:41,holme_lbc,detailed route (stopped),,,,0,,,,hop columns spread below the first channel; 23 hops through the margins at global route
holme_lbc F13,views of 17:41,holme_lbc,detailed route (stopped),,,,0,,,,every repeater of a net in one column; 10 hops near the edges through the margins
holme_lbc F14,views of 17:41,holme_lbc,sign-off,-7.5 (sign-off SS output),-22.4,+10.2 (sign-off),0,0 (router; deck not run),1915.8,14491,all repeaters of a net in one column over the middle 76 um; all 192 hops on M7; FAIL: slack (cor_data output); clocks (62.2 ps at 6 pins); electrical (28 SI slew pins at SS; scan_out port buffers); ir passes
link_checker 21:44,e543db7 (before),link_checker,clock tree (stopped),,,,,,,,moved late port registers straight onto the leaf's input net: east group rose to +59.9 ps; runs/partition_clock.rst
link_checker 22:00,e543db7 (before),link_checker,clock tree (failed),,,-35.0 (repair at the tree),,,,,hold margin 20 ps: RSZ-0060 after 9259 hold buffers; runs/partition_clock.rst
link_checker 22:10,e543db7,link_checker,ECO and timing sign-off,+26.6 (sign-off SS),0,+6.3 (sign-off FF),0,0 (router),,,pinned outline; one-buffer branches; ECO routed every net again clean; --only slack clocks electrical: clocks FAIL (78.9 ps slew at 7 moved port registers)
link_checker 23:37,52c4a91,link_checker,sign-off,+46.6 (sign-off SS),0,+5.1 (sign-off FF),0,0 (router) / 0 (deck),7364.1,50945,two-buffer branches for SRAM clocks and late port registers; ECO routed every signal net again clean; input port nets renamed; SIGNOFF PASS (28 checks)
holme_lbc 02:19,52c4a91,holme_lbc,sign-off,+44.7 (sign-off SS),0,+13.5 (sign-off FF),0,0 (router) / 0 (deck),1972.6,,on the views of run "link_checker 23:37" with the flow of runs F7 to F14; sign-off FAIL: ir (VSS 1.66%; VDD 1.70%); electrical open (47 slew pins at SS up to 0.349 ns); slack; clocks and levels pass
holme_lbc 04:53,0f2c8a4,holme_lbc,sign-off,+60.1 (sign-off SS),0,+11.9 (sign-off FF),0,0 (router) / 0 (deck),1973.9,15298,twelve M8/M9 straps every 50 um (VSS 7; VDD 5) and 15% slew and capacitance margins; ir (VSS 1.38%; VDD 1.48%) and electrical (worst 0.309 ns) pass; verdict FAIL only on the two stale pending rows; own checks pass (flat hold +2.1 ps at FF)
link_checker 04:33,167625b,link_checker,sign-off,+46.6 (sign-off SS),0,+5.1 (sign-off FF),0,0 (router) / 0 (deck),7364.1,50945,release 1.0 clean rebuild (started from 8f63d0c with the same partition inputs); SIGNOFF PASS with --record (27 checks) and --release (29 checks); figures equal to run 23:37
holme_lbc 06:37,167625b,holme_lbc,sign-off,+60.1 (sign-off SS),0,+11.9 (sign-off FF),0,0 (router) / 0 (deck),1973.9,15298,release 1.0 clean rebuild on the views of run 04:33; SIGNOFF PASS with --record (28 checks) and --release (30 checks); figures equal to run 04:53; own checks pass
link_checker 15:16,f866744,link_checker,detailed route (stopped in the ECO),,,,0,,,,first spare clusters; stopped: global_connect had skipped the 540 dont_touch spares (no supply) and the spare registers failed three own checks (review rows 24 to 27)
link_checker 16:46,66a5169,link_checker,sign-off,+61.6 (sign-off SS),0,+6.4 (sign-off FF),0,0 (router) / 0 (deck),7521.5,52693,36 spare clusters (540 cells); port paths repaired to 45 ps of hold (964 buffers in the clock stage and 20 in the ECO); sign-off FAIL on electrical (2 slew pins at 0.334 ns behind an ECO delay cell; fixed in 1340172; not rerun) and record (release 1.0 figures); IR 0.71%
holme_lbc 15:51,f866744,holme_lbc,GDS (trial),,,,0,,,,trial on the views of release 1.0; spares without supply; clock stage within 3.0 ps at both corners; routed clk +4.3/-2.9 ps and ring_clk +1.1/-3.3 ps
holme_lbc 19:38,77bc20d,holme_lbc,sign-off,+54.9 (sign-off SS),0,+8.4 (sign-off FF),0,0 (router) / 0 (deck),1932.8,14581,on the views of run 16:46; 12 spare clusters (180 cells); clock stage clk -1.4/+0.2 ps and ring_clk +2.8/+0.9 ps; routed clk -6.7/-6.1 ps and ring_clk -0.9/-4.6 ps; sign-off FAIL only on levels (partition) and record; IR 1.38%; own checks pass; flat hold +1.1 ps at FF (scan_in into chain heads)
link_checker 22:08,7ae1e57 then ed7753a,link_checker,sign-off,+61.9 (sign-off func SS; +37.8 shift),0,+3.9 (sign-off FF),0,0 (router) / 0 (deck),7567.7,53335,release 1.1 clean rebuild; ECO first stopped with RSZ-0074 (second repair_design) and was run again at ed7753a with DONT_USE_CELLS barred (51 port hold buffers; port paths to 45.0 ps before rerouting); SIGNOFF PASS with --record (27 checks); IR 0.70%
holme_lbc 00:59,ed7753a then b804445,holme_lbc,sign-off,+51.7 (sign-off SS),0,+7.4 (sign-off FF),0,0 (router) / 0 (deck),1944.7,14689,release 1.1 clean rebuild on the views of run 22:08; clock stage clk +0.9/+1.0 ps and ring_clk +2.7/+1.0 ps; first sign-off FAIL on electrical (44 slew pins up to 0.363 ns); top ECO at b804445 (11 buffers on 8 nets); routed clk -1.9/-3.9 ps and ring_clk -0.4/-4.0 ps; SIGNOFF PASS with --record (28 checks); IR 1.39%
link_checker 06:08,f5bedca then 22d6c2d (ECO),link_checker,sign-off,+42.8 (sign-off func SS; +35.6 shift),0,+8.7 (sign-off FF),0,0 (router) / pass (deck),7330.2,50074,release 1.2 development run from release 1.1's placement; chains by leaf in the greedy order; shift hops repaired apart at 10 ps; 153 scan-hop hold buffers (release 1.1: 2876) and 5904 in all (9158); ECO Vt swap 4397 cells (SLVT 0.02%); worst slew 0.273 ns; IR 0.70%; sign-off FAIL on record alone (release 1.1's figures)
holme_lbc 07:06,22d6c2d,holme_lbc,sign-off,-16.0 (sign-off func SS; four scan port paths into the partitions),-0.04,+9.1 (sign-off FF),0,0 (router) / pass (deck),1934.1,14535,release 1.2 development run from release 1.1's placement stage on the partition's views of run 06:08; chains down the clock tree; 3 scan-hop hold buffers (release 1.1: 271); crossing round to 30 ps; ECO Vt swap 844 cells (SLVT 0.12%); clk +0.9/-0.8 ps and ring_clk +4.6/+2.3 ps at the clock stage; worst slew 0.282 ns; IR 1.38%; sign-off FAIL on slack and record (scan port setup), levels open; flat hold +16.2 ps into and +32.2 ps out of the partitions at FF
link_checker 14:02,ded5247 (sign-off at f4ff9de and 9eb4b75),link_checker,sign-off,+39.2 (sign-off func SS; +46.6 shift),0,+7.1 (sign-off FF),0,0 (router) / pass (deck),7328.3,50045,release 1.2 clean rebuild; chains down the clock tree; 43 scan-hop hold buffers (release 1.1: 2876) and 5870 in all (9158); ECO Vt swap 4397 cells (SLVT 0.04%); worst slew 0.268 ns; IR 0.69%; SIGNOFF PASS with --record (28 checks) and --release (29 checks); own scan/vt/xstate/spares checks pass
holme_lbc 16:19,f4ff9de (ECO at 3eb8a22),holme_lbc,sign-off,-47.1 (sign-off func SS),-590.6,+9.8 (sign-off FF),0,0 (router) / pass (deck),1930.1,14533,release 1.2 clean rebuild on the views of run 14:02; 5 scan-hop hold buffers (release 1.1: 271); crossing round +16.5 to +30.0 ps; clk +2.1/-0.3 ps and ring_clk +4.9/+2.7 ps at the clock stage; the ECO's fanout split (64 BUFx2 on 56 nets seen without parasitics) broke it: sign-off FAIL on electrical (1382 pins at SS up to 0.427 ns) and slack; 27 checks pass; split taken out at 49bd04d
link_checker 07:31,bb1b603 (slew round at 542c394; sign-off at e24729e),link_checker,sign-off,+27.8 (sign-off func SS; +775.4 shift),0,+6.0 (sign-off FF),0,0 (router) / pass (deck),7315.0,49559,release 1.3 clean rebuild with the two receive-side repairs; first record run FAIL on electrical (3 pins up to 0.327 ns at SS on one AOI21x1 net rerouted by the ECO); slew round (LVT driver and RVT buffers by swapMaster) then SIGNOFF PASS with --record (28 checks) and --release (29); 45 scan-hop hold buffers; SLVT 0.13%; IR 0.48/0.51% at the peak window's 49.39 mW
holme_lbc 09:27,ef6690c (GDS merged again at 542c394; sign-off at e24729e),holme_lbc,sign-off,+34.2 (sign-off func SS; +789.5 shift),0,+8.1 (sign-off FF),0,0 (router) / pass (deck),1937.9,14620,release 1.3 clean rebuild on the views of run 07:31; signal nets held to 48 pins from placement; worst slew 0.267 ns; 9 scan-hop hold buffers; SLVT 0.05%; clk +2.1/+0.1 ps and ring_clk +4.3/-0.6 ps routed at SS/FF; SIGNOFF PASS with --record (29 checks); IR 1.41/1.39% at the peak window's 221.7 mW
