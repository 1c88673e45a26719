.. ---------------------------------------------------------------------------
.. spec.rst  Trigger core specification and datasheet
.. ---------------------------------------------------------------------------

=====================================
Minehead-TRG trigger core
=====================================

1 Overview
==========

The trigger core is the Level-1 track identifier of a drift-chamber trigger ASIC at an
electron-positron collider. Every clock it receives the drift-chamber segments of the four
quadrants, fits one track candidate per quadrant, pairs opposite quadrants, and emits a 16-bit
veto word that flags cosmic rays and beam background. It also keeps a 32-bit record per
quadrant and crossing, which is read out on a Level-1 accept.

The core is built in sky130hd with the sky130 OpenRAM macros. It consists of four placements
of one hardened partition, ``quad_fit`` (instances ``u_quad0`` to ``u_quad3``, quadrant n in
``u_quadn``), and the top level ``trig_top``, which holds the pairing logic, the z histogram,
the record buffer, the APB slave and six SRAM macros.

The main clock ``clk`` runs at 84.8 MHz (11.792 ns), one sixth of the 508.9 MHz accelerator
RF. The APB clock ``pclk`` runs at 20 MHz and is asynchronous to ``clk``. Every block accepts a
new crossing in every clock, and the latency from a segment at the input pins to its veto word
is 19 clocks for every event. Ports and registers are specified in the interface
specification, which is part of this datasheet.

Table 1 lists the main figures.

=================================  =========================================
Item                               Value
=================================  =========================================
Main clock                         ``clk``, 11.792 ns (84.8 MHz)
APB clock                          ``pclk``, 50 ns (20 MHz), asynchronous
Scan shift clock                   ``clk`` and ``pclk``, 40 ns (25 MHz)
Throughput                         one fit per quadrant per clock
Segment-to-veto latency            19 clocks, fixed (limit 21)
Roads per quadrant                 ``ROADS`` = 4 (section 12)
Modes                              ``func`` and ``shift``
Memories                           2 x 256 x 32 line, 4 x 512 x 32 record
=================================  =========================================

RTL freeze
----------

The RTL is frozen at commit 56d8958, on which both levels were routed and signed off in part
(runs R18 and T09). A later change to ``rtl/`` needs a reason from a report, a review finding
or a failing test, named in its commit message.

2 Conventions
=============

All arithmetic is on two's complement integers of unlimited width unless a width is given.
The following operators are used.

==================  ======================================================================
Operator            Meaning
==================  ======================================================================
``x >>> n``         arithmetic shift right, which rounds toward minus infinity
``x >> n``          logical shift right of a non-negative value
``sat_n(x)``        x limited to the signed n-bit range -2^(n-1) .. 2^(n-1)-1
``usat_n(x)``       x limited to the unsigned n-bit range 0 .. 2^n-1
``popcount(m)``     number of set bits in m
==================  ======================================================================

A clock edge means a rising edge of ``clk``. A crossing is identified by the edge ``e`` at
which the partition's input register samples its segments. Stage Pk of the partition loads at
edge ``e + k - 1``, and stage Tk of the top loads at edge ``e + 10 + k``.

3 Segments
==========

Each quadrant receives 12 segments per clock, two per superlayer for the axial superlayers A0
to A3 and the stereo superlayers S0 and S1. Segment ``k = 2L + s`` (superlayer ``L`` = 0 to 5
for A0, A1, A2, A3, S0, S1, slot ``s`` = 0 or 1) occupies bits ``22k+21 .. 22k`` of the
quadrant's segment bus. Table 2 gives the segment format.

=========  ==============  ============================================================
Bits       Field           Meaning
=========  ==============  ============================================================
21         ``valid``       the segment holds a hit
20         ``left_right``  1: the track passed on the side of increasing azimuth
19:12      ``drift_time``  unsigned drift time, 8 bits
11:0       ``azimuth``     unsigned wire azimuth within the quadrant, 4096 per 90 degrees
=========  ==============  ============================================================

Each superlayer has a fixed regressor ``x``, proportional to its radius, and each axial
superlayer a fixed line regressor ``u`` = round(64 / x). The values are given in Table 3.

==============  ====  ====  ====  ====  ====  ====
Superlayer      A0    A1    A2    A3    S0    S1
==============  ====  ====  ====  ====  ====  ====
``x``           3     5     7     9     4     8
``u``           21    13    9     7     --    --
==============  ====  ====  ====  ====  ====  ====

The azimuth of a quadrant is measured from the quadrant's first edge in the sense of
increasing global azimuth, so that quadrant n covers global azimuth ``n * 90`` to
``(n + 1) * 90`` degrees.

4 Quadrant fitter (quad_fit)
============================

4.1 Drift correction (P2)
-------------------------

