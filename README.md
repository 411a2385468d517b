# Murrelet-PCL

Murrelet-PCL is the five-tuple packet classifier of a 12.8 Tb/s switch. It
takes one IPv4 five-tuple per cycle on ASAP7 and returns the matching rule
with the smallest ID 21 cycles later. One layout serves two speed grades:
1.06 GHz, one instance per 400 Gb/s port, and 1.25 GHz, one instance per
800 Gb/s port. A label encoder turns the addresses, ports and protocol into
prefix labels, four identical search pipelines and a short all-wildcard tree
search them in parallel, and a resolver merges the five answers. Tables are
written over AHB-Lite in idle lookup cycles. The design has a top level and
two hardened partitions, the encoder (placed once) and the search pipeline
(placed four times), with 32 SRAM macros.

![Routed strip](doc/images/pcl_routed.png)

The assembled top of release 2.2 after routing, drawn by `make
doc/images/pcl_routed.png` from the top GDS of the working build of commit
e7a8759, which the release run of that commit gave again byte for byte.
West to east: control
column, `u_search0`, `u_search1`, `u_encoder`, top column, `u_search2`,
`u_search3`, over the south band. The strip is 703.35 x 140.67 um.

## Release 2.3

Release 2.3 is commit f7455c8. It changes two documents alone, *Murrelet-PCL
interface* and *Murrelet-PCL specification*, so its design files,
constraints, scripts, layout, sign-off and hand-off are those of release
2.2. No layout or sign-off run was made on it. The record is
runs/release-2.3.rst.

- Updates to different pipelines and to the top tree may go in any order,
  except that a rule that moves between them is written in its new place
  before it is removed from the old one, and the promise of the old or the
  new result holds for an update of one pipeline or of one rule in this
  order.
- A core reset that starts in the last five `hclk` cycles of a fabric reset
  may leave a command in flight to be carried out.
- Eleven places that left a reader to guess what the ports show now say
  it: an invalid level-2 node, the ERROR timing of COMMAND and CONTROL
  writes, COMMAND bits 31:16, the holding registers, the top tree's leaf
  addresses, class-5 rules with a protocol value, STATUS busy and the core
  reset, the command's capture edge, the request's drop after the
  acknowledge, `ahb_readyout` as `hresetn` falls, and a fabric reset inside
  a COMMAND or CLEAR write.

## Release 2.2

**Release 2.2 is signed off at both grades.** One `make signoff` on a clean
checkout of commit e7a8759 with `build/` empty gave SIGNOFF PASS at
`pcl_search`, `pcl_encoder`, `pcl`, `pcl_search_1250`, `pcl_encoder_1250`
and `pcl_1250`, and every own check passed at both grades, the own benches
of `tests/bench/` and the checks' self-test (23 of 23 bad inputs failed)
included. Nothing is pending (`signoff/pending` and `tb/pending` hold no
row), the locked limits and testbench are unchanged (`signoff lock`), and
`signoff run --release` passed at all six configurations on a second clean
checkout of the same commit. The two checkouts' hand-offs are equal file for file (`SHA256SUMS`
2ab63cb5...76c511b). The record is
runs/release-2.2.rst.

Release 2.2 is commit e7a8759. It keeps the outline, pins, partitions,
macros, routing layers, grades and function of release 2.1, and changes:

- `result_tag` takes the core reset with `result_valid`, `result_hit` and
  `result_rule_id`, so all four result outputs are 0 while `result_valid`
  is low, at a core reset in mid-traffic too. The top bench's run
  `core_reset` checks the four outputs on every cycle through five core
  resets with a key on every edge.
- `make flat-timing` fails on any flat figure outside its port budget, at
  both grades and in both modes.
- The port budgets: 5,300 ps outside every partition's scan ports in shift
  mode, where a lockup latch passes each bit half a shift cycle after its
  launch, and at 1.25 GHz 605 ps outside the search's labels and 600 ps
  outside its functional scan ports.
- The top's route and ECO stages hold the partitions' output `-min`
  budgets: the registers that take the encoder's labels keep 60 ps of hold
  and those that take the searches' matches 45 ps.

The layout was made again by the flow: the top from its new netlist and the
search from its new SDC. The encoder's routed DEF and GDS are those of
release 2.1, byte for byte. No ECO script or metal patch was written for
this change, so none stays in the tree.

