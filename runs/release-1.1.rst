Release 1.1
===========

Release 1.1 is commit b9ad29a. It keeps the function, the RTL (frozen at
9a2bc25), the outline, every pin's edge and layer and every locked limit of
release 1.0, and adds spare cells at every level, a testbench that takes
the key-to-result latency from ``tests/cases/latency.txt``, tests for the
surviving mutants (among them a bench of the encoder alone), and GDS
streamed without time stamps.

The release was run twice, each time on two clean checkouts with ``build/``
empty and the locked limits beside them:

- commit 286b5d3, the first release run: checkout A ran ``make signoff``
  (every level rebuilt to GDS and signed off whole with ``--record``, then
  every own check) and then ``make handoff``; checkout B ran
  ``make handoff`` alone and then ``signoff run signoff/LEVEL.toml
  --release`` at every level, with the ``runs/signoff.csv`` that checkout
  A's run had recorded. Every level passed.
- commit b9ad29a, the release: the same in checkouts C (as A) and D (as B).
  Against 286b5d3 it adds ``tb/pcl_encoder_tb.sv``, that bench's entry in
  ``signoff/pcl_encoder.toml``, ``make encoder-bench`` (a step of
  ``make signoff`` and of CI) and its case in ``make checks-self-test``,
  and changes no RTL, constraint or layout script.

Every level's DEF and GDS had the same checksum in all four checkouts and
in the working build on which the further ``drc`` seeds ran. Checkout C's
run recorded the same ``runs/signoff.csv`` as checkout A's, figure for
figure, and wrote the same ``doc/budgets.rst``. The figures below are from
checkouts C and D unless they name A or B.

Verdicts
--------

From ``make signoff`` in checkout C (125 min on 15 cores, while
checkout D ran beside it; checkout A's run of 286b5d3 took 133 min and gave
the same three lines):

::

    SIGNOFF PASS pcl_search: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl_encoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

::

    scan pcl: 5 chains of 3068, 3084, 3075, 3089, 167 flops, 12483 scan flops in all
    scan-sim: 0 of 3 levels fail
    four-state check: control outputs known from each reset's release, reads served
    run tables, clk 0.943 ns
    BENCH PASS
    flat timing: setup and hold met in both modes
    ok    floorplan pcl_search: utilization: 54.6% (target 54% within 2.0 points)
    ok    floorplan pcl_search: scan: 1060 scan flip-flops, every scan input and enable connected (chains are stitched later), 4 spare flip-flops off the chains
    ok    floorplan pcl_encoder: utilization: 55.4% (target 54% within 2.0 points)
    ok    floorplan pcl_encoder: scan: 4430 scan flip-flops, every scan input and enable connected (chains are stitched later), 15 spare flip-flops off the chains
    ok    floorplan pcl: scan: 3813 scan flip-flops, every scan input and enable connected (chains are stitched later), 12 spare flip-flops off the chains
    ok    ir pcl: 1.72% of the supply, the level's share is 2%
    own checks: 0 faults
    ok    routed pins: 121 top, 32 bottom, 109 left, every pin on its frozen layer
    ok    bench_latency_early: fails with 'ERROR at 79.683 ns: key tag 0040 sampled on edge 65: no result after 19 cycles, expected one'
    ok    bench_latency_late: fails with 'ERROR at 80.626 ns: key tag 0040 sampled on edge 65: result after 20 cycles, expected 21'
    ok    encoder_bench: fails with 'BENCH FAIL after the first CLEAR, first key: labels xxx xxx 000 000 0, expected 000 000 000 000 0'
    checks self-test: 15 of 15 bad inputs failed as they must

The ``run tables`` and ``BENCH PASS`` lines are ``make encoder-bench``, the
bench of the encoder alone in the four-state simulator. Checkout A's run of
286b5d3 had no such step and 14 self-test cases, all passing.

Flat timing, worst of every path (``make flat-timing``)::

    mode   corner  setup (ps)  hold (ps)
    func   slow       +68.2      +27.7
    func   fast      +318.2       +7.9
    shift  slow      +366.5      +27.7
    shift  fast      +658.6       +7.9

