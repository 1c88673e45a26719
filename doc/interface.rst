.. ---------------------------------------------------------------------------
.. interface.rst  Ports, registers and bus timing of the trigger core
.. ---------------------------------------------------------------------------

======================================
Minehead-TRG trigger core: interface
======================================

1 Clocks and modes
==================

The core has two clocks and two modes. Table 1 gives them.

==========  ==========  ==============  ================================================
Clock       Port        Period          Use
==========  ==========  ==============  ================================================
``clk``     ``clk``     11.792 ns       segments, fits, veto, records, configuration
``pclk``    ``pclk``    50 ns           APB slave
==========  ==========  ==============  ================================================

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both are 1 and
``clk`` and ``pclk`` run at 40 ns. The two clocks are asynchronous in both modes, and no scan
chain mixes them.

2 Top-level ports (trig_top)
============================

Every input is driven by a ``sky130_fd_sc_hd__buf_2`` and every output drives 15 fF, since
all neighbours are on-chip logic. Budgets count from the mean clock arrival at the core's
registers. Table 2 lists the ports.

================  =====  =====  ======================  =====================================
Port              Dir    Width  Edge                    Timing in ``func``
================  =====  =====  ======================  =====================================
``seg_q0``        in     264    west, northmost         input 4.7 ns after ``clk``
``seg_q1``        in     264    west                    input 4.7 ns
``seg_q2``        in     264    west                    input 4.7 ns
``seg_q3``        in     264    west, southmost         input 4.7 ns
``l1_accept``     in     1      south                   input 5.9 ns after ``clk``
``apb_psel``      in     1      south                   input 25 ns after ``pclk``
``apb_penable``   in     1      south                   input 25 ns
``apb_pwrite``    in     1      south                   input 25 ns
``apb_paddr``     in     16     south                   input 25 ns
``apb_pwdata``    in     32     south                   input 25 ns
``apb_prdata``    out    32     south                   output 25 ns before ``pclk``
``apb_pready``    out    1      south                   output 25 ns
``apb_pslverr``   out    1      south                   output 25 ns
``veto``          out    16     notch, west-facing      output 5.3 ns before ``clk``
``ro_data``       out    128    notch, south-facing     output 5.3 ns
``ro_valid``      out    1      notch, south-facing     output 5.3 ns
``clk``           in     1      south                   11.792 ns
``pclk``          in     1      south                   50 ns
``rst_n``         in     1      south                   asynchronous, active low
``presetn``       in     1      south                   asynchronous, active low
``scan_en``       in     1      south                   0 in ``func``
``test_mode``     in     1      south                   0 in ``func``
``scan_in``       in     20     south                   ``shift`` only
``scan_out``      out    20     south                   ``shift`` only
================  =====  =====  ======================  =====================================

Segment bus ``seg_qn`` carries the 12 segments of quadrant n in the format of the
specification, section 3. The veto word, records and readout are given there in sections 7
and 8. ``veto``, ``ro_data``, ``ro_valid``, ``apb_prdata``, ``apb_pready`` and
``apb_pslverr`` are driven straight from registers.

3 Partition ports (quad_fit)
============================

The partition has the ports in Table 3. Its port budgets are derived from the top floorplan
in the specification, section 13.

===============  =====  =====  ======  ====================================================
Port             Dir    Width  Edge    Function
===============  =====  =====  ======  ====================================================
``seg``          in     264    west    segments, sampled by the input register (P1)
``cand``         out    105    east    candidate, from the P11 register
``cfg_sel``      in     1      east    configuration access strobe
``cfg_we``       in     1      east    1 for a write
``cfg_addr``     in     8      east    register address
``cfg_wdata``    in     32     east    write data
``cfg_rdata``    out    32     east    read data, from a register
``clk``          in     1      east    main clock
``rst_n``        in     1      east    reset, already synchronized to ``clk``
``scan_en``      in     1      east    scan shift enable and clock-gate test enable
``scan_in``      in     4      east    scan chain inputs
``scan_out``     out    4      east    scan chain outputs
===============  =====  =====  ======  ====================================================