The input register (P1) samples the 264 segment bits. For each segment the drift correction
and corrected azimuth are

.. code-block:: text

   c   = (drift_time * dscale[L]) >> 6                 unsigned, at most 1016
   phi = azimuth + c   if left_right = 1
   phi = azimuth - c   if left_right = 0               signed 14 bits

``dscale[L]`` is an 8-bit configuration register per superlayer. The corrected azimuth is
signed, so a correction at either end of the quadrant does not wrap (azimuth 3 with a
correction of 6 gives -3).

4.2 Roads and the circle fit (P3 to P8)
---------------------------------------

A road is one choice of slot per axial superlayer. Road ``j`` (0 to ``ROADS`` - 1) is given
by the 4-bit road table entry ``sel[j]``, whose bit L selects the slot of superlayer L. The
road's hits and hit mask are

.. code-block:: text

   k(L)  = 2L + sel[j][L]                    for L = 0 .. 3
   h(L)  = valid of segment k(L)
   p(L)  = phi of segment k(L)
   mask  = {h(3), h(2), h(1), h(0)}
   n     = popcount(mask)

Each road fits the beamline-constrained circle ``phi = a + b * x`` by least squares. Near the
beamline a track's azimuth grows linearly with radius, ``a`` being its direction and ``b``
proportional to its curvature. The fit is made about the road's first hit, because the
rounded inverse entries do not reproduce a constant exactly: fitted on absolute azimuth, a
track at azimuth 4000 would show an intercept error of about 4 LSB and a saturated residual.
The reference, sums and fit are

.. code-block:: text

   ref = p(L) of the lowest L with h(L) = 1, or 0 without a hit
   q(L) = p(L) - ref       if h(L) = 1, else 0             signed 14 bits
   S1 = sum of q(L)                                        signed 16 bits
   S2 = sum of x(L) * q(L)                                 signed 19 bits
   A  = I00[mask] * S1 + I01[mask] * S2
   B  = I01[mask] * S1 + I11[mask] * S2
   ac = sat_20((A + 128) >>> 8)                            1/16 LSB, about ref
   a  = ac + 16 * ref                                      1/16 LSB, signed 21 bits
   b  = sat_20((B + 128) >>> 8)                            1/16 LSB per unit of x

``I00``, ``I01`` and ``I11`` are the entries of the inverse of the 2x2 normal matrix for the
hit mask, held in registers as signed 16-bit values scaled by 2^12, one set for each of the
16 masks. Entries of masks with two hits that exceed 16 bits are loaded saturated, which is
harmless because such roads are never eligible. The residual uses each hit's deviation in
quarter LSB, limited to 9 bits:

.. code-block:: text

   r(L) = sat_9((16 * q(L) - ac - b * x(L) + 2) >>> 2)     if h(L) = 1, else 0
   res  = usat_12(r(0)^2 + r(1)^2 + r(2)^2 + r(3)^2)        1/16 LSB squared

A road is eligible when ``n >= 3``. Two hits are fitted exactly and give a residual of zero,
so a road with fewer than three axial hits is never chosen over one with more (DR-1).

4.3 Road selection (P9)
-----------------------

The roads are ranked by eligibility, then by hit count ``n``, then by least ``res``. Between
roads that are equal in all three, the lower road number wins. The winning road ``w`` gives
the candidate, and the candidate is valid only when ``w`` is eligible and the partition's
``run`` bit is 1. The fields of an invalid candidate follow the same formulas.

4.4 Stereo choice and z origin (P8 to P11)
------------------------------------------

The stereo segments are chosen after the circle of road ``w`` is known (DR-2). For each
stereo segment ``k`` (8 and 9 in S0 with x = 4, 10 and 11 in S1 with x = 8):

.. code-block:: text

   dphi(k) = sat_16(16 * phi(k) - a - b * x)               1/16 LSB
   z(k)    = sat_11((dphi(k) * zscale[S]) >>> 8)
   good(k) = valid(k) and |z(k)| <= zlim

``zscale[S0]`` and ``zscale[S1]`` are unsigned 8-bit registers that hold the superlayer's
radius over the tangent of its stereo angle, and ``zlim`` is an unsigned 9-bit register.
Among the pairs (8, 10), (8, 11), (9, 10) and (9, 11) in this order, the first pair of good
segments with the least ``|z(p) - z(q)|`` is chosen. The stereo mask and z origin are then

==========================================  ===========  ====================================
Case                                        ``smask``    ``zorig``
==========================================  ===========  ====================================
a pair (p, q) is chosen                     ``11``       ``sat_10(2 * z(p) - z(q))``
no pair, segment 8 or 9 good                ``01``       0
no pair, no good S0 segment, 10 or 11 good  ``10``       0
no good stereo segment                      ``00``       0
==========================================  ===========  ====================================

