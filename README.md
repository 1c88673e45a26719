# Minehead-TRG trigger core

The Level-1 drift-chamber track identifier of a trigger ASIC: a cosmic and beam-background
veto in sky130hd at 84.8 MHz. Four placements of one hardened quadrant fitter (`quad_fit`)
feed a top level (`trig_top`) that pairs opposite quadrants, fits a straight line through the
chamber, histograms the z origin, forms a 16-bit veto word every clock and keeps a record of
every crossing in four SRAMs for readout on a Level-1 accept. Configuration is over APB.

![quad_fit routed, run R18-ECO5](runs/quad_fit_routed.png)

*`quad_fit` after detailed routing and four repair rounds on met1 to met4 (run R18-ECO5): 1,656 x 830 um,
segments enter on the west edge, candidate and configuration leave on the east. The routed
top level (run T09: the four partitions in the west column, the L with its notch at the
northeast) is in `runs/trig_top_routed.png`.*

The design is not signed off. Its status is given below.

## Targets and results

Each figure names the run that made it; `runs/runs.csv` lists the runs and
`runs/records.rst` describes them. Sign-off figures are those of `signoff run` on the
finished databases (partition: `runs/R18-ECO5_signoff.txt`).

| target | required | measured | run, commit |
|---|---|---|---|
| main clock, placed | WNS no worse than -0.59 ns at ss_100C_1v60 | partition -0.094 ns, TNS -0.34 ns | R10, 471cbc4 |
| main clock, after the tree | setup met at ss, hold met at ff | partition +0.255 ns at ss, hold +0.101 ns at ff | R18, 56d8958 |
| partition, routed, sign-off | setup and hold met in every mode and corner | setup +0.042 ns at ss, hold +0.069 ns at ff, in func and shift (met) | R19-ECO4, 468e025 |
| top level, placed | WNS no worse than -0.59 ns | -0.167 ns | T09, ee1644d |
| top level, after the tree | setup met at ss, hold met at ff | +0.299 ns at ss, hold +0.100 ns at ff | T09, ee1644d |
| top level, global route | no overflow | no overflow, in 65 s | T09, ee1644d |
| top level, routed, sign-off | setup and hold met | setup -0.734 ns in func at ss (47 of 7,913 endpoints, record SRAM read data to `u_record/capture`), hold -0.003 ns at ff (1 endpoint) (not met) | T09-ECO3, 587a006 |
| routing | no violation | partition: router 0, DRC and LVS pass in sign-off (R19-ECO4); top: router 0; DRC (partition and SRAMs as black boxes), LVS and routing pass in sign-off | R18-ECO5, T09-ECO3 |
| flat timing (both final netlists, sign-off's parasitics) | met | func ss -0.734 ns (TNS -8.95 ns), boundary setup +0.872 ns; hold -0.039 ns at ff on the configuration address into `u_quad3`, a boundary path (not met) | T09-ECO3, R18-ECO5 |
| clock transition | 150 ps at tt (sign-off) | partition passes; top 279 ps on 143 pclk tree pins (not met) | R18-ECO5, T09-ECO3 |
| antennas | no violation | partition 2 nets, top 13 nets (not met) | R18-ECO5, T09-ECO3 |
| slew and capacitance | Liberty limits | partition 128 slew and 7 capacitance misses at ss; top 106 slew and 101 capacitance misses at ss, most at the record SRAMs' `dout1` pins (27.6 fF limit) (not met) | R18-ECO5, T09-ECO3 |
| skew at the partition's port registers | 0.30 ns (sign-off) | passes sign-off's clocks check; the project's clock report gives 0.306 ns within the segment group (own limit 0.30) | R18-ECO5 |
| segment-to-veto latency | at most 21 clocks, fixed | 19 clocks, equal for every event (RTL; final netlists of T09-ECO3 and R18-ECO5) | bench `test=workload`, `make bench-netlist`, 1c0482d |
| throughput | one fit per quadrant per clock | fit_rate 1.0 (RTL; final netlists) | bench `test=workload`, `make bench-netlist`, 1c0482d |
| cells per partition (estimate) | about 17,000 | 109,551 at ROADS = 4 | R09, 471cbc4 |
| top's own cells (estimate) | about 16,000 | 41,632 | T01, cb6b943 |
| partition utilization | 50% | 51.6% after placement | R18 |
| top utilization on the L core | 44% | 45.1% (floorplan check passes) | T09 |
| channels between partitions | at most 50 um | 40.8 um (floorplan check passes) | T09 |
| static IR drop | 3% (1.0% partition, 2.0% top) | passes sign-off's ir check at both levels | R18-ECO5, T09-ECO3 |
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
  T09 -0.167 ns), the floorplan check passing on both and failing on its bad inputs.
- Partition routed and finished (R18-ECO5): detailed routing and four repair rounds on the
  routed database, each on a fresh extraction with the kit's via resistances (which reads
  what sign-off reads). Full sign-off: DRC, LVS, routing, placement, grid, equivalence,
  RTL match, gate simulation, crossings, structure, IR drop, power, clocks, corners and
  parasitics pass; setup, slew, capacitance, antennas and size are open (`signoff/pending`).