Release bars
------------

Nothing was pending. In checkout D, each level's ``signoff run
signoff/LEVEL.toml --release -j 4`` started only once checkout C's run had
recorded that level, with checkout C's ``runs/signoff.csv`` copied in
(which equals the committed one of checkout A's run):

::

    SIGNOFF PASS pcl_search: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcl_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs took 21, 30 and 69 minutes; the top's read its partitions' runs of
checkout D. Every level's ``record`` check passed on the first run.

In checkout B, on 286b5d3, the same three lines came out. There the first
``--release`` run of ``pcl_search`` failed only ``record`` (setup 28.6 ps
and cell area 712.2 um2 against the 50.1 ps and 698.0 um2 of release 1.0),
because it ran before checkout A's run had recorded the new figures; it
passed once they were in. Each level's run then used checkout A's
``runs/signoff.csv`` as it stood after that level's recorded run. The top's
run (64 minutes) started before checkout A had recorded the top, and
checkout B's ``runs/signoff.csv`` was replaced by the recorded one while it
ran, ahead of its ``record`` check, which read the new figures.

Hand-off and its checksums
--------------------------

Release 1.0's two clean builds gave equal DEFs and differed in one hand-off
file, ``gds/pcl.gds``. A record-by-record comparison of the two streams
(11,363,614 records) found 404 records that differ, the library header
(BGNLIB) and 403 structure headers (BGNSTR), and in each only the
modification and access dates. Both GDS writers now stream with
``gds2_write_timestamps`` off, so every date field is zero. The layouts were
already repeatable: thread counts are fixed in the Makefile, and two
rebuilds of every level gave equal DEFs at every stage (runs/spares.rst).

The two clean builds of commit b9ad29a, and those of 286b5d3 before them::

    git clone REPOSITORY C && cd C && git checkout b9ad29a && make signoff && make handoff
    git clone REPOSITORY D && cd D && git checkout b9ad29a && make handoff
    diff C/build/handoff/SHA256SUMS D/build/handoff/SHA256SUMS
    (the same in A and B with 286b5d3)

No line differs: all four ``SHA256SUMS`` files have the checksum
``760d8532a6dfb10a1a66427748f1af699f583bea3b4a13a89d54f6851f0d0f86``, and
each lists the same checksum for every one of the 40 files (``FILES``
among them). Commit b9ad29a changes nothing that the hand-off is built
from, so its files equal those of 286b5d3. In ``gds/pcl.gds`` the library header (BGNLIB) now carries
24 zero bytes where its two dates stood.

``make handoff`` wrote 40 files (``FILES`` among them), one more than
release 1.0: ``spares.csv``, the list of every spare cell (level, instance,
cell, position and orientation), written from the routed databases by
``flow/spare_list.tcl``, which fails on a spare that drives a net, has an
input off its cluster's tie cells or is not kept out of repair.

::

    path size_bytes
    budgets.rst 4579
    gds/pcl.gds 113020948
    lef/pcl.lef 43404
    lef/pcl_encoder.lef 41537
    lef/pcl_search.lef 35748
    lib/pcl_encoder_fast.lib 690769
    lib/pcl_encoder_slow.lib 672030
    lib/pcl_encoder_typical.lib 672982
    lib/pcl_fast.lib 701281
    lib/pcl_search_fast.lib 564488
    lib/pcl_search_slow.lib 574477
    lib/pcl_search_typical.lib 567334
    lib/pcl_slow.lib 693488
    lib/pcl_typical.lib 705089
    netlist/pcl.v 17245882
    netlist/pcl_all_levels.v 35639912
    netlist/pcl_encoder.v 10258242
    netlist/pcl_search.v 8135788
    pinmap.csv 18757
    pinmap.rst 37259
    reports/pin_check.txt 576
    reports/sdc_read_back.txt 1376
    reports/view_ports.rst 4024
    sdc/pcl_encoder_func.sdc 112877
    sdc/pcl_encoder_shift.sdc 112890
    sdc/pcl_func.sdc 128890
    sdc/pcl_search_func.sdc 97436
    sdc/pcl_search_shift.sdc 97449
    sdc/pcl_shift.sdc 128907
    spares.csv 17135
    spef/pcl_encoder_fast.spef 17166619
    spef/pcl_encoder_slow.spef 17166525
    spef/pcl_encoder_typical.spef 17166525
    spef/pcl_fast.spef 31055013
    spef/pcl_search_fast.spef 8059506
    spef/pcl_search_slow.spef 8059420
    spef/pcl_search_typical.spef 8059465
    spef/pcl_slow.spef 31055012
    spef/pcl_typical.spef 31055012

Before and after release 1.0
----------------------------

Release 1.0 figures are from its release run (commit f9e653e), those of 1.1
from checkout C's run (equal to checkout A's). Slack is the worst over both
modes, at SS for setup and over SS and FF for hold.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS, ``pcl_search``
     - +50.1 ps
     - +28.6 ps
   * - setup at SS, ``pcl_encoder``
     - +20.0 ps
     - +38.8 ps
   * - setup at SS, ``pcl``
     - +62.3 ps
     - +107.3 ps
   * - hold, ``pcl_search``
     - +2.9 ps
     - +4.1 ps
   * - hold, ``pcl_encoder``
     - +3.8 ps
     - +8.5 ps
   * - hold, ``pcl``
     - +8.8 ps
     - +10.3 ps
   * - flat timing, setup and hold
     - +41.5 ps, +5.5 ps
     - +68.2 ps, +7.9 ps
   * - top views against flat timing, largest difference
     - 9.1 ps
     - 8.1 ps
   * - IR drop VDD and VSS, ``pcl_search``
     - 0.22%, 0.20%
     - 0.21%, 0.19%
   * - IR drop VDD and VSS, ``pcl_encoder``
     - 0.32%, 0.29%
     - 0.25%, 0.27%
   * - IR drop VDD and VSS, ``pcl``
     - 1.58%, 1.71%
     - 1.59%, 1.72%
   * - clock slew at TT, search, encoder, top
     - 23.3, 28.2, 27.8 ps
     - 25.5, 22.9, 34.0 ps
   * - routed utilization, search and encoder
     - 54.5%, 55.4%
     - 54.6%, 55.4%
   * - cells synthesized, search, encoder, top
     - 3,451, 10,872, 8,479
     - 3,451, 10,872, 8,479
   * - cells routed, search, encoder, top
     - 4,669, 13,598, 15,433
     - 4,924, 13,494, 16,311
   * - SLVT share, search, encoder, top
     - 0.6%, 0.0%, 4.4%
     - 0.4%, 0.1%, 3.9%
   * - power at TT, search, encoder, whole block
     - 21.9, 35.1, 134.9 mW
     - 21.9, 35.2, 134.9 mW
   * - coverage, lines and branches, top
     - 99.6%, 98.6%
     - 99.6%, 98.6%
   * - coverage, search
     - 99.5%, 98.8%
     - 99.5%, 98.8%
   * - coverage, encoder
     - 100%, 100%
     - 100%, 100%
   * - mutants of the default draw, top, search, encoder
     - 29/18, 28/16, 27/20
     - 29/18, 28/16, 29/20
   * - spare cells (and tie cells), search, encoder, top
     - none
     - 36 (8), 110 (10), 84 (8)
   * - hand-off files equal on two clean builds
     - 38 of 39
     - 40 of 40

