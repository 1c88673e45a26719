.. ---------------------------------------------------------------------------
.. records.rst  Records of the runs that decided something
.. ---------------------------------------------------------------------------

==========================
Minehead-TRG: run records
==========================

The runs table is ``runs.csv``. Figures come from the logs and reports named in each record,
under the build folder of the run's level.

R02 and R03: size of the partition
==================================

The first synthesis of ``quad_fit`` at ``ROADS`` = 8 (flow synthesis, delay-oriented mapping)
gave 200,877 cells, 194,987 without buffers and ties, and 1.05 mm2 of cell area
(``reports/size.txt``). Each road took about 21,000 cells, mostly the four products of its
inverse entries with its sums. ``ROADS`` was set to 4, the accepted value nearest 17,000, which
gave 114,220 cells (0.62 mm2).

The first global placement in the planned 750 x 670 um outline stopped at once::

   [ERROR GPL-0301] Utilization 154.8% exceeds 100%.

The outline is now derived from synthesis as the plan says: the core needs 1.346 mm2 at 50%
utilization with scan growth and taps, and is drawn as 1,644.96 x 818.72 um (die
1,656 x 829.6 um), wide rather than tall so that four placements stack in less height.

==============================  ============  ============
Figure                          ROADS = 8     ROADS = 4
==============================  ============  ============
cells                           200,877       114,220
flops                           6,926         5,138
cell area (um2)                 1,037,362     618,733
core at 50% (um2)               2,235,605     1,346,456
==============================  ============  ============

Not done: a smaller arithmetic for the roads. The size stays off the estimate (section 12 of
the specification).

R04: timing-driven placement at 200,000 cells
=============================================

A trial at ``ROADS`` = 8 in a 750 x 3,040 um outline ran timing-driven global placement, whose
virtual iterations repair the design each time. Repair had not finished after 45 minutes and
the run was stopped; unrepaired, WNS was -31 ns. The partition's placement is now driven by
wire length and routability (``GPL_TIMING_DRIVEN`` = 0), because synthesis leaves +3 ns of
slack at ideal wires, and timing is judged after detailed placement.

R05 and R06: placed partition
=============================

``ROADS`` = 4, 8 threads: synthesis 2:45, floorplan 0:48, global placement about 2 minutes,
repair and detailed placement about 13 minutes, 52% utilization. Timing in ``func`` at
ss_100C_1v60 with placement parasitics, 5% derates and 0.35 ns uncertainty, ideal clocks
(``reports/place_func_ss.rpt``)::

   RESULT func ss_100C_1v60 wns -5.790
   RESULT func ss_100C_1v60 tns -1161.96
   RESULT func ss_100C_1v60 hold_wns -0.232

The worst paths start at the road table (``u_config/road``) and run through seven buffers of
drive 1 and 2, 7.4 ns in all, into the inverse lookup of each road at P4. The road table's
select bits drive the slot choice of every layer of the road, about 100 loads, and the
synthesized buffer tree is too deep. A setup repair on the placed database (R06,
``flow/common/place_repair.tcl`` with the flow constraints, where ``scan_en`` is free) resized
650 cells and left WNS at -5.615 ns (``RSZ-0062 Unable to repair all setup violations``).

The fix belongs in the RTL.

R07: road mask registered from P2
=================================

Each road's hit mask at P3 was formed again from the road table's selects and the P3 valid
bits, so the selects reached the inverse lookup. The mask is now the road's P2 hit mask,
registered (same value, since the P3 valid bits are the P2 ones one clock later; the bench
passes unchanged). Same flow and settings as R05::

   RESULT func ss_100C_1v60 wns -3.160
   RESULT func ss_100C_1v60 tns -483.40
   RESULT func ss_100C_1v60 hold_wns -0.396

===========  ===========  ===========
Figure       R05          R07
===========  ===========  ===========
WNS (ns)     -5.790       -3.160
TNS (ns)     -1,161.96    -483.40
utilization  52%          51%
===========  ===========  ===========

The worst paths are now the P5 products of an inverse entry with the low half of a sum
(``inv01_p4`` to ``a_low``), about 3 ns over.

R08 and R09: setup repair after placement, and one register per product
=======================================================================

The paths of R07 were read end to end. About a quarter of each worst path was slew: flops and
gates of drive 1 driving 0.06 to 0.1 pF with 1.0 to 1.4 ns transitions, and a 0.9 ns setup
time at the scan flop behind them. Placement runs only ``repair_design``, which fixes slew
and capacitance limits but sizes nothing for slack. A setup repair on the R07 database
(R08, ``repair_timing`` with 0.1 ns margin and ``detailed_placement``, ``func`` constraints)
resized 1,921 cells for 0.8% of area::

   final |  11 | 1921 | 35 | 0 | 14 | +0.8% | -0.098 | -32.2 | -0.3 | 4 | g_road[3].u_road/residual[5]/D
   RESULT repaired wns -0.161
   RESULT repaired tns -0.62

The remaining paths were still the P5 sums of two products, with P6 (sum, saturation and the
reference) close behind. Each P5 product now has its own register, and P6 adds the four of
each parameter with the rounding constant in one carry-save sum, ``(512 * high + low + 128)
>>> 8``, which equals the former ``2 * high + ((low + 128) >>> 8)`` exactly. The bench passes
unchanged. Synthesis gave 109,551 cells (from 114,220) for the same area, and the placement
before repair improved from -3.160 to -1.556 ns, with the worst paths now at P6. The same
repair then needed 161 resized cells (R09)::

   final |   4 |  161 |  8 | 0 |  0 | +0.1% |  0.088 | -32.0 |  0.0 | 1 | g_road[0].u_road/a_p6[18]/D
   RESULT repaired wns -0.001
   RESULT repaired tns -0.00