The z origin extrapolates the two stereo points (x = 4 and 8) to x = 0. It is valid only
with ``smask`` = ``11``.

4.5 Event time and line partial sums (P10, P11)
-----------------------------------------------

The event time ``t`` is the least drift time among the axial hits of road ``w`` (255 without
a hit). The partial sums of the straight-line fit are taken about the circle's intercept
``R``, so that they stay small for a track:

.. code-block:: text

   R     = sat_14((a + 8) >>> 4)                             LSB
   d(L)  = sat_10(p(L) - R)     if h(L) = 1, else 0
   SD    = d(0) + d(1) + d(2) + d(3)                         signed 12 bits
   SU    = sum of u(L) * d(L)                                signed 16 bits
   SQ    = usat_14(d(0)^2 + d(1)^2 + d(2)^2 + d(3)^2)       16383 marks an overflow

4.6 Candidate format (P11)
--------------------------

The candidate ``cand[104:0]`` is driven straight from the P11 register. Table 4 gives its
fields.

=========  ==========  =========  ==================================================
Bits       Field       Width      Content
=========  ==========  =========  ==================================================
0          valid       1          road ``w`` eligible and ``run`` = 1
4:1        amask       4          hit mask of road ``w`` (bit 1 + L for superlayer L)
6:5        smask       2          stereo mask (bit 5 S0, bit 6 S1)
20:7       phi0        14         ``R``, signed
32:21      curv        12         ``sat_12(b)``, signed
44:33      res         12         circle residual, unsigned
54:45      zorig       10         z origin, signed
62:55      time        8          event time
74:63      sd          12         ``SD``, signed
90:75      su          16         ``SU``, signed
104:91     sq          14         ``SQ``, unsigned
=========  ==========  =========  ==================================================

5 Pair fit (pair_fit)
=====================

5.1 Pairing and the line memory
-------------------------------

``u_pair_a`` pairs quadrant 0 (side A) with quadrant 2 (side B), and ``u_pair_b`` pairs
quadrant 1 with quadrant 3. A straight track with direction ``theta`` and distance ``d`` from
the beamline has local azimuth ``theta + d / r`` in one quadrant and ``theta - d / r`` in the
opposite one, because the local azimuths of opposite quadrants differ by exactly 180 degrees.
The line through both quadrants is therefore fitted with the regressor ``+u`` on side A and
``-u`` on side B. Adding the two sides' ``u`` sums without the sign would cancel the offset
of a cosmic from the beamline and fit it as a line of zero offset.

The line memory of each pair holds, at address ``{amask_B, amask_A}``, the inverse of the
line fit's normal matrix for the combined 8-bit hit mask, computed with the signed regressor.
Its 32-bit word is given in Table 5.

=========  ==========  ==========================================================
Bits       Field       Content
=========  ==========  ==========================================================
9:0        j00         unsigned, scaled by 2^12
21:10      j01         signed, scaled by 2^19
31:22      j11         unsigned, scaled by 2^19
=========  ==========  ==========================================================

For combined masks with at least three hits on each side the exact inverse fits these
ranges (largest values 706, 1612 and 877 after scaling). Other addresses are never used by
the compare, because it requires two valid candidates.

5.2 Line fit and residual (T1 to T6)
------------------------------------

With ``N_A``, ``N_B`` the hit counts of the two sides and ``U_B`` the sum of ``u`` over side
B's hits:

.. code-block:: text

   D   = phi0_B - phi0_A
   Dc  = sat_9(D)
   near = |D| <= 255
   T1  = sd_A + sd_B + N_B * Dc
   T2  = su_A - su_B - U_B * Dc
   T3  = sq_A + sq_B + 2 * Dc * sd_B + N_B * Dc^2
   aL  = ((j00 * T1) << 7) + j01 * T2                       scaled by 2^19
   dL  = j01 * T1 + j11 * T2                                scaled by 2^19
   a8  = aL >>> 11
   d8  = dL >>> 11
   RSS = usat_20(max(0, (((T3 << 8) - a8 * T1 - d8 * T2) >>> 8)))

``T1``, ``T2`` and ``T3`` are the line fit's sums about side A's intercept, and ``RSS`` is
the line residual in LSB squared, computed from the identity that the residual equals the
sum of squares less the fitted part.

5.3 Compare and asymmetry (T7)
------------------------------

The line and circle fits are compared per degree of freedom, only when both candidates are
valid. The pair is flagged as a cosmic when the line fits better:

.. code-block:: text

   both   = valid_A and valid_B
   dofL   = N_A + N_B - 2
   dofC   = N_A + N_B - 4
   cosmic = both and near and sq_A != 16383 and sq_B != 16383
            and 16 * RSS * dofC < (res_A + res_B) * dofL
   asym   = both and |time_A - time_B| > ASYM_THR