## Release 2.1

**Release 2.1 was signed off at both grades.** One `make signoff` on a clean
checkout of commit 771ddb1 with `build/` empty gave SIGNOFF PASS at
`pcl_search`, `pcl_encoder`, `pcl`, `pcl_search_1250`, `pcl_encoder_1250`
and `pcl_1250`, and every own check passed at both grades, the own benches
of `tests/bench/` and the checks' self-test (22 of 22 bad inputs failed)
included. Nothing is pending (`signoff/pending` and `tb/pending` hold no
row), the locked limits and testbench are unchanged (`signoff lock`), and
`signoff run --release` passed at all six configurations on a second clean
checkout of the same commit. The two checkouts' hand-offs are equal file
for file (`SHA256SUMS` 1f128158...60bf5d). The records are
runs/release-2.1.rst (the release runs), runs/recovery-first.rst (the trace
of release 2.0) and runs/recovery-layout.rst (every change of the layouts
with its run).

Release 2.1 is commit 771ddb1. It takes the hold repair and clock spread
that the release 2.0 layouts carried out at their causes, on the same RTL,
function, outline, pins, partitions, macros, routing layers and grades.

What changed, each with its record in runs/recovery-layout.rst:

- The top clock is balanced to the registers: each partition's clock pin
  is hung again after the tree, aimed at the port registers' mean with a
  correction measured on the routed layout (`make clock-correction`).
- The partitions' `-min` budgets come from the flat figures of the balanced
  layout, less the larger of 20 ps and each group's widest recorded move;
  the keys keep -15 ps (doc/budgets.rst).
- Every SRAM, the top's two included, is clocked at a lead inside a window
  from its own path slacks, by a driver and delay of its own.
- The top's scan chains are stitched by clock leaf after the tree, with a
  lockup latch on each of the 20 links out of a partition.
- The encoder's M5 straps stand every 2.16 um instead of 2.88 um.
- An ECO stage on every routed database takes out surplus hold buffers, and
  at the partitions resizes the hold chains of setup misses.
- The unused node-select module left the design files and the repository;
  every netlist was byte-identical.

The trace of the release 2.0 layouts before any change is in
runs/recovery-first.rst (`make hold-report`, `make power-report`, `make
clock-report`). The design review's table holds H1 to H5 with their runs.

Targets of release 2.1, each from the release run of commit 771ddb1
(checkout B, runs/release-2.1.rst): the hold buffers from `make
hold-report`, the clock from `make clock-report` and the rest from the
sign-off's reports and `make flat-timing`, all run in that checkout on its
build:

| target | release 2.0 | release 2.1 | met |
|---|---|---|---|
| hold buffers, each search placement | 561 | 202 | no, target 150 |
| hold buffers, encoder | 679 | 516 | yes |
| hold buffers, top | 4,389 | 294 | yes |
| top's placement utilization | 83.9% | 83.6% (own rows 18.7% on the same layout, runs/recovery-layout.rst) | no, target 75% |
| partitions' register means against the port registers' mean | -66.1 to +15.0 ps at SS | -6.9 to +2.9 ps at SS, -16.8 to -2.4 ps at FF | yes |
| spread of all levels' registers at SS | 101.1 ps | 37.9 ps | yes |
| setup at SS, 800 ps, sign-off | +7.8 ps worst | search +53.4, encoder +23.4, top +68.2 ps | yes |
| setup at SS, 800 ps, flat | +25.2 ps | +43.7 ps | yes |
| hold at SS and FF | +3.9 ps worst | search +13.9, encoder +6.0, top +7.4 ps, flat +7.0 ps | yes |
| encoder static IR at 1.25 GHz | 0.49% | 0.33% | yes |
| block power on the workload at 1.25 GHz | 160.6 mW | 160.5 mW | yes |
| SIGNOFF PASS at six configurations, `--release` at six | yes | yes | yes |

Its flat figures broke six port budgets (the encoder's label hold, the
search's labels at 1.25 GHz by 0.4 ps and every partition's shift-mode
scan ports), which its flat-timing check did not fail on. Release 2.2 sets
those budgets again and makes the check fail on such a figure.