The repair is now a stage of the placement flow (the flow's post-placement timing repair, run
on the flow constraints). Those hold ``scan_en`` to three functional cycles, since it changes
only in shift mode at 40 ns; without that the repair chased 3,445 scan-enable endpoints at
-5.8 ns, which do not exist in functional mode.

==================  ============  ============  ============  ============
Figure              R07 placed    R08 repaired  R09 placed    R09 repaired
==================  ============  ============  ============  ============
WNS (ns)            -3.160        -0.161        -1.556        -0.001
TNS (ns)            -483.40       -0.62         -56.13        -0.00
cells resized       n/a           1,921         n/a           161
area (um2)          687,165       692,688       693,941       694,500
==================  ============  ============  ============  ============

R08 and R09 used ``flow/common/place_repair.tcl`` on the placed databases; the flow's own
repair stage, which replaces it, is measured in the next run of the whole flow.

R10: the whole placement flow with its repair stage
====================================================

The partition was rebuilt from synthesis with the repair as a stage of placement (8
threads: synthesis 4:44, floorplan 1:32, global placement 4:16, ``repair_design`` 7:36,
detailed placement 4:04, timing repair 4:57). The repair found 149 failing endpoints under
the flow constraints, resized 138 cells and inserted one hold buffer. Timing with the
functional constraints (``reports/place_func_ss.rpt``)::

   RESULT func ss_100C_1v60 wns -0.094
   RESULT func ss_100C_1v60 tns -0.34
   RESULT func ss_100C_1v60 hold_wns 0.288

The worst path ends at a P5 product register (``a_low2``). This meets the placed target of
-0.59 ns. The clock is still ideal here; the tree and routing are recorded separately.

M01 and M02: mutants of the top-level bench
===========================================

The first run caught 25 of 30 drawn mutants (bar 26) and passed the control bar. New
directed cases (every inverse mask, saturated residuals on every road, line fits beside a
truncation step, event times differing in low bits, the reset-synchronizer bypass in test
mode) brought it to 27 of 30 and 18 of 20. Three survivors change no port behaviour within the
specification and are listed in ``tb/README.rst``.

T01: top level on a stand-in partition view
===========================================

The top's floorplan, grid, scan and placement scripts were exercised with a 750 x 670 um
stand-in view of the partition, built only in the build folder: 41,632 synthesized cells,
legal placement, no macro overlap, WNS +1.228 ns at ss and hold +0.072 ns at ff in ``func``.
This is not a result of the design, because the partition is now 1,656 x 830 um and the die
must grow to hold four of them. The top has not been placed with the real partition view.

R11: clock tree of the partition
================================

The tree was built on the R10 database with the flow's own repair skipped and
``flow/quad_fit/cts.tcl`` in its place: the constraints are sourced again once the tree
exists, so the port budgets follow it, then setup and hold are repaired (7:41 at 8
threads). It has 468 clock buffers in five levels below the root, and repair inserted 320
hold buffers::

   RESULT cts_unrepaired slow wns -0.519 tns -16.38 hold_wns -0.398 hold_tns -53.05
   RESULT cts slow wns 0.038 tns 0.00 hold_wns 0.391 hold_tns 0.00
   RESULT cts fast wns 4.243 tns 0.00 hold_wns 0.101 hold_tns 0.00

``make clock-report-quad_fit`` on this database (placement parasitics) gave these port
groups:

=======  ======  ===================  ===================
Group    Flops   ss: mean, skew (ns)  ff: mean, skew (ns)
=======  ======  ===================  ===================
all      5,591   4.204, 0.498         n/a, 0.225
seg      264     4.288, 0.323         n/a, 0.126
cand     105     4.163, 0.136         n/a, 0.055
cfg      42      4.170, 0.048         n/a, 0.017
=======  ======  ===================  ===================

The segment input registers spread by 0.323 ns at ss, over the report's limit of 0.30 ns
within a group, so the report fails there. Their worst offset from the level's mean is
0.237 ns. Not fixed yet.

R12 and R13: first global and detailed route of the partition
===============================================================

A copy of the R11 database was routed globally with the layer reserves of
``flow/quad_fit/route.tcl`` and without the flow's incremental repair, whose
``repair_design`` on global-route parasitics was still running after two hours in the main
build and was stopped there. Global routing itself took 5 minutes and left no overflow
(met1 71%, met2 67%, met3 55%, met4 38% used). The five rounds of antenna repair with a
ratio margin of 30 inserted 4,118, 1,383, 599, 213 and 73 diodes, each round with an
incremental route, 96 minutes in all. Timing on global-route parasitics::

   RESULT grt slow wns -5.072 tns -616.03 hold_wns 0.248 hold_tns 0.00
   RESULT grt fast wns 4.219 tns 0.00 hold_wns -0.070 hold_tns -0.50

The worst path is the configuration readback of ``u_config``: an ``o21ai_1`` drives 0.18 pF
with a 5.36 ns transition, a net that the router took round the congested lower layers. The
incremental repair that was skipped is what buffers such nets, so this figure is not a
result of the flow as set up; it shows that the repair after global routing must run and
must be made faster (or its slew repair done before routing with margin). Detailed routing
of this database (R13) reached 70% of its first iteration with 24,496 violations in 12
minutes and was stopped to free the machine. The partition has no routed database yet.

R14: global route with lower reserves on met1 and met2
=======================================================

To shorten the detours that R12's reserves forced, the R11 database was routed globally with
reserves of 0.20 on met1 and met2 (0.10 on met3 and met4). Global routing left no overflow
and took 26 minutes at 4 threads, pin access included, and the five antenna rounds took 4
minutes with 5,226 diodes, since the incremental routes met no congestion. Timing on
global-route parasitics, without repair::

   wns max -1.53   tns max -220.33   max slew violation count 38   max cap violation count 13

