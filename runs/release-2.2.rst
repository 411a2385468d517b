Release 2.2
===========

Release 2.2 is commit e7a8759. It mends two faults of release 2.1, one in
the RTL and one in the port budgets and their check, and is laid out and
signed off again at 1.06 GHz (``pcl``, ``pcl_encoder``, ``pcl_search``) and
at 1.25 GHz (``pcl_1250``, ``pcl_encoder_1250``, ``pcl_search_1250``) on one
layout. The outline, pins, partitions, macros, routing layers, grades and
function are those of release 2.1.

The commits from release 2.1 to e7a8759:

- 818b73a: ``result_tag`` takes the core reset with ``result_valid``,
  ``result_hit`` and ``result_rule_id``;
- 856c634: the top bench's run ``core_reset``;
- e37cd22: ``make flat-timing`` fails on a flat figure outside its budget,
  with a case in the checks' self-test;
- 121fcda: the top's route and ECO stages hold the partitions' output
  ``-min`` budgets;
- e7a8759: the broken budgets set again, with the budget page of the
  working layout.

result_tag through a core reset
-------------------------------

The interface (section Top-level ports) gives 0 on ``result_hit``,
``result_rule_id`` and ``result_tag`` while ``result_valid`` is low. In the
resolver the first three took the core reset and ``result_tag`` did not: it
was loaded with ``delayed_valid ? delayed_tag : 0`` on every edge. The
resolver and the tag delay enter reset on the same edge, ``m + 3`` for
``rst_n`` first sampled low on edge ``m``, and on that edge
``delayed_valid`` still showed the last key in flight, so the cycle after it
had ``result_valid`` low and ``result_tag`` equal to the tag of the key
sampled on edge ``m - 18``. At power-up the register was unknown until the
reset reached it. ``result_tag`` now sits in the reset branch with the
other three. No other output register is tied to a valid bit by the
documents.

The top bench's run ``core_reset`` (``tests/bench/pcl_table_tb.sv``) sends a
key with its own tag on every ``clk`` edge through the power-up reset and
five resets of ``rst_n`` alone, held low for 8 to 30 cycles, and checks the
four result outputs on every cycle: 0 and known while ``result_valid`` is
low, and the tag, hit and rule ID of the next key outside the reset windows
of the specification while it is high. It sends 278 keys and takes 124
results. On the resolver of release 2.1 it fails at both grades, in the
four-state simulator at power-up and in Verilator at the first reset in
traffic::

    BENCH FAIL result_tag xxxx (no key) while result_valid is low, edge 5, rst_n first sampled low on edge 1
    BENCH FAIL result_tag 002b (the key sampled on edge 834) while result_valid is low, edge 856, rst_n first sampled low on edge 852

On 818b73a every run of the bench passes at both grades. Three further
faulty copies of the RTL, made for the bench and not kept (the tag delay's
valid bits without reset, ``result_hit`` outside the reset branch, and the
core reset pipe one stage short), each failed the run. The run does not
cover AHB traffic or a command during the resets, gaps in the keys across a
reset, or more than one rule.

Flat figures outside their budgets
----------------------------------

``scripts/flat_timing.py`` wrote the figures outside their budgets into the
budget page and exited non-zero on negative flat slack alone, so the
release 2.1 run passed with these on its page, at each grade:

.. list-table::
   :header-rows: 1

   * - port group
     - flat figure, release 2.1
     - budget, release 2.1
   * - encoder ``label_*``, ``-min``
     - -3 ps
     - 15 ps
   * - ``u_search0`` ``label_*``, ``-max`` at 1.25 GHz
     - 522.4 ps
     - 522 ps
   * - every partition's shift-mode ``scan_en scan_in[*]`` and ``scan_out[*]``, ``-max``
     - 5,048 to 5,189 ps
     - 4,900 ps

The check now fails on any flat figure outside its budget, unrounded, at
both grades and in both modes. The checks' self-test case
``flat_timing_outside`` raises the encoder's key ``-min`` budget to 200 ps
in a copy of its SDC and must fail with the budget line.

