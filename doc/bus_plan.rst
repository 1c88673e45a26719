.. ---------------------------------------------------------------------------
.. bus_plan.rst  Long buses of the top level
.. ---------------------------------------------------------------------------

==================================
Minehead-TRG trigger core: buses
==================================

1 Buses
=======

The top level joins its partitions, pair units and memories with six kinds of long bus. The
candidate buses carry each quadrant's 105-bit candidate from its ``quad_fit`` placement to
the pair unit that serves it. The record buses take each quadrant's 32-bit record from the
pair units to its record memory, and the readout bus takes the four records from the memories
to ``ro_data`` on the notch. The configuration bus joins ``cfg_regs`` to each partition, and
the scan connections join the south edge to the chains. Table 1 lists them.

=====================  ==========  ======================================  ======================================
Bus                    Bits        From                                    To
=====================  ==========  ======================================  ======================================
Candidate, quadrant n  105 each    ``u_quadn`` ``cand``                    receive registers of ``u_pair_a``
                                                                           (n = 0, 2) or ``u_pair_b`` (n = 1, 3),
                                                                           and the line memory's ``addr1``
Records                4 x 32      receive registers of both pair units    ``din0`` of ``u_record.u_mem0`` to
                                                                           ``u_mem3``
Readout                128         ``dout1`` of the record memories        ``ro_data`` on the notch
Configuration          74 each     part registers of ``cfg_regs``          ``cfg_*`` of each partition, and
                                                                           ``cfg_rdata`` back to ``cfg_regs``
Scan                   40          ``scan_in``, ``scan_out`` on the        partition chains and the top's own
                                   south edge                              chains
=====================  ==========  ======================================  ======================================

Of the 105 candidate bits, 93 have a load at the top. The low five bits of the curvature and
the low seven bits of the z origin are not used by the pair units, so they end at the
partition's pin. Of the 74 configuration bits, ``cfg_wdata[31:16]`` are not read by the
partition and ``cfg_rdata[31:16]`` are tied low inside it (interface specification,
section 3), so 42 bits carry data each way.

2 Routes and layers
===================

The routes follow the floorplan of the specification, section 13. The plan keeps every long
bus on the top's own rows and channels, so that none crosses a partition and ``quad_fit`` has
no feedthrough. Table 2 gives the planned route of each bus.

=====================  ===========================================================================
Bus                    Planned route
=====================  ===========================================================================
Candidate              out of the partition's east edge into the 200 um bus corridor beside the
                       column, then north or south in the corridor to the pair unit's box east of
                       it. ``u_pair_a`` stands above line memory A (y = 2,350 to 2,732 um), near
                       the boundary of quadrants 0 and 1, and ``u_pair_b`` between the two line
                       memories (y = 1,481 to 1,863 um), across the boundary of quadrants 1 and
                       2, so the buses of quadrants 2 and 3 each pass one partition in the
                       corridor.
Records                from the pair units' boxes east through the spine and under the notch to
                       the record logic strip (x from 3,467 to 5,001 um), where the station
                       registers belong, then into the memories' write pins facing the strip
Readout                from ``dout1`` of each record memory to its capture registers, then north
                       through the record logic strip to the notch's south-facing edge
                       (y = 2,124 um, x from 3,467 to 5,779 um)
Configuration          from ``cfg_regs`` in the spine west into the corridor, then north to the
                       east edge of each partition, up to 3.4 mm for ``u_quad0``
Scan                   from the south edge next to the column north in the corridor to each
                       partition's east edge. The top's own chains start and end under the spine.
=====================  ===========================================================================

The buses are planned on met2 to met4 in the corridor and the spine. The top's met5 carries
the supply straps at a pitch of 27.2 um and is open to signals between them. The partition's
abstract blocks li1 to met4 over its whole outline, so over a partition only met5 is open to
the top.

3 Stations and latency
======================

A station is a register that a bus passes between the unit that launches a bit and the unit
that uses it. Stations on the candidate buses count in the segment-to-veto latency, which is
19 clocks with 2 stages held in reserve (specification, section 11). Table 3 gives the
stations of each bus and the budget that they belong to.

=============  ===============================================  =============================================
Bus            Stations                                         Budget
=============  ===============================================  =============================================
Candidate      none beyond the receive registers of             the receive stage at edge e + 11 of the
               ``pair_fit`` and the line memory's own address   latency budget. The 2 reserve stages are
               register for the 8 mask bits                     unused.
