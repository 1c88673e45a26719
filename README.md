# Minehead-TRG trigger core

The Level-1 drift-chamber track identifier of a trigger ASIC: a cosmic and beam-background
veto in sky130hd at 84.8 MHz. Four placements of one hardened quadrant fitter (`quad_fit`)
feed a top level (`trig_top`) that pairs opposite quadrants, fits a straight line through the
chamber, histograms the z origin, forms a 16-bit veto word every clock and keeps a record of
every crossing in four SRAMs for readout on a Level-1 accept. Configuration is over APB.

![quad_fit routed, run R18-ECO2](runs/quad_fit_routed.png)

*`quad_fit` after detailed routing and one repair round on met1 to met4 (run R18-ECO2): 1,656 x 830 um, 53% utilization,
segments enter on the west edge, candidate and configuration leave on the east. The placed
top level of run T05 is in `runs/trig_top_placed.png`, and the top after detailed routing
(run T08) in `runs/trig_top_routed.png`.*

The design is not signed off. Its status is given below.

## Targets and results

Each figure names the run that made it; `runs/runs.csv` lists the runs and
`runs/records.rst` describes them.

| target | required | measured | run, commit |
|---|---|---|---|
| main clock, placed | WNS no worse than -0.59 ns at ss_100C_1v60 | partition -0.094 ns, TNS -0.34 ns | R10, 471cbc4 |
| main clock, after the tree | setup met at ss, hold met at ff | partition +0.038 ns at ss, hold +0.101 ns at ff | R11, d14694c |
| main clock, routed | met at ss and ff | partition -5.309 ns at ss (401 endpoints), hold -0.017 ns at ff, without the repair after routing (not met) | R16 |
| main clock, routed, on extracted parasitics | met at ss and ff | partition -4.662 ns at ss before the repair after routing, hold +0.048 ns at ff; after one repair round -1.942 ns (99 endpoints, TNS -34.61 ns) in sign-off's slack check, hold met (not met) | R18, R18-ECO2, f6fda87 |
| top level, placed | WNS no worse than -0.59 ns | -0.377 ns, TNS -0.6 ns (3 endpoints) | T08, 9ee989e |
| top level, after the tree | setup met at ss, hold met at ff | -0.551 ns at ss (not met), hold +0.096 ns at ff | T08, 9ee989e |
| top level, global route | no overflow | no overflow on any layer; -2.423 ns at ss before any repair after routing | T08, 9ee989e |
| routing of the partition | no violation | 0 router violations; DRC and LVS pass in sign-off; 10 antenna nets over by up to 10% | R16 |
| segment-to-veto latency | at most 21 clocks, fixed | 19 clocks, equal for every event (RTL; also on the placed netlists) | bench `test=workload`, 471cbc4 |
| throughput | one fit per quadrant per clock | fit_rate 1.0 (RTL; also on the placed netlists) | bench `test=workload`, 471cbc4 |
| cells per partition (estimate) | about 17,000 | 109,551 at ROADS = 4 | R09, 471cbc4 |
| top's own cells (estimate) | about 16,000 | 41,632 | T01, cb6b943 |
| partition utilization | 50% | 51.6% after placement | R10 |
| skew at the partition's port registers | 0.30 ns | 0.367 ns at ss in sign-off, 1 of 533 registers (not met) | R18-ECO2, f6fda87 |
| top utilization on the L core | 44% | 45.4% (floorplan check passes) | T08 |
| channels between partitions | at most 50 um | 40 um (floorplan check passes) | T08 |
| static IR drop | 3% (1.0% partition, 2.0% top) | partition passes sign-off's check; top not routed | R16 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | M03, 471cbc4 |
| coverage | 90% of lines and branches | lines 100%, branches 98.9% (top) and 98.1% (partition) | M03, 471cbc4 |

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), with DR-1 to DR-11 and three further
  findings (R2-1 to R2-3), each with its test.
- Bit-accurate reference model with a self-test that is seen to fail on a wrong sign
  (`SELFTEST_FLIP_SIGN=1`).