Causes, as found on the release 2.1 layout and on four working layouts of
this change:

- The encoder's label hold: the top's ECO stage took hold buffers out down
  to the flow's 15 ps margin at every register, and the band registers that
  take the labels were among them. The encoder's label registers launch 28
  to 37 ps after its mean clock at FF, so a top hold slack of 15 ps leaves a
  flat figure near -5 ps, under the encoder's 15 ps. The worst path of
  release 2.1 ran from ``u_encoder/label_dst[0]`` through one top hold
  buffer to ``u_label_east.dst_e10[0]``, with +16.6 ps of flat hold at FF.
  The searches' ``match_*`` outputs, with a ``-min`` of -13 ps, met the same
  trim at -14.7 ps on one working layout.
- The shift-mode scan ports: the lockup latch on each link between levels
  passes its bit on the falling edge, so the outside of every scan port
  takes half the 10 ns shift cycle and its band hop, while the budgets were
  set before the latches as half the hop each.
- The labels and scan ports into the search at 1.25 GHz: the band from the
  label stage to ``u_search0`` or ``u_search3``, and the lockup latch's half
  cycle into a scan input, moved by up to 30 ps from one layout to the next
  (table below), and the budgets had no room for that.

Mends:

- The top's route stage gives the registers behind the partitions'
  outputs the wider hold margin of its input ports: 45 ps at the resolver's
  match registers and 60 ps, with up to six delay buffers, at the band
  registers behind the encoder's labels. The ECO stage keeps those margins
  there when it takes surplus buffers out (a margin per endpoint in
  ``flow/eco_hold.tcl``, which the partitions' ECO stages do not pass).
- The shift-mode scan budgets are 5,300 ps outside at both partitions,
  which leaves each end 4,672 ps of the 9,972 ps hop.
- At 1.25 GHz the search's ``label_*`` budget is 605 ps outside (167 ps
  inside) and its functional scan ports' 600 ps (172 ps inside).
- The encoder's functional budgets stay as released, so its layout does
  too: its routed DEF and GDS are byte-identical to release 2.1's. Its
  ``scan_en scan_in[*]`` figure at 1.25 GHz came to 526 ps on one working
  layout, against 522 ps. Raising that budget to 580 ps made the encoder
  again, and that layout missed setup on a key hold chain by 5.4 ps
  (``key_dst_addr[28]``, HB4 and HB3 at SS), so the budget was left as
  released, and on this layout the figure is 519 ps.

Every budgets file in ``signoff/`` takes each new budget as its bound.

Working layouts, each made whole by ``make -j 2 route-pcl`` and judged by
``make flat-timing`` (the misses as the check prints them):

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - misses
   * - 1
     - RTL, check, top hold margin 45 ps at the label registers, shift
       budgets 5,300 ps, search labels 555 ps at 1.25 GHz
     - ``u_search3`` func scan in 524.0 ps against 522 ps
   * - 2
     - search scan ports with the labels' 555 ps
     - ``u_search1`` ``match_*`` -14.7 ps against -13 ps at both grades,
       ``u_encoder`` func scan in 526.3 ps against 522 ps
   * - 3
     - match registers held too, search labels 570 ps, scan ports 580 ps
       at both partitions
     - ``u_search3`` ``label_*`` 573.5 ps against 570 ps, and the encoder
       made again missed setup by 5.4 ps
   * - 4
     - encoder budgets as released, search labels 605 ps and scan ports
       600 ps, label registers held at 60 ps
     - none

Layout 4 is the release layout: the release run's routed DEF and GDS of
every level equal it. Its flat figures of the changed groups, with their
budgets:

.. list-table::
   :header-rows: 1

   * - port group
     - release 2.1 figure / budget (ps)
     - release 2.2 figure / budget (ps)
   * - encoder ``label_*``, ``-min``
     - -3 / 15
     - 40 / 15
   * - search ``match_*``, ``-min``
     - -11 / -13
     - 21 / -13
   * - search ``label_*``, ``-max`` at 1.25 GHz
     - 522.4 / 522
     - 556 / 605
   * - search func ``scan_en scan_in[*]``, ``-max`` at 1.25 GHz
     - 513 / 522
     - 540 / 600
   * - encoder func ``scan_en scan_in[*]``, ``-max`` at 1.25 GHz
     - 448 / 522
     - 519 / 522
   * - search shift ``scan_en scan_in[*]`` and ``scan_out[*]``, ``-max``
     - 5,113 and 5,127 / 4,900
     - 5,140 and 5,158 / 5,300
   * - encoder shift ``scan_en scan_in[*]`` and ``scan_out[*]``, ``-max``
     - 5,048 and 5,189 / 4,900
     - 5,119 and 5,194 / 5,300

Flat hold at FF on the label hop rose from +16.6 to +57.5 ps and on the
match hop from +18.8 to +45.3 ps. The encoder's scan input at 1.25 GHz is
the thinnest figure, 3 ps inside its budget.

The layout was made again by the flow, not by an ECO on the release 2.1
databases. The RTL change is in the top's own logic, so the top's netlist
changed and was placed and routed again, and the search's new SDC made it
again too. No ECO script or metal patch was written for this change, so
none stays in the tree.

How the release was run
-----------------------

Two clean checkouts of e7a8759, each with ``build/`` a link to an empty
folder, on 15 cores (the ``lock`` check passed in both):

- checkout B: ``make signoff`` (every level rebuilt to GDS, the four
  partition configurations signed off side by side and then the two top
  configurations, each with ``--record``, then every own check at both
  grades), then ``make handoff``;
- checkout D, beside it: ``make -j 2 route-pcl views-pcl_search
  views-pcl_encoder``, then ``signoff run signoff/CONFIG.toml --release
  --out build/signoff/CONFIG -j 4`` at the four partition configurations
  side by side once checkout B's partition runs had ended, then at the two
  top configurations once B's top runs had ended, and ``make handoff``.
  Before each group, checkout B's ``runs/signoff.csv``, which B's runs had
  just recorded, was copied into checkout D, since the ``record`` check
  holds a release run to that file.

Checkout B's and checkout D's routed DEF and GDS of every level are equal,
and equal those of working layout 4, so the figures of this record are of
one layout. After the hand-off, checkout B also ran ``make power-report``
on its build; ``make hold-report`` and ``make clock-report`` were run on the
working build of layout 4.

::

    git clone REPOSITORY B && cd B && git checkout e7a8759 && make signoff && make handoff
    git clone REPOSITORY D && cd D && git checkout e7a8759 && make -j 2 route-pcl views-pcl_search views-pcl_encoder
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
    SIGNOFF PASS pcl_encoder_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl_encoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pcl_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff`` took 126 minutes on 15 cores beside checkout D's runs:
5 minutes to build every level to GDS, about 30 minutes for the four
partition runs side by side, 71 minutes for the two top runs and 20
minutes for the own checks. The recorded figures changed
``runs/signoff.csv``, which is committed with this record.

Own checks
----------

