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
