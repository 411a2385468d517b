Release 2.1
===========

Release 2.1 is commit 771ddb1. It takes the hold repair and clock spread
of the release 2.0 layouts out at their causes, on the same RTL, function,
outline, pins, partitions, macros, routing layers and grades, and is signed
off again at 1.06 GHz (``pcl``, ``pcl_encoder``, ``pcl_search``) and at
1.25 GHz (``pcl_1250``, ``pcl_encoder_1250``, ``pcl_search_1250``) on one
layout. The trace of release 2.0 is runs/recovery-first.rst, and every
change of the layouts, with the runs that judged it, runs/recovery-layout.rst.

The RTL is that of release 2.0, and its freeze stands. The unused
node-select module left the design files and the repository, and every
level's netlist stayed byte-identical. A first clean-checkout run, of
commit 87373ec, passed the sign-off at all six configurations and failed
one own check on a missing input of the power report
(runs/recovery-layout.rst, section Clean-checkout run of 87373ec). The
commits from 87373ec to 771ddb1 fix that prerequisite (``Makefile``), let
the hand-off self-test's moved-pin case read a FIXED pin
(``flow/test_checks.sh``), add the top's SRAMs to the SRAM path report
(``flow/macro_paths.tcl``) and add records. None of them changes a
constraint, a layout script or a design file, and checkout B's routed DEF
and GDS of every level equal those of the 87373ec working build on which
runs/recovery-layout.rst was measured.

How the release was run
-----------------------

Two clean checkouts of 771ddb1, each with ``build/`` a link to an empty
folder, on 15 cores (the ``lock`` check passed in both):

- checkout B: ``make signoff`` (every level rebuilt to GDS, the four
  partition configurations signed off side by side and then the two top
  configurations, each with ``--record``, then every own check at both
  grades, the own benches of ``tests/bench/`` included), then ``make
  handoff``;
- checkout D, beside it: ``make route-pcl views-pcl_search
  views-pcl_encoder``, then ``signoff run signoff/CONFIG.toml --release
  --out build/signoff/CONFIG -j 4`` at the four partition configurations
  side by side, ten minutes after checkout B's began, and then at the two
  top configurations, and ``make handoff``. Checkout B's
  ``runs/signoff.csv`` was to be copied into checkout D whenever one of B's
  runs changed it, ahead of the ``record`` check, which every run takes
  last; it never changed.

After the hand-off, checkout B also ran ``make hold-report``, ``make
clock-report``, ``make macro-paths``, ``make power-report``, ``make
handoff-self-test`` (0 of 5 bad hand-off inputs passed) and ``make
flow-self-test`` (0 of 4 bad inputs passed) on its build.

Checkout B's and checkout D's routed DEF and GDS of every level are
equal, and equal those of the working build (runs/recovery-layout.rst), so
the figures of that record and of this one are of one layout.

::

    git clone REPOSITORY B && cd B && git checkout 771ddb1 && make signoff && make handoff
    git clone REPOSITORY D && cd D && git checkout 771ddb1 && make -j 2 route-pcl views-pcl_search views-pcl_encoder
    (in D) signoff run signoff/CONFIG.toml --release --out build/signoff/CONFIG -j 4, for each of the six
    (in D) make handoff
    diff B/build/handoff/SHA256SUMS D/build/handoff/SHA256SUMS

Verdicts
--------

From ``make signoff`` in checkout B, each configuration's whole run with
``--record``:

::

    SIGNOFF PASS pcl_search: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl_search_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl_encoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl_encoder_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff`` took 125 minutes on 15 cores beside checkout D's runs:
6 minutes to build every level to GDS, 34 to 45 minutes for the four
partition runs side by side, 61 minutes for the two top runs, and 13
minutes for the own checks. ``make handoff`` took 11 minutes more. The
recorded figures equal those committed in ``runs/signoff.csv``, so the
checkout's tree stayed clean.

Own checks
----------

From the same ``make signoff``, at both grades where a grade applies
(excerpt; the full log lists every floorplan, chain and spare line):