- RTL of every unit at full size, matching the model bit for bit.
- Top-level testbench, written from the specification, ten runs in about 7 s of simulation:
  every run passes on the RTL, with fit_rate 1.0 and latency 19 clocks. Coverage is checked
  in CI.
- Mutants: 27 of 30 and 18 of 20 caught.
- Partition placed within the target (R10): one register per P5 product (R09) and a timing
  repair as the last stage of placement.
- `signoff run --early` passes on the placed partition and on the top's synthesized netlist
  (rerun on the netlist of T08), and on the placed top of T04.
- Top level placed within the target on its L floorplan (T08: -0.377 ns), floorplan check
  passing (45.4% on the L core, 40 um channels) and failing on its bad inputs, and routed
  globally with no overflow (T08).
- Each partition has its own configuration station (`rtl/cfg_station.sv`), whose 296
  registers are placed beside the partition pins; synthesis had merged the four stations.
- Partition routed: detailed routing converged to no violation (R16) with the layer reserves
  of `flow/quad_fit/route.tcl` and a 0.6 ns margin at the tree.
- The project's own checks exist and are each seen to fail on a bad input: scan shift through
  every chain and the four-state reset simulation (`tb/netlist/`), the bench on the netlists,
  the clock report at port registers, flat timing, and the floorplan check. They have run
  only on placed netlists and databases so far (placed top on a stand-in partition view).

Open:

- Size. At ROADS = 4, the lowest accepted value, the partition is 109,551 cells against the
  17,000 estimate, and the top's own logic 41,632 against 16,000. The road fit's exact
  products and the delay-oriented mapping make them large. Section 12 of the specification
  gives the counts. The locked planned sizes (`cells = 34000` for the partition, `32000` for
  the top) are twice the requirements' estimates, and the partition exceeds 1.5 times its
  planned size (listed in `signoff/pending`).
- Partition back end. Rebuilt on a new machine (R18), the partition routes to no router
  violation again, at -4.662 ns at ss on extracted parasitics. The repair on the routed
  database now keeps the wires of every net that it does not change (109,546 of 111,331) and
  its detailed route converged in about 40 minutes. The antenna round after it stopped on
  congested guides (DRT-0352), so the stage now only checks antennas. One round took setup
  to -1.942 ns in sign-off's slack check (99 endpoints), with 427 slew misses at ss, port
  register skew 0.367 ns and 29 antenna nets left (R18-ECO2); a second round and the rest
  of sign-off on this database have not been run. The last full sign-off of the
  partition is R16's (`runs/R16_signoff.txt`, `signoff/pending`). The top's runs so far used
  the partition's placed views.
- Top level. Placed within the target on its L floorplan (T08: -0.377 ns) with the pair
  units in near-square boxes of about 0.85 mm2 beside their line SRAMs, the tree at -0.551 ns
  at ss, and global routing with no overflow (T08). Its detailed route ended with 36 met1
  spacing violations at the partitions' west edges and 21 antenna nets, and a GDS was
  streamed from it by hand with the partition and SRAM cells empty (`runs/records.rst`,
  T08). The routed top has not been extracted, repaired or signed off. The receive, readout and APB register groups spread by 0.48 to 0.89 ns at ss on
  T04's tree; the clock report was not run on T08's.
- Flat timing, the scan shift and four-state simulations and the bench on the final netlists
  wait for both routed levels; `make signoff` has not been run end to end.
- The bus plan (`doc/bus_plan.rst`) is measured on the placed top, not on routed wires.
- RTL freeze is not declared.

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
| `make eco-quad_fit` | repair on the routed database with extracted parasitics, then routing of the changed nets |
| `make bus-report`, `make bus-report-selftest` | lengths, layers, stations and slack of the top's long buses (`doc/bus_plan.rst`) |
| `make signoff` | every level from a clean checkout, then `signoff run` on each |

The test command is `make ci`. It runs the model self-test, sign-off's lock, design, bench,
mutants and coverage checks, the flow of `quad_fit` through placement with its constraint and
supply checks, `signoff run --early` on both levels and the floorplan check of the partition.