SRAM paths
----------

``make macro-paths`` (``flow/macro_paths.tcl`` on each routed partition,
10 s) ran in checkout C after the hand-off, on the release layouts. The
earlier column is from the routed partitions of commit bef8925 in
runs/clock-plan.rst, before the closure of release 1.0; it was not run on
release 1.0's own layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - search, bef8925
     - search, release 1.1
     - encoder, bef8925
     - encoder, release 1.1
   * - hold buffers
     - 469
     - 687
     - 985
     - 726
   * - SRAM clock ahead of the registers' mean, SS / FF (ps)
     - +50 to +55 / +15 to +19
     - +50.8 to +55.2 / +14.8 to +18.9
     - -12 to +7 / -9 to +4
     - -6.8 to +10.5 / -5.5 to +6.7
   * - setup on the SRAM read paths, SS (ps)
     - +90.7
     - +68.5
     - +50.5
     - +68.2
   * - setup into the SRAM inputs, SS (ps)
     - +157.9
     - +173.9
     - +145.9
     - +140.0
   * - hold into the SRAM inputs, FF (ps)
     - +26.4
     - +22.7
     - +27.6
     - +19.2

The search's SRAMs still lead its registers by about 50 ps at SS and 15 to
19 ps at FF, and the encoder's stay within 11 ps of its registers. Why the
search took more hold buffers than at bef8925 was not traced; the closure of
release 1.0 (hold margins of 15 ps, 5 ps on scan links) came between.

