# Minehead-TRG trigger core

The Level-1 drift-chamber track identifier of a trigger ASIC: a cosmic and beam-background
veto in sky130hd at 84.8 MHz. Four placements of one hardened quadrant fitter (`quad_fit`)
feed a top level (`trig_top`) that pairs opposite quadrants, fits a straight line through the
chamber, histograms the z origin, forms a 16-bit veto word every clock and keeps a record of
every crossing in four SRAMs for readout on a Level-1 accept. Configuration is over APB.

![quad_fit routed, run R23](runs/quad_fit_routed.png)

*`quad_fit` after detailed routing and seven repair rounds on met1 to met4 (run R23): 1,656 x 830 um,
segments enter on the west edge, candidate and configuration leave on the east. The routed
top level (run T13B: the four partitions in the west column, the record SRAMs in two
facing pairs at the east edge, the L with its notch at the northeast) is in
`runs/trig_top_routed.png`.*

The design is not signed off: sign-off leaves the partition's size open, and with it the
top's levels check (below). Both levels are laid out on the present RTL:

- `cfg_regs` acknowledges an access sent to the partitions only once the partition has
  taken it, three clocks later than before, as a partition read waits (commit a4bc29b, an
  RTL change after freeze). A `rst_n` fall in those clocks had lost partition writes that
  completed normally, which the bench's `reset_part` run shows on the earlier RTL.
- The partition's budgets are the specification's: segments in at 5.4 ns and the candidate
  out at 7.5 ns (commit 5e47aea). The partition was rebuilt from synthesis with them (R23,
  `make final-quad_fit views-quad_fit`, 4 hours 11 minutes) and signed off; every stage gave
  R21's figures, since the segment and candidate paths keep more than 1.5 ns of slack.
- The top's IR-drop analysis is fed only from the ring's south and west sides, every
  200 um, where the supply pads are (commit c1bb7c4).
- The top was rebuilt from synthesis on that RTL and R23's views (T13, `make final-trig_top`,
  flow of commit 7f2cd58). Its sign-off failed on one SRAM address pin's slew (0.789 ns at
  ss against 0.75 ns) and flat timing missed hold by 0.004 ns into `u_quad2/cfg_we`, where
  the top, timing the partition by its views, read +0.092 ns. The closing stage now splits
  such a net with a buffer halfway along, and puts a delay cell before each partition
  configuration input with less than 0.20 ns of hold at ff, since the views read hold there
  up to 0.105 ns better than flat timing does (`make flat-pin-hold`). T13B is T13's rounds
  through that closing stage (commit 7d560f6).

In R23 and T13B every check of both levels passes in sign-off but the partition's size,
which leaves the top's levels check open. Of the project's own checks, only the clock
report's limit on skew within a port group fails (below); flat timing of both levels
passes.

## Targets and results

Each figure names the run that made it; `runs/runs.csv` lists the runs and
`runs/records.rst` describes them. Sign-off figures are those of `signoff run` on the
finished databases (partition: `runs/R23_signoff.txt`, SIGNOFF OPEN with 26 passed and
size open; top: `runs/T13B_signoff_full.txt`, every check in one run, SIGNOFF OPEN
with 29 passed and levels open). The partition's result is R23, rebuilt from synthesis
with the specification's budgets (commit 5e47aea). The top's is T13B, rebuilt from
synthesis on the RTL of commit a4bc29b and R23's views (T13) and finished through the
closing repair stage of commit 7d560f6.