Records        one station register in ``record_buf``           record timing: loaded at e + 12 and written
               (``station_valid``, ``station_field``)           at e + 13 (specification, section 8.1). Off
                                                                the veto path.
Readout        the capture register at ``dout1`` and the        readout timing: memory read at k + 1, capture
               ``ro_data`` output register                      at k + 2, ``ro_data`` after k + 3 for an
                                                                accept sampled at edge k
Configuration  one part register each way in ``cfg_regs``       none. Each access is paced by the APB
                                                                handshake.
Scan           none                                             none. Shift runs at 40 ns.
=============  ===============================================  =============================================

A station added to a candidate bus must be added to all four, because the four candidates of
one crossing meet in the same clock at ``pair_fit``. It then takes one of the 2 reserve stages
and the latency becomes 20 clocks.

4 Measured buses
================

4.1 Method
----------

``scripts/bus_report.tcl`` measures the buses on a database of the top. ``make bus-report``
runs it on ``TOP_ODB`` (the flow's final database unless given) with ``TOP_SPEF``, its
extracted parasitics, and ``TOP_TREE``, which is 0 for a database without a clock tree and is
taken as 0 for a placed one. The report is written to ``build/busplan/bus_report.rst``.

The script finds each bus's bits by their pins in the netlist and traces every bit through
repeaters and station registers to its destination, so that the stations are counted from the
netlist. The stations of a bit are the registers that the bus adds on its way: the receive
register or the line memory's address register of a candidate bit, the station of a record
bit, the capture and output registers of a readout bit, and the part register of a
configuration bit. A bit's length is the wire along its longest way from source to
destination, every net counted whole, including a scan-chain branch where the chain was
stitched onto the bit's net. On a routed database this is the routed wire, on a globally
routed one the global route guides (gcell centre to gcell centre), and on a placed one the
Steiner trees of the placement estimate. The worst slack is the least setup slack at
ss_100C_1v60 in ``func`` of the paths that end at the bus's station and destination pins,
including the receive registers behind the candidate's offset subtractor.

The script stops with an error when a bus matches no pin, when a bit reaches no destination,
or when a path through a bus is unconstrained. Bits held constant by the mode and bits that
end only on partition pins without a check in the view are counted apart and have no slack.
``make bus-report-selftest`` gives the script a candidate bus that matches nothing and passes
only if the script fails.

The placed partition view has ideal clocks, yet gives the delay of its unbuffered clock net
(up to 14.71 ns) as its clock tree path. Under ideal clocks OpenSTA takes that path off every
clock-to-output arc, so ``cand``, ``cfg_rdata`` and ``scan_out`` would leave the partition
13.4 to 13.8 ns before their clock edge and every path from them would show about 13 ns of
false slack. The report stops on such a launch time. For a top without a clock tree the make
target therefore reads a copy of the view without the clock tree path, written under the build
folder. The flow's placement stages read the unmodified view, so its timing repair after
placement has seen the same false slack on these paths.

4.2 Results
-----------

The figures below were measured on the placed database of run T04 (section 4.6 gives those of
the routed top of run T09), so the lengths are placement estimates and the slack rests
on placement parasitics with ideal clocks. The memories' timing is an estimate, because their
views are typical only (10% derate). Table 4 gives the results. A configuration bus has 74
bits, of which the 42 in brackets are timed, and its lengths include the untimed bits.

=====================  =======  =================  =============  ==========  ========  ===========
Bus                    Bits     Extent (um)        Length mean /  Repeaters   Stations  Worst slack
                                                   max (um)       mean / max            (ns)
=====================  =======  =================  =============  ==========  ========  ===========
Candidate, quadrant 0  93       x 1,706 to 2,966,  801 / 1,778    1.8 / 5     1         4.031
                                y 1,976 to 3,028
Candidate, quadrant 1  93       x 1,706 to 2,773,  813 / 1,662    2.0 / 5     1         4.268
                                y 1,107 to 2,157
Candidate, quadrant 2  93       x 1,706 to 3,042,  1,905 / 2,771  5.4 / 10    1         2.670
                                y 933 to 2,528
Candidate, quadrant 3  93       x 1,706 to 3,037,  2,148 / 3,077  6.2 / 10    1         2.613
                                y 63 to 1,859
Records                128      x 1,713 to 5,337,  4,980 / 6,944  10.3 / 97   1         6.156
                                y 157 to 3,132
Readout                128      x 1,858 to 5,571,  4,363 / 8,095  7.6 / 13    2         2.069
                                y 108 to 2,124
Configuration, q. 0    74 (42)  x 1,706 to 1,860,  159 / 536      0.0 / 0     1         9.538
                                y 2,773 to 3,478
Configuration, q. 1    74 (42)  x 1,706 to 2,156,  938 / 2,088    1.7 / 4     1         8.476
                                y 1,859 to 3,325
Configuration, q. 2    74 (42)  x 1,706 to 2,467,  1,514 / 3,621  2.6 / 5     1         7.608
                                y 978 to 3,325
Configuration, q. 3    74 (42)  x 1,706 to 3,294,  2,722 / 6,414  4.5 / 10    1         6.143
                                y 151 to 3,325
Scan                   40       x 1,706 to 4,214,  2,328 / 5,351  3.4 / 9     0         2.813
                                y 0 to 3,477
=====================  =======  =================  =============  ==========  ========  ===========

The worst endpoint of each candidate bus is the offset register ``offset_t1[8]`` of its pair
unit, reached from ``cand[8]`` through the offset subtractor. The worst record path runs from
a ``station_valid`` register to ``din0`` of its memory, and the worst readout path from
``u_mem3`` ``dout1[29]`` to ``capture[125]``.

Table 5 compares the buses that changed between the placements of runs T03 and T04. T04
placed the readout capture registers at the memories' ``dout1`` pins and the configuration
part registers beside the partition column. The candidate and record buses changed by less
than 4% in length and 60 ps in slack.

===================  =============================  =============================
Bus                  T03: length mean / max (um),   T04: length mean / max (um),
                     worst slack (ns)               worst slack (ns)
===================  =============================  =============================
Readout              4,958 / 9,292, -0.035          4,363 / 8,095, 2.069
Configuration, q. 0  3,196 / 5,934, 6.323           159 / 536, 9.538
Configuration, q. 3  1,954 / 3,653, 7.773           2,722 / 6,414, 6.143
===================  =============================  =============================

In T03 the readout capture missed by 35 ps on the half cycle that the memory leaves after its
read, from ``u_mem0`` ``dout1[0]`` to ``capture[0]``.

4.3 Observations
----------------

The long candidate buses are those of quadrants 2 and 3, at about 2 mm a bit against 0.8 mm
for quadrants 0 and 1. This follows from the pair units' boxes, which lie near the boundary
of quadrants 0 and 1 and across that of quadrants 1 and 2. Every candidate bus keeps more than
2.6 ns of slack at placement, so no station is needed yet and the latency reserve stays
unused.

In T04 the configuration bus had no register near each partition. Synthesis merged the
four partitions' part registers, which always hold the same address and write data, into
one set, so 41 of the 42 registers that drive a partition also drove the other three, and
the bits to ``u_quad3`` ran up to 6.4 mm across the column's height. Each partition now has
a station of its own (``cfg_station``), which synthesis keeps, and placement puts its 296
registers beside the partition pins (runs T07 and T08). On T08's placement (``make
bus-report TOP_ODB=.../3_place.odb``, placement parasitics, ideal clocks) each quadrant's
74 configuration bits average 21 to 41 um, at most 594 um, with 9.37 ns of slack or more.
The other buses' figures in this document are still those of T04.

