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

The assembled top of release 1.1 after routing, west to east: control
column, `u_search0`, `u_search1`, `u_encoder`, top column, `u_search2`,
`u_search3`, over the south band. The strip is 703.35 x 140.67 um.

## Targets and results

Every figure is from the release run of release 1.1: one `make signoff` on
a clean checkout of commit b9ad29a with `build/` empty, which rebuilt every
level from its sources to GDS, ran the `signoff` command whole on each level
with `--record` and then every own check (runs/release-1.1.rst). Figures of
other runs name them.

| target | limit | result | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | search, encoder and top: SIGNOFF PASS | release run |
| throughput | 1,060 lookups/us | 1,060.4 lookups/us (4,096 keys back to back) | release run, `bench` |
| latency, key to result | at most 29 cycles | 20 cycles | release run, `bench` |
| core clock setup at SS, 5% OCV | 943 ps, no negative slack | search +28.6 ps, encoder +38.8 ps, top +107.3 ps | release run, `slack` |
| hold at SS and FF | no negative slack | search +4.1 ps, encoder +8.5 ps, top +10.3 ps (at FF) | release run, `slack` |
| flat timing, every level with SPEF | no negative slack, every port within its budget | setup +68.2 ps, hold +7.9 ps; every port within budget | release run, `make flat-timing`, doc/budgets.rst |
| static IR drop | 1.0% per partition, 2.0% top, 3% in all | search 0.21%, encoder 0.27% (worst rail), top 1.59% VDD and 1.72% VSS | release run, `ir` |
| clock slew at TT | at most 60 ps | search 25.5 ps, encoder 22.9 ps, top 34.0 ps | release run, `clocks` |
| partition utilization | 54% +-2.0 | search 54.2% placed, 54.6% routed; encoder 54.5% and 55.4% | release run, flow reports |
| outline | 5:1, 98,940 um2 | 703.35 x 140.67 um (5.00:1), 98,940.2 um2 | release run, `goals` |
| SLVT share | at most 35% of cells | search 0.4%, encoder 0.1%, top 3.9% | release run, `make own-checks` |
| power, workload | | search 21.9 mW, encoder 35.2 mW, whole block 134.9 mW | release run, `power` |
| coverage | 90% of lines and branches | top 99.6% and 98.6%, search 99.5% and 98.8%, encoder 100% | release run, `coverage` |
| mutants, default draw | 85% of 30, 70% of 20 in control | top 29 and 18, search 28 and 16, encoder 29 and 20 | release run, `mutants` |
| mutants, seeds 1 to 3 | the same bars | every draw at every level passes; lowest 27 of 30 and 19 of 20 | mutant runs on the bench of 286b5d3, and of b9ad29a at the encoder (runs/release-1.1.rst) |
| cells, synthesis | at most 22,000 / 7,000 / 17,000 (encoder, search, top) | encoder 10,872, search 3,451, top 8,479 | release run, `size` |
| spare cells | about 1% of each level's cells | search 36, encoder 110, top 84 | release run, `make handoff` (`spares.csv`) |
| hand-off checksums | equal on two clean builds of one commit | all 40 files equal | two clean checkouts of b9ad29a, and two of 286b5d3, `make handoff` |

Every figure on a path through an SRAM rests on the fakeram timing views,
which are typical only, so it is an estimate. The power and IR figures rest
on the modeled bump array and fixed macro powers.

## Release 1.1

**Release 1.1 is signed off.** One `make signoff` on a clean checkout of
commit b9ad29a gave SIGNOFF PASS at `pcl_search`, `pcl_encoder` and `pcl`,
and every own check passed. Nothing is pending (`signoff/pending` is
empty), and `signoff run --release` passed at every level on a second clean
checkout of the same commit. The hand-off (`make handoff`) is described in
doc/integration.rst. The records are runs/release-1.1.rst and
runs/spares.rst. A first release run, of commit 286b5d3, passed the same
way; commit b9ad29a adds the bench of the encoder alone and changes no
RTL, constraint or layout script, and its run gave the same layouts,
hand-off checksums and recorded figures.

Release 1.1 keeps the function, the RTL (frozen at commit 9a2bc25), the
outline, every pin's edge and layer, and every locked limit of release 1.0.
It adds:

- Spare cells at every level for metal-only changes, in clusters beside the
  logic that a change would most likely touch, listed in the hand-off
  (doc/floorplan.rst, section Spare cells, and doc/integration.rst).
- A testbench that takes the key-to-result latency from one value,
  `tests/cases/latency.txt`, so that a change of the pipeline depth edits
  the specification, the RTL and that file, and not the testbench.
- Tests for the mutants that survived the default draw and seeds 1 to 3 at
  every level, and a bench of the encoder alone (`tb/pcl_encoder_tb.sv`,
  `make encoder-bench`) for the one survivor that no input of the top
  reaches. The 27 that no test catches are each given a reason in
  doc/verification.rst (section Mutants).