From the same ``make signoff``, at both grades where a grade applies
(excerpt, with each bench's runs, which the log gives as a ``run`` line and
a ``BENCH PASS`` line each, shown as one line)::

    scan pcl_search: 4 chains of 268, 269, 269, 269 flops, 1075 scan flops in all
    scan pcl_encoder: 4 chains of 1136, 1136, 1136, 1137 flops, 4545 scan flops in all
    scan pcl: 5 chains of 3296, 3319, 3310, 3334, 167 flops, 13426 scan flops in all
    scan-sim: 0 of 3 levels fail
    four-state check: control outputs known from each reset's release, reads served
    encoder-bench: tables at 0.943 ns and 0.800 ns, BENCH PASS each
    label-bench: trie_spans, entries_behind_keys at both periods, BENCH PASS each
    search-bench: dropped_part, node_fields at both periods, BENCH PASS each
    table-bench: slot_codes, protocol_values, core_reset at both periods, BENCH PASS each
    flat timing: budgets and flat figures of 2 grades written to doc/budgets.rst
    flat timing: setup and hold met in both modes at 1.06 GHz and 1.25 GHz, every flat figure within its budget
    ok    floorplan pcl_search: utilization: 54.5% (target 54% within 2.0 points)
    ok    floorplan pcl_encoder: utilization: 55.8% (target 54% within 2.0 points)
    ok    floorplan pcl: chains: 5 chains as mapped, 594 links between clock leaves, 20 links out of partitions through lockup latches
    ok    slvt pcl: 2053 SLVT of 14718 cells, 13.9% (RVT 11740, LVT 925; not counted: fakeram7_64x256 fakeram_256x128 pcl_encoder pcl_search), limit 35%
    ok    ir grade 1060: VSS 0.29% in pcl_search and 1.74% at the top, 2.03% of the limit of 3%
    ok    ir grade 1250: VSS 0.34% in pcl_search_1250 and 2.04% at the top, 2.38% of the limit of 3%
    own checks: 0 faults
    ok    released pins: all 262 signal pins at their release 1.1 shape, layer and position
    ok    flat_timing_outside: fails with 'FAULT flat timing: budget at 1.06 GHz: u_encoder func key_*: -7.4 ps against a -min of 200 ps'
    checks self-test: 23 of 23 bad inputs failed as they must

The page that this run wrote (doc/budgets.rst) equals the one committed in
e7a8759. Flat timing, worst of every path::

    grade     mode   corner  setup (ps)  hold (ps)
    1.06 GHz  func   slow      +133.7      +32.8
    1.06 GHz  func   fast      +309.4       +6.9
    1.06 GHz  shift  slow      +486.2      +32.8
    1.06 GHz  shift  fast      +688.2       +6.9
    1.25 GHz  func   slow       +41.6      +32.8
    1.25 GHz  func   fast      +237.9       +6.9
    1.25 GHz  shift  slow      +343.2      +32.8
    1.25 GHz  shift  fast      +545.2       +6.9

At 1.25 GHz the keys reach the encoder with +111.9 ps of setup at SS and
+22.6 ps of hold at FF.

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

The partitions' runs took 39 minutes side by side, beside checkout B's top
runs, and the tops' 52 minutes. Every configuration's ``record`` check
passed on its first run against checkout B's ``runs/signoff.csv``, copied
in before each group; the file that checkout D held at the end equals
checkout B's, which is committed with this record.

With ``--release`` the coverage and mutant scores are those of the locked
testbench alone: the search 99.5% of lines and 98.7% of branches with 28
of 30 and 17 of 20 mutants caught, the encoder 100% and 100% with 29 and
20, the top 99.6% and 98.6% with 28 and 19. With the own benches (checkout
B) they are the search 100% and 100% with 28 and 18, the encoder 100% and
100% with 29 and 20, and the top 99.9% and 99.3% with 29 and 19. The top's
survivors of the default draw are those argued in doc/verification.rst
(``pcl_encoder.sv:124`` and ``pcl_write_path.sv:299``).

Hand-off and its checksums
--------------------------

Checkout B's ``make handoff`` (after its ``make signoff``) and checkout D's
(after its ``--release`` runs) wrote the same 47 files, each listed with
its checksum in ``SHA256SUMS``. The two ``SHA256SUMS`` files are equal,
with the checksum
``2ab63cb54418f02d427f7f1eece3ce8d12422ce1a559459bc42d8cbd776c511b``.

The hand-off gives both grades from the new layouts, with the SDC of every
level and mode under ``sdc/1060`` and ``sdc/1250`` with the new budgets,
each written by the timer and read back at both corners with 0 faults
(hold at FF in the functional mode: search +13.5 ps, encoder +6.9 ps, top
+10.8 ps), the budget page, the pin map with both grades' budgets and the
spare list (36 spares and 8 tie cells in each search pipeline, 110 and 10
in the encoder, 84 and 8 at the top, as in release 2.1).