::

    scan pcl_search: 4 chains of 268, 269, 269, 269 flops, 1075 scan flops in all
    scan pcl_encoder: 4 chains of 1136, 1136, 1136, 1137 flops, 4545 scan flops in all
    scan pcl: 5 chains of 3302, 3316, 3311, 3330, 167 flops, 13426 scan flops in all
    scan-sim: 0 of 3 levels fail
    four-state check: control outputs known from each reset's release, reads served
    encoder-bench: tables at 0.943 ns and 0.800 ns, BENCH PASS each
    label-bench: trie_spans, entries_behind_keys at both periods, BENCH PASS each
    search-bench: dropped_part, node_fields at both periods, BENCH PASS each
    table-bench: slot_codes, protocol_values at both periods, BENCH PASS each
    flat timing: budgets and flat figures of 2 grades written to doc/budgets.rst
    flat timing: setup and hold met in both modes at 1.06 GHz and 1.25 GHz
    ok    floorplan pcl_search: utilization: 54.4% (target 54% within 2.0 points)
    ok    floorplan pcl_encoder: utilization: 55.8% (target 54% within 2.0 points)
    ok    floorplan pcl: scan: 4581 scan flip-flops, every scan input and enable connected, 12 spare flip-flops off the chains, 20 lockup latches
    ok    floorplan pcl: chains: 5 chains as mapped, 619 links between clock leaves, 20 links out of partitions through lockup latches
    ok    slvt pcl: 1908 SLVT of 14662 cells, 13.0% (RVT 11567, LVT 1187; not counted: fakeram7_64x256 fakeram_256x128 pcl_encoder pcl_search), limit 35%
    ok    ir grade 1060: VSS 0.29% in pcl_search and 1.74% at the top, 2.03% of the limit of 3%
    ok    ir grade 1250: VSS 0.34% in pcl_search_1250 and 2.04% at the top, 2.38% of the limit of 3%
    own checks: 0 faults
    ok    routed pins: 121 top, 32 bottom, 109 left, every pin on its frozen layer
    ok    released pins: all 262 signal pins at their release 1.1 shape, layer and position
    check_floorplan pcl: 0 faults
    ok    power_nets: fails with 'FAULT power split: under 95% of the nets have activity'
    ok    power_window: fails with 'FAULT power split: build/checks/self_test/power/clock_only.saif does not span the window 0 to 1600000 ps'
    checks self-test: 22 of 22 bad inputs failed as they must

The two power cases of the checks' self-test, which failed in the run of
87373ec for want of the top's typical SPEF, fail here as they must.

Flat timing, worst of every path (``make flat-timing``)::

    grade     mode   corner  setup (ps)  hold (ps)
    1.06 GHz  func   slow      +185.1      +20.4
    1.06 GHz  func   fast      +290.2       +7.0
    1.06 GHz  shift  slow      +460.5      +20.4
    1.06 GHz  shift  fast      +700.7       +7.0
    1.25 GHz  func   slow       +43.7      +20.4
    1.25 GHz  func   fast      +218.7       +7.0
    1.25 GHz  shift  slow      +317.5      +20.4
    1.25 GHz  shift  fast      +557.7       +7.0

The budget page (doc/budgets.rst, which this run wrote again unchanged)
lists flat figures outside their budgets, which the check of this release
did not fail on: the encoder's ``label_*`` minimum at -3 ps against 15 ps,
``u_search0``'s ``label_*`` at 522.4 ps against 522 ps at 1.25 GHz, and
every partition's shift-mode scan ports at 5,048 to 5,189 ps against
4,900 ps. Release 2.2 sets those budgets again and makes the check fail on
such a figure (runs/release-2.2.rst). The keys reach
the encoder with +126.6 ps of setup at SS and +23.3 ps of hold at FF at
1.25 GHz; the write bus into the partitions has +53.6 ps of hold at FF.

Release bars
------------

Nothing was pending (``signoff/pending`` and ``tb/pending`` hold no row).
In checkout D, each configuration's ``signoff run ... --release -j 4``:

::

    SIGNOFF PASS pcl_search: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcl_search_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcl_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcl_encoder_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pcl_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partitions' runs took 36 to 46 minutes and the tops' 56 and 57
minutes, side by side with checkout B's runs on 15 cores.
Every configuration's ``record`` check passed on its first run against
``runs/signoff.csv`` as committed in 771ddb1, since checkout B's recorded
figures equal it; checkout B's file never changed, so none was copied in.
With ``--release`` the coverage and mutant scores are those of the locked
testbench alone: the search 99.5% of lines and 98.7% of branches with 28
of 30 and 17 of 20 mutants caught, the encoder 100% and 100% with 29 and
20, the top 99.6% and 98.6% with 28 and 19. Section Against release 2.0
gives checkout B's scores, with the own benches.

Hand-off and its checksums
--------------------------