| target | required | measured | run, commit |
|---|---|---|---|
| main clock, placed | WNS no worse than -0.59 ns at ss_100C_1v60 | partition -0.094 ns, TNS -0.34 ns | R10, 471cbc4 |
| main clock, after the tree | setup met at ss, hold met at ff | partition +0.255 ns at ss, hold +0.101 ns at ff | R18, 56d8958 |
| partition, routed, sign-off | setup and hold met in every mode and corner | setup +0.051 ns at ss, hold +0.063 ns at ff, in func and shift, candidate outputs +1.500 ns at ss against 7.5 ns (met) | R23, 5e47aea |
| top level, placed | WNS no worse than -0.59 ns | met (0.00 in the flow's repair report; T10 +0.293 ns) | T11, ed747b2 |
| top level, after the tree | setup met at ss, hold met at ff | +0.327 ns at ss, hold +0.079 ns at ff after the stage's repair (flow's reading; T12: +0.279 ns and -0.077 ns) | T13, 7f2cd58 |
| top level, global route | no overflow | no overflow | T13, 7f2cd58 |
| top level, routed, sign-off | setup and hold met | setup +0.001 ns in func at ss (`u_pair_b`), hold +0.077 ns at ff (`u_quad1/seg[150]`), in func and shift (met) | T13B, 7d560f6 |
| routing | no violation | partition: router 0, DRC and LVS pass in sign-off (R23); top: router 0, routing, LVS and DRC pass in sign-off (DRC with the partition and SRAMs as black boxes, density not checked) | R23, T13B |
| flat timing (both final netlists, sign-off's parasitics) | met | met in func and shift at ss and ff: setup +0.001 ns at ss (the top's own path), boundary setup +1.305 ns into and +0.610 ns out of the partitions, hold +0.062 ns at ff (`ro_data[111]`), +0.114 ns into the partitions (T13 had -0.004 ns into `u_quad2/cfg_we`) | T13B with R23 |
| clock transition | 150 ps at tt (sign-off) | passes at both levels (top 119 ps) | R23, T13B |
| antennas | no violation | both levels pass (T13's rounds left 1 net, isolated by the closing stage) | R23, T13B |
| slew and capacitance | Liberty limits | no slew or capacitance miss at either level (T13 had 1 SRAM address pin at 0.789 ns, split by the closing stage in T13B) | R23, T13B |
| skew at port registers | sign-off's clocks check (0.30 ns partition, 0.5 ns top) | both pass (top 0.430 ns); the project's clock report, which also limits the skew within each port group to its own 0.30 ns, fails at both levels (partition 0.323 ns in the segment group on its tree stage; top 0.27 to 1.21 ns at ss on T13B with sign-off's parasitics) | R23, T13B |
| segment-to-veto latency | at most 21 clocks, fixed | 19 clocks, equal for every event (RTL; final netlists of T13B and R23) | bench `test=workload`, `make bench-netlist` on T13B |
| throughput | one fit per quadrant per clock | fit_rate 1.0 (RTL; final netlists of T13B and R23) | bench `test=workload`, `make bench-netlist` on T13B |
| cells per partition (estimate) | about 17,000 | 109,551 at ROADS = 4 | R09, 471cbc4 |
| top's own cells (estimate) | about 16,000 | 41,622 synthesized | T13, 7f2cd58 |
| partition utilization | 50% | 51.6% after placement | R18 |
| top utilization on the L core | 44% | 45.1% (floorplan check passes) | T10, T11 |
| channels between partitions | at most 50 um | 40.8 um (floorplan check passes) | T10, T11 |
| static IR drop | 3% (1.0% partition, 2.0% top) | passes sign-off's ir check at both levels (partition 0.013%; top 0.79% on VGND and 0.78% on VPWR, fed at 47 points a net along the south and west ring) | R23, T13B |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (twelve bench runs; a new mutant in `qf_line` survived until two directed cosmics were added) | M04, 37f52c2 |
| coverage | 90% of lines and branches | lines 100%, branches 98.9% (top) and 98.1% (partition) | M04, 37f52c2 |

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), with DR-1 to DR-11 and three further
  findings (R2-1 to R2-3), each with its test.
- Bit-accurate reference model with a self-test that is seen to fail on a wrong sign
  (`SELFTEST_FLIP_SIGN=1`).
- RTL of every unit at full size, matching the model bit for bit. RTL freeze is declared at
  commit 56d8958 (specification, section 1): a later RTL change needs a reason from a
  report, a review finding or a failing test. The one such change, in `cfg_regs` (commit
  a4bc29b), answers the bench's `reset_part` run, which failed on the RTL before it.
- Top-level testbench, written from the specification, every run passing on the RTL with
  fit_rate 1.0 and latency 19 clocks; mutants (27 of 30, 18 of 20) and coverage in CI.
  The `reset_part` run sweeps a `rst_n` pulse over every clk cycle of partition and line
  memory writes and reads each word back.
- Both levels placed within the target on their floorplans (partition R10 -0.094 ns, top
  T10 +0.293 ns), the floorplan check passing on both (T10: 45.1% of the L core, 40.8 um
  channels, record SRAMs in facing pairs) and failing on its bad inputs.
- Partition routed, repaired and finished (R20-ECO5, `make final-quad_fit views-quad_fit`
  end to end in the build folder at commit 152b3bc): detailed routing of R18 and five
  repair rounds on the routed database, each on a fresh extraction with the kit's via
  resistances, with the new nets estimated from the placement and the nets that
  `repair_design` leaves over their slew limit buffered by wire length. Rounds 1 to 4 made
  R19-ECO4's repairs net for net. Full sign-off (`runs/R20-ECO5_signoff.txt`, SIGNOFF OPEN
  with 24 checks passed): setup and hold met in every mode and corner (+0.056 ns at ss,
  +0.070 ns at ff), no slew
  miss, and DRC, LVS, routing, placement, grid, equivalence, RTL match, gate simulation,
  crossings, structure, clocks, IR drop, power, corners, parasitics, SDC, constraints,
  exceptions, mutants, bench and coverage pass.