The worst path runs from ``u_select/stereo_dphi_p9[25]`` to ``u_stereo/good_p10[1]``: the
register drives 0.11 pF across the module boundary (1.30 ns) ahead of the stereo z product,
range clamp and limit compare. The clock port itself missed the slew limit (1.57 ns against
1.50 ns), because the tree's root buffers stood in the middle of their sinks and the port's
buf_2 model drove 0.21 pF to them. Detailed routing at 4 threads did not converge::

   iteration 0   87,923 violations   43 min
   iteration 1   67,898 violations   41 min
   iteration 2   66,757 at 70%       (stopped when the session ended)

With met1 at 60% and met2 at 58% of their larger capacity, the router found too little
room on the lower layers, against 24,496 violations at 70% of iteration 0 in R13 with the
higher reserves. The reserves of ``flow/quad_fit/route.tcl`` stay at 0.45, 0.35, 0.10 and
0.10, and the timing loss is met by a larger margin before routing (R15).

R15 and R16: clock tree with margin, global and detailed route of the partition
==============================================================================

The tree step now moves the cells that the ``clk`` port drives beside its pin and repairs
setup with a margin of 0.6 ns, the loss that R14 read between the tree and global routing.
The tree then ended at +0.255 ns at ss (was +0.038 ns) and +0.082 ns hold at ff. Global
routing with the reserves of 0.45, 0.35, 0.10 and 0.10 left no overflow in 5.6 minutes
(pin access 8.5 minutes), and the five antenna rounds inserted 3,991, 1,347, 581, 161 and
62 diodes in 20 minutes. On global-route parasitics::

   before the antenna rounds   wns -2.56   tns -178.18   498 slew and 85 cap misses
   RESULT grt slow wns -4.295 tns -274.06 hold_wns 0.141 hold_tns 0.00
   RESULT grt fast wns 4.254 tns 0.00 hold_wns -0.102 hold_tns -0.79

The misses are nets that global routing took round the crowded lower layers, with one-drive
cells left on them, such as ``g_road[2].u_road/_31295_`` (nand2_1) driving 0.24 pF with a
3.8 ns transition. Placement parasitics read -0.06 ns on the same database. Detailed routing
(R16) converged at 8 threads in 2 hours 7 minutes::

   iteration     0      1      2     3     4    5    6   7   8 ..  14
   violations 58095  34491  31781  8321  1755  540  201  69  14 ..   0

The router's antenna check then found 69 nets, took 173 diodes and a second detailed route,
which ended at 0 violations; 10 nets still break an antenna rule by up to 10%. The finished
database was signed off as it is (``signoff run signoff/quad_fit.toml -D
final=build/qf_r16/final``), with setup -5.309 ns (401 endpoints, -218.2 ns) in func at ss,
hold -0.017 ns at ff (6 endpoints), 2,014 slew and 201 capacitance misses at ss, port
register skew 0.448 ns at ss against 0.30 ns, and a 323 ps clock transition at five gated
configuration registers against 150 ps at tt. Routing, placement, grid, equivalence,
crossings and gate simulation pass. The repair on the routed database (R17) answers the
slew, capacitance and setup misses.

T02: top level on the real partition view (in progress)
=======================================================

The top's floorplan is now drawn from the partition's LEF. The die is the L polygon
(0 0) (5779.44 0) (5779.44 2124.32) (3467.48 2124.32) (3467.48 3538.72) (0 3538.72), so the
notch is 40% of each side, and the four partitions stand in the west column. The first
placements on the partition's placed views gave, with timing-driven placement at a density
of 0.60, 1,451 overflowed places in global routing beside line SRAM A, where the pair units'
products packed, and a setup repair after placement ended at::

   final | 221 | 3015 | 457 | 4 | 553 | +0.2% | -1.994 | -192.5 | -4.8 | 10 | u_pair_a/residual_large_t6/D

The worst paths are in the line residual of ``u_pair_a``, whose products were stretched across
the spine. Placement by wire length at a density of 0.40 is the next trial; it had not
finished at this commit, and the top has no placement that meets -0.59 ns yet. The
floorplan check and ``signoff run --early`` have not been run on a placed top with the real
partition view.

T03: pair units gathered beside their line memories
===================================================

The trial left in the configuration after T02 (wire-length placement at a density of 0.40)
had been run to the end of placement and was 2.3 ns short after repair, worse than the
timing-driven T02 (-1.994 ns)::

   final | 217 | 4922 | 761 | 5 | 655 | +0.3% | -2.335 | -764.9 | -372.3 | 461 | u_pair_a/j01_t1_mid_t3\[16\]$_DFF_P_/D

The worst path was a 6 x 14 bit product of ``u_pair_a`` (T3): 3.5 ns of logic and 9 ns of
wire, with eight repeaters between the last adder and its register. Without wires the same
netlist had 1.6 to 3.6 ns of slack at every pair-unit stage, so the RTL was left as it is.
The placement explained the wire. Global placement had spread each pair unit's 18,792 cells
over 2,300 x 2,600 um (10th to 90th percentile), with its T5 registers in the south arm
1,400 um from its line memory, because the unit's pipeline hangs between anchors
millimetres apart (candidate pins, line memory, record strip, veto corner) and wire length
alone does not say where along that line each stage goes. Electrical repair then took
36 minutes and 18,216 buffers.