Checkout B's ``make handoff`` (after its ``make signoff``) and checkout D's
(after its ``--release`` runs) wrote the same 47 files, each listed with
its checksum in ``SHA256SUMS``. The two ``SHA256SUMS`` files are equal,
with the checksum
``1f12815809a7f28e9b7befaec01f75542e47b91f3eed1ff9815b70967860bf5d``.
The routed DEF and GDS of every level are equal in the two checkouts.

The hand-off gives both grades from the new layouts: the SDC of every
level and mode under ``sdc/1060`` and ``sdc/1250`` with the new budgets,
each written by the timer and read back at both corners with 0 faults
(hold at FF: search +14.5 ps, encoder +6.9 ps, top +6.7 ps in the
functional mode), the budget page, the pin map with both grades' budgets,
the spare list (36 spares and 8 tie cells in each search pipeline, 110
and 10 in the encoder, 84 and 8 at the top, as in release 2.0), the check
of the top's timing views against flat timing (``reports/view_ports.rst``,
at 1.25 GHz) and the floorplan check with the top's pins at their release
1.1 positions. The integration notes (doc/integration.rst) give the new
clock arrivals and the views' clock arcs.

Targets of release 2.1
----------------------

Release 2.0 figures are from its release run (commit c2adb39,
runs/release-2.0.rst) and its trace (runs/recovery-first.rst). Release 2.1
figures are all from checkout B: the sign-off's reports and ``make
flat-timing`` of its ``make signoff``, and, run in the same checkout on its
build after the hand-off, ``make hold-report`` (the hold buffers), ``make
clock-report`` (flat design; the clock rows) and ``make power-report``
(the power split). Each gave the figure that the working build of 87373ec
gave in runs/recovery-layout.rst.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
     - target
   * - hold buffers, each search placement
     - 561
     - 202
     - at most 150: missed
   * - hold buffers, encoder
     - 679
     - 516, each class traced
     - at most 679: met
   * - hold buffers, top
     - 4,389
     - 294
     - at most 1,500: met
   * - the flow's utilization of the top
     - 83.9%
     - 83.6% (own rows 18.7%, measured on the working build, runs/recovery-layout.rst)
     - at most 75%: missed
   * - each partition's register mean against the port registers' mean
     - -66.1 to +15.0 ps at SS, -53.1 to +2.2 ps at FF
     - -6.9 to +2.9 ps at SS, -16.8 to -2.4 ps at FF
     - within 20 ps: met
   * - spread of all levels' registers at SS
     - 101.1 ps
     - 37.9 ps
     - at most 60 ps: met
   * - latest register arrival at SS
     - 568.1 ps
     - 551.4 ps
     - no longer: met
   * - setup at SS, 800 ps, search / encoder / top
     - +39.9 / +7.8 / +23.5 ps
     - +53.4 / +23.4 / +68.2 ps
     - at least +15 ps: met
   * - setup at SS, 800 ps, flat
     - +25.2 ps
     - +43.7 ps
     - at least +15 ps: met
   * - hold at SS and FF, search / encoder / top
     - +8.1 / +3.9 / +4.3 ps
     - +13.9 / +6.0 / +7.4 ps
     - no negative slack: met
   * - hold, flat
     - +6.1 ps
     - +7.0 ps
     - no negative slack: met
   * - static IR at 1.25 GHz, encoder VDD / VSS
     - 0.47% / 0.49%
     - 0.27% / 0.33%
     - at most 0.45%: met
   * - block power on the workload at 1.25 GHz
     - 160.6 mW
     - 160.5 mW (160.52 against 160.63)
     - below 160.6 mW: met
   * - SIGNOFF PASS at six configurations, ``--release`` at six
     - yes
     - yes
     - the same