The records and readout buses are the longest, at 4.4 to 5.0 mm a bit. Placement by wire
length spreads their registers along the way rather than into the record logic strip: the
record stations lie between x = 1,856 and 4,979 um and the ``ro_data`` registers between
x = 2,744 and 4,702 um, some of them west of the notch's inner corner (x = 3,467 um).

4.4 Trial global route
----------------------

To see the layers that the buses take, the placed database of run T04 was routed globally
once outside the flow, with the layer reserves of ``flow/trig_top/route.tcl`` and 5
congestion iterations in place of the flow's 50. The route is not usable: 32,075 gcell
overflows remained, 12,944 of them on met2, and the trial was not repeated with the flow's
iterations. Table 6 gives what the report measured on it, with lengths from the guides and
slack on global-route parasitics.

=====================  ===============================================  ======================  ================
Bus                    Layers (share of guide length)                   Length mean / max (um)  Worst slack (ns)
=====================  ===============================================  ======================  ================
Candidate, quadrant 0  met1 37%, met2 28%, met3 26%, met4 8%, met5 2%   870 / 3,340             3.682
Candidate, quadrant 1  met1 32%, met2 35%, met3 24%, met4 6%, met5 3%   850 / 2,684             3.430
Candidate, quadrant 2  met1 22%, met2 57%, met3 13%, met4 9%, met5 1%   2,024 / 3,050           1.029
Candidate, quadrant 3  met1 30%, met2 51%, met3 11%, met4 7%, met5 1%   2,368 / 3,422           2.042
Records                met1 52%, met2 31%, met3 12%, met4 5%            5,265 / 8,101           6.201
Readout                met1 41%, met2 51%, met3 7%, met4 1%             4,380 / 8,101           1.581
Configuration, q. 0    met1 20%, met2 71%, met3 9%                      157 / 531               9.533
Configuration, q. 1    met1 19%, met2 50%, met3 16%, met4 14%           1,024 / 2,781           8.539
Configuration, q. 2    met1 19%, met2 43%, met3 17%, met4 20%, met5 2%  1,773 / 5,244           7.113
Configuration, q. 3    met1 30%, met2 41%, met3 14%, met4 14%, met5 1%  3,031 / 7,273           6.329
Scan                   met1 19%, met2 64%, met3 4%, met4 12%            2,325 / 5,354           3.169
=====================  ===============================================  ======================  ================