Two targets are missed after three attempts each, and are listed here, not
on the sign-off's pending list. The search's write bus inputs keep 187 of
its 202 hold buffers, because the bus's last band stage stands beside its
pins (lowest flat minimum 24 ps, budget 4 ps). The flow's utilization of
the top counts the five partitions as macros, 81% of the core, so no change
that the release allows can bring it to 75%; the top's own rows are at
18.7%.

## Release 2.0

**Release 2.0 is signed off at both grades.** One `make signoff` on a clean
checkout of commit c2adb39 gave SIGNOFF PASS at `pcl_search`,
`pcl_encoder`, `pcl`, `pcl_search_1250`, `pcl_encoder_1250` and
`pcl_1250`, and every own check passed at both grades. Nothing is pending
(`signoff/pending` is empty), the locked limits and
testbench are unchanged (`signoff lock`), and `signoff run --release`
passed at all six configurations on a second clean checkout of the same
commit.

Release 2.0 is commit c2adb39. It keeps the outline, every top pin's shape,
layer and position, the routing layers, the partitioning, the 32 macros,
the function and the reference model of release 1.1, and adds the 1.25 GHz
grade:

- A 21-cycle pipeline that meets 800 ps at every level: each path that
  800 ps broke was split inside its cycle (registered key compares, child
  addresses formed in the cycle that reads the child, split fine-port and
  protocol compares, a one-hot top-tree node select, doubled resolver ID
  registers), and one cycle was added, a band register stage on the labels
  (specification, section Registers of the 1.25 GHz pipeline).
- Constraints of every level and mode for both grades, chosen by
  `SPEED_GRADE`, with the partitions' budgets at 1.25 GHz set from flat
  timing of the 800 ps layouts (doc/budgets.rst gives both grades with the
  flat figure beside each budget).
- Six sign-off configurations: `pcl`, `pcl_encoder` and `pcl_search` at
  1.06 GHz against the released limits, and `pcl_1250`,
  `pcl_encoder_1250` and `pcl_search_1250` against the new ones, on the same
  GDS, netlists and SPEF.
- A hand-off by grade: SDC of every level and mode under `sdc/1060` and
  `sdc/1250`, each read back in a plain timer, the budget page of both
  grades, and the pin map with both grades' budgets.
- Every top pin drawn at its release 1.1 shape, layer and position, and held
  there by `make check-pins-pcl`.

The records are runs/speed-grade-first.rst (release 1.1 timed at 800 ps),
runs/speed-grade-layout.rst (the 800 ps layouts) and runs/release-2.0.rst
(the release runs). The design review's table (doc/design_review.rst) holds
S1 and S2 from the plan of the grade and S3 to S9 from the review of the new
pipeline, each with its run.

## Targets and results

Every figure is from the release run of release 2.2 unless it names another:
one `make signoff` on a clean checkout of commit e7a8759 with `build/`
empty, which rebuilt every level to GDS, ran the `signoff` command whole at
all six configurations with `--record` and then every own check at both
grades (runs/release-2.2.rst). The figures of releases 2.1 and 2.0 are in
runs/release-2.1.rst and runs/release-2.0.rst. Setup is at SS with 5% OCV and 28 ps of
uncertainty, hold at SS and FF.

### 1.06 GHz grade

| target | limit | result | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at `pcl_search`, `pcl_encoder` and `pcl`, and with `--release` | release run, configurations `pcl_search`, `pcl_encoder`, `pcl`; checkout D's `--release` runs |
| throughput | 1,060 lookups/us | 1,060.4 lookups/us (4,096 keys back to back) | release run, `bench` |
| latency, key to result | at most 29 cycles | 21 cycles | release run, `bench` |
| core clock setup at SS, 5% OCV | 943 ps, no negative slack | search +75.1 ps, encoder +67.5 ps, top +166.3 ps | release run, `slack` |
| hold at SS and FF | no negative slack | search +13.2 ps, encoder +6.0 ps, top +8.8 ps | release run, `slack` |
| flat timing, every level with SPEF | no negative slack, every port within its budget | setup +133.7 ps, hold +6.9 ps; every flat figure within its budget | release run, `make flat-timing`, doc/budgets.rst |
| static IR drop, worst rail | 1.0% per partition, 2.0% top, 3% in all | search 0.29%, encoder 0.28%, top 1.61% VDD and 1.74% VSS | release run, `ir`, `make own-checks` |
| clock slew at TT | at most 60 ps | search 26.1 ps, encoder 25.6 ps, top 48.9 ps | release run, `clocks` |
| power, workload |  | search 22.0 mW, encoder 35.7 mW, whole block 136.4 mW | release run, `power` |
| coverage | 90% of lines and branches | top 99.9% and 99.3%, search 100% and 100%, encoder 100% and 100% (locked testbench alone: top 99.6% and 98.6%, search 99.5% and 98.7%) | release run, `coverage`; checkout D's `--release` runs |
| mutants, default draw | 26 of 30, 14 of 20 in control | top 29 and 19, search 28 and 18, encoder 29 and 20 (locked testbench alone: 28 and 19, 28 and 17, 29 and 20) | release run, `mutants`; checkout D's `--release` runs |