Two targets are missed after three attempts each, with their causes in
runs/recovery-layout.rst (section Working layout against the targets):
the search's write bus inputs keep 187 of its 202 hold buffers, and the
flow's utilization of the top counts the partitions as macros, about 81%
of the core, so it cannot reach 75% with the partitions at 54% +-2.0.
Neither is a limit of the block, and neither is on the sign-off's pending
list.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, 1.06 / 1.25 GHz
     - release 2.1, 1.06 / 1.25 GHz
   * - setup at SS, ``pcl_search`` (ps)
     - +39.9 / +39.9
     - +68.0 / +53.4
   * - setup at SS, ``pcl_encoder`` (ps)
     - +20.0 / +7.8
     - +67.5 / +23.4
   * - setup at SS, ``pcl`` (ps)
     - +108.5 / +23.5
     - +189.9 / +68.2
   * - hold, ``pcl_search`` / ``pcl_encoder`` / ``pcl`` (ps)
     - +8.1 / +3.9 / +4.3
     - +13.9 / +6.0 / +7.4
   * - flat setup / hold at 1.06 GHz (ps)
     - +161.7 / +6.1
     - +185.1 / +7.0
   * - flat setup / hold at 1.25 GHz (ps)
     - +25.2 / +6.1
     - +43.7 / +7.0
   * - IR ``pcl_search``, VDD / VSS
     - 0.36% / 0.38% and 0.42% / 0.45%
     - 0.23% / 0.29% and 0.27% / 0.34%
   * - IR ``pcl_encoder``, VDD / VSS
     - 0.40% / 0.42% and 0.47% / 0.49%
     - 0.23% / 0.28% and 0.27% / 0.33%
   * - IR ``pcl``, VDD / VSS
     - 1.61% / 1.74% and 1.88% / 2.04%
     - 1.61% / 1.74% and 1.89% / 2.04%
   * - clock slew at TT, search / encoder / top (ps)
     - 26.7 / 25.6 / 26.8
     - 27.0 / 25.6 / 49.0
   * - routed utilization, search / encoder
     - 54.6% / 55.8%
     - 54.4% / 55.8%
   * - cells after synthesis, search / encoder / top
     - 3,471 / 10,888 / 9,985
     - 3,471 / 10,888 / 9,985
   * - cells after routing, search / encoder / top
     - 4,837 / 13,630 / 18,506
     - 4,524 / 13,434 / 14,662
   * - power, search / encoder / whole block (mW)
     - 22.0 / 35.6 / 136.4 and 25.9 / 41.7 / 160.6
     - 21.9 / 35.7 / 136.3 and 25.9 / 41.8 / 160.5
   * - coverage, lines and branches, top / search / encoder
     - 99.6% and 98.6% / 99.5% and 98.7% / 100%
     - 99.9% and 99.3% / 100% and 100% / 100%
   * - mutants, default draw, top / search / encoder (of 30, of 20)
     - 28, 19 / 28, 17 / 29, 20
     - 29, 19 / 28, 18 / 29, 20
   * - spare cells, search / encoder / top
     - 36 / 110 / 84
     - 36 / 110 / 84

The search's coverage rose to 100% of its lines and branches because the
node-select module, which no module instantiated, left the design files.
The mutants of a draw depend on the RTL files that the sign-off command
reads, so the draws of the two releases are not the same mutants.

Power by level
--------------

``make power-report`` in checkout B splits the block's power on the
workload by level, flat, at the typical corner (mW, 1.06 GHz / 1.25 GHz):

.. list-table::
   :header-rows: 1

   * - level
     - macros
     - clock network
     - registers
     - other logic
     - all
   * - each search placement
     - 14.94 to 15.02 / 17.49 to 17.59
     - 0.51 / 0.60
     - 1.05 to 1.10 / 1.24 to 1.30
     - 0.17 to 0.27 / 0.20 to 0.32
     - 16.66 to 16.88 / 19.52 to 19.78
   * - ``u_encoder``
     - 29.86 / 34.96
     - 1.58 / 1.86
     - 2.32 / 2.73
     - 2.07 / 2.44
     - 35.82 / 42.00
   * - ``pcl`` (top's own)
     - 6.00 / 7.02
     - 1.57 / 1.84
     - 2.08 / 2.45
     - 1.33 / 1.56
     - 10.97 / 12.87
   * - block
     - 95.76 / 112.14
     - 5.18 / 6.09
     - 8.72 / 10.28
     - 4.34 / 5.10
     - 113.99 / 133.61

Against release 2.0's split (133.67 mW at 1.25 GHz) the block takes 0.06 mW
less: the hold buffers were part of the other logic, which fell from 5.33
to 5.10 mW, while the clock network rose from 5.96 to 6.09 mW with the
SRAMs' own clock drivers, the partitions' delay buffers and the lockup
latches. This split reads the search's and the top's SRAMs about 1.2 mW
each below the sign-off's ``power`` check, as in release 2.0
(runs/recovery-first.rst); the sign-off's figure is the one that the
target is held to.

Mutant draws of seeds 1 to 3
----------------------------

The sign-off command draws its mutants from the RTL text. The node-select
module left the design files in this release, so seeds 1, 2 and 3 were
drawn again at the search and the top, at the 1.25 GHz configurations, in
a working tree at commit 771ddb1 after the release runs' sign-off steps,
each in its own folder, three side by side:

::

    signoff run signoff/LEVEL_1250.toml --only design,bench,coverage,mutants --seed N -j 2 --out build/mut21/LEVEL_1250-seedN

Every run ended ``SIGNOFF PARTIAL`` with its four checks passed. Caught of
30 over all modules (bar 26) and of 20 in control logic (bar 14), with the
locked testbench alone (what binds at a release) and with the own benches:

.. list-table::
   :header-rows: 1

   * - configuration
     - draw
     - locked bench, all
     - locked bench, control
     - with own benches, all
     - with own benches, control
   * - ``pcl_search_1250``
     - 1
     - 28/30
     - 20/20
     - 29/30
     - 20/20
   * - ``pcl_search_1250``
     - 2
     - 27/30
     - 19/20
     - 27/30
     - 19/20
   * - ``pcl_search_1250``
     - 3
     - 28/30
     - 19/20
     - 28/30
     - 19/20
   * - ``pcl_1250``
     - 1
     - 27/30
     - 20/20
     - 27/30
     - 20/20
   * - ``pcl_1250``
     - 2
     - 30/30
     - 19/20
     - 30/30
     - 19/20
   * - ``pcl_1250``
     - 3
     - 29/30
     - 19/20
     - 30/30
     - 19/20

Every draw passes both bars either way, and each gives the scores that the
same seed gave on release 2.0's RTL (doc/verification.rst, section
Mutants). The encoder's RTL files did not change, so its draws were not
run again. The runs took 11 to 16 minutes each. Every
survivor of the six draws stands at a place that the table of survivors in
doc/verification.rst (section Mutants) already gives with its reason.

