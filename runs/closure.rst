Closure and the release run
===========================

The first full pass (``runs/signoff-whole.rst``) left ``pcl_search`` and
``pcl_encoder`` at SIGNOFF PASS and ``pcl`` at SIGNOFF FAIL on ``ir`` and
``clocks``, with the own IR split and floorplan checks open and three port
budgets broken by the flat figures. Each was taken at its cause, in runs of
their own:

- static IR drop at the top: the M8 run from the M9 straps to the M7 stacks
  and the encoder's own pin held the drop; M8 in 2.0 um pairs every 6.0 um
  and M9 at 3.2 um (``runs/top-ir.rst``);
- clock slew at the top: an SRAM clock pin loaded a register leaf; each of
  the top's SRAMs now has a clock buffer of its own
  (``runs/top-clock-slew.rst``);
- hold buffers: the search's SRAMs were clocked 60 to 84 ps after its
  registers, and the encoder's buffers sat on scan links between clock
  subtrees; the search's SRAMs now lead, the chains are ordered by clock
  leaf, and the scan links have a hold margin of their own
  (``runs/clock-plan.rst``);
- port budgets: derived again from the clock plan, the floorplan and the
  flat figures, keys 600 ps and the search's reset 560 ps
  (``runs/budgets-second.rst``).

The RTL stayed frozen at 9a2bc25, and the outline and every edge
assignment as frozen.

The release run
---------------

One command on a clean checkout, with ``build/`` empty::

    git clone REPOSITORY pcl-release && cd pcl-release && mkdir build
    make signoff

It synthesizes every level, runs every layout stage to GDS, signs each level
off whole with ``--record`` (partitions first, since the top's ``levels``
check reads their verdicts), and then runs ``scan-sim``, ``fourstate``,
``flat-timing``, ``own-checks``, ``check-pins-pcl`` and
``checks-self-test``. No ECO stage had edits.

The first such run, on commit 5df206a, took 100 min. Every level signed
off and every own check passed but the last: ``checks-self-test`` stopped
at its equivalence case, 10 of 11, because that case corrupts the CI flow's
netlist, which a clean checkout had not built::

    sed: can't read build/flow/pcl_search/ci/global_place.v: No such file or directory
    FAULT ci_equivalence: the equivalence checker never ran
    checks self-test: 10 of 11 bad inputs failed as they must

The target now builds that netlist first (commit f9e653e), and on the same
build the self-test then passed 11 of 11. The release run is the second
clean run, on commit f9e653e:

::

    SIGNOFF PASS pcl_search: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl_encoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    scan-sim: 0 of 3 levels fail
    flat timing: setup and hold met in both modes
    own checks: 0 faults
    checks self-test: 11 of 11 bad inputs failed as they must

It took 109 min on 15 cores and rebuilt every level's DEF with the same
checksum as the first clean run. From the reports:

::

    pcl_search   slack   setup/func/SS  0.050069 ns (at least 0), label_src[9] to src_e10[9]$_DFF_P_/D
    pcl_search   slack   hold/func/FF   0.002892 ns (at least 0), label_dst[7] to dst_e10[7]$_DFF_P_/D
    pcl_search   ir      drop/VDD       0.21771 % (at most 1), 1.52 mV at clkbuf_leaf_30_clk (21.06, 125.55)
    pcl_search   ir      drop/VSS       0.202 % (at most 1), 1.41 mV at clkbuf_leaf_30_clk (21.06, 125.28)
    pcl_search   clocks  slew/func/TT   23.297 ps (at most 60), command_data[126]$_DFF_P_/CLK; 0 of 1060 pins over
    pcl_encoder  slack   setup/func/SS  0.019971 ns (at least 0), key_dst_addr[29] to dst_addr[29]$_DFF_P_/D
    pcl_encoder  slack   hold/func/FF   0.003801 ns (at least 0), key_src_port[11] to src_port[11]$_DFF_P_/D
    pcl_encoder  ir      drop/VDD       0.31743 % (at most 1), 2.22 mV at clkbuf_leaf_41_clk (19.44, 39.69)
    pcl_encoder  ir      drop/VSS       0.28971 % (at most 1), 2.03 mV at clkbuf_leaf_48_clk (19.44, 103.14)
    pcl_encoder  clocks  slew/func/TT   28.153 ps (at most 60), u_dst_trie.next_address[0]$_DFF_P_/CLK; 0 of 4430 pins over
    pcl          slack   setup/func/SS  0.062309 ns (at least 0), u_top_tree.s12_node[107]$_DFF_P_/QN to u_top_tree.leaf_address[5]$_DFF_P_/D
    pcl          slack   hold/func/FF   0.008757 ns (at least 0), u_tag_delay.valid[19]$_DFF_P_/QN to u_tag_delay.g_stage[19].tag_value[7]$_DFF_P_/SI
    pcl          ir      drop/VDD       1.5836 % (at most 2), 11.1 mV at u_encoder (331.992, 74.337)
    pcl          ir      drop/VSS       1.7134 % (at most 2), 12 mV at u_encoder (331.992, 73.953)
    pcl          clocks  slew/func/TT   27.761 ps (at most 60), u_top_tree.part1[28]$_DFF_P_/CLK; 0 of 3813 pins over

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - release run
   * - verdicts (search, encoder, top)
     - PASS, PASS, FAIL
     - PASS, PASS, PASS
   * - top IR drop, VDD / VSS (limit 2.0%)
     - 3.26% / 3.22%
     - 1.58% / 1.71%
   * - partitions' IR drop (limit 1.0%)
     - 0.20%, 0.36%
     - 0.22%, 0.32%
   * - worst clock-pin slew at TT, search / encoder / top (limit 60 ps)
     - 25.8 / 25.4 / 74.1 ps
     - 23.3 / 28.2 / 27.8 ps
   * - setup at SS, search / encoder / top
     - +42.1 / +34.8 / +69.1 ps
     - +50.1 / +20.0 / +62.3 ps
   * - hold at FF, search / encoder / top
     - +2.9 / +13.0 / +12.3 ps
     - +2.9 / +3.8 / +8.8 ps
   * - flat timing, setup / hold
     - +37.8 / +0.4 ps
     - +41.5 / +5.5 ps
   * - ports outside their budgets in flat timing
     - 3 (keys, reset into two search placements)
     - none
   * - hold buffers, search / encoder
     - 1,702 / 2,453
     - 469 / 985
   * - routed utilization, search / encoder (54% +-2.0)
     - 55.2% / 56.0%
     - 54.5% / 55.4%
   * - power at the workload, search / encoder / whole block
     - 21.9 / 35.3 / 135.1 mW
     - 21.9 / 35.1 / 134.9 mW
   * - top cells after routing (flow)
     - 16,179
     - 15,433

The first whole run's figures are from ``runs/signoff-whole.rst`` and
``runs/signoff.csv`` as it stood before this run, the release run's from
its reports and the flow's logs in the clean checkout.

Notes
-----

- The lock check ran in the clean checkout only once the locked limits
  stood beside it: the partitions' recorded runs list it as not applicable,
  the top's ran it. ``signoff lock`` passes on the committed files, and the
  ``--release`` runs below ran it at every level.
- While the partitions' own runs were in progress (their folders emptied),
  a quick ``--only ir`` run of the top read every partition's power as 0 W
  and gave 0.32%. The recorded run read their reports and gave 1.58%.
- Setup at the encoder fell from +34.8 to +20.0 ps: its key budget is now
  600 ps instead of 440 ps, which takes 160 ps from its key input paths.
- The search's worst hold is at its label and write-bus inputs against a
  ``-min`` budget of 0 ps, where flat timing shows at least 41 ps.

With nothing pending, each level was also run with ``--release`` on the
layouts of the first clean run (``runs/release-1.0.rst``): SIGNOFF PASS at
every level, with 28, 28 and 30 checks passed.

What failed or went unchecked
-----------------------------

- The surviving mutants were not given better tests in this pass. The
  mutant checks pass (top 29 of 30 and 18 of 20, search 28 of 30 and 16 of
  20, encoder 27 of 30 and 20 of 20), and the survivors of the runs are
  listed in ``runs/release-1.0.rst``.
- The SRAM timing views are typical only, so every SRAM path is an
  estimate (10% derate at every corner).
- No chip-level timing, power or IR analysis was run: the block's views,
  budgets and drop are what the chip takes.
- The bump array was modeled, not checked against a package's rules.