- The repair rounds judge port register skew at the slow corner's clock arrival, where
  sign-off judges it (the mean of the slow and fast corners' arrivals before, which read the
  top's port registers as spread over 1.2 to 3.6 ns; at the slow corner the study rounds
  read 0.445 ns, as sign-off did).
- Top rebuilt from synthesis on R21's views (T12, `make final-trig_top` end to end in 3 h
  25 min, flow of commit 0aa9acf): no global-route overflow, 0 router violations, seven
  repair rounds on the routed database, GDS with the partition's and the SRAMs' layouts
  merged. Its sign-off (`runs/T12_signoff.txt`) left setup -0.0218 ns at ss on one
  endpoint, 3 slew pins on one net (0.766 ns against 0.75 ns) and one antenna net that
  eight diodes had not mended; LVS, clocks (port register skew) and DRC (a run of its own)
  passed there.
- A closing repair stage after the rounds (`make close-trig_top`,
  `flow/trig_top/close_rounds.sh` and `flow/trig_top/eco_close.tcl`, commits 485791b and
  96194b3) runs the rounds' repair script twice more on fresh extractions: it sizes up the
  driver of each slew or capacitance miss, moves the far sinks of an antenna net that a
  diode cannot mend to a buffer at its driver, repairs setup by sizes and hold, and then
  mends what its own routing leaves. On T12 (T12-ECO9) it took the flow's setup from
  -0.022 to +0.009 ns at ss and left no antenna net and no slew miss; rerun with only its
  comments changed, it gave byte-identical databases at six threads.
- Top sign-off on T12-ECO9 (`runs/T12-ECO9_signoff.txt`, every check but DRC, 66 minutes):
  28 checks pass, among them slack (setup +0.009 ns at ss, hold +0.081 ns at ff, in func
  and shift at every corner), electrical, clocks (port register skew 0.340 ns against 0.5
  ns), antenna, LVS, routing, IR drop (0.45%), power, equivalence, RTL match, gate
  simulation, crossings, size, mutants and coverage; only levels is open, since the
  partition's run has its size open. A second run with every check, DRC included
  (`runs/T12-ECO9_signoff_full.txt`, `-j 8`, 100 minutes), reads SIGNOFF OPEN: 29
  passed, levels open. DRC, first in a run of its own (`runs/T12-ECO9_drc.txt`, 91 minutes), passes with the
  partition and the SRAMs as black boxes and density not checked, as its notes say.
- The project's checks on T12-ECO9's final netlists with R21's: the scan shift through all
  20 top chains (25,607 flops), the four-state reset simulation (no unknown on `veto`,
  `ro_valid`, `apb_pready`, `apb_pslverr`) and the bench (40 runs from all ones and three
  random starts: latency 19 clocks, fit_rate 1.0) pass. Bus plan measured on T12-ECO9
  (`doc/bus_plan.rst`, section 4.9): every bus meets at ss, quadrant 3's candidate with
  0.818 ns the tightest.
