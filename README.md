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

The assembled top after routing, west to east: control column, `u_search0`,
`u_search1`, `u_encoder`, top column, `u_search2`, `u_search3`, over the
south band. The strip is 703.35 x 140.67 um.

## Status

**Not signed off.** Every level is routed and streamed to GDS, and every level
has had a whole run of the `signoff` command (runs/signoff-whole.rst, layouts
of commit 07800c7 with the top's key port buffers):

| level | verdict | open |
|---|---|---|
| `pcl_search` | SIGNOFF PASS | |
| `pcl_encoder` | SIGNOFF PASS | routed utilization 56.0% against 54% (own check) |
| `pcl` | SIGNOFF FAIL, 27 checks passed | `ir` 3.26% against 2.0%; `clocks` one pin at 74.1 ps slew against 60 ps |

Each miss stands in `signoff/pending` with its figure. The RTL is frozen at
commit 9a2bc25, and the specification's section on the outline records the
areas and the 5:1 outline it gives.

Closed: the specification, the reference model and the table builder, the
RTL of every unit, the testbench with its twelve runs, coverage and mutants at
every level, constraints by level and mode, synthesis, scan, floorplan, power
grid, placement, clock trees, routing and GDS at every level, the partitions'
views, flat timing across the levels, the scan shift simulation and the
four-state check.

## Targets and results

| target | limit | result | commit, run |
|---|---|---|---|
| throughput | 1,060 lookups/us | 1,060.4 lookups/us (4,096 keys back to back) | 07800c7, sign-off `bench`, run `test=workload` |
| latency, key to result | at most 29 cycles | 20 cycles | 07800c7, sign-off `bench`, run `test=workload` |
| core clock setup at SS, routed, 5% OCV | 943 ps, no negative slack | search +42.1 ps, encoder +34.8 ps, top +69.1 ps | whole sign-off runs, runs/signoff-whole.rst |
| hold at SS and FF | no negative slack | search +2.9 ps, encoder +13.0 ps, top +12.3 ps | whole sign-off runs |
| flat timing, every level with SPEF | no negative slack | setup +37.8 ps, hold +0.4 ps (func) | 4c6c4f6, `make flat-timing`, doc/budgets.rst |
| SLVT share | at most 35% of cells | search 1.2%, encoder 0.4%, top 9.1% | runs/partitions-first-route.rst, runs/top-port-buffers.rst |
| partition utilization | 54% | search 54.1%, encoder 54.5% placed; 55.2% and 56.0% routed (encoder open) | runs/placement-first.rst, runs/signoff-whole.rst |
| outline | 5:1 | 703.35 x 140.67 um (5.00:1) | runs/placement-first.rst |
| static IR drop | 1.0% per partition, 2.0% top | search 0.20%, encoder 0.36%, top 3.26% (open) | whole sign-off runs |
| clock slew at TT | at most 60 ps | search 25.8 ps, encoder 25.4 ps, top 74.1 ps at one pin (open) | whole sign-off runs |
| power, workload | | search 21.9 mW, encoder 35.3 mW, whole block 135.1 mW | whole sign-off runs |
| coverage | 90% of lines and branches | top 99.6% and 98.6%, search 99.5% and 98.8%, encoder 100% | whole sign-off runs |
| mutants | 85% of 30, 70% of 20 in control | top 29 and 18, search 28 and 16, encoder 27 and 20 | whole sign-off runs |
| cells, synthesis | at most 22,000 / 7,000 / 17,000 (encoder, search, top), the planned sizes as corrected at first synthesis | encoder 10,872, search 3,529, top 8,523 | d9962ed, runs/synthesis-first.rst |
| sign-off | SIGNOFF PASS at every level | both partitions; not the top | runs/signoff-whole.rst |

Figures rest on the fakeram timing views, which are typical only, so every
path through a macro is an estimate. The first synthesis counted about a
third of the cells that the plan first estimated; the reasons are in its
record, and the cell limits follow the corrected sizes.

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
| `make place-pcl` | every level through detailed placement |
| `make route-pcl_search`, `route-pcl_encoder`, `route-pcl` | routing, fill and GDS |
| `make signoff-pcl_search`, `signoff-pcl_encoder`, `signoff-pcl` | the whole sign-off run of one level |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff/` |
| `make scan-sim`, `fourstate`, `flat-timing`, `own-checks` | the project's own checks |
| `make clock-report` | clock insertion and skew at every level and across the band hops |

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
