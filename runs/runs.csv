run,level,netlist,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,cells,commit,result
R01,quad_fit,flow shakedown netlist (not the design),detailed placement,-4.45,-380.6,n/a,n/a,n/a,492000,28300,cb6b943 scripts,flow runs end to end: synth 0:52 floorplan 1:10 gp 4:46 repair 1:05 dp 1:39 at 4 threads
R02,quad_fit,RTL ROADS=8,synthesis,+3.02 (ideal wires),n/a,n/a,n/a,n/a,n/a,200877,2547b7b with ROADS=8,1.05 mm2 of cells; ROADS set to 4
R03,quad_fit,RTL ROADS=4,global placement,n/a,n/a,n/a,n/a,n/a,491000,114220,f26131a,GPL-0301 utilization 154.8% in 750 x 670 um; outline derived from synthesis
R04,quad_fit,RTL ROADS=8,resize (stopped),-31 (unrepaired),n/a,n/a,n/a,n/a,2260000,200877,2547b7b with ROADS=8,timing-driven repair unfinished after 45 min; stopped
R05,quad_fit,RTL ROADS=4,detailed placement,-5.790,-1161.96,-0.232 (ss),n/a,n/a,1346000,129152 placed,cb6b943,52% utilization; worst paths are road-table selects behind 7 one-drive buffers
R06,quad_fit,R05 database,setup repair after placement,-5.615,-8539.57 (scan_en free),n/a,n/a,n/a,1346000,129152 placed,28b1c0c,repair_timing cannot shorten the buffer chains; RTL change needed
T01,trig_top,RTL with a 750 x 670 stand-in partition view,detailed placement,+1.228,0.000,+0.072 (ff),n/a,n/a,L core 3150 x 3360,41632 synthesized,cb6b943,flow and floorplan exercised; not a result of the design because the partition outline is now 1656 x 830
M01,trig_top,RTL,mutants,n/a,n/a,n/a,n/a,n/a,n/a,n/a,f26131a,25 of 30 and control passed; survivors answered with directed tests
M02,trig_top,RTL,mutants,n/a,n/a,n/a,n/a,n/a,n/a,n/a,b223add,27 of 30 (bar 26) and 18 of 20 (bar 14)
R07,quad_fit,RTL ROADS=4 with the road mask registered from P2,detailed placement,-3.160,-483.40,-0.396 (ss),n/a,n/a,1346000,placed 51%,bcf5a61,the road-table selects left the inverse lookup; worst paths now the P5 products (inverse entry x sum)
R08,quad_fit,R07 database,setup repair after placement,-0.161,-0.62,n/a,n/a,n/a,1346000,placed 51%,bcf5a61,1921 cells resized (+0.8% area); the P5 sums of two products stay worst
R09,quad_fit,RTL with one register per P5 product,setup repair after placement,-0.001,-0.00,n/a,n/a,n/a,1346000,109551 synthesized,471cbc4,placed -1.556 before repair; 161 cells resized; repair becomes a placement stage
M03,trig_top,RTL with one register per P5 product,mutants and coverage,n/a,n/a,n/a,n/a,n/a,n/a,n/a,471cbc4,mutants 27 of 30 and 18 of 20; coverage trig_top lines 100% branches 98.9% and quad_fit lines 100% branches 98.1%
R10,quad_fit,RTL 471cbc4,setup repair after placement (flow stage),-0.094,-0.34,+0.288 (ss),n/a,n/a,1346000,109551 synthesized; 52% placed,471cbc4 with the flow's repair stage,placed within -0.59 ns in func at ss; 138 cells resized by the flow's repair
R11,quad_fit,R10 database,clock tree with repair,+0.038,0.00,+0.101 (ff),n/a,n/a,1346000,468 clock buffers and 320 hold buffers,d14694c,before repair -0.519 ns and hold -0.398 ns at ss; seg input registers skew 0.323 ns at ss over the 0.30 ns group limit
R12,quad_fit,R11 database,global route without incremental repair,-5.072,-616.03,-0.070 (ff),0,n/a,1346000,6386 antenna diodes in 5 rounds,d14694c,no overflow; met1 71% used; 96 min mostly antenna rounds; long detoured cfg readback nets unbuffered (5.4 ns slew)
R13,quad_fit,R12 database,detailed route (stopped),n/a,n/a,n/a,0,24496 (iteration 0 at 70%),1346000,n/a,d14694c,stopped to free the machine for CI; no routed database yet
R14,quad_fit,R11 database,global route with met1 and met2 reserves of 0.20 then detailed route (stopped),-1.528,-220.33,n/a,0,67898 (after iteration 1),1346000,5226 antenna diodes in 5 rounds,6060f79 with met1/met2 reserves 0.20,GRT 26 min (antenna 4 min); 38 slew and 13 cap misses incl. the clk port (1.57 ns); DRT at 4 threads 87923 then 67898 violations after 43 and 41 min; not converging; stopped when the session ended
R15,quad_fit,R10 database,clock tree (root at the clk pin; 0.6 ns setup margin) then global route with antenna repair,-4.295,-274.06,-0.102 (ff),0,n/a,1346000,6142 antenna diodes in 5 rounds,8dadaff,tree +0.255 ns at ss and +0.082 ns hold at ff; global route before the antenna rounds -2.56 ns with 498 slew and 85 cap misses on detoured nets; 43 min with 8 min of pin access
R16,quad_fit,R15 database,detailed route and finishing (no repair after routing),-5.309,-218.2,-0.017 (ff),0,0 (router); 10 antenna nets,1346000,2014 slew and 201 cap misses at ss,8dadaff,detailed route 2 h 07 min at 8 threads: 58095 34491 31781 8321 1755 540 201 69 ... 0 violations then 173 diodes and a second route to 0; sign-off run on it (see records)
T02,trig_top,RTL with the real partition view (placed views of R10's outline),setup repair after placement,-1.994,-192.5,n/a,1451 (placement at density 0.60),n/a,L die 5779.44 x 3538.72 (notch from 3467.48 2124.32),41632 synthesized,d14694c,timing-driven placement; worst u_pair_a residual_large_t6 (line residual); placement settings still under trial
T03,trig_top,RTL d14694c with the placed partition views,setup repair after placement,-0.756,-2.8,n/a,n/a,n/a,L core 16.894 mm2 in a 5779.44 x 3538.72 die,41622 synthesized; 10115 buffers from repair_design,d14694c with the pair units gathered after global placement,pair units clean; worst u_zhist counters; repair_design 24.5 min
T04,trig_top,RTL d14694c with the placed partition views,setup repair after placement,-0.336,-0.3,n/a,6983 after 10 congestion rounds (routed from the T04 tree; stopped),n/a,L core 16.894 mm2 (44.9% utilization),41622 synthesized; 7638 buffers from repair_design,d14694c with the z histogram veto former capture registers and stations placed by rule,placed within -0.59 ns; fpcheck and early sign-off pass; overflow over the dense pair boxes
T04-CTS,trig_top,T04 database with the tree views of the partition,clock tree with repair,-1.639,-50.06,+0.100 (ff),n/a,n/a,L core 16.894 mm2,12 delay buffers; 371 leaf buffers,d14694c with the top's tree scripts,partition registers within -0.11 to +0.18 ns of the top's mean at ss and ff; ro apb and receive groups skew 0.48 to 0.89 ns at ss
T05,trig_top,RTL d14694c with the placed partition views,setup repair after placement,-0.134,-0.6,n/a,not routed,n/a,L core 16.894 mm2 (45.4% utilization),41622 synthesized; 11053 buffers from repair_design,d14694c with the gathered units spread evenly in their boxes,placed within -0.59 ns; fpcheck passes; early sign-off not rerun on this placement
T05-CTS,trig_top,T05 database with the tree views of the partition,clock tree with repair,-1.480,-24.61,+0.095 (ff),not routed,n/a,L core 16.894 mm2,11 delay buffers,d14694c with the top's tree scripts,worst paths T3 to T7 of the pair units and the configuration readback; clock report not run on this tree
R17,quad_fit,R16 database,repair on the routed database then detailed route (stopped),+0.046 (repair estimate),n/a,+0.062 (ff; repair estimate),n/a,58636 (iteration 0; stopped),1346000,425 resized and 29 buffers (slew); 189 resized 3 buffers 1 clone (setup); 10 hold buffers,flow/common/eco.tcl of this commit,the incremental global route gave every net a new guide so detailed routing started over on the whole block; stopped when the session ran out; first attempt stopped on DRT-1010 after extraction in the same session
T06,trig_top,T05-CTS database,global route (stopped),n/a,n/a,n/a,18713 congestion markers at round 10 (stopped at round 12),n/a,L core 16.894 mm2,n/a,84357e7 (ORFS do-5_1_grt on the T05 tree outside the stamps),all markers in the spine between x 2000 and 3000 um around the pair units and line SRAMs; 3230 of them in gcells with no capacity; not converging
R18,quad_fit,RTL 471cbc4 (rebuilt on a new machine),clock tree and global route,-4.211 (global route),-316.12,+0.112 (ff),0,n/a,1346000,6538 antenna diodes in 5 rounds; clock gates sdlclkp_4,56d8958,tree +0.255 ns at ss and +0.101 ns hold at ff as in R15; global route 28 min
R18-DRT,quad_fit,R18 database,detailed route,-4.662 (extracted),-258.07,+0.048 (ff; extracted),0,0 (router); 3 antenna nets,1346000,130 diodes after the first route,56d8958,2 h 07 min at 8 threads: 56852 33480 32306 7368 1623 461 192 113 72 15 8 8 0 then 4585 1331 1156 150 9 8 8 0
R18-ECO1,quad_fit,R18-DRT database,repair on the routed database then detailed route,+0.052 (repair estimate),n/a,+0.060 (ff; repair estimate),n/a,0 after 8 iterations; then DRT-0352 at the antenna round,1346000,184 resized 7 buffers 3 clones (setup); 1 hold buffer,56d8958,109546 of 111331 nets kept their wires; incremental route 19359 4451 3535 667 188 96 49 49 0 in about 40 min; the second route after the antenna repair stopped on congested guides and nothing was written
T07,trig_top,RTL 56d8958 with the placed partition views,global route (stopped),-0.899 (tree),-6.96 (tree),+0.096 (ff; tree),2990 congestion markers at round 20,n/a,L core 16.894 mm2,placed -0.743 ns (13 endpoints),56d8958,u_pair_b in a 2000 x 382 um box overflowed horizontally; u_pair_a in 1100 x 760 um clean; stopped at round 20
T08,trig_top,RTL 56d8958 with the placed partition views,global route,-2.423 (global route),-84.26,+0.078 (ff),0,n/a,L core 16.894 mm2,placed -0.377 ns (3 endpoints); tree -0.551 ns,9ee989e,near-square pair boxes; global route converged in six rounds in 8.5 min with 3833 antenna diodes
T08-DRT,trig_top,T08 database,detailed route and GDS (no repair after routing),n/a (not extracted),n/a,n/a,0,36 met1 spacing at the partitions' west edges; 21 antenna nets,L core 16.894 mm2,572 diodes after the first route,9ee989e,detailed route 1 h 41 min at 6 threads (27457 violations at iteration 0; 18 after the first route; 36 after the antenna round); GDS with the partition and SRAM cells left empty
R18-ECO2,quad_fit,R18-DRT database,repair on the routed database then detailed route; finishing and GDS,-1.31 (final report; extracted),-15.81,+0.05 (ff; final report),0,0 (router); 29 antenna nets,1346000,184 resized 7 buffers 3 clones; 1 hold buffer; 376 slew misses left,f6fda87,the same repair as ECO1; incremental route converged to 0 again; no antenna round; setup -4.662 to -1.31 ns; not signed off
R18-ECO3,quad_fit,R18-ECO2 database,repair round 2 on the routed database then detailed route,-0.288 (extracted with the kit's via resistances),-1.02,+0.053 (ff; extracted),n/a,0 (router); 38 antenna nets,1346000,78 slew and 25 capacitance misses repaired (51 resized 8 buffers); setup 76 resized 2 buffers; 3 hold buffers,ee1644d,369 nets rerouted and 110963 of 111344 kept their wires; incremental route 5310 930 586 91 19 19 0 in about 17 min; the same extraction read -1.942 on R18-ECO2 as sign-off did
R18-ECO4,quad_fit,R18-ECO3 database,repair round 3 with the clock repairs and 46 antenna diodes,-3.655 (extracted),-4.17,+0.056 (ff; extracted),n/a,0 (router); 3 antenna nets,1346000,clkbuf_1 at u_config/inverse_store[8][26]; 5 gated registers moved to nearer leaves; 8 resized 1 buffer; 10 resized; 1 hold buffer,ee1644d,106 nets rerouted; incremental route 2408 395 261 10 1 1 0; one path at -3.45 ns behind a gate clone placed 230 um from its inputs' drivers (clone1543)
R18-ECO5,quad_fit,R18-ECO4 database,repair round 4 then finishing GDS and views,0.00 (final report; worst slack +0.22),0.00,met (final report),n/a,0 (router); 2 antenna nets,1346000,6 resized 2 buffers (design); 16 resized (setup); 3 antenna diodes; a second clkbuf_1 at u_config/inverse_store[8][26],587a006,72 nets rerouted; incremental route 808 189 165 11 0; 81 slew misses at ss left in u_config
T09,trig_top,RTL 56d8958 on the routed partition views of R18-ECO2,detailed route,-0.780 (extracted),-19.31,-0.101 (ff; extracted),0,0 (router); 23 antenna nets,L core 16.894 mm2,placed -0.167 ns; tree +0.299 ns and hold +0.100 ns at ff; 1.38 um partition keep-out with met1 strips,ee1644d,global route in 65 s (pin access 3 min) with 3014 diodes in five rounds; first detailed route 22 min at 6 threads: 21556 9678 8320 437 6 0; 610 diodes; second route 3842 1129 859 22 0
T09-ECO1,trig_top,T09 database,repair round 1 on the routed database then detailed route,-0.708 (extracted),-6.69,+0.051 (ff; extracted),n/a,0 (router); 97 antenna nets,L core 16.894 mm2,141 slew and 96 capacitance misses (405 buffers 98 resized); setup 393 resized; 28 hold buffers; 23 antenna diodes,587a006,52191 of 54216 nets kept their wires; incremental route 6791 1537 1325 69 0
T09-ECO2R,trig_top,T09-ECO1 database,repair round 2 (discarded),-3.347 (extracted),-22.96,+0.043 (ff; extracted),n/a,0 (router); 100 antenna nets,L core 16.894 mm2,298 buffers 29 resized (design); 170 resized (setup); 97 antenna diodes,587a006,buf_1 wire buffers on the record SRAMs' read data (wire10920 at 2.68 ns slew); the flow now repairs timing in one round only
T09-ECO2,trig_top,T09-ECO1 database,diode round (no timing repair),-0.708 (extracted before round 3),-7.48,+0.044 (ff; extracted),n/a,0 (router); 27 antenna nets,L core 16.894 mm2,97 antenna diodes; 96 nets rerouted,587a006,incremental route 599 213 236 4 0
T09-ECO3,trig_top,T09-ECO2 database,diode round then finishing and GDS; sign-off in two runs,-0.734 (sign-off; 47 endpoints),-7.49 (sign-off),-0.003 (ff; sign-off; 1 endpoint),n/a,0 (router); 13 antenna nets (sign-off); DRC passes (separate run; partition and SRAMs as black boxes),L core 16.894 mm2,27 antenna diodes; final report -0.65 ns (21 endpoints),587a006,incremental route 318 44 36 1 1 0; GDS 334 MB with the partition and SRAM layouts; 106 slew and 101 capacitance misses at ss in sign-off
T10,trig_top,RTL (freeze 56d8958) on R18-ECO5 views,clock tree then global and detailed routing,-0.583 (extracted; routed),-10.96,-0.076 (ff; extracted),0 (global route),0 (router); 6 antenna nets,L core 16.894 mm2,65 leaf buffers on 17 long clock leaves; 2937 diodes in global route and 331 in detailed route,b7ad932,placed +0.293 ns; tree +0.095 ns; global route -0.495 ns in 57 s; detailed route 38 min at 6 threads (21460 9878 8111 441 0)
R19-ECO4,quad_fit,R18 routed database (5_3_routed),four repair rounds with placement estimates and slew buffering then finishing GDS and views; full sign-off,+0.042 (sign-off; ss),0.00,+0.069 (ff; sign-off),n/a,0 (router); DRC and LVS pass (sign-off); 1 antenna net,1346000,slew buffering on 13 and 8 nets in rounds 2 and 3; 68 antenna diodes over four rounds,468e025,no slew miss at any corner; 1 capacitance miss at ss (270.2 fF against 270.1); separate checkout of 468e025
T10-ECO1,trig_top,T10 database,repair round 1 on the routed database then detailed route,-0.899 (extracted),-2.53,+0.079 (ff; extracted),n/a,0 (router),L core 16.894 mm2,125 slew misses (91 resized 12 buffers); setup 282 resized; 89 hold buffers; 6 antenna diodes,313b377,u_record/wire9618 buf_1 driving 179 fF at 3.28 ns on u_mem0 addr1[1]; two earlier starts stopped (DPL-0033 at a tie cell; GRT-0703 with placement estimates)
T10-ECO3,trig_top,T10-ECO1 database,diode rounds 2 and 3 (no timing repair),-0.896 (extracted before round 4),-2.53,+0.078 (ff; extracted),n/a,0 (router); 2 antenna nets,L core 16.894 mm2,14 and 3 antenna diodes,313b377,round 3 read eco.tcl while it was edited and stopped after writing its database
T10-ECO4,trig_top,T10-ECO3 database,sizing round 4 (setup by sizes and pin swaps; hold) then finishing and GDS; sign-off without DRC,-0.077 (sign-off; 5 endpoints),-0.185 (sign-off),met (sign-off; every corner),n/a,0 (router); 2 antenna nets (sign-off),L core 16.894 mm2,42 resized 24 pin swaps (setup); 1 hold buffer; 2 antenna diodes,a12439a,104 slew and 1 capacitance misses at ss in sign-off; clock transition 336 ps on 22 pins; port register skew 0.610 ns; round 4 run by hand with the loop's commands
R20-ECO5,quad_fit,R18 routed database (5_3_routed),five repair rounds (make final-quad_fit views-quad_fit at 152b3bc) then finishing GDS and views; full sign-off,+0.056 (sign-off; ss),0.00,+0.070 (ff; sign-off),n/a,0 (router); DRC and LVS pass (sign-off); 1 antenna net,1346000,rounds 1 to 4 as R19 net for net; round 5: 1 diode and 2 cells sized,152b3bc,1 capacitance miss at ss (270.2 fF against 270.1) and net1659 as in R19-ECO4
T10-ECO5,trig_top,T10-ECO4 database on R19-ECO4 views (study),design round (repair_design on placement estimates; slew buffering every 200 um; setup by sizes; hold) with clock leaf buffers for far sinks and port-skew buffers,-0.085 (sign-off slack check; 5 endpoints),n/a,+0.030 (ff; sign-off),n/a,0 (router); 5 antenna nets,L core 16.894 mm2,14 nets buffered (scan_out and ro_data port nets); 4 port-skew clkbuf_1; 10 clkbuf_4 leaf buffers for 17 sinks,152b3bc (working copy),8 slew misses at ss (104 in T10-ECO4); port skew 0.445 ns passes; clock transition 245 ps on 15 pins at tt; separate checkout; hand-run
T10-ECO6,trig_top,T10-ECO5 database (study),design round with the slow-clock repair,-0.279 (sign-off slack check; 3 endpoints),n/a,-0.038 (ff; sign-off),n/a,0 (router); 10 antenna nets,L core 16.894 mm2,4 clkbuf_8 leaf buffers to clkbuf_16; 7 own leaf buffers,152b3bc (working copy),clocks check passes (transition and port skew); setup and hold miss on configuration registers whose clock changed; separate checkout; hand-run
T10-ECO7,trig_top,T10-ECO6 database (study),design round without clock changes,-0.144 (sign-off slack check; 3 endpoints),n/a,+0.070 (sign-off),n/a,0 (router); 5 antenna nets,L core 16.894 mm2,26 cells sized; hold buffers on 242 endpoints (ff margin 0.08),152b3bc (working copy),clock transition 131 ps at tt; 4 slew misses (clknet_0_clk 0.798 ns); separate checkout; hand-run
T10-ECO8,trig_top,T10-ECO7 database (study),full repair round on placement estimates,-0.069 (sign-off slack check; 2 endpoints),n/a,+0.087 (sign-off),n/a,0 (router); 0 antenna nets (round's check),L core 16.894 mm2,3 setup buffers; 10 sized; hold on 18 endpoints; no GRT-0703,152b3bc (working copy),4 slew misses at ss (clknet_0_clk 0.799 ns); separate checkout; hand-run
T11,trig_top,RTL (freeze 56d8958) on R20-ECO5 views,synthesis to detailed routing (make final-trig_top),-0.569 (global route; flow's reading),-14.89,+0.014 (ff; global route),0 (global route),0 (router); 12 antenna nets,L core 16.894 mm2,695 port buffers moved beside their pins; 6 clock root repeaters; tree +0.107 ns ss and hold +0.100 ns ff after its repair,ed747b2,placed met (repair report 0.00); global route in 56 s; detailed route 27 min; first start stopped in the port buffer step (scoping)
T11-ECO5,trig_top,T11 routed database,repair rounds 1 to 5 (design; design; full on placement estimates; diodes; diodes),-0.119 (flow's extraction; 2 endpoints),-0.16,+0.085 (ff; flow's extraction),n/a,0 (router); 0 antenna nets (round's check),L core 16.894 mm2,5 port-skew clock buffers; 18 own leaf buffers; 4 leaf buffers to clkbuf_16; 40 diodes; hold buffers,7cdc4e4,a first start with a full first round stopped with GRT-0703 after 190 moves; sign-off study on its copy: setup -0.118 ns; 2 slew pins; antenna passes
T11-ECO7,trig_top,T11-ECO5 database,sizing round 6 and diode round 7 (rounds 1 to 5 kept by eco_rounds.sh) then finishing and GDS; sign-off without DRC,-0.071 (sign-off; 4 endpoints),-0.133 (sign-off),+0.084 (sign-off; every corner met),n/a,0 (router); antenna passes (sign-off); LVS 1 open and 1 short (net9830 at a probe_p_8),die 20.452 mm2 (core 20.059),7 cells sized 14 pin swaps; no diode needed,7cdc4e4,2 slew pins at ss; port skew 0.525 ns on 1 of 148; routing check stopped out of memory and ran again on its own; flat hold +0.011 ns at ff; bench on the netlists: 40 runs latency 19
R20-ECO6,quad_fit,R20-ECO5 database (study),full repair round on placement estimates with the new slew reading and larger antenna gates,+0.056 (sign-off slack check),0.00,+0.069 (sign-off),n/a,1 antenna net (sign-off),1346000,rebuffer1604 to buf_6; u_config/_2354_ buffered with 5 buffers,5b22154 (working copy),no slew or capacitance miss at any corner; separate checkout; hand-run
R20-ECO7a,quad_fit,R20-ECO6 database (study),diode round with a larger gate first,n/a,n/a,n/a,n/a,1 antenna net on 4 pins (round's check),1346000,u_config/_3725_ buf_4 to buf_6; its output net broke the rule at 4 pins,5b22154 (working copy),set aside; separate checkout; hand-run
R20-ECO7,quad_fit,R20-ECO6 database (study),diode round with a diode first,+0.056 (sign-off slack check),0.00,+0.069 (sign-off),n/a,0 (sign-off antenna check),1346000,1 diode,5b22154 (working copy),sign-off slack electrical antenna and clocks pass on every item; GDS not rewritten; DRC LVS and the rest not run; separate checkout; hand-run
R21,quad_fit,R18 routed database (5_3_routed),seven repair rounds (six full; one for diodes) then finishing GDS and views (make final-quad_fit views-quad_fit); full sign-off,+0.051 (sign-off; every mode and corner),0.00,+0.063 (sign-off; ff),n/a,0 (sign-off DRC LVS routing antenna),1346800,106200 (buffers and ties aside; sign-off size),69bae27,no slew or capacitance miss; size open; clock report seg group 0.323 ns against its own 0.30; rounds 1 and 2 kept by their keys from the stopped start
T11-CTS2,trig_top,T11 placed database (study),tree stage with the clock gate moves and partition clock repeaters,+0.227 (flow's reading after repair),0.00,-0.195 (ff; 1 endpoint),n/a,n/a,L core 16.894 mm2,3 gates moved; 3 repeaters,0aa9acf (working copy),before repair -0.374 ns (T11 -0.668); separate checkout; hand-run
T11-CTS3,trig_top,T11 placed database (study),as T11-CTS2 with far taps through own buffers,-1.587 (flow's reading before repair),-16.06,-0.633 (ss; before repair),n/a,n/a,L core 16.894 mm2,4 gates moved (3 through own buffers),working copy,dropped; separate checkout; hand-run
T11-ECO8,trig_top,T11-ECO7 database (study),design round with the clock gate moves and port skew on sign-off's measure,-0.005 (flow's extraction after it),-0.01,-0.045 (ff; flow's extraction),n/a,n/a,L core 16.894 mm2,45 port clock buffers; 4 gates moved; 3 repeaters; 66 hold buffers,0aa9acf (working copy),no sign-off; separate checkout; hand-run
T11-ECO9,trig_top,T11-ECO8 database (study),sizing round,-0.025 (flow's extraction after it; 2 endpoints),-0.05,+0.021 (ff; flow's extraction),n/a,n/a,L core 16.894 mm2,2 hold buffers; sizes,0aa9acf (working copy),port skew 0.331 ns early at most; no sign-off; separate checkout; hand-run
T12,trig_top,RTL (freeze 56d8958) on R21 views,synthesis to finished GDS (make final-trig_top) with seven repair rounds,-0.022 (flow's extraction before round 7; 1 endpoint),-0.02,+0.081 (ff; flow's extraction),0 (global route),0 (router); 1 antenna net in the flow's check after round 7,L core 16.894 mm2,3 gates moved at the tree and 2 in round 1; 3 partition clock repeaters; 37 port clock buffers; tree +0.279 ns ss and hold -0.077 ns ff after its repair,0aa9acf,sign-off (runs/T12_signoff.txt): setup -0.0218 ns at ss (1 endpoint); 3 slew pins at 0.766 ns and 1 antenna net open; LVS; clocks and DRC (runs/T12_drc.txt) pass
T12-ECO9,trig_top,T12 on R21 views,closing repair (make close-trig_top: a sizing pass and a pass without timing repair) and finished GDS,+0.009 (sign-off; func ss),0.00,+0.081 (sign-off; ff),0 (global route),0 (router); antenna; DRC passes (run of its own; black boxes; density not checked),die 20.452 mm2 (core 20.059),1 driver sized up; 1 isolation buffer; 1 cell sized and 1 pin swap,96194b3,sign-off (runs/T12-ECO9_signoff_full.txt): SIGNOFF OPEN; 29 passed; levels open (partition size); flat timing hold -0.031 ns at ff on 3 veto outputs
R22,quad_fit,RTL (freeze 56d8958); fourteen mappings (study),synthesis only (ideal clocks; no wires),+2.54 (best mapping with the clock met: Booth multipliers),n/a,n/a,n/a,n/a,n/a,84218 logic cells at +2.54 ns; 46220 at -8.45 ns,5f33ed5 (flow settings on the command line),no mapping reaches 51000 logic cells with the clock met; flow mapping kept; size stays open
T12-ECO9B,trig_top,T12 on R21 views,closing repair again with the notch outputs held for the flat reference (three passes) and finished GDS,+0.009 (sign-off; func ss),0.00,+0.081 (sign-off; ff),0 (global route),0 (router); antenna; DRC passes (black boxes; density not checked),die 20.452 mm2 (core 20.059),14 hold buffers on veto outputs; 2 isolation buffers; 1 diode; 1 driver sized up,6e5b305 with TRIG_TOP_CLOSE_MODES = size 0 0,sign-off (runs/T12-ECO9B_signoff_full.txt): SIGNOFF OPEN; 29 passed; levels open (partition size); flat timing passes (hold +0.011 ns at ff)
M04,trig_top,RTL of a4bc29b (partitions acknowledged after the stations),mutants and coverage,n/a,n/a,n/a,n/a,n/a,n/a,n/a,37f52c2,mutants 27 of 30 and 18 of 20 (survivor qf_line.sv:43 in u_quad2 caught once the directed run had cosmics pointing into quadrants 2 and 3); coverage trig_top lines 100% (676) branches 98.9% and quad_fit lines 100% branches 98.1%
R23,quad_fit,RTL (freeze 56d8958) with the specification's port budgets (seg 5.4 ns; cand 7.5 ns),synthesis to finished GDS and views (make final-quad_fit views-quad_fit) with seven repair rounds,+0.051 (sign-off; ss),0.00,+0.063 (sign-off; ff),0 (global route),0 (router); DRC and LVS pass in sign-off,1346762,109551 synthesized; 106198 buffers and ties aside,5e47aea,sign-off (runs/R23_signoff.txt): SIGNOFF OPEN; 26 passed; size open; every stage gave R21's figures; cand output setup +1.500 ns at ss against 7.5 ns; scan shift passes; clock report seg group 0.323 ns
T13,trig_top,RTL of a4bc29b (partitions acknowledged after the stations) on R23 views,synthesis to finished GDS (make final-trig_top; seven repair rounds and the closing stage),+0.001 (sign-off; func ss),0.00,+0.077 (sign-off; ff),0 (global route),0 (router); DRC and LVS pass in sign-off,die 20.452 mm2 (core 20.059),41622 synthesized; tree +0.327 ns ss and hold +0.079 ns ff after its repair,7f2cd58,sign-off (runs/T13_signoff_full.txt): SIGNOFF FAIL; 28 passed; electrical failed (u_pair_a/u_line/u_macro/addr0[5] 0.789 ns at ss against 0.75); levels open; IR 0.79% fed from the south and west ring; flat timing fails (hold -0.004 ns at ff into u_quad2/cfg_we)
T13B,trig_top,T13 on R23 views,closing stage again with the split of a slew net and delay cells before 34 partition configuration inputs; finished GDS,+0.001 (sign-off; func ss),0.00,+0.077 (sign-off; ff),0 (global route),0 (router); DRC and LVS pass in sign-off,die 20.452 mm2 (core 20.059),34 delay cells; 1 split buffer; 22 hold buffers on notch outputs; 1 isolation buffer,7d560f6,sign-off (runs/T13B_signoff_full.txt): SIGNOFF OPEN; 29 passed; levels open (partition size); IR 0.79%; flat timing passes (hold +0.062 ns at ff; +0.114 ns into the partitions)