- T12-ECO9B, the closing stage run again on T12's rounds: flat timing of T12-ECO9 had
  missed hold on three veto outputs, since its output budget reference is a partition
  register clocked later than the top's own reference. The closing passes now repair the
  notch outputs for 0.30 ns more hold than the SDC asks (`ECO_CLOSE_NOTCH_HOLD`; 14 hold
  buffers), and a third pass isolates the antenna net that those buffers' routing left
  (`runs/records.rst`). Sign-off with every check (`runs/T12-ECO9B_signoff_full.txt`, 109
  minutes): SIGNOFF OPEN, 29 passed, levels open; setup +0.009 ns at ss, hold +0.081 ns at
  ff, port register skew 0.339 ns, DRC passes. Flat timing passes in func and shift at ss
  and ff (hold +0.011 ns at ff, into the partitions). Scan shift, the four-state reset
  simulation and the bench on the netlists (latency 19 clocks, fit_rate 1.0) pass again.
- The repair rounds run through `flow/common/eco_rounds.sh`, which keeps a round whose own
  inputs and mode are unchanged: T11's sizing and diode rounds (6 and 7) ran without
  rerunning rounds 1 to 5. A `repair_timing` on the top that stops with GRT-0703 keeps its
  moves (`flow/trig_top/eco_level.tcl`).
- Study rounds on R20-ECO5's database (R20-ECO6 and R20-ECO7, hand-run with the loop's
  commands in a separate checkout; `runs/records.rst`) mended the partition's last
  capacitance pin and antenna net, and the partition's flow took their changes and seven
  rounds. R21, the partition's rebuild with them (`make final-quad_fit views-quad_fit` in
  the build folder, flow of commit 69bae27, R18's stages up to detailed routing kept by
  their stamps): six full repair rounds and a diode round, the flow's extraction going from
  -4.669 to +0.051 ns at ss. Full sign-off (`runs/R21_signoff.txt`): setup +0.051 ns and
  hold +0.063 ns over every mode and corner, no slew, capacitance or antenna miss, and DRC,
  LVS, routing, clocks and every other check pass but size (SIGNOFF OPEN, 26 passed). Its views (abstract with the
  antenna gate area of 297 input pins, Liberty of each corner in a session of its own,
  SPEF, netlist) are those that the top's rebuild reads. The scan shift through its 4
  chains (5,591 flops) passes on R21's final netlist.
- The top's clock gates, far partition clock pins and port register skew (commit 0aa9acf,
  `flow/trig_top/clock_gates.tcl`): after the tree and in the clock rounds a gate moves to
  the register tree net within 300 um that brings its registers nearest the register
  tree's mean, a partition clock pin more than 1 mm from its driver gets repeaters, and
  the rounds judge port registers as sign-off does (latency midway between early and late
  at each corner, against the mean of all the clock's registers, from the SDC's clock
  arrival helper). Tried on T11 in a separate checkout (no sign-off): the tree stage read
  setup -0.374 ns before repair (T11: -0.668) and +0.227 ns after it; on T11-ECO7 a design
  round and a sizing round took the flow's setup from -0.071 to -0.025 ns (the two data
  paths left in `u_pair_b`, as in T11-ECO7) and port skew from 0.525 to 0.331 ns, hold
  +0.021 ns at ff.
- R23, the partition rebuilt from synthesis with the specification's port budgets
  (segments 5.4 ns, candidate 7.5 ns): every stage and the sign-off gave R21's figures
  (`runs/R23_signoff.txt`, SIGNOFF OPEN, 26 passed, size open), the candidate outputs meet
  the new budget with +1.500 ns at ss, and the scan shift through its 4 chains passes.
