# Murrelet-PCL

Murrelet-PCL is the five-tuple packet classifier of a 12.8 Tb/s switch, one
instance per 400 Gb/s port. It takes one IPv4 five-tuple per cycle at 1.06 GHz
on ASAP7 and returns the matching rule with the smallest ID 20 cycles later.
A label encoder turns the addresses, ports and protocol into prefix labels,
four identical search pipelines and a short all-wildcard tree search them in
parallel, and a resolver merges the five answers. Tables are written over
AHB-Lite in idle lookup cycles. The design has a top level and two hardened
partitions, the encoder (placed once) and the search pipeline (placed four
times), with 32 SRAM macros.

![Routed strip](doc/images/pcl_routed.png)

The assembled top of release 1.0 after routing, west to east: control
column, `u_search0`, `u_search1`, `u_encoder`, top column, `u_search2`,
`u_search3`, over the south band. The strip is 703.35 x 140.67 um.

## Targets and results

Every figure is from the release run: one `make signoff` on a clean checkout
of commit f9e653e with `build/` empty, which rebuilt every level from its
sources to GDS and ran the `signoff` command whole on each level with
`--record` and then every own check (runs/closure.rst). Figures of other
runs name them.

| target | limit | result | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | search, encoder and top: SIGNOFF PASS | release run |
| throughput | 1,060 lookups/us | 1,060.4 lookups/us (4,096 keys back to back) | release run, `bench` |
| latency, key to result | at most 29 cycles | 20 cycles | release run, `bench` |
| core clock setup at SS, 5% OCV | 943 ps, no negative slack | search +50.1 ps, encoder +20.0 ps, top +62.3 ps | release run, `slack` |
| hold at SS and FF | no negative slack | search +2.9 ps, encoder +3.8 ps, top +8.8 ps (at FF) | release run, `slack` |
| flat timing, every level with SPEF | no negative slack, every port within its budget | setup +41.5 ps, hold +5.5 ps; every port within budget | release run, `make flat-timing`, doc/budgets.rst |
| static IR drop | 1.0% per partition, 2.0% top, 3% in all | search 0.22%, encoder 0.32%, top 1.58% VDD and 1.71% VSS | release run, `ir` |
| clock slew at TT | at most 60 ps | search 23.3 ps, encoder 28.2 ps, top 27.8 ps | release run, `clocks` |
| partition utilization | 54% +-2.0 | search 54.2% placed, 54.5% routed; encoder 54.4% and 55.4% | release run, flow reports |
| outline | 5:1, 98,940 um2 | 703.35 x 140.67 um (5.00:1), 98,940.2 um2 | release run, `goals` |
| SLVT share | at most 35% of cells | search 0.6%, encoder 0.0%, top 4.4% | release run, `make own-checks` |
| power, workload | | search 21.9 mW, encoder 35.1 mW, whole block 134.9 mW | release run, `power` |
| coverage | 90% of lines and branches | top 99.6% and 98.6%, search 99.5% and 98.8%, encoder 100% | release run, `coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 29 and 18, search 28 and 16, encoder 27 and 20 | release run, `mutants` |
| cells, synthesis | at most 22,000 / 7,000 / 17,000 (encoder, search, top) | encoder 10,872, search 3,451, top 8,479 | release run, `size` |

Every figure on a path through an SRAM rests on the fakeram timing views,
which are typical only, so it is an estimate. The power and IR figures rest
on the modeled bump array and fixed macro powers.

## Release 1.0

**Release 1.0 is signed off.** One `make signoff` on a clean checkout of
commit f9e653e gave SIGNOFF PASS at `pcl_search`, `pcl_encoder` and `pcl`,
and every own check passed. Nothing is pending (`signoff/pending` is
empty), and `signoff run --release` passed at every level, on the layouts
of the first clean run, whose DEFs the release run rebuilt exactly. The
hand-off
(`make handoff`, same checkout) is described in doc/integration.rst. The
records are runs/closure.rst and runs/release-1.0.rst.

Closed: the specification, the reference model and table builder, the RTL
of every unit (frozen at commit 9a2bc25), the testbench with its twelve
runs, coverage and mutants at every level, constraints by level and mode
with port budgets derived from the clock plan and the floorplan
(runs/budgets-second.rst), synthesis, scan, floorplan, power grid
(runs/top-ir.rst), placement, clock trees (runs/clock-plan.rst,
runs/top-clock-slew.rst), routing and GDS at every level, the partitions'
and the top's views, flat timing across the levels, the scan shift
simulation, the four-state check and the hand-off (`make handoff`,
doc/integration.rst, doc/pinmap.rst).

Open and noted:

- The table builder reports dense pair sets whose labels collide in the pair
  index before 256 pairs as overflow (design review R18).
- The search's SRAMs lead its registers by 15 to 19 ps at FF, not the 40 ps
  aimed at, the encoder's are balanced with its registers, and the top's two
  SRAMs come about 24 ps after its registers (runs/clock-plan.rst).
- The partitions' registers come 1.5 to 52 ps ahead of the top's instead of
  the planned 30 ps, and `u_search3` 1.6 ps after them; flat timing meets
  with these offsets (runs/budgets-second.rst).
- Thin margins: hold +2.9 ps in the search pipeline (its label and
  write-bus inputs against a `-min` budget of 0 ps, where flat timing shows
  at least 41 ps), setup +20.0 ps at the encoder's key inputs, the labels of
  `u_search0` 2 ps inside their budget, and the top's views 9.1 ps from flat
  timing against a 10 ps tolerance.
- The sign-off solver feeds a partition's current at the centre of each of
  its pins, so the top's IR figure is pessimistic at the encoder
  (runs/top-ir.rst). The bump pitch has not been checked against a
  package's rules.
- The top's own scan chains keep their placement order; only the
  partitions' chains are ordered by clock leaf.
- Every mutant check passes, but the surviving mutants that the runs list
  (runs/release-1.0.rst) have not yet been given better tests.

## Running

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model's tests, the testbench at every level through the
`signoff` command (with coverage and mutants at the top), the four-state
check, synthesis of every level, the layout flow of `pcl_search` through
global placement with its checks, the equivalence check of that netlist, the
early sign-off runs and the floorplan check. It ends with a line
`N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | the release run: every level rebuilt to GDS, signed off whole with `--record`, then every own check |
| `make place-pcl` | every level through detailed placement |
| `make route-pcl_search`, `route-pcl_encoder`, `route-pcl` | routing, fill and GDS |
| `make signoff-pcl_search`, `signoff-pcl_encoder`, `signoff-pcl` | the whole sign-off run of one level |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of every level in `build/handoff/`, with the checks of the views and constraints |
| `make scan-sim`, `fourstate`, `flat-timing`, `own-checks`, `check-pins-pcl` | the project's own checks |
| `make checks-self-test`, `handoff-self-test` | each own check run on bad inputs, where it must fail |
| `make clock-report` | clock insertion and skew at every level and across the band hops |
| `make macro-paths` | SRAM clock arrivals, hold buffers and SRAM path slacks of each routed partition |

To rebuild and check release 1.0 from a clean checkout, make `build/` a
link to an empty folder outside the repository (or leave it empty), then
run `make signoff` and `make handoff`. The release run took 109 minutes
on 15 cores, and `make handoff` about 6 more.

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD for pictures, KLayout,
Verilator and Python 3.11 with pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/models/` | simulation models of the SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | reference classifier, table builder and emulation, with tests |
| `tests/cases/` | test cases generated by `model/make_cases.py` |
| `tests/scan/`, `tests/fourstate/` | benches of the scan shift simulation and the four-state check |
| `constraints/` | SDC by level and mode |
| `flow/` | layout flow: setup, floorplan, power grid, placement, clock, routing and ECO per level |
| `scripts/` | CI steps and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, port budgets and pending items |
| `doc/` | specification, interface, floorplan, budgets, pin map, design review and verification notes |
| `runs/` | run table and run records |
| `tools/` | everything that names the tools |