The configuration bus is synchronous to ``clk``. The partition samples ``cfg_sel``,
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` at edge ``k``. With ``cfg_sel`` and ``cfg_we``
both 1, the addressed register is written at edge ``k + 1``. With ``cfg_sel`` 1 and
``cfg_we`` 0, ``cfg_rdata`` loads the addressed register, zero-extended, at edge ``k + 1``
and holds it until the next read. An unmapped address reads 0, and a write to it is ignored.
The partition writes whatever it is sent, since the top refuses writes while ``run`` is 1.
A crossing sampled at edge ``k + 1`` or later uses the written value, and crossings already
in flight can use either value at each stage. ``rst_n`` clears RUN and the valid bits of
the pipeline, so the valid bit of ``cand`` is 0, and the other fields of ``cand`` are not
reset. Table 4 gives the partition's registers.

==============  =========  ======  ========  =====================================================
``cfg_addr``    Name       Bits    Reset     Content
==============  =========  ======  ========  =====================================================
0x00 - 0x3F     INV        15:0    none      inverse entry e of hit mask m, where m is
                                             ``cfg_addr[5:2]`` and e is ``cfg_addr[1:0]``
                                             (0: I00, 1: I01, 2: I11; e = 3 is unmapped)
0x40 + j        ROAD       3:0     none      road table entry ``sel[j]``, j < ``ROADS``
0x50 + L        DSCALE     7:0     none      drift scale of superlayer L = 0 .. 5
0x58            ZSCALE0    7:0     none      z scale of S0
0x59            ZSCALE1    7:0     none      z scale of S1
0x5A            ZLIM       8:0     none      z range limit
0xFF            RUN        0       0         partition ``run`` bit, written by the top
==============  =========  ======  ========  =====================================================

4 Register map (APB)
====================

The APB slave decodes ``apb_paddr[15:2]``, and ``apb_paddr[1:0]`` are ignored. Reads of an
unmapped address and writes to it, or to a read-only register, complete with
``apb_pslverr`` and change nothing, and a read with an error returns 0. Table 5 gives the
map. Registers marked "run 0" are written only while ``run`` is 0. A write to them while
``run`` is 1 completes with ``apb_pslverr`` and changes nothing. Reads are allowed at any
time. Bits outside a register's field read as 0 and are ignored on write, and ``L1_DELAY``
refuses a value outside 1 .. 511.

===================  ===========  ======  ======  =========  ==================================
Address              Name         Bits    Access  Reset      Content
===================  ===========  ======  ======  =========  ==================================
0x0000               CTRL         0       RW      0          ``run``; a write also sets
                                                             every partition's RUN
0x0004               L1_DELAY     8:0     RW      1          Level-1 delay ``D``, run 0;
                                                             a value outside 1 .. 511 is
                                                             refused with ``apb_pslverr``
0x0008               ASYM_THR     7:0     RW      255        event-time asymmetry threshold,
                                                             run 0
0x000C               ZHIST_CFG    14:0    RW      0x7F18     bits 7:0 center bins, bits 14:8
                                                             ``bg_thr``, run 0
0x0010               FILL         8:0     RO      0          records written since ``rst_n``,
                                                             up to 511
0x0020 + 4b          ZBIN b       6:0     RO      0          ``count[b]``, b = 0 .. 7
0x1000 + 0x400n      partition n  31:0    RW      --         ``cfg_addr`` = ``apb_paddr[9:2]``
+ 4c                                                         of ``u_quadn``, c < 0xFF, run 0;
                                                             unmapped addresses of Table 4
                                                             and RUN are refused
0x2000 + 4i          LINE_A i     31:0    RW      none       line memory of pair a, word i,
                                                             run 0
0x2400 + 4i          LINE_B i     31:0    RW      none       line memory of pair b, word i,
                                                             run 0
===================  ===========  ======  ======  =========  ==================================

All of these registers are in the clk domain and are reached through the handshake of
section 5. Reset values are set by ``rst_n``. Partition registers and line memory words
have no reset value and must be written while ``run`` is 0 before use.

5 APB transfers and resets
==========================

5.1 Normal transfers
--------------------

The slave follows the APB protocol with wait states. At the pclk edge that ends a setup phase
(``apb_psel`` 1, ``apb_penable`` 0), the slave starts the access. It also starts an access at
an access phase whose setup phase it did not see because it was still leaving reset, so a
master that holds its transfer across the release of ``presetn`` is served. When the handshake is idle
it loads the address, data and direction into its crossing registers and raises the request
at once. Otherwise it does so at the first pclk edge at which the previous acknowledge has
fallen. The clk side captures the crossing registers, performs the access and raises its
acknowledge once the access has taken effect. At the pclk edge after the synchronized
acknowledge is seen, ``apb_pready`` rises for one pclk cycle with ``apb_prdata`` and
``apb_pslverr``, and the request falls.
``apb_prdata`` is 0 whenever ``apb_pready`` is 0 or the access is a write.

An access takes six to nine pclk cycles, counted from the setup phase to the cycle with
``apb_pready`` 1, both included, depending on the phase of the two clocks and on the target.
The master must hold ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` stable until
``apb_pready`` is 1, as the protocol requires.