- T13, the top rebuilt from synthesis on the new RTL and R23's views (`make
  final-trig_top`, six threads; resumed after a session's end from its stamps): no
  global-route overflow, 0 router violations, seven repair rounds and the closing stage.
  Its sign-off (`runs/T13_signoff_full.txt`) failed electrical on one SRAM address pin
  (0.789 ns at ss against 0.75 ns, behind a buf_16 with no larger size), and its flat
  timing missed hold by 0.004 ns at ff into `u_quad2/cfg_we`; the ir check, fed from the
  south and west ring, passed at 0.79%.
- T13B, T13's rounds through the closing stage of commit 7d560f6, which splits a
  slew-missing net whose driver has no larger size with a buffer halfway along, and puts a
  delay cell before each partition configuration or reset input with less than 0.20 ns of
  hold at ff (34 inputs). Sign-off with every check (`runs/T13B_signoff_full.txt`):
  SIGNOFF OPEN, 29 passed, levels open; setup +0.001 ns at ss, hold +0.077 ns at ff, no
  slew, capacitance or antenna miss, IR drop 0.79%, DRC and LVS pass. Flat timing passes
  in func and shift at ss and ff (hold +0.062 ns at ff, +0.114 ns into the partitions). The
  scan shift through the 20 top chains, the four-state reset simulation and the bench on
  the netlists (48 runs, `reset_part` among them; latency 19 clocks, fit_rate 1.0) pass.
  Bus report in `doc/bus_plan.rst`, section 4.10.

Open:

- Size. At ROADS = 4, the lowest accepted value, the partition is 109,551 cells against the
  17,000 estimate, and the top's own logic 41,622 (T13) against 16,000 (specification, section
  12). The locked planned sizes (`cells = 34000` for the partition, `32000` for the top)
  are twice the requirements' estimates, and the partition exceeds 1.5 times its planned
  size (`signoff/pending`). Fourteen other mappings of the frozen RTL (run R22, synthesis
  only) did not change that: Booth multipliers gave 84,218 cells with the clock met, and
  every mapping under 51,000 cells missed the clock by 8 ns or more at ss. Meeting the
  size would take further pipeline stages in the road, input and line units, which cost
  cells and latency.
- Partition (R23, as R21): only size is open in sign-off. The project's clock report on its tree
  stage reads 0.323 ns of skew within the segment port group against its own 0.30 ns
  (sign-off's clocks check passes), so `make clock-report-quad_fit` fails.
- Top (T13B): in sign-off only levels is open, through the partition's size
  (`signoff/pending`). Setup at ss is met by +0.001 ns (`u_pair_b`), so any change to the
  top needs its timing read again. The project's clock report on T13B with sign-off's
  parasitics (`make clock-report-trig_top` on the final database) fails: skew within the
  port groups at ss 0.418 ns (segments), 0.771 ns (readout), 0.550 ns (APB), 0.274 ns
  (veto) and 0.77 to 1.21 ns in the partitions' boundary groups, against its own 0.30 ns
  (sign-off's port register check, against the mean of all registers, passes at 0.430 ns).
- `make signoff` has not been run end to end: the partition's flow from synthesis (its
  detailed route alone took 2 h 7 min in R18, its seven rounds about 3 h in R21), the top's
  (3 h 25 min) and both sign-offs take longer than one session of the machine, and each of
  its parts ran on its own. A run from a clean clone of commit 6e5b305 in a build folder
  of its own gave R18's tree stage (+0.255 ns at ss, hold +0.101 ns at ff) and R21's
  extractions before rounds 1 and 2 (-4.669 and -3.513 ns at ss) exactly, and ended with
  the session after round 2. Its build folder was not kept. R23 then ran the partition's
  part from synthesis in the project's build folder in 4 hours 11 minutes, and T13 the
  top's (about 3.5 hours, over two sessions, resumed from its stamps); each stage keeps
  its stamp, so a later run resumes after the last finished one.
- Weaknesses found: the partition's views read hold at ff 0.067 to 0.105 ns better than
  flat timing at every configuration and reset input, and 0.21 to 0.30 ns worse at the
  segment and scan inputs (`make flat-pin-hold` on T13 and T13B); the cause was not found.
  The views are written from the functional SDC, whose driving cell on the clock port
  `write_timing_model` counts into every arc (25 ps on another kit by the sign-off tool's
  notes, not measured here), which is one candidate. The closing stage makes up for it with
  a fixed figure (0.20 ns of hold at those inputs) measured on T13, and the notch outputs'
  extra hold (0.30 ns) is a figure read from T12-ECO9's flat run; neither is derived by the
  flow, so a top on other views needs both measured again (T13B's flat run passes with
  them); the closing stage creates its isolation buffers, split buffers and delay cells
  with three copies of the same few lines (`duplicates` reports them), left as they are
  since a change to the file makes the stage run again after T13B; the closing repair's pin lookup and size search repeat the shapes of
  `flow/common/eco_antenna.tcl`, and its pass calls those of `eco_rounds.sh`, since the
  shared scripts stay as the partition's signed-off rounds read them; the rounds' sizing
  repair does not judge slew (T12's slew pins came from a load that a round had sized
  up); the setup repair's gate cloning can leave weak drivers on long wires
  (R18-ECO4); on the top, a clock change in a repair round is timed on its routed wire only
  in the next round, so the top's clock repairs stop after round 2; R20-ECO5's
  abstract has no antenna gate areas on its input pins, so sign-off's antenna check at the
  top did not judge the nets into the partitions in T11-ECO7 (its note says so), and the
  top's rounds did not repair them (R21's abstract has the gate area of 297 of its 313
  inputs, the other 16 unread; T12 is the first top laid out on it); the shared repair
  rounds' port register trace compares late arrivals with the port registers' own mean,
  not sign-off's latency against the mean of all registers (the top now uses its own pass,
  whose trace lines repeat the shared ones, since the shared scripts stay as the partition's
  signed-off run read them), and it counts 147 port registers at the top where sign-off
  counts 148; a clock gate with no register tree net within 300 um that brings its
  registers nearer the mean stays on the macro tree (the command gate, 0.46 ns late at ss
  on T11-ECO7's extraction and early at ff, with one hold endpoint left after the tree
  stage's repair in T11-CTS2); any make target of the top pulls in the
  partition's stages through its views, so a top target started beside a partition rebuild
  runs the same stage twice (seen once, the first R21 start); the machine ran out of memory
  with the partition's rebuild, the top's sign-off and its DRC side by side; an OpenROAD run
  reads its script as it goes, so a script edited under a running round changes that round
  (seen in T10's round 3); `report_check_types -violators` left out a capacitance pin 0.1 fF
  over its limit (R20-ECO5), so the slew buffering now reads the full listing.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model, its self-test, and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench; `tb/netlist/` the scan, four-state and netlist bench runs |
| `tests/cases/` | stimulus and expected results, generated by `model/cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, power grid, scan, placement and view scripts on OpenROAD-flow-scripts |
| `scripts/` | CI flow run, floorplan check, clock report and flat timing |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | runs table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator and Python 3 with the standard
library. The kits are sky130hd and the sky130 OpenRAM macros from `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make model` | model self-test and regeneration of `tests/cases/` |
| `make bench` | sign-off's lock, design and bench checks of `trig_top` |
| `make ci` | the test command of CI (below) |
| `make place-quad_fit`, `make cts-quad_fit`, `make route-quad_fit`, `make final-quad_fit`, `make place-trig_top` | flow stages, each rerun when the content of its inputs changes |
| `make views-quad_fit` | the partition's abstract, Liberty of each corner (one session each), SPEF and netlist from the routed database; `quad_fit_VIEW_STAGE=place` writes them from the placed one |
| `make scan-sim-quad_fit`, `make scan-sim-trig_top`, `make four-state`, `make bench-netlist` | scan shift, four-state reset and bench runs on the final netlists, each with a `-selftest` target that must fail |
| `make clock-report-quad_fit`, `make flat-timing`, `make fpcheck-quad_fit`, `make fpcheck-trig_top` | skew and insertion delay at port registers, flat timing of both levels, floorplan check |
| `make flat-pin-hold`, `make flat-pin-hold-selftest` | hold slack at each partition input at ff, flat and in the top's sign-off, side by side (the views' offset) |
| `make eco-quad_fit`, `make eco-trig_top` | repair rounds on the routed database (`ECO_ROUNDS`), each on a fresh extraction, with clock repairs and antenna diodes, then routing of the changed nets; a round whose own inputs and mode are unchanged is kept (`flow/common/eco_rounds.sh`) |
| `make close-trig_top` | the top's closing repair after its rounds (`flow/trig_top/close_rounds.sh`): driver sizes for slew and capacitance misses, buffers for antenna nets that diodes do not mend, a sizing pass for setup and hold, then a pass for what its routing leaves; finishing reads its database |
| `make final-trig_top`, `make image-routed-quad_fit`, `make image-routed-trig_top` | the top's finished database and merged GDS; pictures of the routed levels for `runs/` |
| `make bus-report`, `make bus-report-selftest` | lengths, layers, stations and slack of the top's long buses (`doc/bus_plan.rst`) |
| `make signoff` | every level from a clean checkout, then `signoff run` on each |

Every target of the top depends on the partition's views, so it brings the partition's
stages up to date first.

The test command is `make ci`. It runs the model self-test, sign-off's lock, design, bench,
mutants and coverage checks, the flow of `quad_fit` through placement with its constraint and
supply checks, `signoff run --early` on both levels and the floorplan check of the partition.