A tie between the two sides of the compare is not a cosmic, so a track from the beamline
keeps its veto bit clear when both fits are equally good. A pair whose intercepts lie more
than 255 LSB apart is not back to back and is never compared. Note that a back-to-back pair
of straight tracks through the beamline is itself a straight line through the chamber and is
flagged unless the two fits tie, while a pair with measurable curvature is not.

6 Z histogram (z_hist)
======================

For every quadrant n of every crossing, the z origin is counted when the candidate is valid
and its stereo mask is ``11``. Its bin is ``(zorig + 512) >> 7``, which gives eight bins of
128 LSB. The histogram ``count[b]`` holds the number of counted z origins in bin b over the
16 most recent crossings, all four quadrants together (at most 64 per bin). The background flag
for crossing ``e`` is

.. code-block:: text

   off = sum of count[b] over the bins whose bit is 0 in ZHIST_CFG.center
   bg  = off >= ZHIST_CFG.bg_thr

where the window holds crossings ``e - 15`` to ``e``. Since ``off`` is at most 64, the reset
value of ``bg_thr`` (127) keeps the flag clear until software sets a threshold. The histogram is empty after
``rst_n``. Its registers are behind a clock gate that is enabled while a counted entry
enters or is held in the window, so the histogram draws no clock power when no track has a
valid z.

7 Veto word (veto_form)
=======================

The veto word of crossing ``e`` is loaded into the output register at edge ``e + 18``.
Table 6 gives its bit map.

=========  =============  =============================================================
Bit        Name           Meaning
=========  =============  =============================================================
0          cosmic_a       pair a (quadrants 0 and 2) is a cosmic
1          cosmic_b       pair b (quadrants 1 and 3) is a cosmic
2          asym_a         event-time asymmetry in pair a
3          asym_b         event-time asymmetry in pair b
4          background     z histogram background flag
5          veto           OR of bits 0 to 4
6          both_a         both candidates of pair a valid
7          both_b         both candidates of pair b valid
11:8       cand_valid     valid of quadrants 3 to 0 (bit 8 is quadrant 0)
15:12      z_valid        counted z origin of quadrants 3 to 0 (bit 12 is quadrant 0)
=========  =============  =============================================================

While ``run`` is 0 the veto word is 0, its idle value. Neither a partly written table nor an
unloaded line memory can then reach it (DR-4, DR-5).

8 Record buffer and readout (record_buf)
========================================

8.1 Records
-----------

Each crossing gives one 32-bit record per quadrant, formed from the candidate that the pair
units receive. An invalid candidate gives a record of zero. Table 7 gives the record format.

=========  ==========  =====================================
Bits       Field       Source
=========  ==========  =====================================
31         valid       ``valid``
30:27      amask       ``amask``
26:25      smask       ``smask``
24:17      time        ``time``
16:10      curv        ``curv[11:5]``
9:0        phi         ``phi0[13:4]``
=========  ==========  =====================================

The records pass one register station and are written, one memory per quadrant, at the
write pointer. The records of crossing ``e`` are written at edge ``e + 13``. The write pointer
advances by one every clock, modulo 512.

8.2 Readout
-----------

An ``l1_accept`` sampled at edge ``k`` reads the four records written at edge
``k + 1 - D``, where ``D`` is the Level-1 delay (``L1_DELAY``, 1 to 511). In steady operation
these are the records of the crossing sampled at edge ``k - 12 - D``. The readout is driven
after edge ``k + 3``: ``ro_valid`` is 1 for one clock and ``ro_data`` holds quadrant n's
record in bits ``32n+31 .. 32n``. Between readouts ``ro_valid`` is 0 and ``ro_data`` is 0.
An accept can be given in every clock.

A fill counter, cleared by ``rst_n``, counts the records written since the reset, up to 511.
A readout whose records were written before the reset is empty: ``ro_valid`` rises, and
``ro_data`` is 0 (DR-6). Counted from the first clock edge ``E1`` after ``rst_n`` rises, the
clk domain leaves reset after ``E2``, the first record is written and the first accept is
sampled at ``E3``, and an accept sampled at ``Ek`` is empty when ``k + 1 - D < 3``.

The read address never equals the address written in the same clock, because ``D`` is
limited to 1 to 511, so the memory never reads and writes one word at once.

9 Configuration and run control
===============================

The ``run`` bit in ``CTRL`` is cleared by ``rst_n``. The inverse tables, road tables, scale
registers, line memories, ``L1_DELAY``, ``ASYM_THR`` and ``ZHIST_CFG`` are written only while
``run`` is 0. A write to any of them while ``run`` is 1 completes with ``apb_pslverr`` and
changes nothing (DR-4). A write to ``CTRL`` sets the top's ``run`` bit and, over the
configuration bus, the ``run`` bit of each partition.