The fix is a step after global placement (``after_global_place.tcl``) that scales each pair
unit, keeping the placer's relative order, into a box of 1,100 x 382 um on the ``dout1``
side of its line memory: ``u_pair_b`` between the two memories' keep-outs and ``u_pair_a``
as tall above memory A. GPL regions were tried first and stopped with GPL-0304, because the
placer counts every fixed instance of the die into each region's fixed area (utilization
-2.7%). Legalization then resolves the overlaps. The pair units had no failing endpoint
after this run, and electrical repair took 24.5 minutes and 10,115 buffers. The worst
paths moved to units that the gathering had left behind::

   final |   2 | 1794 | 103 | 0 | 99 | +0.1% | -1.381 | -69.1 | -24.5 | 71 | u_zhist/g_bin\[2\].count\[5\]$_DFF_PN0_/D
   final | 116 |  475 |  28 | 0 | 28 | +0.0% | -0.756 | -62.3 |  -2.8 |  5 | u_zhist/g_bin\[2\].count\[5\]$_DFF_PN0_/D

(the first line after the repair ahead of legalization, the second after the flow's repair
on the legal placement). ``u_zhist`` reads the pair units' receive registers
combinationally and had stayed in the south of the spine, 2 mm away. Before the last
repair, the record memory 0 read data reached its capture register through 23 repeaters
(-1.34 ns, half a cycle), and the configuration readback multiplexer of ``u_cfg`` was
0.95 ns short.

T04 adds three rules to the same step: the z histogram goes between the two pair boxes east
of memory A's keep-out and ``veto_form`` to the L's inner corner under the veto pins; every
register loaded straight from an SRAM ``dout`` pin goes just outside the keep-out at that
pin (or to the west side of a record memory, where its neighbour's keep-out is in the
way); and every register that drives one partition's configuration pin, or loads from its
read data, goes beside that pin.

T04: the z histogram, veto former, capture registers and stations placed by rule
=================================================================================

With the three rules added, electrical repair took 25 minutes and 7,638 buffers, and the
whole placement 45:30 at 6 threads. The worst paths before the last repair were the
configuration readback of ``u_cfg`` (-0.915 ns with the 0.3 ns margin of the first repair),
and after the flow's repair on the legal placement one endpoint failed::

   final |  49 | 399 | 13 | 0 | 25 | +0.0% | -0.336 | -51.4 | -0.3 | 1 | u_pair_b/cosmic$_DFF_PN0_/D

This meets the placed target of -0.59 ns in ``func`` at ss_100C_1v60. ``make
fpcheck-trig_top`` passed all nine checks on this placement (44.9% of the L core inside the
ring), ``make fpcheck-selftest`` saw the damaged copy fail the six checks that
``tests/floorplan/expected_failures.txt`` names, and ``signoff run --early`` on
``3_place.odb`` passed lock, sdc, constrained, exceptions and the tap rule (SIGNOFF
PARTIAL, 6:37).

=========================  ============  ============  ============  ============
Figure                     r5 (T02 cfg)  T03           T04           T05
=========================  ============  ============  ============  ============
repair_design (min)        36.5          24.5          25.0          24.1
buffers from it            18,216        10,115        7,638         11,053
WNS before last repair     -4.371        -5.626        -4.504        -4.053
WNS after repair (ns)      -2.335        -0.756        -0.336        -0.134
failing endpoints          461           5             1             7
worst endpoint             u_pair_a T3   u_zhist       u_pair_b T7   u_pair_a T3
=========================  ============  ============  ============  ============