Release 2.0 rebuilt
-------------------

Release 2.0 was rebuilt from its commit c2adb39 in a clean checkout with
``build/`` empty, on this machine beside the release runs: ``make -j 2
route-pcl`` (9 minutes) and ``make handoff``. Its ``SHA256SUMS`` has the
checksum
``67591553cfb23cab7621858014e9925086e3547efe46d88ff00d4f3eff4108b1``, the
one that runs/release-2.0.rst records for both clean builds of that
release. The rebuild ran no sign-off. Releases 1.0 and 1.1 were rebuilt for
release 2.0 (runs/release-2.0.rst, section Earlier releases rebuilt) and
not again for this one.

::

    git clone REPOSITORY E && cd E && git checkout c2adb39 && make -j 2 route-pcl && make handoff
    sha256sum build/handoff/SHA256SUMS

Noted
-----

- The top's clock slew at TT is 49.0 ps against its limit of 60 ps (26.8
  ps in release 2.0). The ``clocks`` check names its worst pin,
  ``scan_lockup_u_encoder_1/CLK``. A read of the routed top database (no
  change made) finds the cause: one BUFx2 clocks each partition's four
  lockup latches, placed beside the partition's clock pin, and the latches
  stand beside its scan outputs. At ``u_encoder`` the buffer stands at
  x 293.9 um and the latches at x 330.8 to 331.9 um, so it drives 39.7 um
  of wire; at the search placements the wires are 10.5 to 11.9 um. Every
  other clock pin of the top is below that figure.
- The top's clock aim rests on a correction measured on the last routed
  layout and taken in half steps; it moved by up to 27 ps when the
  partitions changed (runs/recovery-layout.rst).
- The power split reads the search's and the top's SRAMs about 1.2 mW each
  below the sign-off's ``power`` check; the sign-off's figure is the one
  held to the target.
- Some make rules still redo on dates rather than content: the GDS merges
  and the views' scripts. A clean checkout builds them once either way.

What failed or was not run
--------------------------

- Nothing failed in the release runs: six SIGNOFF PASS with ``--record``,
  six with ``--release``, every own check, and 22 of 22 bad inputs of the
  checks' self-test failing as they must.
- Two targets of release 2.1 are missed after three attempts each
  (section Targets of release 2.1): 202 hold buffers in each search
  placement against 150, and the flow's utilization of the top at 83.6%
  against 75%.
- The top's timing views were compared with flat timing at 1.25 GHz only
  (``reports/view_ports.rst``); the 1.06 GHz grade has no such comparison.
- The ``drc`` check read its default sample of each die's windows; further
  seeds were not run on this release's GDS.
- ``make handoff-self-test`` and ``make flow-self-test`` are not steps of
  ``make signoff``; they ran in checkout B after its hand-off (section How
  the release was run), not in checkout D.
- Releases 1.0 and 1.1 were not rebuilt for this release.
- Margins under 10 ps: hold at the encoder (+6.0 ps) and the top (+7.4
  ps), flat hold at FF (+7.0 ps), and the block's power 0.11 mW below
  release 2.0's.