### 1.25 GHz grade

| target | limit | result | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at `pcl_search_1250`, `pcl_encoder_1250` and `pcl_1250`, and with `--release` | release run, configurations `pcl_search_1250`, `pcl_encoder_1250`, `pcl_1250`; checkout D's `--release` runs |
| throughput | 1,250 lookups/us | 1,250.0 lookups/us (4,096 keys back to back) | release run, `bench` |
| latency, key to result | at most 29 cycles | 21 cycles | release run, `bench` |
| core clock setup at SS, 5% OCV | 800 ps, no negative slack | search +15.0 ps, encoder +23.4 ps, top +47.1 ps | release run, `slack` |
| hold at SS and FF | no negative slack | search +13.2 ps, encoder +6.0 ps, top +8.8 ps | release run, `slack` |
| flat timing, every level with SPEF | no negative slack, every port within its budget | setup +41.6 ps, hold +6.9 ps; keys into the encoder +111.9 ps and +22.6 ps; every flat figure within its budget, the thinnest the encoder's scan input at 519 ps against 522 ps | release run, `make flat-timing`, doc/budgets.rst |
| static IR drop, worst rail | 0.5% per partition, 2.5% top, 3% in all | search 0.34%, encoder 0.33%, top 1.89% VDD and 2.04% VSS | release run, `ir`, `make own-checks` |
| clock slew at TT | at most 60 ps | search 26.1 ps, encoder 25.6 ps, top 48.9 ps | release run, `clocks` |
| power, workload |  | search 25.9 mW, encoder 41.8 mW, whole block 160.7 mW | release run, `power` |
| coverage | 90% of lines and branches | top 99.9% and 99.3%, search 100% and 100%, encoder 100% and 100% (locked testbench alone: top 99.6% and 98.6%, search 99.5% and 98.7%) | release run, `coverage`; checkout D's `--release` runs |
| mutants, default draw | 26 of 30, 14 of 20 in control | top 29 and 19, search 28 and 18, encoder 29 and 20 (locked testbench alone: 28 and 19, 28 and 17, 29 and 20) | release run, `mutants`; checkout D's `--release` runs |

### Both grades

| target | limit | result | run |
|---|---|---|---|
| partition utilization | 54% +-2.0 | search 54.5% routed, encoder 55.8% | release run, `placement` |
| outline | 5:1, 98,940 um2 | 703.35 x 140.67 um, 98,940.2 um2 | release run, `goals` |
| top pins | as released | all 262 signal pins at their release 1.1 shape, layer and position | release run, `make check-pins-pcl` |
| SLVT share | at most 35% of cells | search 2.5%, encoder 1.3%, top 13.9% | release run, `make own-checks` |
| cells, synthesis | at most 22,000 / 7,000 / 17,000 (encoder, search, top) | encoder 10,888, search 3,471, top 9,955 | release run, `size` |
| mutants, seeds 1 to 3 | the same bars | every draw at every level passes at 1.25 GHz; lowest 27 of 30 and 19 of 20 with the locked testbench alone | mutant runs of commit 771ddb1 at the search and the top (runs/release-2.1.rst, section Mutant draws of seeds 1 to 3), of e000c57 at the encoder; not run again on the top's RTL of release 2.2, whose resolver changed |
| spare cells | about 1% of each level's cells | search 36, encoder 110, top 84, each with its tie cells | release run, `make handoff` (`spares.csv`) |
| hand-off checksums | equal on two clean builds of one commit | all 47 files equal (`SHA256SUMS` 2ab63cb5...76c511b) | checkouts B and D of e7a8759, `make handoff` |