On this route the candidate buses of quadrants 2 and 3 take 51% to 57% of their wire on met2
and keep 1.03 and 2.04 ns of slack. Between 19% and 52% of every bus's wire is on met1, which
the plan does not foresee for runs of millimetres, and met5 carries at most 3%. The shares
come from a route with heavy overflow, so they must be measured again on the flow's own
global route before the plan's layers are judged.

4.5 After the clock tree
------------------------

The report also ran on the clock tree database of run T04, with the partition's tree views
and propagated clocks, still on placement parasitics. The stations were the same and the
lengths changed by less than 2%. Table 7 compares its worst slack with that of the placed
database.

=====================  =========================  ===========================
Bus                    Placed, ideal clocks (ns)  Clock tree, propagated (ns)
=====================  =========================  ===========================
Candidate, quadrant 0  4.031                      2.935
Candidate, quadrant 1  4.268                      3.628
Candidate, quadrant 2  2.670                      1.761
Candidate, quadrant 3  2.613                      1.999
Records                6.156                      6.287
Readout                2.069                      2.040
Configuration, q. 0    9.538                      7.854
Configuration, q. 1    8.476                      7.682
Configuration, q. 2    7.608                      6.817
Configuration, q. 3    6.143                      5.323
Scan                   2.813                      2.510
=====================  =========================  ===========================

With the tree, the candidate buses of quadrants 2 and 3 keep 1.76 and 2.00 ns, and no bus
misses at ss_100C_1v60.

4.6 Routed top (run T09)
------------------------

