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
T02,trig_top,RTL with the real partition view (placed views of R10's outline),setup repair after placement,-1.994,-192.5,n/a,1451 (placement at density 0.60),n/a,L die 5779.44 x 3538.72 (notch from 3467.48 2124.32),41632 synthesized,d14694c,timing-driven placement; worst u_pair_a residual_large_t6 (line residual); placement settings still under trial