While ``run`` is 0 the partitions' candidates are invalid, the line memories' datapath port
is disabled, and the veto word is 0. ``run`` should be changed only while the segment inputs
carry no valid segment. For crossings in flight when ``run`` changes, each quadrant's candidate
is computed or invalid, its record is computed or 0, and the veto word is computed from
those candidates or is 0.

10 Resets and clock-domain crossing
===================================

10.1 Resets
-----------

Each reset is asserted asynchronously and released through a two-stage synchronizer of its
own domain. In ``shift`` mode (``test_mode`` = 1) the synchronizers are bypassed, so that
scan controls every reset. Table 8 gives the minimum lengths.

===========  ===========  ==========================================================
Reset        Minimum      Reason
===========  ===========  ==========================================================
``rst_n``    200 ns       the pclk side samples the clk domain's reset state with a
                          two-stage synchronizer and drops its request one pclk cycle
                          later; four pclk periods cover this before the clk side
                          leaves reset
``presetn``  200 ns       the clk side must see the request fall and drop its
                          acknowledge (three clk periods) before the pclk side leaves
                          reset; four pclk periods cover this with margin
===========  ===========  ==========================================================

A reset of the clk domain alone clears the pipelines, the ``run`` bit, ``L1_DELAY``,
``ASYM_THR``, ``ZHIST_CFG``, the z histogram, the record pointer and fill counter, and the
clk side of the handshake. It does not change the tables in the partitions or the memory
contents. A reset of the pclk domain alone clears the APB slave and the pclk side of the
handshake, and changes no configuration.

10.2 APB handshake
------------------

The APB slave runs on ``pclk``. It passes each access to the clk domain by a four-phase
request and acknowledge handshake. The address, write data and direction are held in pclk
registers that have no reset and are loaded only while the handshake is idle, so a
``presetn`` that meets an access can neither tear the word that the clk side captures nor
change it while it is in use. A write that meets ``presetn`` is therefore performed whole or
not at all. The clk side performs the access once per rising request and holds its read
data and error flag stable while its acknowledge is high. It raises the acknowledge only
once the access has taken effect. An access sent to the partitions, a write to ``CTRL``
among them, therefore waits three clocks for their register stations, as a partition read
waits for its data.

The state of each reset is synchronized into the other domain. While the pclk side sees the
clk domain in reset, an access completes in its first access cycle with ``apb_pslverr``, and
a pending access is abandoned: it completes with ``apb_pslverr``, and its write may or may
not have been performed. While the clk side sees the pclk domain in reset it drops its
acknowledge and ignores the request. After either reset ends, both sides restart from idle.
Section 5 of the interface specification gives the cycle-level behaviour.

11 Latency budget
=================

The segment-to-veto latency is 19 clocks: a segment sampled at edge ``e`` gives its veto word
at edge ``e + 18``, and the bench measures 19 cycles from the clock in which the segment is
applied to the clock in which the veto word appears. Table 9 gives the budget in register
stages.

==============================================================  ======  ===========
Section                                                         Stages  Edges
==============================================================  ======  ===========
``quad_fit``: input register (P1) to ``cand`` register (P11)    11      e .. e+10
receive registers in ``pair_fit`` and the line memory address   1       e+11
capture register at the line memory's ``dout1``                 1       e+12
line parameters                                                 2       e+13, e+14
line residual                                                   2       e+15, e+16
compare and asymmetry                                           1       e+17
``veto_form`` output register                                   1       e+18
Total                                                           19
Reserve for a bus station or a longer fit (limit 21)            2
==============================================================  ======  ===========

The line memory's address is driven straight from the candidate buses, so the macro's own
address register is the receive stage (DR-8). All four quadrants have the same number of
stages to ``pair_fit``, so the candidates of one crossing meet in the same clock. A station
added to a candidate bus is added to all four and taken from the reserve.

12 Size
=======

The requirements estimate 17,000 cells per partition with 8 roads and 16,000 cells of the
top's own logic. ``ROADS`` was set from the first synthesis of ``quad_fit`` at 8 roads, to
the value within 4 to 12 that comes nearest 17,000 cells. Table 10 gives the counts of the
flow's synthesis (delay-oriented mapping, before scan and physical cells); run records are
kept in the runs table.

==========================================  ==========  ==========  ==================
Item                                        Cells       Cell area   Run
==========================================  ==========  ==========  ==================
``quad_fit``, ``ROADS`` = 8, first count    200,877     1.05 mm2    R02
``quad_fit``, ``ROADS`` = 4, chosen         114,220     0.62 mm2    R03
``quad_fit``, one register per P5 product   109,551     0.62 mm2    R09
one ``qf_road``, one register per product   19,742      0.10 mm2    R09
``quad_fit`` without its roads              about 30k   0.20 mm2    R02
``trig_top`` own logic                      41,632      0.44 mm2    T01
==========================================  ==========  ==========  ==================