Mutant scores
-------------

The sign-off command draws its mutants from the RTL text, so a seed draws
the same mutants on the bench of release 1.0 and on this one. Each draw was
run with ``signoff run signoff/LEVEL.toml --only mutants [--seed N] -j 4``,
its own ``--out`` each, before the new tests (the default draw from release
1.0's run) and after them (on the bench of commit 286b5d3). Caught of 30
over all modules (bar 26) and of 20 in control logic (bar 14):

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before, all
     - before, control
     - after, all
     - after, control
   * - ``pcl``
     - default
     - 29/30
     - 18/20
     - 29/30
     - 18/20
   * - ``pcl``
     - 1
     - 24/30
     - 18/20
     - 27/30
     - 20/20
   * - ``pcl``
     - 2
     - 27/30
     - 18/20
     - 30/30
     - 20/20
   * - ``pcl``
     - 3
     - 28/30
     - 19/20
     - 30/30
     - 19/20
   * - ``pcl_search``
     - default
     - 28/30
     - 16/20
     - 28/30
     - 16/20
   * - ``pcl_search``
     - 1
     - 27/30
     - 20/20
     - 29/30
     - 20/20
   * - ``pcl_search``
     - 2
     - 25/30
     - 18/20
     - 27/30
     - 19/20
   * - ``pcl_search``
     - 3
     - 24/30
     - 18/20
     - 28/30
     - 19/20
   * - ``pcl_encoder``
     - default
     - 27/30
     - 20/20
     - 29/30
     - 20/20
   * - ``pcl_encoder``
     - 1
     - 29/30
     - 18/20
     - 29/30
     - 19/20
   * - ``pcl_encoder``
     - 2
     - 28/30
     - 18/20
     - 28/30
     - 19/20
   * - ``pcl_encoder``
     - 3
     - 26/30
     - 19/20
     - 29/30
     - 20/20

Survivors over the twelve draws: 58 before, 28 after. The verification
notes (section Mutants) give the test that now catches each of the other
30, and the reason for each of the 28. The default draw in checkout A's run
gave the same scores as the after column.

One of the 28, ``pcl_encoder.sv:157`` (``clear_mode`` loaded in every
cycle but the one of ``wr_pending``, drawn at the encoder by seed 2 and at
the top by seed 3), cannot be told apart through the top, whose write path
holds ``wr_clear`` from a cycle before the pulse. The bench of the encoder
alone (commit b9ad29a, ``tb/pcl_encoder_tb.sv``) raises ``wr_clear`` with
the pulse alone and beside a one-slot pulse, and catches it. The sign-off
command runs that bench as an extra bench of the encoder level, which counts
for coverage and mutants except at a release. The encoder's four draws
again on the bench of b9ad29a, each with ``signoff run
signoff/pcl_encoder.toml --only design,bench,coverage,mutants [--seed N]
-j 3`` and its own ``--out``:

.. list-table::
   :header-rows: 1

   * - draw
     - all, with the encoder bench
     - control, with the encoder bench
     - all, own bench alone
     - control, own bench alone
     - survivors
   * - default
     - 29/30
     - 20/20
     - 29/30
     - 20/20
     - ``pcl_sram_256x32.sv:10`` (an unused bit of the SP coarse word)
   * - 1
     - 29/30
     - 19/20
     - 29/30
     - 19/20
     - ``pcl_sram_256x32.sv:10`` (an unused bit), ``pcl_encoder.sv:192``
   * - 2
     - 28/30
     - 20/20
     - 28/30
     - 19/20
     - ``pcl_sram_256x64.sv:10`` (an unused bit of a trie word),
       ``pcl_clock_gate.sv:9``
   * - 3
     - 29/30
     - 20/20
     - 29/30
     - 20/20
     - ``pcl_encoder.sv:124``

In seed 2 the encoder bench's run ``tables`` caught ``pcl_encoder.sv:157``
(mutant 100, ``caught`` by ``pcl_encoder_tb.test=tables`` in that run's
``mutants.csv``); no other mutant of the four draws was caught by it alone.
Every survivor above is of a kind that the verification notes give a reason
for. With the encoder bench, 27 of the 28 survivors of the twelve draws are
left, each argued unable to change an output.

DRC windows
-----------

The ``drc`` check runs the deck on a sample of each die's windows, about
10 um square: 36 of the 156 windows of ``pcl_search``, 37 of the 182 of
``pcl_encoder``, and a fifth of the 1,065 of ``pcl``. Further seeds ran with
``signoff run signoff/LEVEL.toml --only drc --seed N --out
/var/cache/pcl-drc/LEVEL-sN``: seeds 1 to 5 on the working build whose GDS
equals the release's, seeds 6 to 9 (search and encoder) in checkout C on
the release's own GDS. Which windows a run read was found by
``scripts/drc_windows.py``, from the window clips that the check leaves in
its folder.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows
     - violations
     - markers not judged
   * - ``pcl_search``
     - default (checkout A)
     - 36
     - 0
     - 13,207 in 13 rules
   * - ``pcl_search``
     - 1
     - 36
     - 0
     - 13,692 in 13 rules
   * - ``pcl_search``
     - 2
     - 36
     - 0
     - 13,567 in 13 rules
   * - ``pcl_search``
     - 3
     - 36
     - 0
     - 12,890 in 13 rules
   * - ``pcl_search``
     - 4
     - 36
     - 0
     - 13,134 in 13 rules
   * - ``pcl_search``
     - 5
     - 36
     - 0
     - 14,081 in 13 rules
   * - ``pcl_search``
     - 6
     - 36
     - 0
     - 13,585 in 13 rules
   * - ``pcl_search``
     - 7
     - 36
     - 0
     - 13,192 in 13 rules
   * - ``pcl_search``
     - 8
     - 36
     - 0
     - 12,917 in 13 rules
   * - ``pcl_search``
     - 9
     - 36
     - 0
     - 13,085 in 13 rules
   * - ``pcl_encoder``
     - default (checkout A)
     - 37
     - 0
     - 20,741 in 12 rules
   * - ``pcl_encoder``
     - 1
     - 37
     - 0
     - 19,737 in 12 rules
   * - ``pcl_encoder``
     - 2
     - 37
     - 0
     - 18,893 in 13 rules
   * - ``pcl_encoder``
     - 3
     - 37
     - 0
     - 20,496 in 12 rules
   * - ``pcl_encoder``
     - 4
     - 37
     - 0
     - 19,957 in 12 rules
   * - ``pcl_encoder``
     - 5
     - 37
     - 0
     - 20,628 in 12 rules
   * - ``pcl_encoder``
     - 6
     - 37
     - 0
     - 20,212 in 13 rules
   * - ``pcl_encoder``
     - 7
     - 37
     - 0
     - 19,357 in 12 rules
   * - ``pcl_encoder``
     - 8
     - 37
     - 0
     - 20,769 in 12 rules
   * - ``pcl_encoder``
     - 9
     - 37
     - 0
     - 20,046 in 12 rules
   * - ``pcl``
     - default (checkout A)
     - 213
     - 0
     - 202,426 in 15 rules
   * - ``pcl``
     - 1
     - 213
     - 0
     - 202,815 in 15 rules

Together the draws read 92 of the search pipeline's 156 windows, 89 of the
encoder's 182 and 306 of the top's 1,065.

A further draw of the top (seed 2) was started on the same GDS and was
stopped unfinished, with about 70 of its 213 windows run, when the
release was recorded; it is not counted.

Every run found 0 violations. The markers in rules that stock blocks break
too are not judged by the check, and are given as it counted them.

The draws favour windows that hold standard cells, so the windows never
drawn lie mostly over the SRAMs:

- ``pcl_search``: 64 windows unchecked, 60 of them without a standard
  cell. The 4 with cells (column, row from the south-west corner, and
  cells): 11,4 (1), 1,8 (20), 11,8 (1), 11,11 (3).
- ``pcl_encoder``: 93 windows unchecked, 75 of them without a standard
  cell. The 18 with cells: 2,3 (1), 13,3 (3), 2,4 (24), 2,5 (4), 3,5 (23),
  7,5 (122), 13,5 (30), 13,6 (13), 7,7 (103), 9,7 (2), 2,8 (4), 12,8 (5),
  2,9 (31), 9,10 (2), 2,11 (43), 8,11 (2), 9,12 (9), 12,12 (9).
- ``pcl``: 759 windows unchecked, 723 of them without a cell of the top's
  own (most lie over the partitions, whose cells the top's DEF does not
  hold). The 36 with the top's cells: 0,0 (24), 1,0 (3), 2,0 (18), 4,0 (12), 6,0 (17), 7,0 (16), 33,0 (22), 38,0 (31), 39,0 (9), 46,0 (25), 61,0 (13), 62,0 (6), 64,0 (3), 65,0 (3), 3,1 (1), 4,1 (1), 5,1 (2), 6,1 (18), 11,1 (9), 23,1 (24), 35,1 (32), 39,1 (20), 63,1 (48), 1,2 (1), 40,3 (3), 46,3 (1), 40,6 (37), 0,7 (1), 42,7 (31), 29,14 (12), 31,14 (8), 32,14 (10), 33,14 (5), 38,14 (8), 39,14 (7), 43,14 (6).

The full lists come from ``scripts/drc_windows.py --columns C --rows R
--def FINAL.def`` over the runs' ``drc`` folders. The script maps each clip
to a window by the median of its small shapes' centres. In the top's
default draw two clips mapped to one window, so one window of that draw
may be missing from the count.

What failed or was not run
--------------------------

- On 286b5d3, the first ``--release`` run of ``pcl_search`` in checkout B
  failed ``record``, as said above, and a first ``--release`` run of
  ``pcl_encoder`` was stopped unfinished for the same reason. Both were
  run again once the figures were recorded, and passed. On b9ad29a no run
  failed.
- The ``drc`` seeds leave windows unchecked at every level (listed above),
  most of them over the SRAMs or, at the top, over the partitions.
- 27 of the mutants that survived the twelve draws are not caught by any
  test. Each is argued unable to change an output, by reading the RTL
  against the specification; none of them is proved, since two runs of the
  equivalence checker on one of them ended without an answer. The 28th,
  ``pcl_encoder.sv:157``, is caught by the bench of the encoder alone, which
  the sign-off command does not count at a release, so the release's
  mutant scores are those of the design's own bench.
- The top-level and search draws were not run again on commit b9ad29a:
  their benches are those of 286b5d3, and the encoder bench runs only at the
  encoder level.
- The top's worst clock slew at TT rose from 27.8 ps (release 1.0) to
  34.0 ps, against the limit of 60 ps. The pin is the clock of
  ``u_write_path.g_search[2].bus_stage3_search_data[35]``, on a leaf net of
  31 clock pins within about 9 x 5 um, driven by a BUFx6f. The cause of the rise
  was not traced, and the tree was not compared with release 1.0's.
- Nothing tests a spare cell's function, and the spare flip-flops are on no
  scan chain, so their stuck-at faults are not covered by the chains.
- ``make checks-self-test`` ran in checkout C (15 of 15) and in checkout A
  (14 of 14), and ``make handoff-self-test`` in checkouts C and A after the
  hand-off (0 of 4 bad inputs passed, in each).
  ``make flow-self-test`` ran on the working build of the same flow
  (0 of 4 bad inputs passed).
- No chip-level timing, power or IR analysis, and no check of the bump array
  against a package's rules. Every SRAM path rests on typical-only timing
  views and is an estimate.
