Release 2.0
===========

Release 2.0 is commit c2adb39. It adds a 1.25 GHz speed grade on the
outline, pins, partitions, macros and function of release 1.1: one RTL and
one layout, closed at 800 ps and signed off at 1.06 GHz against the
released limits (``pcl``, ``pcl_encoder``, ``pcl_search``) and at 1.25 GHz
against the new ones (``pcl_1250``, ``pcl_encoder_1250``,
``pcl_search_1250``), on the same GDS, netlists and SPEF. The pipeline is
21 cycles (specification, section Pipeline and latency), the constraints
take the grade from ``SPEED_GRADE``, and the hand-off gives both grades.

The RTL of release 2.0 is that of commit e000c57. Its RTL freeze stands from
the release run, the first in which the 800 ps layouts were signed off at
every configuration; no RTL changed after e000c57. The layouts changed
after the first routed pass, for the top's pins and the search's write-bus
budget (runs/speed-grade-layout.rst).

How the release was run
-----------------------

Two clean checkouts of c2adb39 under the same parent folder as the locked
limits, each with ``build/`` a link to an empty folder:

- checkout B: ``make signoff`` (every level rebuilt to GDS, the four
  partition configurations signed off side by side and then the two top
  configurations, each with ``--record``, then every own check at both
  grades), then ``make handoff``;
- checkout D, beside it: the same build, ``signoff run
  signoff/CONFIG.toml --release -j 4`` at all six configurations, and
  ``make handoff``. The encoder's figures were recorded in c2adb39 from
  the first pass, whose encoder layout is unchanged. The search's and the
  top's runs started ten minutes after checkout B's, and checkout B's
  ``runs/signoff.csv`` was copied into checkout D as each of B's runs
  recorded it, ahead of the ``record`` check, which every run takes last.

First routed pass at 800 ps
---------------------------

Commit e000c57 in a clean checkout (``make route-pcl``, then each
configuration's ``signoff run ... --record -j 4``, the four partition runs
side by side): ``pcl_search``, ``pcl_search_1250``, ``pcl_encoder`` and
``pcl_encoder_1250`` gave SIGNOFF PASS (26 checks; ``lock`` was not
applicable there, since that checkout had no locked limits beside it). The
top runs of that layout were stopped before their verdict, once the top's
pins were found to differ from release 1.1's, and the top was laid out
again with its pins as released.

Verdicts
--------

From ``make signoff`` in checkout B (176 min on 15 cores, while checkout D
ran beside it), each configuration's whole run with ``--record``:

::

    SIGNOFF PASS pcl_search: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl_search_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl_encoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl_encoder_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pcl_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

From the same ``make signoff``, at both grades where a grade applies:

::

    scan pcl_search: 4 chains of 268, 269, 269, 269 flops, 1075 scan flops in all
    scan pcl_encoder: 4 chains of 1136, 1136, 1136, 1137 flops, 4545 scan flops in all
    scan pcl: 5 chains of 3295, 3321, 3309, 3334, 167 flops, 13426 scan flops in all
    scan-sim: 0 of 3 levels fail
    four-state check: control outputs known from each reset's release, reads served
    run tables, clk 0.943 ns
    BENCH PASS
    run tables, clk 0.800 ns
    BENCH PASS
    flat timing: setup and hold met in both modes at 1.06 GHz and 1.25 GHz
    ok    ir grade 1060: VSS 0.42% in pcl_encoder and 1.74% at the top, 2.16% of the limit of 3%
    ok    ir grade 1250: VSS 0.49% in pcl_encoder_1250 and 2.04% at the top, 2.53% of the limit of 3%
    own checks: 0 faults
    ok    routed pins: 121 top, 32 bottom, 109 left, every pin on its frozen layer
    ok    released pins: all 262 signal pins at their release 1.1 shape, layer and position
    ok    released_pins: fails with 'FAULT released pins: key_valid is M5 402.424 140.586 402.448 140.670, released as M5 401.424 140.586 401.448 140.670'
    checks self-test: 16 of 16 bad inputs failed as they must

Flat timing, worst of every path (``make flat-timing``)::

    grade     mode   corner  setup (ps)  hold (ps)
    1.06 GHz  func   slow      +161.7      +29.1
    1.06 GHz  func   fast      +313.2       +6.1
    1.06 GHz  shift  slow      +444.7      +29.1
    1.06 GHz  shift  fast      +664.4       +6.1
    1.25 GHz  func   slow       +25.2      +29.1
    1.25 GHz  func   fast      +228.2       +6.1
    1.25 GHz  shift  slow      +301.7      +29.1
    1.25 GHz  shift  fast      +521.4       +6.1