``ROADS`` is 4, the lowest accepted value, and the partition is still 6.4 times the
estimate. Each road forms the products of its inverse entries (16 bits) with its sums (up to
18 bits) as eight partial products, each with its own register, and sums them in the next
stage. These take about 65% of a road. The shared part alone
(drift correction of 12 segments, stereo choice, line sums, configuration) is larger than
the estimate. The top's own logic is 2.6 times its estimate, mostly the two line fits, whose
exact products take 18,800 cells each. Neither level is padded, and no function is cut. Mappings
for area gave 40% to 60% fewer cells but missed the clock by 3 ns to 11 ns in one road at
the slow corner, measured after synthesis, so the delay-oriented mapping is kept. Run R22
synthesized the whole partition with fourteen mappings. Booth multipliers under the
delay-oriented mapping gave 84,218 cells with the clock met (buffers and ties aside), and
every mapping under 51,000 such cells missed the clock by 8 ns or more at the slow corner.
The outlines follow from these counts (section 13).

13 Floorplan and clocking
=========================

13.1 Die and core
-----------------

The die is an L whose northeast notch, 40% of the width by 40% of the height, holds the
chip's link serializer. The four ``quad_fit`` placements stand in a column in the west arm,
the top's own logic fills the spine east of the column and the south arm, and the record
memories stand in a column below the notch.

The height follows from the partition column. Four partitions of 829.60 um and three
channels of 40.80 um make a column of 3,440.80 um. One met5 strap pitch (27.20 um) of rows
lies between the column and the core edge at each end, and the core edge lies 21.76 um
inside the die, so

.. code-block:: text

   H = 3,440.80 + 2 * 27.20 + 2 * 21.76 = 3,538.72 um

The width follows from the utilization target ``u`` of 44%, counted on the L core inside
the ring with the partitions and memories at their outlines and the tap cells included.
The taps take a share ``t`` of the rows, and the rows cover the L core less the area ``K``
where the macros, their keep-outs and the channels leave none. The L core is the die's
outline moved inwards by the ring's outer edge, ``d`` = 15.5 um, and its area ``A``
follows from

.. code-block:: text

   u * A = M + C + G + t * (A - K)
   A     = (M + C + G - t * K) / (u - t)
   A     = 0.84 * W * H - 2 * d * (W + H) + 4 * d^2

Table 11 gives the terms from the synthesis of ``trig_top`` on the partition's views, and
the result. The width is rounded to the site grid.

=====  ===============================================================  ===============
Term   Content                                                          Value
=====  ===============================================================  ===============
M      four partitions (1,656.00 x 829.60 um), two line memories and    7,014,849 um2
       four record memories, at their outlines
C      cell area of the top's own logic, 41,622 cells                   247,790 um2
G      growth of its 3,120 flops into their scan twins                  19,541 um2
t      tap share of the rows under the kit's 14 um rule                 1.68%
K      macros, keep-outs and channels, where there are no rows          7,934,581 um2
A      L core inside the ring                                           16.894 mm2
W      die width                                                        5,779.44 um
=====  ===============================================================  ===============

The notch's inner corner is rounded to the site and row grids at x = 3,467.48 um and
y = 2,124.32 um, so the notch is 40.0% of each side. The macros alone take 41.5% of the L
core, so the top's own cells are spread thinly over the spine and the south arm.

13.2 Placement of the objects
-----------------------------

The floorplan follows the data flow from the west edge to the notch. Table 12 gives the
objects, in microns from the die's lower left corner. Every macro is placed by
``flow/trig_top/floorplan.tcl`` from the partition's LEF and the memories' LEFs.

=========================  ====================================================================
Object                     Placement
=========================  ====================================================================
Die                        L with corners (0, 0), (5,779.44, 0), (5,779.44, 2,124.32),
                           (3,467.48, 2,124.32), (3,467.48, 3,538.72) and (0, 3,538.72)
Core                       the L moved 20.24 um (x) and 21.76 um (y) inwards
``quad_fit``               R0 at x = 50.60, ``u_quad3`` to ``u_quad0`` at y = 48.96, 919.36,
                           1,789.76 and 2,660.16
Channels                   40.80 um between partitions, blocked for cells, supply straps only
Port buffer strip          top-level rows 30.36 um wide between the core edge and the column
Bus corridor               200 um of the spine next to the column, free of macros, where the
                           candidate, configuration and scan buses run north and south
Line memories              R0 at x = 1,946.72, ``u_pair_a`` at y = 1,907.90 beside ``u_quad1``
                           and ``u_pair_b`` at y = 1,038.50 beside ``u_quad2``
