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
(``inv01_p4`` to ``a_low``), about 3 ns over. The target of -0.59 ns is not met; the next step
is a third split of the products or a faster adder at P5.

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
