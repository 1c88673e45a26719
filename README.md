# Minehead-TRG trigger core

The Level-1 drift-chamber track identifier of a trigger ASIC: a cosmic and beam-background
veto in sky130hd at 84.8 MHz. Four placements of one hardened quadrant fitter (`quad_fit`)
feed a top level (`trig_top`) that pairs opposite quadrants, fits a straight line through the
chamber, histograms the z origin, forms a 16-bit veto word every clock and keeps a record of
every crossing in four SRAMs for readout on a Level-1 accept. Configuration is over APB.

![quad_fit routed, run R20-ECO5](runs/quad_fit_routed.png)

*`quad_fit` after detailed routing and five repair rounds on met1 to met4 (run R20-ECO5): 1,656 x 830 um,
segments enter on the west edge, candidate and configuration leave on the east. The routed
top level (run T10-ECO4: the four partitions in the west column, the record SRAMs in two
facing pairs at the east edge, the L with its notch at the northeast) is in
`runs/trig_top_routed.png`.*

The design is not signed off. Its status is given below.

## Targets and results

Each figure names the run that made it; `runs/runs.csv` lists the runs and
`runs/records.rst` describes them. Sign-off figures are those of `signoff run` on the
finished databases (partition: `runs/R20-ECO5_signoff.txt`; top: `runs/T10-ECO4_signoff.txt`).
The top T10 was laid out and signed off on the partition's views of R18-ECO5. The next top
run, T11, is rebuilt from synthesis on R20-ECO5's views with the flow of this commit; it was
started and has not finished (see Open).

| target | required | measured | run, commit |
|---|---|---|---|
| main clock, placed | WNS no worse than -0.59 ns at ss_100C_1v60 | partition -0.094 ns, TNS -0.34 ns | R10, 471cbc4 |
| main clock, after the tree | setup met at ss, hold met at ff | partition +0.255 ns at ss, hold +0.101 ns at ff | R18, 56d8958 |
| partition, routed, sign-off | setup and hold met in every mode and corner | setup +0.056 ns at ss, hold +0.070 ns at ff, in func and shift (met) | R20-ECO5, 152b3bc |
| top level, placed | WNS no worse than -0.59 ns | +0.293 ns | T10, b7ad932 |
| top level, after the tree | setup met at ss, hold met at ff | +0.095 ns at ss, hold -0.134 ns at ff on 1 endpoint (mended after routing) | T10, b7ad932 |
| top level, global route | no overflow | no overflow, in 57 s | T10, b7ad932 |
| top level, routed, sign-off | setup and hold met | setup -0.077 ns in func at ss (5 of 7,926 endpoints, TNS -0.185 ns, pair unit arithmetic), hold met at every corner (not met) | T10-ECO4, a12439a |
| routing | no violation | partition: router 0, DRC and LVS pass in sign-off; top: router 0, LVS and routing pass in sign-off, DRC passes (a run of its own; partition and SRAMs as black boxes, density not checked) | R20-ECO5, T10-ECO4 |
| flat timing (both final netlists, sign-off's parasitics) | met | func ss -0.267 ns (TNS -1.64 ns; the partition's own path of R18-ECO5), boundary setup +0.721 ns into and +0.883 ns out of the partitions; hold -0.010 ns at ff into the partitions (TNS -0.03 ns) (not met) | T10-ECO4 with R18-ECO5 |
| clock transition | 150 ps at tt (sign-off) | partition passes; top 336 ps on 22 of 3,243 clock pins, gated clocks of `u_cfg` (not met; the study rounds on T10 passed it, see Open) | R20-ECO5, T10-ECO4 |
| antennas | no violation | partition 1 net (`net1659`), top 2 nets (not met) | R20-ECO5, T10-ECO4 |
| slew and capacitance | Liberty limits | partition: no slew miss, 1 capacitance pin 0.1 fF over at ss (R20-ECO5); top: 104 slew and 1 capacitance misses at ss on wire buffers of its first repair round, none at the record SRAMs' `dout1` (not met) | R19-ECO4, T10-ECO4 |
| skew at port registers | sign-off's clocks check (0.30 ns partition, 0.5 ns top) | partition passes (R20-ECO5; the project's clock report on R19-ECO4: 0.308 ns in the segment group against its own 0.30); top 0.610 ns in clk on 3 of 148 port registers (not met) | R20-ECO5, T10-ECO4 |
| segment-to-veto latency | at most 21 clocks, fixed | 19 clocks, equal for every event (RTL; final netlists of T10-ECO4 and R18-ECO5) | bench `test=workload`, `make bench-netlist` on T10-ECO4 |
| throughput | one fit per quadrant per clock | fit_rate 1.0 (RTL; final netlists of T10-ECO4 and R18-ECO5) | bench `test=workload`, `make bench-netlist` on T10-ECO4 |
| cells per partition (estimate) | about 17,000 | 109,551 at ROADS = 4 | R09, 471cbc4 |
| top's own cells (estimate) | about 16,000 | 41,632 | T01, cb6b943 |
| partition utilization | 50% | 51.6% after placement | R18 |
| top utilization on the L core | 44% | 45.1% (floorplan check passes) | T10 |
| channels between partitions | at most 50 um | 40.8 um (floorplan check passes) | T10 |
| static IR drop | 3% (1.0% partition, 2.0% top) | passes sign-off's ir check at both levels | R20-ECO5, T10-ECO4 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | M03, 471cbc4 |
| coverage | 90% of lines and branches | lines 100%, branches 98.9% (top) and 98.1% (partition) | M03, 471cbc4 |

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), with DR-1 to DR-11 and three further
  findings (R2-1 to R2-3), each with its test.