Every figure on a path through an SRAM rests on the fakeram timing views,
which are typical only, so it is an estimate. The power and IR figures rest
on the modeled bump array and the specification's macro powers.

## Closed and open

Release 2.3 (runs/release-2.3.rst): closed, the two statements of the
interface and specification that were false of the design and the eleven
places that left a reader to guess. Noted and left as it is: a COMMAND
write whose wait state ends on the edge that first samples `hresetn` low
is not carried out, yet COMMAND reads back the written value, and the
documents do not say what it reads then.

Release 2.2, each with its run in runs/release-2.2.rst:

- Closed: `result_tag` at 0 with `result_valid` low through a core reset,
  with the bench run that failed on release 2.1's resolver; flat timing
  failing on a flat figure outside its budget, with its self-test case; the
  broken budgets set again and every flat figure within its budget at both
  grades and in both modes; SIGNOFF PASS at six configurations with every
  own check, `--release` at six, two hand-offs with equal checksums.
- Missed targets, listed here and not on the sign-off's pending list: the
  hold buffers of each search placement, 276 against at most 150 (202 in
  release 2.1, the best figure), since the search was made again from its
  new SDC and its write bus inputs now keep 234 of them; the flow's
  utilization of the top at 83.6% against 75%, for the reason given in
  section Release 2.1; and the block's power on the workload at 1.25 GHz,
  160.7 mW against the release 2.1 bar of below 160.6 mW, after the top's
  hold buffers rose from 294 to 514 with the wider margins behind the
  partitions' outputs.
- Noted: the encoder's functional scan input at 1.25 GHz is 3 ps inside
  its 522 ps budget; its figure moved between 448 and 526 ps over the
  layouts of this release, and the budget was left as released because the
  encoder made again from a wider one missed setup by 5.4 ps on a key hold
  chain. The search's setup at 1.25 GHz is +15.0 ps. The top's global route
  ends with 282 gcell edges over the adjusted capacity (19 in release 2.1),
  with no detailed-routing violation. Mutant draws of seeds 1 to 3 were not
  run on this release's top, and releases 1.0, 1.1 and 2.0 were not rebuilt
  for it.

Release 2.1, each with its run in runs/release-2.1.rst and
runs/recovery-layout.rst:

- Closed: the trace of the release 2.0 layouts; the top clock balanced to
  the registers; the hold budgets from the balanced flat figures; the SRAM
  windows at every level; the top's chains by clock leaf with lockup
  latches; the encoder's grid; the ECO stages; the node-select module gone;
  SIGNOFF PASS at six configurations with every own check, `--release` at
  six, two hand-offs with equal checksums; release 2.0 rebuilt from its
  commit with its released checksum.
- Missed targets, three attempts each, not on the sign-off's pending list:
  202 hold buffers in each search placement against 150, and the flow's
  utilization of the top at 83.6% against 75% (section Release 2.1).
- Open: releases 1.0 and 1.1 were not rebuilt for this release (they were
  for release 2.0, below). The `drc` check read its default sample of
  windows on this release's GDS; no further seeds were run.
- Still open from earlier releases, unchanged by release 2.1: dense pair
  sets whose labels collide in the pair index before 256 pairs are
  reported as overflow (design review R18); the sign-off solver's feed of a
  partition's current at the centre of each of its pins, which makes the
  top's IR figure pessimistic at the encoder; the bump pitch, not checked
  against a package's rules; the reset path's two figures held as
  constants in the testbench; spare flip-flops on no chain and no test of a
  spare cell; the mutant survivors, each argued in doc/verification.rst and
  none proved; the top's global route ending with gcell edges over the
  adjusted capacity (19 edges, 309 in release 2.0), with no detailed-routing
  violation.