Pair units                 ``u_pair_b`` over 920 x 990 um east of memory B's keep-out, up to
                           memory A's (x = 2,471.50 to 3,391.50, y = 872.90 to 1,862.90), and
                           ``u_pair_a`` over 1,100 x 760 um above memory A's keep-out
                           (x = 1,946.72 to 3,046.72, y = 2,350.40 to 3,110.40)
Z histogram                x = 2,471.5 to 2,871.5 and y = 1,907.90 to 2,305.40, between the
                           pair boxes east of memory A's keep-out
``veto_form``              x = 3,292.5 to 3,442.5 and y = 2,124.32 to 2,374.32, under the veto
                           pins at the L's inner corner
Spine                      the rest of the top's own logic from the corridor to x = 3,467.48,
                           chiefly configuration and the APB slave
Record memories            x = 5,040.68, ``u_mem0`` (MX) at y = 1,635.04, ``u_mem1`` (R0) at
                           1,102.26, ``u_mem2`` (MX) at 606.94 and ``u_mem3`` (R0) at 67.26
Record logic strip         x from 3,467.48 to 5,000.68 below the notch
Notch                      free of cells and of the core's metal on every layer
=========================  ====================================================================

Each line memory's ``addr1`` pins lie midway between the candidate pins of the two quadrants
that its pair unit serves, because the hit masks drive ``addr1`` straight from the
partitions. In R0 the line memory's ``dout1`` and ``clk1`` face north, ``addr1`` faces east
and south, and the load port faces the column. The record memories' write port and ``clk0``
face the record logic strip. They stand in two pairs, each with one memory mirrored, so
that the ``dout1`` edges of ``u_mem0`` and ``u_mem1``, and of ``u_mem2`` and ``u_mem3``,
face each other across read channels of 116.24 and 123.14 um, and the write ports of ``u_mem1`` and
``u_mem2`` face each other across a write channel of 78.78 um. Each read channel keeps
27.20 um of rows between the two keep-outs, where the 64 capture registers of its
memories are placed. Stacked alike in R0 with 73.36 um between them, the memories'
keep-outs met in every channel, the capture registers were placed on the stack's west
side up to 600 um from their pins, and the half cycle after the read failed by 0.734 ns
with 148 fF on a ``dout1`` pin whose limit is 27.6 fF (run T09-ECO3). The candidate buses of
quadrants 0 and 3 run in the bus corridor on the top's own met2 to met4, so ``quad_fit`` has
no feedthrough. Partitions route on met1 to met4 and the top adds met5.

Global placement is driven by wire length at a target density of 0.40. It strings each pair
unit's pipeline between anchors millimetres apart (candidate pins, line memory, record
strip, veto corner), so the flow then moves each unit into its box. The cells keep the
placer's order and are spread evenly over the box, in strips of ten rows that each hold an
equal share of the unit's cell area. The boxes hold about 0.85 mm2 each, of which the unit's
cells take about an eighth before repair. The z histogram, which reads the pair units' receive
registers directly, is spread the same way over 400 x 398 um east of line memory A's
keep-out, and ``veto_form`` over 150 x 250 um under the veto pins. Every register loaded
straight from a memory's ``dout`` pin is placed just outside the keep-out at that pin, and
every register that drives one partition's configuration pin, or loads from its read data,
beside that pin.

Each segment pin faces its partition's ``seg`` pin on the same met3 track. The veto pins
stand 13.8 um apart on the notch's west-facing edge just above the inner corner, and the
readout pins are spread over the notch's south-facing edge above the record logic strip.
The south edge carries the partitions' scan ports next to the column, then APB, the clocks,
the resets, the test controls and the top's own scan chains under the spine, and
``l1_accept`` under the record logic strip.

13.3 Keep-outs
--------------

Every memory side carries pins, so every memory keeps at least 40 um clear on each side,
and the record memories stand at least 60 um apart and 40 um clear of the ring. A record
read channel also keeps at least 27 um of rows between its two keep-outs, which holds one
met5 strap of each supply, because met4 straps in a narrower strip found no met5 strap
of their own net (PDN-0110). The macros
are also placed on the grids of the rows and of the supply straps, because pdngen leaves
out a via wherever a strap covers the end of another shape only in part. Table 13 gives the
rules.

===========================================  ================================================
Rule                                         Reason
===========================================  ================================================
column pitch a whole number of met5 strap    every partition sits alike on the rows and on
pitches (870.40 um, 32 pitches)              the straps
every memory's top edge 0.8 um above a       the kit's memories route cleanly there, and
multiple of 6.9 um                           not with the edge 2.5 or 3.6 um above it
every keep-out edge across the rows          each met4 strap ends on a whole rail, and no
halfway between two met5 straps              met5 strap lies at the edge of a keep-out
no met5 strap over the end of a macro's      every strap that crosses a macro's supply pin
met4 supply pin                              gets its whole via
===========================================  ================================================