- GDS streamed without time stamps, so that two clean builds of one commit
  give the same checksum for every hand-off file.
- At the top, delay buffers on paths from input ports into the top's own
  registers, and stronger key port buffers, which closed flat hold and the
  views' agreement with flat timing again once the spares had moved the
  layouts (runs/spares.rst).

Closed: everything that release 1.0 closed, and the spare cells, the
latency file, the survivors' tests or reasons, and reproducible hand-off
views, each with its run in runs/release-1.1.rst.

Open and noted:

- The table builder reports dense pair sets whose labels collide in the pair
  index before 256 pairs as overflow (design review R18).
- 27 mutants over the twelve draws are not caught. Each is argued, from
  the RTL and the specification, to change no output; none of these is
  proved, since the equivalence checker gave no answer on the one tried.
  The encoder bench catches `pcl_encoder.sv:157`, but the sign-off command
  counts an extra bench only outside a release, so the release scores do
  not count it.
- The `drc` check reads a sample of each die's 10 um windows. The draws of
  this release together read 92 of the search pipeline's 156 windows, 89 of
  the encoder's 182 and 306 of the top's 1,065, with no violation. The
  draws favour windows with standard cells, so most windows never drawn
  lie over the SRAMs or, at the top, over the partitions; 4, 18 and 36
  unchecked windows hold cells of their level (runs/release-1.1.rst lists
  every one).
- Thin margins: hold +4.1 ps in the search pipeline (its label inputs
  against a `-min` budget of 0 ps), the encoder's label outputs 1 ps inside
  their budget, and the top's views 8.1 ps from flat timing against a 10 ps
  tolerance.
- At FF the partitions' registers come 25 to 56 ps ahead of the top's, and
  those of `u_search3` 21 ps after them, instead of the planned 30 ps lead
  (`make clock-report`); flat timing meets with these offsets, and the
  top's port hold buffers cover them at its inputs.
- The search's SRAMs lead its registers by 51 to 55 ps at SS and only 15
  to 19 ps at FF, against the 40 ps aimed at; the encoder's are within
  11 ps of its registers (`make macro-paths` on the release layouts,
  runs/release-1.1.rst).
- The sign-off solver feeds a partition's current at the centre of each of
  its pins, so the top's IR figure is pessimistic at the encoder
  (runs/top-ir.rst). The bump pitch has not been checked against a
  package's rules.
- Besides the latency of `tests/cases/latency.txt`, the testbench holds
  two figures of the specification's reset section as constants: `rst_n`
  passes three flip-flops to every level, and core ready stays low for 16
  core cycles after a core reset. A change of the reset path would edit the
  testbench (tb/README.rst).
- The top's own scan chains keep their placement order; only the
  partitions' chains are ordered by clock leaf. Spare flip-flops are on no
  chain, and no test exercises a spare cell.

## Running

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model's tests, the testbench at every level through the
`signoff` command (with coverage and mutants at the top), the four-state
check, the bench of the encoder alone, synthesis of every level, the layout flow of `pcl_search` through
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
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of every level in `build/handoff/`, with the spare list and the checks of the views and constraints |
| `make scan-sim`, `fourstate`, `encoder-bench`, `label-bench`, `search-bench`, `table-bench`, `flat-timing`, `own-checks`, `check-pins-pcl` | the project's own checks, the encoder's own bench and our benches of `tests/bench/` |
| `make checks-self-test`, `handoff-self-test`, `flow-self-test` | each own check, and the flow's own checks, run on bad inputs, where they must fail |
| `make clock-report` | clock insertion and skew at every level and across the band hops |
| `make macro-paths` | SRAM clock arrivals, hold buffers and SRAM path slacks of each routed partition |

To rebuild and check a release from a clean checkout, make `build/` a link
to an empty folder outside the repository (or leave it empty), with the
locked limits beside the checkout, then run `make signoff` and
`make handoff`. Release 1.1 is commit b9ad29a (release run 125 minutes
on 15 cores). Release 1.0 is commit f9e653e: check it out and run the same
two commands (109 minutes, and about 6 more for the hand-off); its records
are runs/release-1.0.rst.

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
| `tb/` | the self-checking testbench, and the bench of the encoder alone |
| `model/` | reference classifier, table builder and emulation, with tests |
| `tests/cases/` | test cases generated by `model/make_cases.py`, and the latency that the testbench checks |
| `tests/scan/`, `tests/fourstate/` | benches of the scan shift simulation and the four-state check |
| `tests/bench/` | our benches of the encoder, one search pipeline and the top, beside the locked testbench (doc/verification.rst, section Own benches) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout flow: setup, floorplan, power grid, placement, clock, routing and ECO per level |
| `scripts/` | CI steps and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, port budgets and pending items |
| `doc/` | specification, interface, floorplan, budgets, pin map, design review and verification notes |
| `runs/` | run table and run records |
| `tools/` | everything that names the tools |