Every flat figure lies within its partition budget at both grades
(doc/budgets.rst, written by this run). The keys reach the encoder with
+83.0 ps of setup at SS and +45.5 ps of hold at FF at 1.25 GHz.

Release bars
------------

Nothing was pending. In checkout D, each configuration's ``signoff run
signoff/CONFIG.toml --release -j 4``:

::

    SIGNOFF PASS pcl_search: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcl_search_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcl_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcl_encoder_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pcl_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partitions' runs took 60 to 76 minutes and the tops' 78 and 79
minutes, eight to ten runs side by side with checkout B's on 15 cores.
Every configuration's ``record`` check passed on its first run, against
checkout D's ``runs/signoff.csv``: the encoder's figures as committed in
c2adb39, and checkout B's figures of every level, copied in while the runs
went on.

Hand-off and its checksums
--------------------------

Checkout B's ``make handoff`` (after its ``make signoff``) and checkout D's
(after its ``--release`` runs) wrote the same 47 files, each listed with
its checksum in ``SHA256SUMS``. The two ``SHA256SUMS`` files are equal,
with the checksum
``67591553cfb23cab7621858014e9925086e3547efe46d88ff00d4f3eff4108b1``,
and a working build of the same commit, whose DEFs equal the release
run's at every level, gave the same file.

::

    git clone REPOSITORY B && cd B && git checkout c2adb39 && make signoff && make handoff
    git clone REPOSITORY D && cd D && git checkout c2adb39 && make -j 2 route-pcl views-pcl_search views-pcl_encoder
    (in D) signoff run signoff/CONFIG.toml --release --out build/signoff/CONFIG -j 4, for each of the six
    (in D) make handoff
    diff B/build/handoff/SHA256SUMS D/build/handoff/SHA256SUMS

Against release 1.1 the hand-off adds the SDC of every level and mode at
each grade (``sdc/1060`` and ``sdc/1250``) and a read-back report for each
grade, and its pin map gives both grades' budgets. The spare list holds
36 spare cells in each search pipeline, 110 in the encoder and 84 at the
top, each level with its tie cells, as in release 1.1.

Against release 1.1
-------------------

Release 1.1 figures are from its release run (commit b9ad29a,
runs/release-1.1.rst) at 1.06 GHz. Release 2.0 figures are from checkout
B's run, at each grade where the grade matters.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, 1.06 GHz
     - release 2.0, 1.06 GHz
     - release 2.0, 1.25 GHz
   * - latency, key to result (cycles)
     - 20
     - 21
     - 21
   * - setup at SS, ``pcl_search`` (ps)
     - +28.6
     - +39.9
     - +39.9
   * - setup at SS, ``pcl_encoder`` (ps)
     - +38.8
     - +20.0
     - +7.8
   * - setup at SS, ``pcl`` (ps)
     - +107.3
     - +108.5
     - +23.5
   * - hold, ``pcl_search`` / ``pcl_encoder`` / ``pcl`` (ps)
     - +4.1 / +8.5 / +10.3
     - +8.1 / +3.9 / +4.3
     - +8.1 / +3.9 / +4.3
   * - flat setup / hold (ps)
     - +68.2 / +7.9
     - +161.7 / +6.1
     - +25.2 / +6.1
   * - IR ``pcl_search``, VDD / VSS
     - 0.21% (worst rail)
     - 0.36% / 0.38%
     - 0.42% / 0.45%
   * - IR ``pcl_encoder``, VDD / VSS
     - 0.25% / 0.27%
     - 0.40% / 0.42%
     - 0.47% / 0.49%
   * - IR ``pcl``, VDD / VSS
     - 1.59% / 1.72%
     - 1.61% / 1.74%
     - 1.88% / 2.04%
   * - clock slew at TT, search / encoder / top (ps)
     - 25.5 / 22.9 / 34.0
     - 26.7 / 25.6 / 26.8
     - the same
   * - routed utilization, search / encoder
     - 54.6% / 55.4%
     - 54.6% / 55.8%
     - the same
   * - cells after synthesis, search / encoder / top
     - 3,451 / 10,872 / 8,479
     - 3,471 / 10,888 / 9,985
     - the same
   * - cells after routing, search / encoder / top
     - 4,924 / 13,494 / 16,311
     - 4,837 / 13,630 / 18,506
     - the same
   * - power, search / encoder / whole block (mW)
     - 21.9 / 35.2 / 134.9
     - 22.0 / 35.6 / 136.4
     - 25.9 / 41.7 / 160.6
   * - coverage, lines and branches, top
     - 99.6% / 98.6%
     - 99.6% / 98.6%
     - the same
   * - coverage, search / encoder
     - 99.5% and 98.8% / 100%
     - 99.5% and 98.7% / 100%
     - the same
   * - mutants, default draw, top / search / encoder (of 30, of 20)
     - 29, 18 / 28, 16 / 29, 20
     - 28, 19 / 28, 17 / 29, 20
     - the same
   * - spare cells, search / encoder / top
     - 36 / 110 / 84
     - 36 / 110 / 84
     - the same