Each keep-out is therefore the 40 um halo, widened across the rows to the next line between
two straps, and is blocked for cells. It is 20.40 um at each end of a partition, 43.34 to
48.76 um below and above the line memories and 40.10 to 52.30 um at the record memories.
A halo box cannot be wider below a macro than above it, so where a record memory's
keep-out is, its halo takes the width above on both sides, the hard blockage covers the
whole keep-out, and the flow removes the rows under the blockage itself.

13.4 Power grid
---------------

The ring follows the L 3.5 um inside the die edge, ``VGND`` outside ``VPWR``, each 5 um wide
with 2 um between them, on met4 along the vertical sides and met5 along the horizontal ones.
The rows have met1 rails. Where the top has rows, met4 straps of 1.6 um run at the
partition's own pitch of 27.14 um. Straps of 1.6 um on met5 run over the whole core at
27.20 um, ten rows, and join the partitions and the memories at their met4 supply pins. The
top is fed at its ring on the south and west edges (section 14).

13.5 Clocks
-----------

``clk`` enters on the south edge below the spine. The tree builder makes two trees from the
root: a macro tree to the four partitions' ``clk`` pins and a register tree to the top's own
registers. It balances them by the partitions' own insertion delay, so that each partition's
pin is tapped early by that delay and the partitions' registers and the top's registers are
clocked together. The partition's insertion from its ``clk`` pin to the mean of its
registers is 2.90 ns at ss_100C_1v60 and 1.17 ns at ff_n40C_1v95, measured on its tree.
The memories' clock pins are taken off the clock net before the tree is built and joined
to the leaf of the register tree nearest each pin afterwards, because the tree builder
would otherwise put them on the macro tree, well ahead of the registers that capture their
read data. ``pclk`` has its own small tree in the south of the spine. On a tree that
small the builder clusters no sinks, and in run T09-ECO3 the ``pclk`` registers hung on
four branch buffers whose nets spanned up to 1 mm, with a clock transition of 279 ps at
tt_025C_1v80. After the tree, every leaf net whose sinks span more than 400 um has them
grouped in squares of 200 um, each behind a ``clkbuf_8`` at its centre. In run T10 that
applies to the four leaves of ``pclk``, of the APB request clock and of the configuration
command clock, and to some leaves of three small gated clocks of the configuration unit. The constraints are
read again once the tree exists, so that the port budgets count from the registers' mean
arrival.

13.6 Partition port budgets
---------------------------

The partition's budgets come from the top floorplan. Table 14 gives them, counted from the
mean clock arrival at the partition's registers. The figures measured on the placed top are
taken at ss_100C_1v60 with placement parasitics and the 5% derates.

=================  ==========  ================================================================
Ports              Budget      Derivation
=================  ==========  ================================================================
``seg``            input       4.7 ns at the top's pins, plus the port's driver, a port buffer
                   5.4 ns      and 50.6 um of wire across the strip (latest arrival measured
                               5.37 ns)
``cand``           output      the longest runs are quadrant 2 to ``u_pair_a`` and quadrant 3
                   7.5 ns      to ``u_pair_b``, up to 1,650 um with repeaters, into the
                               intercept difference that ``pair_fit`` forms ahead of its
                               receive register (measured 6.9 ns placed and 7.5 ns on the
                               tree, where the capture clock's own skew is counted)
``cfg_*`` in       input       from a register station beside the partition (clock-to-output
                   2.0 ns      and 200 um of wire)
``cfg_rdata``      output      into that station (measured 0.47 ns)
                   2.0 ns
``scan_in``,       40 ns       shift mode only, 5 ns each way
``scan_out``       period
=================  ==========  ================================================================

The partition's ``cand`` register drives its pins directly, so it meets its share of the
cycle, 3.9 ns after the uncertainty, with its own clock-to-output of about 2.2 ns.

14 Power
========

Both levels use the nets ``VPWR`` and ``VGND``, and the memories' ``vccd1`` and ``vssd1``
join them. The partition has met1 rails and met4 straps, which are its supply pins. The top
has a ring around the L core, met4 straps in its own area and met5 straps over everything,
which join the partitions and memories at their met4. The top is fed at its ring on the south
and west edges, where the chip's supply pads are. The drop analysis takes a feed point on
each ring net every 200 um along those two sides.

The 3% static drop is shared as 1.0% in the partition and 2.0% at the top, because the drops
add. Each memory is counted at 5 mW. The top's drop analysis loads each ``quad_fit``
placement with that partition's own power on the sustained workload, fed over its met4
supply pins, so that the top's straps carry the partitions' current as well as their own.