5.2 Requests that meet on one resource
--------------------------------------

Table 6 gives the outcome wherever two requests can meet on one address or resource.

=======================================================  ======================================
Requests                                                 Outcome
=======================================================  ======================================
APB write to a line memory word and the datapath read    cannot meet: writes need ``run`` 0,
of the same memory                                       and the datapath port is disabled
                                                         while ``run`` is 0
APB read of a line memory word and the datapath read     both reads return the stored word
Record write and accept read of one record address       cannot meet: the read address is
                                                         ``D`` (1 .. 511) behind the write
Configuration write while ``run`` is 1                   refused with ``apb_pslverr``, no
                                                         change
Accept during the fill after ``rst_n``                   empty readout: ``ro_valid`` 1 with
                                                         ``ro_data`` 0
Accept in every clock                                    one readout per accept, in order
CTRL write while segments carry valid hits               allowed; crossings in flight give
                                                         either their computed flags or 0
=======================================================  ======================================

5.3 Resets during transfers
---------------------------

Table 7 gives what an access sees when it meets a reset of either domain. The clk domain
counts as in reset, for the pclk side, from at most three pclk edges after ``rst_n`` falls
until three pclk edges after edge ``E3`` of the specification, section 8.2 (the third clk
edge after ``rst_n`` rises). Accesses are served normally from then on. This state depends
on ``rst_n`` alone, so ``presetn`` does not clear it.

=========================================  =======================================================
Case                                       Outcome
=========================================  =======================================================
setup phase while the clk domain is in     ``apb_pready`` and ``apb_pslverr`` are 1 in the first
reset                                      access cycle; nothing is written
``rst_n`` falls during an access           the access completes with ``apb_pslverr`` within five
                                           pclk cycles of the fall, or normally if the
                                           acknowledge was already on its way. A write that
                                           completes normally has been performed, and one that
                                           completes with ``apb_pslverr`` may or may not have
                                           been
``presetn`` falls during an access         ``apb_pready`` stays 0 and the access is abandoned; a
                                           write is performed whole or not at all
both resets together                       both sides restart from idle, and a write is
                                           performed whole or not at all
first access after either reset ends       served normally, or with ``apb_pslverr`` while the
                                           clk domain is still seen in reset
=========================================  =======================================================

No port accepts a transfer while the logic behind it is in reset. ``l1_accept`` is ignored
and ``ro_valid`` and ``veto`` are 0 while ``rst_n`` holds the clk domain in reset, and
``apb_pready`` is 0 while ``presetn`` is asserted.

6 Readout timing
================

``l1_accept`` is sampled at every clock edge. An accept sampled at edge ``k`` gives one
readout, with ``ro_valid`` 1 in the clock after edge ``k + 3``. Section 8 of the specification
gives which records are read and when a readout is empty.
