.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings on the plan, fixes and coverage
.. ---------------------------------------------------------------------------

===================================
Minehead-TRG trigger core: review
===================================

1 Findings
==========

The plan was reviewed against the requirements by readings of ordinary operation, of limits,
errors and mode changes, and of the budgets. A second reading of the plan added R2-1 to R2-3.
Each row gives the failing case, its severity, the fix in the specification and the test or
run that covers it. Table 1 lists them.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A road that drops hits fits two points exactly (residual 0) and beats the 4-hit road of
       a clean track; an empty pair or one hit per quadrant then flags a false cosmic.
     - serious
     - Roads need three axial hits; ranking by eligibility, hit count, residual; candidate
       valid only with an eligible road; compare only with both valid, per degree of freedom,
       tie not a cosmic (spec 4.2, 4.3, 5.3).
     - bench run ``test=directed``
   * - DR-2
     - Two roads differ only in a stereo slot; the fixed tie-break takes the background
       segment and z is wrong, and an empty stereo slot had no way to say so.
     - serious
     - Stereo segments chosen after the circle, nearest the other stereo superlayer, with a
       2-bit stereo mask; the histogram skips z without both (spec 4.4, 6).
     - bench run ``test=directed``
   * - DR-3
     - An APB access while ``rst_n`` alone is held waits for ever, and a stale request writes
       into fresh registers after the release.
     - serious
     - Each reset's state is synchronized into the other domain; access completes with
       ``apb_pslverr`` in its first access cycle; both sides restart from idle (spec 10).
     - bench run ``test=reset_clk``
   * - DR-4
     - Tables written by separate accesses while fits run leave a half-written inverse in use;
       a port-0 write can meet the port-1 read of one line memory word.
     - serious
     - ``run`` bit; tables, memories and delay written only with ``run`` 0, else
       ``apb_pslverr`` and no change; port 1 disabled while ``run`` is 0 (spec 9).
     - bench run ``test=registers``
   * - DR-5
     - Unloaded line memory after reset puts X on ``veto``.
     - serious
     - ``veto`` held at 0 while ``run`` is 0; valid pipeline reset (spec 7).
     - bench run ``test=directed``; four-state simulation from reset (not built yet)
   * - DR-6
     - After ``rst_n`` the record pointer restarts and an accept reads records from before the
       reset; ``D`` = 0 or 512 reads the word being written.
     - serious
     - Fill counter cleared by ``rst_n`` marks empty readouts; ``D`` limited to 1 .. 511
       (spec 8).
     - bench run ``test=readout``
   * - DR-7
     - Azimuth 3 with a correction of -6 wraps to 4093 in 12 bits.
     - minor
     - Corrected azimuth is signed 14 bits (spec 4.1).
     - bench run ``test=directed``
   * - DR-8
     - The line memory read was counted as one stage, leaving no reserve.
     - minor
     - The hit masks drive the macro's address pins straight from the candidate buses, so
       its address register is the receive stage; 19 stages used, 2 in reserve (spec 11).
     - ``latency_cycles`` from ``test=workload``; mask paths in flat timing
   * - DR-9
     - Outlines sized with no margin for taps, scan and repair.
     - serious
     - Outlines derived from the first synthesis with scan flops and taps counted.
     - floorplan check script in CI (utilization of the placed partition)
   * - DR-10
     - The record memory column left no room for pins on the east and west edges.
     - serious
     - 40 um on every side with pins; one memory may move into the spine.
     - top global route overflow and the floorplan check on the placed top (not run on
       the partition's final outline yet)
   * - DR-11
     - No top-level rows west of the partitions for the segment port buffers.
     - serious
     - Partition column starts at about x = 50 with a strip of top rows at least 14 um wide.
     - electrical check (buffer at every port), hold at the fast corner; floorplan check on
       the placed top (not run on the partition's final outline yet)
   * - R2-1
     - Adding the line sums of opposite quadrants with one sign cancels a cosmic's offset from
       the beamline; a model written from the same sentence agrees with the RTL.
     - serious
     - Side B enters the line fit with the regressor ``-u``, and the line memory holds the
       inverse for the signed regressor (spec 5.1, 5.2).
     - model self-test on geometric tracks; cosmics generated from geometry in
       ``test=directed`` and ``test=workload``
   * - R2-2
     - The top's IR-drop analysis has no current for the four partitions, so a 1% reading
       could be 4% in the chip.
     - serious
     - The top's drop analysis loads each ``quad_fit`` placement with that partition's own
       power on the workload, fed over its met4 supply pins (spec 14).
     - top ``ir`` check in the full sign-off run (not run yet)
   * - R2-3
     - ``presetn`` during a pending write clears the pclk crossing registers while the clk side
       captures them, storing a torn word.
     - serious
     - Crossing registers have no reset and are loaded only while the handshake is idle;
       ``presetn`` lasts at least 200 ns (spec 10).
     - bench run ``test=reset_apb``