- Bit-accurate reference model with a self-test that is seen to fail on a wrong sign
  (`SELFTEST_FLIP_SIGN=1`).
- RTL of every unit at full size, matching the model bit for bit. RTL freeze is declared at
  commit 56d8958 (specification, section 1): a later RTL change needs a reason from a
  report, a review finding or a failing test.
- Top-level testbench, written from the specification, every run passing on the RTL with
  fit_rate 1.0 and latency 19 clocks; mutants (27 of 30, 18 of 20) and coverage in CI.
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
- Top routed, repaired and finished through `make final-trig_top` (T10-ECO4): no
  global-route overflow, 0 router violations, one repair round, two diode rounds and one
  sizing round, GDS with the partition's and the SRAMs' layouts merged. Sign-off without
  DRC (`runs/T10-ECO4_signoff.txt`): size, bench, coverage, mutants, structure, crossings,
  equivalence, RTL match, gate simulation, placement, grid, power, IR drop, routing, LVS,
  corners, parasitics, SDC, constraints, exceptions, goals and macros pass; hold is met at
  every corner, and no record SRAM output is over its capacitance limit.
- Flat timing of both levels in func and shift at ss and ff (T10-ECO4 with R18-ECO5), and
  the clock report of the finished partition (R19-ECO4).
- The project's checks on the final netlists of T10-ECO4 with R18-ECO5: the scan shift
  through all 20 top chains (25,607 flops), the four-state reset simulation (1,633
  samples, no unknown on `veto`, `ro_valid`, `apb_pready`, `apb_pslverr`) and the bench
  (40 runs from all ones and three random starts: latency 19 clocks, fit_rate 1.0) pass.
- Bus plan measured on the routed top of T10-ECO4 (`doc/bus_plan.rst`, section 4.7): every
  bus meets at ss with 1.4 ns or more, the readout with 4.08 ns (T09: -0.652 ns).

Open:

- Size. At ROADS = 4, the lowest accepted value, the partition is 109,551 cells against the
  17,000 estimate, and the top's own logic 41,632 against 16,000 (specification, section
  12). The locked planned sizes (`cells = 34000` for the partition, `32000` for the top)
  are twice the requirements' estimates, and the partition exceeds 1.5 times its planned
  size (`signoff/pending`).