- Top routed and finished through `make final-trig_top` (T09-ECO3): on the routed
  partition's views, no global-route overflow, 0 router violations (the partitions' edges
  keep 1.38 um and a met1 strip, which ended T08's 36 spacing violations), one repair round
  and two diode rounds, GDS with the partition's and the SRAMs' layouts merged. Sign-off
  in two runs (`runs/T09-ECO3_signoff.txt`): DRC, size, bench, coverage, mutants, equivalence,
  RTL match, gate simulation, placement, grid, power, IR drop, routing, LVS, corners,
  parasitics, SDC, constraints and exceptions pass, and crossings and structure pass with
  the handshake's and resets' crossings listed (a run of their own).
- Flat timing of both levels in func and shift at ss and ff, and the clock reports of both
  finished levels (`runs/records.rst`, T09-ECO3 and R18-ECO5). The flat timing's boundary
  columns now take the worst path of every path group; rerun on T09's netlists, hold into
  the partitions reads -0.039 ns at ff (it had read +1.050 ns).
- The project's checks on the final netlists: the scan shift through every chain of both
  levels (4 chains of 1,398 flops in the partition, 20 chains and 25,607 flops at the top),
  the four-state reset simulation of the top (no unknown on `veto`, `ro_valid`,
  `apb_pready`, `apb_pslverr`), and the bench on the top's final netlist with the
  partitions' (40 runs, from all ones and three random starts: latency 19 clocks, fit_rate
  1.0) pass.
- Bus plan measured on the routed top (`doc/bus_plan.rst`, section 4.6).

Open:

- Size. At ROADS = 4, the lowest accepted value, the partition is 109,551 cells against the
  17,000 estimate, and the top's own logic 41,632 against 16,000 (specification, section
  12). The locked planned sizes (`cells = 34000` for the partition, `32000` for the top)
  are twice the requirements' estimates, and the partition exceeds 1.5 times its planned
  size (`signoff/pending`).
- Partition (R18-ECO5): setup -0.267 ns at ss on 3 endpoints in the road fit
  (`g_road[1].u_road/mask_p3[0]` to `inv11_p4[3]`); 128 slew and 7 capacitance misses at ss,
  most on select nets of the configuration store (`u_config`) that no repair round split,
  because the round's `repair_design` plans on its own wire estimate (EST-0027) and not on
  the detoured routed wires (`runs/records.rst`; a per-net repair with a 150 um wire limit
  cleared them on a copy, not yet routed or in the flow); 2 antenna nets. The project's clock report reads 0.306 ns of skew within the segment
  port group against its own 0.30 ns.
- Top: run T10, from synthesis on R18-ECO5's views with the record SRAMs in facing pairs
  (capture registers 46 to 52 um from their `dout1` pins after global placement, against
  up to 600 um in T09) and long clock leaves split after the tree: placed +0.293 ns, after
  the tree +0.095 ns at ss with one hold miss of -0.134 ns at ff (a scan input), stopped in
  global routing when this work ended (`runs/records.rst`, T10). The figures below are
  those of the last finished top.
- Top (T09-ECO3): setup -0.734 ns at ss on 47 endpoints, all on the record SRAMs' read data
  to `u_record/capture` (the half cycle after the memory's falling-edge read, through the
  repeaters that the repair added); hold -0.003 ns at ff on `apb_pwdata[16]`; 106 slew and
  101 capacitance misses at ss, most at the record SRAMs' `dout1` pins, whose 27.6 fF limit
  needs a buffer at each pin; 13 antenna nets; clock transition up to 279 ps at tt on the
  pclk tree. The top was laid out on the partition's abstract of R18-ECO2, and sign-off's
  macros check finds that R18-ECO5's obstructions start 0.535 um higher above the partition's bottom edge. Flat timing adds a 39 ps hold
  miss at ff on the configuration address into `u_quad3`. The top's clock report gives
  0.45 to 0.60 ns of skew in each partition's boundary group and 0.575 ns in the readout
  group against the project's 0.30 ns. The top has no `runs/signoff.csv` row, and its
  `levels` check waits for a partition that passes. DRC of the top's GDS ran on its own after the
  rest and passed, with the partition and SRAMs as black boxes and density not checked.
- `make signoff` has not been run end to end; each of its parts ran on its own.
- The top's port registers spread over 1.2 to 3.6 ns of clock arrival in clk (repair's
  reading), which the tree does not balance; the repair only reports them.
- Weaknesses found this time: the repair's port-skew mend judges a mean that mixes the slow
  and fast corners' arrivals (it buffered `u_config/inverse_store[8][26]` twice); the setup
  repair's gate cloning can leave weak drivers on long wires (R18-ECO4); the repair
  round's `repair_design` runs without a parasitics source for its own planning (EST-0027);
  the top's capture register placement walks every instance for each pin (half an hour);
  the repair rounds of R18 and T09 ran round by round with the stage's commands while the
  scripts were being completed, so `make eco-quad_fit` and `make eco-trig_top` would run the
  same rounds with the final scripts but have not been run end to end.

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