The report ran on the finished top of run T09 (``make bus-report``: ``6_final.odb`` after
detailed routing and its repair rounds, the flow's extraction ``6_final.spef``, propagated
clocks, func at ss_100C_1v60, the partition's views of R18-ECO2). Lengths are routed wire,
each net once; layers are the share of that wire; repeaters are buffers and inverters on a
bit's way. Table 8 gives the results.

=====================  =============  ===============================  ==========  ========  ===========
Bus                    Length mean /  Layers                           Repeaters   Stations  Worst slack
                       max (um)                                        mean / max            (ns)
=====================  =============  ===============================  ==========  ========  ===========
Candidate, quadrant 0  624 / 1,636    met1 34%, met2 33%, met3 28%,    1.3 / 5     1         3.751
                                      met4 2%, met5 2%
Candidate, quadrant 1  1,255 / 2,158  met1 55%, met2 31%, met3 13%,    3.5 / 7     1         2.033
                                      met4 2%
Candidate, quadrant 2  1,815 / 2,577  met1 24%, met2 64%, met3 7%,     5.0 / 9     1         2.581
                                      met4 6%
Candidate, quadrant 3  1,728 / 3,335  met1 50%, met2 40%, met3 7%,     5.0 / 10    1         2.058
                                      met4 2%
Records                4,563 / 7,260  met1 52%, met2 28%, met3 12%,    10.6 / 108  1         5.376
                                      met4 8%
Readout                3,112 / 4,455  met1 40%, met2 48%, met3 9%,     11.6 / 26   2         -0.652
                                      met4 3%
Configuration, q. 0    23 / 50        met1 23%, met2 29%, met3 48%     0.0 / 1     1         8.425
Configuration, q. 1    25 / 257       met1 44%, met2 18%, met3 38%     0.0 / 1     1         8.523
Configuration, q. 2    35 / 499       met1 57%, met2 12%, met3 31%     0.0 / 1     1         8.254
Configuration, q. 3    23 / 102       met1 39%, met2 15%, met3 46%     0.0 / 1     1         8.286
Scan                   2,119 / 5,391  met1 13%, met2 68%, met3 4%,     3.7 / 10    0         2.689
                                      met4 15%
=====================  =============  ===============================  ==========  ========  ===========

Every bus but the readout meets at ss with more than 2 ns. The readout misses by 0.652 ns,
from ``u_record/u_mem1`` ``dout1[17]`` to ``capture[49]``: the memory's read data has the half
cycle after the falling edge, and its wires to the capture registers run through up to 26
repeaters that the repair after routing added. The repair round that followed made this path
worse (T09-ECO2R, -3.347 ns, with buf_1 repeaters on it), so the flow keeps one repair round
at the top. Placing the capture registers at the memories' ``dout1`` pins, as T04 did, is the
fix that the next top run is to take. The candidate buses still need no station beyond
their one. Most wire lies on met1 and met2, the lowest layers, because the router takes the
free tracks nearest the pins; the met4 and met5 shares stay small under the supply straps.

4.7 Routed top (run T10-ECO4)
-----------------------------

The report ran again on the finished top of run T10-ECO4 (``make bus-report``, as in 4.6:
``6_final.odb`` after routing and its four repair rounds, the flow's extraction, propagated
clocks, func at ss_100C_1v60, the partition's views of R18-ECO5). In T10 the record SRAMs
stand in two facing pairs with their capture registers in the read channels between them.
Table 9 gives the results.

=====================  =============  ===============================  ==========  ========  ===========
Bus                    Length mean /  Layers                           Repeaters   Stations  Worst slack
                       max (um)                                        mean / max            (ns)
=====================  =============  ===============================  ==========  ========  ===========
Candidate, quadrant 0  563 / 1,663    met1 36%, met2 33%, met3 26%,    1.1 / 5     1         4.135
                                      met4 4%, met5 2%
Candidate, quadrant 1  1,264 / 2,212  met1 54%, met2 30%, met3 13%,    3.5 / 7     1         2.019
                                      met4 2%
Candidate, quadrant 2  1,891 / 3,017  met1 25%, met2 63%, met3 8%,     5.4 / 11    1         2.136
                                      met4 5%
Candidate, quadrant 3  1,672 / 3,197  met1 49%, met2 44%, met3 6%,     4.8 / 10    1         1.412
                                      met4 1%
Records                4,688 / 7,173  met1 49%, met2 29%, met3 13%,    10.9 / 126  1         6.030
                                      met4 8%
Readout                2,931 / 4,986  met1 48%, met2 46%, met3 4%,     4.8 / 10    2         4.079
                                      met4 1%
Configuration, q. 0    23 / 45        met1 20%, met2 27%, met3 53%     0.0 / 0     1         8.528
Configuration, q. 1    34 / 578       met1 61%, met2 14%, met3 25%     0.2 / 1     1         7.551
Configuration, q. 2    37 / 395       met1 45%, met2 11%, met3 42%,    0.0 / 1     1         7.909
                                      met4 2%
Configuration, q. 3    29 / 459       met1 54%, met2 11%, met3 35%     0.1 / 1     1         7.710
Scan                   2,101 / 5,113  met1 12%, met2 76%, met3 4%,     3.5 / 10    0         2.399
                                      met4 8%
=====================  =============  ===============================  ==========  ========  ===========

Every bus meets at ss with more than 1.4 ns. The readout, which missed by 0.652 ns in T09,
now keeps 4.079 ns, with at most 10 repeaters on a bit (T09: 26): its memory reads land in
capture registers beside the ``dout1`` pins. The tightest bus is quadrant 3's candidate
(1.412 ns at ``u_pair_b/offset_t1[8]``), whose longest bit runs 3,197 um from the southwest
partition to the pair unit. The candidate buses still need no station beyond their one, and
most wire still lies on met1 and met2.

4.8 Routed top (run T11-ECO7)
-----------------------------

The report ran on the finished top of run T11-ECO7 (``make bus-report``: ``6_final.odb``
after routing and its seven repair rounds, the flow's extraction, propagated clocks, func
at ss_100C_1v60, the partition's views of R20-ECO5). T11 has the floorplan of T10, with its
port buffers placed beside their pins and clock root repeaters. Table 10 gives the results.

=====================  =============  ===============================  ==========  ========  ===========
Bus                    Length mean /  Layers                           Repeaters   Stations  Worst slack
                       max (um)                                        mean / max            (ns)
=====================  =============  ===============================  ==========  ========  ===========
Candidate, quadrant 0  561 / 1,680    met1 35%, met2 32%, met3 27%,    1.1 / 5     1         3.843
                                      met4 4%, met5 2%
Candidate, quadrant 1  1,266 / 2,222  met1 55%, met2 30%, met3 12%,    3.5 / 7     1         1.893
                                      met4 2%, met5 1%
Candidate, quadrant 2  1,891 / 3,022  met1 26%, met2 64%, met3 6%,     5.4 / 11    1         1.879
                                      met4 4%
Candidate, quadrant 3  1,673 / 3,195  met1 49%, met2 43%, met3 6%,     4.8 / 10    1         1.364
                                      met4 1%
Records                4,689 / 6,996  met1 49%, met2 29%, met3 13%,    10.9 / 127  1         5.960
                                      met4 8%
Readout                2,892 / 5,180  met1 48%, met2 46%, met3 4%,     5.7 / 11    2         3.865
                                      met4 2%
Configuration, q. 0    21 / 45        met1 20%, met2 29%, met3 51%     0.0 / 1     1         8.507
Configuration, q. 1    34 / 573       met1 61%, met2 15%, met3 24%     0.2 / 1     1         7.422
Configuration, q. 2    38 / 397       met1 46%, met2 12%, met3 41%,    0.2 / 1     1         7.823
                                      met4 2%
Configuration, q. 3    30 / 455       met1 51%, met2 12%, met3 37%     0.1 / 1     1         7.580
Scan                   2,043 / 5,099  met1 12%, met2 66%, met3 3%,     3.3 / 10    0         2.795
                                      met4 19%
=====================  =============  ===============================  ==========  ========  ===========

Every bus meets at ss with more than 1.3 ns, within 0.25 ns of T10-ECO4 on each bus. The
tightest is again quadrant 3's candidate (1.364 ns at ``u_pair_b/offset_t1[8]``). None of
the 4 endpoints that miss setup in T11-ECO7's sign-off is on a bus: the worst is a path from
the configuration unit into the z histogram.

4.9 Routed top (run T12-ECO9)
-----------------------------

The report ran on the finished top of run T12-ECO9 (``make bus-report``: ``6_final.odb``
after routing, the seven repair rounds and the two closing passes, the flow's extraction,
propagated clocks, func at ss_100C_1v60, the partition's views of R21). T12 has T11's
floorplan; its tree moves three clock gates onto the register tree and gives the far
partition clock pins repeaters. Table 11 gives the results.

=====================  =============  ===============================  ==========  ========  ===========
Bus                    Length mean /  Layers                           Repeaters   Stations  Worst slack
                       max (um)                                        mean / max            (ns)
=====================  =============  ===============================  ==========  ========  ===========
Candidate, quadrant 0  562 / 1,653    met1 33%, met2 33%, met3 29%,    1.1 / 5     1         3.763
                                      met4 3%, met5 1%
Candidate, quadrant 1  1,265 / 2,216  met1 54%, met2 30%, met3 12%,    3.5 / 7     1         2.224
                                      met4 3%
Candidate, quadrant 2  1,890 / 3,013  met1 26%, met2 63%, met3 6%,     5.4 / 11    1         2.253
                                      met4 4%
Candidate, quadrant 3  1,673 / 3,203  met1 50%, met2 44%, met3 6%,     4.8 / 10    1         0.818
                                      met4 1%
Records                4,691 / 7,204  met1 49%, met2 29%, met3 14%,    10.9 / 130  1         6.325
                                      met4 8%
Readout                2,893 / 5,179  met1 47%, met2 46%, met3 5%,     5.7 / 11    2         3.470
                                      met4 2%
Configuration, q. 0    23 / 45        met1 24%, met2 30%, met3 46%     0.0 / 1     1         8.335
Configuration, q. 1    34 / 573       met1 60%, met2 14%, met3 25%     0.2 / 1     1         7.565
Configuration, q. 2    37 / 408       met1 45%, met2 11%, met3 42%,    0.0 / 1     1         7.984
                                      met4 2%, met5 1%
Configuration, q. 3    31 / 454       met1 56%, met2 12%, met3 31%     0.2 / 1     1         8.000
Scan                   2,048 / 5,107  met1 12%, met2 77%, met3 3%,     3.4 / 10    0         2.391
                                      met4 8%
=====================  =============  ===============================  ==========  ========  ===========

Every bus meets at ss. Mean lengths are within 2 um of T11-ECO7's; the longest bits differ
by up to 3% (records: 7,204 against 6,996 um). The tightest is
again quadrant 3's candidate, at 0.818 ns (``u_pair_b/offset_t1[8]`` from
``u_quad3/cand[8]``), 0.546 ns less than in T11-ECO7; the cause of that change was not
analysed here. The same report on T12 before its closing passes gave the same figures
within 0.002 ns.

On run T12-ECO9B, whose closing passes also gave the veto outputs hold buffers, the report
gives the same lengths, layers, repeaters and stations, and the same slacks within 0.015 ns
(quadrant 3's candidate 0.819 ns, readout 3.455 ns).

4.10 Routed top (run T13B)
--------------------------

The report ran on the finished top of run T13B (``make bus-report``: ``6_final.odb`` of the
top rebuilt from synthesis on the RTL of commit a4bc29b and the partition's views of R23,
after the seven repair rounds and the three closing passes, the flow's extraction,
propagated clocks, func at ss_100C_1v60). The floorplan and the clock steps are T12's.
Table 12 gives the results.

=====================  =============  ===============================  ==========  ========  ===========
Bus                    Length mean /  Layers                           Repeaters   Stations  Worst slack
                       max (um)                                        mean / max            (ns)
=====================  =============  ===============================  ==========  ========  ===========
Candidate, quadrant 0  550 / 1,646    met1 34%, met2 31%, met3 30%,    1.0 / 4     1         3.354
                                      met4 3%, met5 2%
Candidate, quadrant 1  1,289 / 2,323  met1 49%, met2 31%, met3 15%,    3.5 / 7     1         1.194
                                      met4 4%
Candidate, quadrant 2  1,738 / 2,557  met1 19%, met2 67%, met3 7%,     4.8 / 10    1         2.085
                                      met4 8%
Candidate, quadrant 3  1,782 / 2,878  met1 51%, met2 40%, met3 7%,     5.2 / 10    1         0.969
                                      met4 1%
Records                4,661 / 6,951  met1 51%, met2 27%, met3 13%,    10.5 / 107  1         6.386
                                      met4 9%
Readout                2,938 / 4,490  met1 47%, met2 48%, met3 4%,     5.8 / 10    2         3.163
                                      met4 2%
Configuration, q. 0    30 / 111       met1 33%, met2 22%, met3 44%     0.4 / 1     1         7.769
Configuration, q. 1    59 / 541       met1 58%, met2 10%, met3 31%     0.3 / 1     1         7.899
Configuration, q. 2    40 / 396       met1 55%, met2 10%, met3 34%     0.4 / 1     1         7.806
Configuration, q. 3    35 / 479       met1 60%, met2 11%, met3 29%     0.4 / 2     1         7.573
Scan                   2,102 / 5,199  met1 14%, met2 71%, met3 3%,     3.5 / 10    0         2.009
                                      met4 12%
=====================  =============  ===============================  ==========  ========  ===========

Every bus meets at ss. The tightest is again quadrant 3's candidate, at 0.969 ns
(``u_pair_b/offset_t1[8]`` from ``u_quad3/cand[8]``, T12-ECO9B 0.819 ns). Quadrant 1's
candidate has 1.194 ns, against 2.224 ns in T12-ECO9; the cause was not analysed here. The
configuration buses have 0.3 to 0.4 repeaters a bit (T12-ECO9: 0.0 to 0.2); the closing
stage put delay cells before 34 of the partitions' configuration inputs
(``flow/trig_top/eco_close.tcl``), and which cells the report counts there was not
checked. Their slack stays above 7.5 ns.

5 Not measured yet
==================

Hold at ff_n40C_1v95 and the ``shift`` mode have not been measured for any bus by this
report; sign-off's slack check times both on the whole top. The report's figures on the
routed top use the flow's extraction, not sign-off's.