- Noted: the top's clock slew at TT rose from 26.8 to 49.0 ps against its
  60 ps limit. Its worst pin is a lockup latch of the encoder: the one
  BUFx2 that clocks the encoder's four lockup latches stands beside the
  encoder's clock pin and drives 39.7 um of wire to the latches beside its
  scan outputs, where the search placements' buffers drive 10.5 to 11.9 um
  (runs/release-2.1.rst, section Noted). The top clock's aim rests on a
  correction measured on the last routed layout, taken in half steps; it
  moved by up to 27 ps when the partitions changed. The power split of
  `make power-report` reads the SRAMs of the search and the top about
  1.2 mW each below the sign-off's `power` check (runs/recovery-first.rst),
  which was not traced further. Some make rules still redo on dates rather
  than content (the GDS merges and the views' scripts).

Release 2.0, each with its run in runs/release-2.0.rst:

- The 1.25 GHz grade at every level and flat, on one layout with the
  1.06 GHz grade, and both grades' sign-off, own checks and hand-off.
- The 21-cycle pipeline, eight cycles inside the bound of 29, with the
  specification, the RTL and `tests/cases/latency.txt` changed together.
- The key path without a top-level key register: +83.0 ps of flat setup at
  SS and +45.5 ps of flat hold at FF at 800 ps (design review S2).
- The area of the added stages: the search routed at 54.6% and the encoder
  at 55.8%, inside 54% +-2.0, with the encoder's west channel unused (S1).
- The top's pins at their release 1.1 shape, layer and position.
- Partition budgets at 1.25 GHz that hold every flat figure at all four
  search placements.
- Releases 1.0 and 1.1 rebuilt from their commits on this machine; release
  1.1's hand-off gave its released `SHA256SUMS` checksum again.

Open and noted at release 2.0, as it was written then (the hold buffers, the clock spread, the top's scan order, the encoder's static drop and the node-select module are taken up by release 2.1 above):

- Thin margins at 1.25 GHz: the encoder's setup +7.8 ps at 800 ps and its static
  drop 0.49% against 0.5%, flat hold +6.1 ps at FF, and the encoder's `key_*`
  and `label_*` flat figures 27 and 30 ps inside their budgets.
- The hold buffers: 561 in the search pipeline and 4,389 at the top. The
  search's SRAMs lead its registers by only 18 to 22 ps at FF, so their
  write data took 221 buffers again, and the `wr_*` and label inputs keep
  `-min` budgets of 0 ps, which pad their input registers (226 buffers at
  `wr_data`). At the top, 850 buffers sit on the scan links between the top
  tree's node registers. None of this was fixed in this release
  (runs/speed-grade-layout.rst).
- The top's clock reaches the partitions' registers over 101 ps at SS
  (`u_encoder` earliest, `u_search3` latest); flat timing meets with it.
- The top's global route ends with gcell edges over the adjusted capacity
  and none short of real tracks; detailed routing leaves no violation.
- Mutant survivors: of the 30 that survived the twelve draws on the
  locked benches, the own benches of `tests/bench/` catch six, and each of
  the other 24 is argued in doc/verification.rst (section Mutants) to
  change no output or to be out of reach of every input; none of these is
  proved. The own benches came after the release commit (merge 2a3727c),
  and the sign-off command counts them only outside a release.
- `rtl/pcl_node_select.sv` is still listed in the design files, though no
  module of release 2.0 instantiates it.
- From release 1.1, still open: dense pair sets whose labels collide in
  the pair index before 256 pairs are reported as overflow (design review
  R18); the `drc` check reads a sample of each die's 10 um windows (on the
  release 2.0 GDS, the release run's draw and further seeds read 96 of
  156, 92 of 182 and 554 of 1,065 windows with 0 violations, leaving 8, 16
  and 9 unread windows that hold standard cells; runs/release-2.0.rst,
  section DRC windows of the release GDS); the
  sign-off solver feeds a partition's current at the centre of each of its
  pins, so the top's IR figure is pessimistic at the encoder; the bump
  pitch has not been checked against a package's rules; the testbench holds
  the reset path's two figures as constants; the top's own scan chains keep
  their placement order, spare flip-flops are on no chain, and no test
  exercises a spare cell.

## Earlier releases

Every release stays buildable from its commit. Check the commit out into a
clean folder, make `build/` a link to an empty folder outside the
repository (or leave it empty), with the locked limits beside the checkout,
and run `make signoff` and then `make handoff`. Releases 1.0 and 1.1 need
no grade: their constraints have one clock period.