The partition's port budgets were measured on this placement at ss with placement
parasitics. The segment inputs arrive at the partitions at 5.37 ns at worst, against 5.3 ns.
The candidate buses of quadrants 2 and 3 use up to 6.9 ns outside the partition (7.5 ns on
the tree), against 4.0 ns, because they run up to 1,650 um and feed the intercept difference
that ``pair_fit`` forms ahead of its receive register. ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` arrive at 4.35 to 4.85 ns against 2.0 ns: synthesis merges the four stations'
equal registers, and the merged ones stay where the placer put them. Section 13 of the
specification now gives 5.4 and 7.5 ns for the first two. The placed views have ideal
clocks, and their clock-to-output arcs then read 12 to 13 ns early at the top (the view's
clock tree path of 14.7 ns is taken off them), so placement timing across the partition
boundary is not meaningful; the figures above come from the arrivals at the pins.

Clock tree on T04
=================

``cts_prepare.tcl`` takes the twelve SRAM clock pins off the net, the tree builder makes a
macro tree to the partitions (and the clock gates) and a register tree, and balances them by
the partition's insertion, which the tree views (``partition_views.py``) give as 2.898 ns at
ss and 1.166 ns at ff, measured on the partition's tree of run R15. It inserted 12 delay
buffers. ``cts.tcl`` then joins each SRAM clock pin to the nearest leaf of the register
tree (55 to 722 um away), reads the constraints again and repairs. The first try left the
root buffers in the middle of the spine::

   0.571    4.254    3.187    3.187 ^ clk (in)

so the second moves the cells on each clock port net beside its pin. Both tries took 5 to 6
minutes::

   RESULT cts_unrepaired slow wns -2.004 tns -65.11 hold_wns -0.569 hold_tns -6.05
   RESULT cts slow wns -1.639 tns -50.06 hold_wns 0.172 hold_tns 0.00
   RESULT cts fast wns 3.614 tns 0.00 hold_wns 0.100 hold_tns 0.00

``make clock-report-trig_top`` (placement parasitics, with the tree views) gave these
arrivals:

=============================  ===================  ===================
Group                          ss: mean, skew (ns)  ff: mean, skew (ns)
=============================  ===================  ===================
all top registers (3,029)      5.218, 1.392         2.110, 0.557
partitions' registers          5.11 to 5.24         2.17 to 2.29
partition taps                 2.21 to 2.34         1.01 to 1.12
seg                            5.164, 0.124         2.231, 0.117
veto                           5.273, 0.173         2.161, 0.074
ro                             5.430, 0.867         2.209, 0.319
apb (pclk)                     2.830, 0.477         1.172, 0.229
receive groups u_quad0..3      5.17 to 5.46,        2.11 to 2.23,
                               0.55 to 0.89         0.26 to 0.36
=============================  ===================  ===================

The partitions' registers lie within -0.11 and +0.18 ns of the top's mean at both corners,
so the taps lead by the right amount. The report fails on ``ro``, ``apb`` and the four
receive groups, whose spread exceeds its 0.30 ns limit. After repair the worst setup paths
are the T7 compare of ``u_pair_b`` (-1.639 ns), the T5 products of ``u_pair_a`` (-1.49 ns)
and the configuration readback (-1.44 ns), 1.3 ns worse than placed, mostly from the cells
that legalization displaced around the 371 leaf buffers.

Global routing of T04 was started for judging, without antenna repair. Pin access took
8 minutes, and after 10 congestion rounds 6,983 gcells still overflowed, nearly all over the
pair boxes, where 35 of the 154 bins of 50 um in each box held cells at 60 to 100% density.
A round took two minutes, so it was stopped at round 13. T05 spreads each gathered unit
evenly over its box instead of scaling the placer's clusters into it.

T05: gathered units spread evenly
=================================

Spread over their boxes in strips, the gathered units' densest 50 um bins hold 0.35 of
their area (1.01 before). Electrical repair took 24 minutes and 11,053 buffers, more than in
T04 because the spread lengthens the local nets, and the first setup repair left 490
failing endpoints (18 in T04). The flow's repair on the legal placement recovered them::

   final |  78 | 595 | 91 | 1 | 130 | +0.0% | -0.134 | -50.2 | -0.6 | 7 | u_pair_a/j01_t2_mid_t3\[17\]$_DFF_P_/D

The whole placement took 51:25 at 6 threads. ``make fpcheck-trig_top`` passed all nine
checks (45.4% of the L core). T05 is the placement that the flow now makes. Its clock tree
(12 minutes, 11 delay buffers) ended at::

   RESULT cts slow wns -1.480 tns -24.61 hold_wns 0.266 hold_tns 0.00
   RESULT cts fast wns 3.442 tns 0.00 hold_wns 0.095 hold_tns 0.00

Its global routing, and so whether the spread removes the overflow, was not run, nor were
the clock report, the early sign-off and the budget measurement on T05.

Not checked: the shift mode, hold on routed parasitics, antenna repair, detailed routing,
fill and GDS, which were not reached in this session.

R17: repair on the routed partition (stopped)
=============================================

``flow/common/eco.tcl`` repairs the routed R16 database on parasitics extracted with each
corner's rules. The first attempt extracted in the same session and detailed routing then
stopped on wires that extraction had reordered (``DRT-1010 Unsupported non-orthogonal
wire``, 13 nets, among them ``cand[7]``), so extraction now runs in a session of its own
(``flow/common/eco_extract.tcl``) that writes no database. The repair itself::

   repair_design   451 slew and 38 capacitance misses: 425 cells resized, 29 buffers
   repair_timing   208 setup endpoints: 189 resized, 3 buffers, 1 clone; estimate +0.046 ns
   repair_timing   10 hold endpoints: 10 hold buffers
   eco: 1754 nets touched, 1711 wires removed

After the incremental global route, detailed routing treated the whole block as unrouted
(58,636 violations at iteration 0, as in R16) instead of the 1,754 changed nets, which puts
the repair at another two hours of routing. It was stopped when the session ran out. The
partition's routed result is therefore R16, without repair.

T06: global route of the placed top (stopped)
=============================================

The T05 tree was routed globally with the flow's own global-route step (outside the stage
stamps, at 6 threads) and the reserves of ``flow/trig_top/route.tcl``. After ten congestion
rounds the report held 18,713 markers, every one in the spine between x = 2,000 and 3,000 um
and y = 1,000 and 3,000 um, where the pair units stand beside the line SRAMs::

   area (500 um tiles)   (2000,1500)  (2000,2500)  (2000,2000)  (2500,2500)  (2000,1000)
   markers                     3944         3034         2690         2448         2347

3,230 of them are gcells with no capacity at all, next to the SRAMs' keep-outs, so cells or
pins stand where no track is free. Spreading the pair units evenly in their boxes (T05) did
not give the routing that their products need in a 1,100 um wide box; the boxes need more
area, or the line SRAMs' keep-outs need to let tracks through. The run was stopped at round
12 when the session ran out. The top has no routed database.

R18: the partition rebuilt, with its clock gates sized after the tree
=====================================================================

The partition was rebuilt from the committed files on a new machine. Synthesis and
placement at 8 threads took 21 minutes, and the placement's repair stage ended where R10
did. The tree step now sizes the three configuration clock gates (``u_inverse_gate``,
``u_road_gate`` and ``u_scale_gate``) from ``sdlclkp_1`` to ``sdlclkp_4``. The first try
stopped on ``EST-0104 inconsistent parasitics state`` at ``repair_design``, because the
swap needs the placement parasitics estimated again. With that added::

   RESULT cts slow wns 0.255 tns 0.00 hold_wns 0.359 hold_tns 0.00
   RESULT cts fast wns 4.674 tns 0.00 hold_wns 0.101 hold_tns 0.00

The clock report on this tree (``make clock-report-quad_fit``) gives the configuration
group a skew of 0.048 ns at ss (0.448 ns in R16's sign-off), but the segment group still
has 0.323 ns against the 0.30 ns limit. The mean insertion less the root arrival is 2.893 ns
at ss and 1.162 ns at ff, within 5 ps of the figures that the top's tree uses. Global
routing took 28 minutes (pin access 8 minutes) and inserted 4,101, 1,475, 663, 222 and 77
diodes in five antenna rounds::

   RESULT grt slow wns -4.211 tns -316.12 hold_wns 0.372 hold_tns 0.00
   RESULT grt fast wns 4.652 tns 0.00 hold_wns 0.112 hold_tns 0.00

T07: pair units in boxes of twice the area (global route stopped)
=================================================================

The top was synthesized with one ``cfg_station`` per partition, so 296 station registers
now go beside their partition pins, where synthesis had merged the four stations into 41
registers serving all partitions. ``u_pair_b`` took a box of 2,000 by 382 um between the
line SRAMs and east under the notch, and ``u_pair_a`` one of 1,100 by 760 um above SRAM A
(0.76 and 0.84 mm2, 111,053 um2 of cells each). Placement took 56 minutes at 6 threads and
ended at -0.743 ns (13 endpoints, TNS -3.2 ns) against T05's -0.134 ns, since the spread
units' local nets are longer (worst ``u_pair_b/a_low_t5[21]``). The floorplan check passed.
The tree ended at -0.899 ns at ss and +0.096 ns hold at ff (T05: -1.480 ns).

Global routing no longer overflowed over ``u_pair_a``, but the long, low box of
``u_pair_b`` still did, horizontally::

   round   markers   overflow   markers in x 2,500..3,000, y 1,500..2,000 um
     10      3,088      5,132     1,815
     20      2,990      3,983     1,843

Against T06's 18,713 markers that is progress, but the rounds took four to seven minutes
each and did not converge, so the run was stopped at round 20. T08 gives ``u_pair_b`` a
near-square box of 920 by 990 um east of SRAM B instead.

T08: near-square pair boxes
===========================

``u_pair_b`` now stands east of SRAM B in a box of 920 by 990 um that ends at SRAM A's
keep-out, below the z histogram, and ``u_pair_a`` keeps T07's 1,100 by 760 um box above
SRAM A. Placement took 60 minutes at 6 threads and ended within the target::

   final |  12 | 209 | 39 | 0 | 59 | +0.0% | -0.377 | -53.6 | -0.6 | 3 | u_pair_a/j01_t2_low_t3[21]$_DFF_P_/D

The tree (10 minutes, 13 delay buffers) ended at -0.551 ns at ss and +0.096 ns hold at
ff. Global routing then converged in six rounds, in 8.5 minutes with its five antenna
rounds (2,105, 721, 485, 353 and 169 diodes), with no overflow on any layer::

   met1 21.9%   met2 21.2%   met3 10.9%   met4 7.1%   met5 5.3%   overflow 0
   RESULT grt slow wns -2.423 tns -84.26 hold_wns 0.327 hold_tns 0.00
   RESULT grt fast wns 2.837 tns 0.00 hold_wns 0.078 hold_tns 0.00

The worst setup path is inside ``u_pair_a`` (T2 to T3 of the line fit), which global
routing slowed by 2 ns against the tree's placement parasitics, as it did in the
partition. The top now has the same repair on the routed database as the partition
(section "Repair after routing" of its configuration). These figures rest on the
partition's placed views with the tree's insertion added, not on its routed views.

R18 continued: detailed route and the repair on the routed database
===================================================================

Detailed routing of R18 converged at 8 threads in 2 hours 7 minutes, as R16 did::

   iteration     0      1      2     3     4    5    6    7   8   9 .. 12
   violations 56852  33480  32306  7368  1623  461  192  113  72  15 ..  0

The router's antenna round added 130 diodes and a second route in the same session ended
at 0 violations, with 3 nets still over the antenna ratio. On parasitics extracted with
each corner's rules (``eco_extract.tcl``)::

   RESULT eco_routed slow wns -4.662 tns -258.07 hold_wns 0.429 hold_tns 0.00
   RESULT eco_routed fast wns 4.713 tns 0.00 hold_wns 0.048 hold_tns 0.00

R17 had lost every wire before its detailed route. A run on a 7,500-cell copy of the
flow's sample design showed that detailed routing keeps the wires that nets still have and
routes only the others, and starts over when no net has a wire. The repair stage now reads
the level's routing reserves before its incremental global route, so that the router does
not see every gcell as overflowed and rip up the nets through it, and it stops when fewer
than 90% of the signal nets keep their wires. On R18::

   repair_design / repair_timing   184 resized, 7 buffers, 3 clones; estimate +0.052 ns
   repair_timing -hold             1 hold buffer; estimate +0.060 ns at ff
   eco: 1779 nets touched, 1739 wires removed
   eco: 109546 of 111331 signal nets keep their wires

The incremental detailed route then went 19,359, 4,451, 3,535, 667, 188, 96, 49, 49 and 0
in about 40 minutes (pin access 10 minutes). The antenna round after it inserted diodes,
and the second route stopped at once on ``DRT-0352 Input route guides are congested``, so
the session wrote nothing. The repair stage no longer repairs antennas. It checks them and
reports what the rerouted nets left, and the stage was started again.

T08 continued: detailed route and GDS of the top
================================================

Detailed routing of T08 at 6 threads took 1 hour 41 minutes. Its first route went from
27,457 violations at iteration 0 to 18, which the stubborn-tile rounds did not clear. The
antenna round then added 572 diodes, and the second route ended at 36 violations, with 21
nets over the antenna ratio. Every violation is a met1 spacing at the west edge of a
partition (x = 50.5 um, the column's edge), between the partition's edge and a top net
that reaches a segment pin, for example::

   violation type: Metal Spacing   srcs: inst:u_quad1 net:net12622
   bbox = (50.5150, 2112.8150) - (50.6000, 2113.0450) on Layer met1

The flow's final report stopped on ``ODB-1111 You cannot delete a system created
obstruction`` where it deletes the routing obstructions before writing the DEF, after it
had written ``6_final.odb``. The DEF was written from that database by a short session that
deletes only the other six obstructions (13 are system created), and ``make do-gds`` then
streamed the GDS with the partition and the SRAMs as empty cells (``GDS_ALLOW_EMPTY``).
Both steps ran by hand, outside the stage stamps, so ``make final-trig_top`` does not yet
reproduce them. Not run on the routed top: extraction, the repair after routing, timing,
the clock report and sign-off. The picture is ``runs/trig_top_routed.png``.

R18 continued: repair on the routed database without the antenna round
=======================================================================

Started again without the antenna round, the stage repeated the same repair (the same
184 resized cells, 7 buffers, 3 clones and 1 hold buffer, and 109,546 of 111,331 nets with
their wires) and its incremental route converged to 0 violations again. The stage took
55 minutes with its extraction session. The antenna check then found 29 nets, those that
the repair rerouted. Finishing wrote the database and GDS, and the flow's final report on
its own extraction gave::

   tns max -15.81
   wns max -1.31          (g_road[1].u_road/inv11_p4[3], slow)
   hold +0.05 ns          (u_config/rdata_q[8], fast)
   max slew violation count 376

So the repair took setup from -4.662 ns to -1.31 ns, short of its own estimate of
+0.052 ns, since it judged the nets that it changed on placement parasitics until they were
routed. A second round on the repaired database, judged on their routed wires, is the next
step. Sign-off's timing groups on this database (``signoff run signoff/quad_fit.toml --only
slack,electrical,clocks``, 8 minutes) read::

   setup func ss   -1.942 ns, 99 of 12,058 endpoints, -34.61 ns in all; hold met
   slew  ss        427 pins over (worst 4.388 ns at u_config/_3955_/A); capacitance 37 pins
   port_skew ss    0.367 ns against 0.30 ns, 1 of 533 port registers
   clock slew tt   302 ps at five u_config/dscale registers against 150 ps

The rest of sign-off (DRC, LVS, antennas, IR drop and the function checks) was not run on
it. The routed views for the top were written from it (``make views-quad_fit``).

R18-ECO3 and R18-ECO4: extraction with the kit's via resistances, second and third rounds
=========================================================================================

The flow's extraction read -1.31 ns on R18-ECO2 where sign-off's read -1.942 ns. The
difference was the vias: the technology LEF gives the cut layers no resistance, so the
flow's extraction counted every via as a short, and sign-off's sets them. The extraction of
the repair stage and of the partition's views now sets each cut layer's resistance from the
kit's typical resistance parameters (its ngspice r+c model: rcl1 9.3 ohm for mcon, rcvia 4.5,
rcvia2 and rcvia3 3.41, rcvia4 0.38; ``flow/common/kit_rc.tcl``). On the R18-ECO2 database it
then read what sign-off's slack check had read::

   RESULT eco2 slow wns -1.942 tns -34.61 hold_wns 0.401
   RESULT eco2 fast wns 4.607 tns 0.00 hold_wns 0.036

The repair after routing now runs in rounds (``ECO_ROUNDS``, 3 for the partition), each on a
fresh extraction of the round before, since a round judges the nets that it changes on
placement parasitics until they are routed.

Round 2 (R18-ECO3) repaired 78 slew and 25 capacitance misses (51 resized cells, 8
buffers), then setup (76 resized, 2 buffers) and hold (3 buffers); 369 nets lost their
wires and 110,963 of 111,344 kept them. Its incremental detailed route converged in about
17 minutes (5310, 930, 586, 91, 19, 19, 0 violations) and left 38 antenna nets (46 pins).
Extracted in the next round's session::

   RESULT eco3 slow wns -0.288 tns -1.02 hold_wns 0.399
   RESULT eco3 fast wns 4.606 tns 0.00 hold_wns 0.053

Round 3 (R18-ECO4) carries two clock repairs and the antenna diodes
(``flow/common/eco_clock.tcl``, ``flow/common/eco_antenna.tcl``):

- A port register clocked over 0.20 ns before the port registers' mean gets a clkbuf_1 of
  its own: ``u_config/inverse_store[8][26]``, the one register that sign-off's port skew check
  failed on R18-ECO2.
- A register over 300 um from its leaf buffer moves to a nearer leaf net of its tree: the
  tree builder had given ``clknet_3_4__leaf_u_config/scale_clk`` four ``u_config/dscale``
  registers 660 um west of its buffer, whose clock switched in 302 ps at tt against 150 ps.
  They moved to a leaf 80 um away, and ``u_config/zlim[0]`` (516 um) to one 99 um away. The
  configuration clock gate ``u_config/u_inverse_gate/u_cell`` is 316 um from its leaf and has
  no nearer one; it is reported and left.
- A diode_2 beside each of the 46 pins that round 2's antenna check listed. The router's own
  antenna round after a repair stopped on congested guides in R18-ECO1, so the diodes are
  placed and routed with the next round's repair instead.

Round 1 is R18-ECO2 as it was run before these changes. Round 2 ran with the via
resistances but before the clock and antenna repairs were added, and its session ended with
a Tcl error after it had written its database: ``eco.tcl`` was edited while it ran, and
OpenROAD read the changed file past its last command. The database was
complete (written before the error); round 3 started from it by hand, with the stage's own
commands. A rebuild runs all three rounds with the committed scripts.

R18-ECO5: fourth repair round, finishing and sign-off of the partition
=====================================================================

Round 3 left one path at -3.45 ns in the flow's final report (-3.655 ns, TNS -4.17 ns on
the repair's extraction): the setup repair had cloned ``g_road[0].u_road/_36465_`` and placed
the clone (``clone1543``) 230 um east, beside its loads, so the weak cells that drive its
inputs (a31oi_1, a21oi_1, o21ai_1) now drove 230 um wires at 2.9 to 3.1 ns of slew. Round 4
resized 6 cells and added 2 buffers for the slew misses, resized 16 cells for setup, put the
3 diodes of round 3's antenna report and rerouted 72 nets (808, 189, 165, 11, 0). A second
clkbuf_1 went in front of ``u_config/inverse_store[8][26]``, since the mend judged it 0.24 ns
early on a mean that mixes the slow and fast corners' arrivals (a weakness of
``eco_clock.tcl``: it should read the slow corner alone). The first attempt of round 4 stopped
at once because round 3's diode names were taken; the diodes now take free names.

The flow's final report read setup met (worst slack +0.22 ns), hold met and 81 slew misses.
Sign-off in full (``signoff run signoff/quad_fit.toml -j 8 --record``, 47 minutes;
``runs/R18-ECO5_signoff.txt``): DRC, LVS, routing, placement, grid, equivalence, RTL match,
gate simulation, crossings, structure, IR drop, power, corners, parasitics, mutants, bench
and coverage pass, and the clocks check passes (port register skew and clock transition,
which failed on R18-ECO2). Open: setup -0.267 ns in func at ss on 3 endpoints (TNS
-0.364 ns) on sign-off's extraction rules; 128 slew and 7 capacitance misses at ss, most on
select nets of ``u_config`` (``u_config/_3832_`` buf_8 driving ten loads at 3.3 ns) that
every round's electrical repair reported as mended without changing; 2 antenna nets; size.
The run wrote the partition's figures to ``runs/signoff.csv``.

The project's clock report on this database with its SPEF (``make clock-report-quad_fit``)
reads an insertion of 2.632 to 3.516 ns at ss (mean 3.277 ns), and skews of 0.306 ns in the
segment port group (its own limit 0.30 ns), 0.123 ns in the candidate group and 0.115 ns in
the configuration group. The scan shift simulation of the final netlist passed on all four
chains of 1,398 flops (``make scan-sim-quad_fit``, 2 minutes).

T09: top on the routed partition's views, partition edges kept clear
====================================================================

The top was rebuilt from synthesis on the routed partition's views of R18-ECO2, with three
changes to the flow:

- Before its tree, the top times the partition on an ideal-clock copy of the routed views,
  whose arcs have the partition's own insertion taken out (``partition_views.py --insertion
  0``: 2.852 ns at ss, the middle of the view's clock tree paths). From the tree on it reads
  the views with their own arcs and both clock tree paths at that middle (``--insertion
  view``), so that the tree taps each partition early by the mean of its registers' arrivals.
- West and east of each partition, rows keep 1.38 um clear (three sites) and a met1 strip of
  that width is closed to signal wires. In T08 the port buffers abutted the partitions and
  their met1 pin wires came within 0.085 um of the partitions' met1 obstruction.
- The final step releases the notch obstructions for the DEF (``final_prepare.tcl``) and
  merges the partition's GDS and the kit's SRAM layouts.

Placement ended at -0.167 ns at ss (T08: -0.377 ns), and the floorplan check passed (45.1%
of the L core, 40.8 um channels, strips of at least 29 um). The tree reached +0.299 ns at
ss and +0.100 ns hold at ff after its repair. Global routing converged with no overflow in
65 s (pin access 3 minutes), and its five antenna rounds put 1,702, 607, 339, 191 and 175
diodes, leaving 17 nets. On global-route parasitics it read -0.632 ns at ss. Detailed
routing took 22 minutes at 6 threads for its first route (21,556, 9,678, 8,320, 437, 6, 0
violations), whose antenna round then put 610 diodes and a second route ended at 0 again,
with 23 antenna nets. No spacing violation is left at the partitions' edges.

Extracted with the kit's via resistances, the routed top read -0.780 ns at ss (TNS
-19.31 ns) and hold -0.125 ns at ss and -0.101 ns at ff. Its first repair round (T09-ECO1)
repaired 141 slew and 96 capacitance misses (405 buffers, 98 resized cells), then setup (393
resized) and hold (28 buffers); 52,191 of 54,216 nets kept their wires, and the incremental
route converged (6,791, 1,537, 1,325, 69, 0) but left 97 antenna nets on the rerouted nets.
Extracted again: -0.708 ns at ss (TNS -6.69 ns), hold +0.287 ns at ss and +0.051 ns at ff.

A second repair round (T09-ECO2R, discarded) added 298 buffers for 57 slew and 96
capacitance misses and resized 170 cells, and after its route the top read -3.347 ns at ss
(TNS -22.96 ns): its new buf_1 repeaters sat on the record SRAMs' read data, one of them
(``wire10920``) driving 146 fF with a 2.68 ns slew on the half cycle after the memory's read.
The flow now repairs timing in the top's first round only (``ECO_REPAIR_ROUNDS = 1``), and
the later rounds place diodes only. Round 2 (T09-ECO2) put the 97 diodes beside the pins
that round 1 left over the antenna ratio and rerouted those 96 nets (599, 213, 236, 4, 0
violations), leaving 27 antenna nets; round 3 (T09-ECO3) put 27 more (318, 44, 36, 1, 1, 0),
and read -0.708 ns at ss (TNS -7.48 ns) before it, hold +0.044 ns at ff. ``make
final-trig_top`` then wrote the finished database and a GDS of 334 MB with the partition's
and the SRAMs' layouts merged. The final report, on the kit's via resistances, read
-0.65 ns (21 endpoints, TNS -4.02 ns), hold met, 94 slew and 101 capacitance misses.

The repair rounds of this top ran by hand with the stage's commands, one after another,
while the scripts were being completed (the round count, the diode-only rounds and unique
diode names came in during these runs); ``make eco-trig_top`` runs the same three rounds.
The top ran on the partition's views of R18-ECO2 (``QUAD_FIT_VIEWS``), since the partition's
later rounds ran at the same time.

The port registers of the top spread over 1.26 to 3.35 ns in clk and 1.17 to 1.55 ns in
pclk at the repair's reading, beyond what one buffer a register mends, so the top's repair
only reports them (``ECO_PORT_SKEW_TARGET = none``).