- Partition (R20-ECO5): one capacitance miss at ss (`u_config/_2403_/Y`, 270.2 fF against
  270.1 fF) and one antenna net (`net1659` on met3, ratio 4,932 against 3,648), both as in
  R19-ECO4: the fifth repair round's `repair_design` found the capacitance miss with its 10%
  margin and changed no cell, the slew buffering reads misses without a margin and did not
  see it, and one more diode on `net1659` was not enough. The project's clock report
  (R19-ECO4) reads 0.308 ns of skew within the segment port group against its own 0.30 ns
  (sign-off's clocks check passes), so `make clock-report-quad_fit` fails.
- Top (T10-ECO4, the last top signed off, on R18-ECO5's views): setup -0.077 ns at ss on 5
  endpoints in `u_pair_a`'s fit arithmetic (`t1_t4[3]` to `a_low_t5[29]`); 104 slew and 1
  capacitance misses at ss, on wire buffers that the first repair round planned with no wire
  (`u_record/wire4525`, `wire9622` at 152 fF), 9 slew at tt and 4 at ff (`scan_out[1]`); 2
  antenna nets on met1; clock transition up to 336 ps at tt on 22 clock pins of gated clocks
  in `u_cfg`; port register skew 0.610 ns in clk against 0.5 ns on 3 of 148 port registers,
  and the project's clock report reads 0.535 ns in the segment group, 0.777 ns in readout,
  0.593 ns in APB and 0.28 to 0.88 ns in the partitions' boundary groups against its own
  0.30 ns. DRC of T10's GDS passed in a run of its own (114 minutes), with the partition and
  SRAMs as black boxes and density not checked. Flat timing adds a 10 ps hold miss at ff
  into the partitions (TNS -0.03 ns), and its worst setup (-0.267 ns) is R18-ECO5's own path
  inside the partition, which R19-ECO4 and R20-ECO5 meet. The top has no `runs/signoff.csv`
  row, and its `levels` check read R18-ECO5's run.
- Study rounds on T10-ECO4's routed database with R19-ECO4's views (T10-ECO5 to T10-ECO8,
  hand-run with the repair loop's commands in a separate checkout, judged by sign-off's
  slack, clocks and electrical checks only; `runs/records.rst`): a design round took the slew
  misses at ss from 104 to 8 (the port nets buffered by wire length) and the port register
  skew to 0.445 ns (passes); leaf buffers for far and slow clock sinks passed the clock
  transition check, but moved setup to -0.279 ns and hold to -0.038 ns at ff on the
  configuration registers whose clocks they changed; a later full repair on placement
  estimates left setup -0.069 ns on 2 endpoints (`u_cfg/zhist_cfg[6]` to
  `u_zhist/background_pipe[0]`) with hold met, and 4 slew misses on `clknet_0_clk`
  (0.799 ns), which the tree stage's new root repeaters are for. These are studies, not the
  top's result.
- T11 (the top from synthesis on R20-ECO5's views, with port buffers beside their pins,
  clock root repeaters and five repair rounds: full, design, full on placement estimates,
  two diode rounds) was started with `make final-trig_top` and has not finished; its results
  are not in this commit. Its first start stopped after 45 minutes of global placement on a
  scoping error in the new port buffer step; the step was mended and run again, and the
  capture register step, which walked every instance for each point (half an hour), now
  gathers the keep-outs once (1 s on a copy of T10's placement, 256 registers moved as before).
  T11's tree read +0.107 ns at ss and hold +0.100 ns at ff after its repair, with six clock
  root repeaters, and its global route had no overflow (-0.569 ns at ss, flow's reading);
  detailed routing was running when this commit was made.
- `make signoff` has not been run end to end; each of its parts ran on its own. `make
  eco-quad_fit` ran end to end at commit 152b3bc (R20); `make eco-trig_top` has not: T10's
  round 4 ran by hand with the loop's own commands (see `runs/records.rst`, T10 routing and
  repair rounds).
- Weaknesses found: the setup repair's gate cloning can leave weak drivers on long wires
  (R18-ECO4); the slew buffering reads the misses without a margin, so a pin 0.1 fF over in
  sign-off's extraction can pass the round's; one diode a round did not mend `net1659`; on
  the top, a clock change in a repair round is timed on its routed wire only in the next
  round, so the top's clock repairs stop after round 2; `eco.tcl`'s design and full repair
  branches repeat the same `repair_design` and slew buffering calls (7 lines), left so as
  not to put the partition's finished repair out of date; the top's new port buffer and
  clock root steps were run only on copies of T10's placed and tree databases, not in a
  full flow run (the first T11 start stopped in the port buffer step, which read its
  row table as a global while the flow sources the step inside a procedure); an OpenROAD run reads its script as it goes, so a script edited under a
  running round changes that round (seen in T10's round 3).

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
| `make eco-quad_fit`, `make eco-trig_top` | repair rounds on the routed database (`ECO_ROUNDS`), each on a fresh extraction, with clock repairs and antenna diodes, then routing of the changed nets |
| `make final-trig_top`, `make image-routed-quad_fit`, `make image-routed-trig_top` | the top's finished database and merged GDS; pictures of the routed levels for `runs/` |
| `make bus-report`, `make bus-report-selftest` | lengths, layers, stations and slack of the top's long buses (`doc/bus_plan.rst`) |
| `make signoff` | every level from a clean checkout, then `signoff run` on each |

The test command is `make ci`. It runs the model self-test, sign-off's lock, design, bench,
mutants and coverage checks, the flow of `quad_fit` through placement with its constraint and
supply checks, `signoff run --early` on both levels and the floorplan check of the partition.