| release | commit | signed off at | records |
|---|---|---|---|
| 2.3 | f7455c8 | as release 2.2, whose design files it keeps (documents alone changed) | runs/release-2.3.rst |
| 2.2 | e7a8759 | 1.06 GHz and 1.25 GHz, six configurations (release run 126 minutes on 15 cores) | runs/release-2.2.rst |
| 2.1 | 771ddb1 | 1.06 GHz and 1.25 GHz, six configurations (release run 125 minutes on 15 cores) | runs/release-2.1.rst, runs/recovery-layout.rst, runs/recovery-first.rst |
| 2.0 | c2adb39 | 1.06 GHz and 1.25 GHz, six configurations | runs/release-2.0.rst |
| 1.1 | b9ad29a | 1.06 GHz (release run 125 minutes on 15 cores) | runs/release-1.1.rst, runs/spares.rst |
| 1.0 | f9e653e | 1.06 GHz (109 minutes, and about 6 more for the hand-off) | runs/release-1.0.rst |

Releases 1.1 and 1.0 were rebuilt from their commits for release 2.0,
with `make route-pcl` and `make handoff` in clean checkouts. Release 1.1's
hand-off gave its released `SHA256SUMS` checksum again
(runs/release-2.0.rst, section Earlier releases rebuilt). Release 2.0 was
rebuilt the same way for release 2.1, and its hand-off gave its released
`SHA256SUMS` checksum again (runs/release-2.1.rst, section Release 2.0
rebuilt). Release 2.1 was rebuilt from its records commit 8b3db21 for
release 2.2, with the same checksum as released (runs/release-2.2.rst,
section Release 2.1 rebuilt); releases 1.0, 1.1 and 2.0 were not rebuilt
again.

## Running

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model's tests, the testbench at every level and at both
grades through the `signoff` command (with coverage and mutants at the top),
the four-state check, the bench of the encoder alone, synthesis of every
level, the layout flow of `pcl_search` through global placement at 800 ps
with its checks, the equivalence check of that netlist, the early sign-off
runs and the floorplan check. It ends with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | the release run: every level rebuilt to GDS, signed off whole at all six configurations with `--record`, then every own check at both grades |
| `make place-pcl` | every level through detailed placement |
| `make route-pcl_search`, `route-pcl_encoder`, `route-pcl` | routing, fill and GDS |
| `make signoff-CONFIG` | the whole sign-off run of one configuration (`pcl_search`, `pcl_search_1250`, `pcl_encoder`, `pcl_encoder_1250`, `pcl`, `pcl_1250`) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of every level and grade in `build/handoff/`, with the spare list and the checks of the views and constraints |
| `make scan-sim`, `fourstate`, `encoder-bench`, `label-bench`, `search-bench`, `table-bench`, `flat-timing`, `own-checks`, `check-pins-pcl` | the project's own checks, the encoder's own bench and the benches of `tests/bench/`; flat timing and the IR split at both grades |
| `make checks-self-test`, `handoff-self-test`, `flow-self-test` | each own check, and the flow's own checks, run on bad inputs, where they must fail |
| `make clock-report` | clock insertion and skew at every level and across the band hops |
| `make macro-paths` | each SRAM's lead against its registers, its window, its four path slacks at SS and FF, and the hold buffers at SRAM pins, at every level |
| `make hold-report` | every hold buffer of every routed level sorted by the pin at the end of its chain |
| `make power-report` | the block's power on the workload at both grades, by level into macros, clock network, registers and other logic |
| `make clock-correction` | the top's partition clock correction, from the clock stage's estimate and the flat clock report |
| `make equivalence-pcl` | the top's routed netlist, chains and lockup latches in, proved equal to the RTL with scan held off |

The layout is built at `LAYOUT_GRADE` (1.25 GHz). A timing target of the
other grade, such as `make flat-timing-1060`, sets the grade for itself.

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
| `tb/` | the self-checking testbench and the bench of the encoder alone, both locked |
| `model/` | reference classifier, table builder and emulation, with tests |
| `tests/cases/` | test cases generated by `model/make_cases.py`, and the latency that the testbench checks |
| `tests/scan/`, `tests/fourstate/` | benches of the scan shift simulation and the four-state check |
| `tests/bench/` | own benches of the encoder, one search pipeline and the top, beside the locked testbench (doc/verification.rst, section Own benches) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout flow: setup, floorplan, power grid, placement, clock, routing and ECO per level |
| `scripts/` | CI steps and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, port budgets and pending items |
| `doc/` | specification, interface, floorplan, budgets, pin map, design review and verification notes |
| `runs/` | run table and run records |
| `tools/` | everything that names the tools |