The 1.06 GHz setup of the search and the top binds on port paths, whose
budgets keep their share of each hop, so it moves little between grades.
The partitions' drops rose with the hold buffers and the denser encoder,
and the encoder's 0.49% at 1.25 GHz is 0.01 points inside its share. The
mutant scores of the default draw are those of the locked benches on the
new RTL; the draws of release 1.1 and 2.0 mutate different RTL and are not
the same mutants.

Mutant scores
-------------

The twelve draws (default and seeds 1 to 3 at each level) ran on the RTL of
commit e000c57 at the 1.25 GHz configurations, with the locked benches and
then with the own benches of ``tests/bench/`` (doc/verification.rst,
section Mutants, with every command, draw, survivor and reason):

.. list-table::
   :header-rows: 1

   * - configuration
     - draw
     - locked benches (of 30, of 20 in control)
     - with the own benches
   * - ``pcl_1250``
     - default
     - 28, 19
     - 29, 19
   * - ``pcl_1250``
     - 1
     - 27, 20
     - 27, 20
   * - ``pcl_1250``
     - 2
     - 30, 19
     - not run again
   * - ``pcl_1250``
     - 3
     - 29, 19
     - 30, 19
   * - ``pcl_search_1250``
     - default
     - 28, 17
     - 28, 18
   * - ``pcl_search_1250``
     - 1
     - 28, 20
     - 29, 20
   * - ``pcl_search_1250``
     - 2
     - 27, 19
     - 27, 19
   * - ``pcl_search_1250``
     - 3
     - 28, 19
     - not run again
   * - ``pcl_encoder_1250``
     - default
     - 29, 20
     - not run again
   * - ``pcl_encoder_1250``
     - 1
     - 29, 19
     - not run again
   * - ``pcl_encoder_1250``
     - 2
     - 28, 20
     - 29, 20
   * - ``pcl_encoder_1250``
     - 3
     - 28, 20
     - 29, 20

Every draw passes both bars (26 of 30 and 14 of 20) with the locked
benches alone. Coverage passed at every level in every draw. Of the 30
survivors, the own benches catch six, each seen to fail on its mutant; the
other 24 have a written reason. A draw marked not run again holds only
survivors of that kind, so no bench can change its score. At the encoder
the locked benches include the encoder bench of release 1.1
(``pcl_encoder_tb``), which the sign-off command also counts only outside
a release; its release scores, from the runs' notes, are in the
verification notes.

The own benches were added after the release commit, in the merge of
commit 2a3727c, and change no RTL, constraint or layout. The sign-off
command counts an extra bench only outside a release, so the release runs'
``mutants`` and ``coverage`` figures are those of the locked benches.

Earlier releases rebuilt
------------------------

Both earlier releases were rebuilt from their commits on this machine, each
in a clean checkout with ``build/`` empty:

- Release 1.1, commit b9ad29a: ``make route-pcl`` and ``make handoff``.
  Its ``SHA256SUMS`` has the checksum
  ``760d8532a6dfb10a1a66427748f1af699f583bea3b4a13a89d54f6851f0d0f86``,
  the one that runs/release-1.1.rst records for every clean build of that
  release.
- Release 1.0, commit f9e653e: ``make route-pcl`` and ``make handoff``,
  39 files, each of the size that runs/release-1.0.rst lists except
  ``budgets.rst``, which is the page committed in f9e653e (4,838 bytes);
  release 1.0's own run rewrote that page from its flat timing, which this
  rebuild did not run. Release 1.0 streamed its GDS with time stamps, so
  its checksums are not comparable.

Neither rebuild ran the sign-off command.

DRC windows of the release GDS
------------------------------