Targets
-------

Release 2.1 figures are from its release run (runs/release-2.1.rst).
Release 2.2 figures are from checkout B: the sign-off's reports and ``make
flat-timing`` of its ``make signoff`` and ``make power-report`` on its
build, and ``make hold-report`` and ``make clock-report`` (flat design) on
the working build of layout 4, whose DEF and GDS equal checkout B's.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 2.2
     - target
   * - ``result_tag`` while ``result_valid`` is low
     - the last key's tag for one cycle at a core reset in traffic
     - 0 on every cycle of ``core_reset``
     - 0: met
   * - flat figures outside their budgets, each grade
     - 11, not failed by the check
     - 0, and the check fails on any
     - 0: met
   * - hold buffers, each search placement / encoder / top
     - 202 / 516 / 294
     - 276 / 516 / 514
     - at most 150 / 679 / 1,500: search missed
   * - the flow's utilization of the top
     - 83.6%
     - 83.6%
     - at most 75%: missed
   * - each partition's register mean against the port registers' mean
     - -6.9 to +2.9 ps at SS, -16.8 to -2.4 ps at FF
     - +1.9 to +17.0 ps at SS, -10.8 to +4.3 ps at FF
     - within 20 ps: met
   * - spread of all levels' registers at SS
     - 37.9 ps
     - 37.4 ps
     - at most 60 ps: met
   * - latest register arrival at SS
     - 551.4 ps
     - 566.4 ps
     - no later than release 2.0's 568.1 ps: met
   * - setup at SS, 800 ps, search / encoder / top
     - +53.4 / +23.4 / +68.2 ps
     - +15.0 / +23.4 / +47.1 ps
     - at least +15 ps: met
   * - setup at SS, 800 ps, flat
     - +43.7 ps
     - +41.6 ps
     - at least +15 ps: met
   * - hold at SS and FF, search / encoder / top
     - +13.9 / +6.0 / +7.4 ps
     - +13.2 / +6.0 / +8.8 ps
     - no negative slack: met
   * - hold, flat
     - +7.0 ps
     - +6.9 ps
     - no negative slack: met
   * - static IR at 1.25 GHz, encoder VDD / VSS
     - 0.27% / 0.33%
     - 0.27% / 0.33%
     - at most 0.45%: met
   * - block power on the workload at 1.25 GHz
     - 160.5 mW
     - 160.7 mW (160.67)
     - below 160.6 mW: missed
   * - clock slew at TT, top
     - 49.0 ps
     - 48.9 ps
     - at most 60 ps: met
   * - SIGNOFF PASS at six configurations, ``--release`` at six
     - yes
     - yes
     - yes

The search's hold buffers rose because it was made again from its new SDC:
234 of its 276 stand at its write bus inputs (213 at ``wr_data``), whose
``-min`` budget of 4 ps is unchanged. The top's rose by the delay buffers
behind the partitions' outputs and by the hold buffers that its ECO stage
now keeps there, and with them the top's own power; the power split of
``make power-report`` gives the top's own cells 12.79 mW of the flat
133.72 mW at 1.25 GHz. None of the three is mended in this release.

Release 2.1 rebuilt
-------------------

At the start of this work, a clean checkout of 8b3db21 (the records of
release 2.1 on 771ddb1, with no change to a design file, constraint or
script) ran ``make -j 2 route-pcl``, ``make flat-timing`` and ``make
handoff``. The budget page came out equal to the committed one, and the
hand-off's ``SHA256SUMS`` has the released checksum
``1f12815809a7f28e9b7befaec01f75542e47b91f3eed1ff9815b70967860bf5d``.
Releases 1.0, 1.1 and 2.0 were not rebuilt for this release.

What was not run
----------------

- Mutant draws of seeds 1 to 3 on this release's top; the default draw
  ran at every configuration.
- Further ``drc`` seeds on this release's GDS; the check read its default
  sample of windows.
- An ECO on the release 2.1 databases; the layout was made again instead,
  as above.