The ``drc`` check runs the deck on a sample of each die's windows, about
10 um square: 36 of the 156 windows of ``pcl_search``, 37 of the 182 of
``pcl_encoder`` and 213 of the 1,065 of ``pcl``. After the release, further
draws ran on the release's own GDS, in checkout B with its build (the
top's GDS equal to the hand-off's ``gds/pcl.gds``), with ``signoff run
signoff/LEVEL.toml --only drc --seed N -j 4 --out FOLDER`` (``-j 3`` for
the top's seed 2, ``-j 8`` for its seed 5): seeds 1 to 9 at each
partition and 1 to 5 at the top. Each such run is no sign-off (SIGNOFF
PARTIAL, the ``drc`` check alone). Which windows a run read was found by
``scripts/drc_windows.py --columns C --rows R --def FINAL.def`` over the
runs' ``drc`` folders, with 12 x 13, 14 x 13 and 71 x 15 windows.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - violations
     - markers not judged
   * - ``pcl_search``
     - default (release run)
     - 36
     - 0
     - 13,293 in 12 rules
   * - ``pcl_search``
     - seeds 1 to 9
     - 36 each
     - 0 each
     - 12,565 to 14,041 in 12 or 13 rules
   * - ``pcl_encoder``
     - default (release run)
     - 37
     - 0
     - 20,272 in 12 rules
   * - ``pcl_encoder``
     - seeds 1 to 9
     - 37 each
     - 0 each
     - 19,118 to 20,440 in 12 or 13 rules
   * - ``pcl``
     - default (release run)
     - 213 (212 distinct)
     - 0
     - 204,240 in 15 rules
   * - ``pcl``
     - seeds 1 to 5
     - 213 each (212 distinct in seed 3)
     - 0 each
     - 197,684 to 203,308 in 15 or 16 rules

Every run found 0 violations. The markers in rules that stock blocks break
too are not judged by the check, and are given as it counted them. The
partitions' runs took 391 to 740 s each and the top's 1,562 to 3,892 s.

Together the draws read 96 of the search pipeline's 156 windows, 92 of
the encoder's 182 and 554 of the top's 1,065. The windows never drawn lie
mostly over the SRAMs or, at the top, over the partitions:

- ``pcl_search``: 60 windows unchecked, 52 of them without a standard
  cell. The 8 with cells (column, row from the south-west corner, and
  cells): 4,1 (1), 4,2 (12), 11,4 (1), 1,5 (18), 11,6 (1), 1,8 (23),
  11,8 (2), 11,11 (2).
- ``pcl_encoder``: 90 windows unchecked, 74 of them without a standard
  cell. The 16 with cells: 12,0 (98), 2,2 (1), 2,4 (28), 12,4 (29),
  2,5 (1), 7,5 (119), 2,8 (12), 2,9 (2), 12,9 (1), 9,10 (2), 12,10 (1),
  2,11 (58), 9,11 (1), 12,11 (1), 9,12 (8), 12,12 (10).
- ``pcl``: 511 windows unchecked, 502 of them without a cell of the top's
  own (the top's DEF does not hold the partitions' cells). The 9 with the
  top's cells: 1,0 (5), 2,0 (23), 40,3 (1), 40,5 (11), 40,6 (40), 0,7 (1),
  42,8 (1), 29,14 (10), 38,14 (8).

The script maps each clip to a window by the median of its small shapes'
centres; where two clips of one draw map to one window (the top's default
draw and its seed 3), a window of that draw may be missing from the count.

What failed or was not run
--------------------------

- The ``lock`` check was not applicable in the clean checkout of the
  first routed pass, which had no locked limits beside it; checkouts B and
  D had them, and it passed there.
- The top's sign-off runs of the first routed pass were stopped before a
  verdict (section First routed pass), so the first pass has no top
  verdict. The release run's are the first.
- The own benches of ``tests/bench/`` are not in the release commit: they
  came after it (merge 2a3727c), with their CI and ``make signoff`` steps,
  and ran on the same RTL in the mutant runs and in CI. The release run's
  ``make signoff`` therefore did not run them.
- The top's timing views were compared with flat timing at 1.25 GHz only
  (``make handoff``, ``reports/view_ports.rst``); the 1.06 GHz grade has no
  such comparison.
- The search's ``-min`` budgets of 0 ps, the SRAM clock plan and the top's
  scan links between node registers were left as they are, with 561 hold
  buffers in each search pipeline and 4,389 at the top
  (runs/speed-grade-layout.rst).
- The ``drc`` check read its default sample of each die's windows in the
  release run. Further draws on the release GDS after the release (section
  DRC windows of the release GDS) read 96 of 156, 92 of 182 and 554 of
  1,065 windows, with 0 violations; the rest were never read, 8, 16 and 9
  of them with standard cells.
- Margins under 10 ps: the encoder's setup at 1.25 GHz (+7.8 ps), hold at
  every level (+3.9 to +8.1 ps), flat hold (+6.1 ps at FF), and the
  encoder's static drop at 1.25 GHz (0.49% against 0.5%).
