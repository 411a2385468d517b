Spare cells at every level
==========================

Release 1.0 had no spare cells, so a metal-only ECO after hand-off had no
gates or flip-flops to rewire. Every level now carries about 1% of its
synthesized cells as spares, in clusters beside the logic that a functional
change would most likely touch: 36 in each search pipeline, 110 in the
encoder and 84 at the top, each cluster with one pair of tie cells. The plan
is in *Floorplan and clocking* (section Spare cells), and the use of the
spares in *Integration notes* (section Spare cells).

The spares are inserted by ``flow/spares.tcl`` after global placement and
before legalization, from the mix and the name patterns in each level's
``flow/LEVEL/place.tcl``. They are fixed, kept out of repair, and the spare
flip-flops are freed for the clock tree alone. ``make handoff`` lists them
from the routed databases and checks that each is still unused.

Runs
----

All runs started from the release layouts' synthesized netlists (the same
RTL and synthesis scripts) with ``FLOW_THREADS``, ``ROUTE_THREADS`` and
``TOP_THREADS`` at 8.

- Run A: ``make route-pcl_search route-pcl_encoder``, the views, then
  ``make route-pcl``, and the quick sign-off of each level.
- Run B: the same targets again after a change to one log line. Every
  level's DEF at global placement, detailed placement, clock tree and final
  had the same checksum as in run A, and the CI flow's global placement at 4
  threads gave the same DEF as the level's own at 8.
- Run C: the top again with a hold pass on its input ports (below), after
  ``make flat-timing`` on run B failed.
- Run D: the top again with stronger key port buffers (below), after
  ``make handoff`` on run C failed. The partitions are those of runs A and
  B. A last build of every level, after a change to a comment in
  ``flow/spares.tcl``, gave run D's DEF at every stage of every level and
  of the CI flow.

Quick sign-off (``--only slack,electrical,clocks,equiv,rtl,structure,placement,lvs``),
partitions on run A, top on run D::

    SIGNOFF PARTIAL pcl_search (not signed off): 8 passed
    SIGNOFF PARTIAL pcl_encoder (not signed off): 8 passed
    SIGNOFF PARTIAL pcl (not signed off): 8 passed
    pcl_search   setup/func/SS  0.02858 ns (at least 0), label_dport[7] to dport_e10[7]$_DFF_P_/D
    pcl_search   hold/func/FF   0.004088 ns (at least 0), label_src[11] to src_e10[11]$_DFF_P_/D
    pcl_search   slew/func/TT   25.535 ps (at most 60), u_leaf.part0[58]$_DFF_P_/CLK; 0 of 1064 pins over
    pcl_encoder  setup/func/SS  0.038764 ns (at least 0), key_dst_addr[27] to dst_addr[27]$_DFF_P_/D
    pcl_encoder  hold/func/FF   0.008516 ns (at least 0), key_src_port[12] to src_port[12]$_DFF_P_/D
    pcl          setup/func/SS  0.10731 ns (at least 0), u_top_tree.u_leaf_high.u_macro/rd_out[54] to u_top_tree.s15_hit[6]$_DFF_P_/D
    pcl          hold/func/FF   0.010275 ns (at least 0), u_top_tree.s13_sport[5]$_DFF_P_/QN to u_top_tree.g_node[5].value[66]$_DFF_P_/SI

The clock slew counts 1,064 pins in the search pipeline, its 1,060 scan
flip-flops and the 4 spares, which the tree builder took as sinks. ``equiv``
and ``rtl`` pass with the spares in the final netlists, and no
configuration entry was needed for them.

``gatesim``, ``power`` and ``ir`` ran on their own at every level (search
and encoder on run A, top on run D): gatesim 24 of 24 at each level, search
21.9 mW and 0.21% drop, encoder 35.2 mW and 0.27%.

Flat hold at the top's key inputs
---------------------------------

On run B, ``make flat-timing`` failed::

    FAULT flat timing: hold -3.9 ps in func at the fast corner
    FAULT flat timing: hold -3.9 ps in shift at the fast corner

    Startpoint: key_tag[13] (input port clocked by clk)
    Endpoint: u_tag_delay.g_stage[0].tag_value[13]$_DFF_P_
             -3.9   slack (VIOLATED)

The top's own session times this path at +29.2 ps, counting from the
register nearest the mean of the top's registers, 306.0 ps at FF. Flat
timing counts from the mean over every level's registers, 272.8 ps, because
the partitions' registers came 22 to 57 ps ahead of the top's at FF
(``make clock-report``). The top's hold margin of 15 ps does not cover that
offset. The release passed the same check at +5.5 ps.

The top's route stage now gives each path from an input port into one of
its own ``clk`` registers a delay buffer (``BUFx2``) at a time until it has
45 ps of hold in the top's session, stopping if one would cost the setup
margin (``flow/pcl/route.tcl``). Of the 18 such paths, it delayed those
below the margin with 32 buffers on run C (18 on run D), and flat timing
passed at +9.7 ps on run C.

View against flat timing at the key inputs
------------------------------------------

On run C, ``make handoff`` stopped at the view comparison::

    port_compare: 1 differences over 10 ps
    - slow: key_src_port[11] setup slack 736.3 ps in the view, 746.7 ps flat

The same port was the largest difference of the release, 9.1 ps. Its net
inside the encoder runs past the macro rows to a hold cell beside its
register, and the encoder's view puts all of it (16.16 fF) at the pin. Over
the 105 key pins, the difference grows with that load: the three pins above
12 fF read 3.8 to 10.4 ps better flat than in the view, and the nine next
(6 to 10 fF) at most 1.3 ps. A stronger driver keeps the pin's edge sharp:
with the repair's ``BUFx3`` swapped for ``BUFx6f`` in a scratch session,
the difference at that pin fell to 7.5 ps.
The key port buffers are now ``BUFx6f`` (``flow/top_scan.tcl``). On run D
the largest difference is 8.1 ps (``rst_n`` setup), 7.3 ps at
``key_src_port[11]``, and the hand-off completes.

On run C the budget page also showed the encoder's label outputs at a flat
677 ps against their 665 ps budget (663 ps in the release). On run D they
stand at 664 ps, within the budget by 1 ps.

Own checks on the final layouts
-------------------------------

::

    scan pcl: 5 chains of 3068, 3084, 3075, 3089, 167 flops, 12483 scan flops in all
    scan-sim: 0 of 3 levels fail
    ok    scan: 1060 scan flip-flops, every scan input and enable connected (chains are stitched later), 4 spare flip-flops off the chains
    ok    scan: 4430 scan flip-flops, every scan input and enable connected (chains are stitched later), 15 spare flip-flops off the chains
    ok    scan: 3813 scan flip-flops, every scan input and enable connected (chains are stitched later), 12 spare flip-flops off the chains
    ok    routed pins: 121 top, 32 bottom, 109 left, every pin on its frozen layer
    func   slow    worst of all                                     +68.2      +27.7
    func   fast    worst of all                                    +318.2       +7.9
    flat timing: setup and hold met in both modes
    own checks: 0 faults
    ok    spares pcl_search: 36 spares and 8 tie cells in 4 clusters, inputs tied, outputs open, kept out of repair
    ok    spares pcl_encoder: 110 spares and 10 tie cells in 5 clusters, inputs tied, outputs open, kept out of repair
    ok    spares pcl: 84 spares and 8 tie cells in 4 clusters, inputs tied, outputs open, kept out of repair
    handoff: 40 files in build/handoff
    0 of 4 bad hand-off inputs passed the checks

The CI parts on the CI flow's placement: ``make ci-flow`` (4,043 cells,
54.1%), ``make ci-floorplan-check`` (passes, and fails on the turned macro),
``make ci-equivalence-flow`` (EQUIVALENT, with the spares in the netlist and
none taken off), and ``signoff run signoff/pcl_search.toml --early`` on that
DEF (lock, placement, exceptions, constrained and sdc pass).

Before and after
----------------

Sign-off figures are from the quick runs above, release figures from the
release run. Cells are the flow's count of the final database, spares and
tie cells included. Utilization is the flow's, cells, taps and macros over
the core.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - with spares
   * - ``pcl_search`` setup / hold (ps)
     - +50.1 / +2.9
     - +28.6 / +4.1
   * - ``pcl_encoder`` setup / hold (ps)
     - +20.0 / +3.8
     - +38.8 / +8.5
   * - ``pcl`` setup / hold (ps)
     - +62.3 / +8.8
     - +107.3 / +10.3
   * - flat setup / hold (ps)
     - +41.5 / +5.5
     - +68.2 / +7.9
   * - ``pcl_search`` utilization, placed / routed
     - 54.2% / 54.5%
     - 54.2% / 54.6%
   * - ``pcl_encoder`` utilization, placed / routed
     - 54.4% / 55.4%
     - 54.5% / 55.4%
   * - final cells, search / encoder / top
     - 4,669 / 13,598 / 15,433
     - 4,924 / 13,494 / 16,311
   * - spares (and tie cells), search / encoder / top
     - none
     - 36 (8) / 110 (10) / 84 (8)
   * - largest view difference from flat timing (ps)
     - 9.1
     - 8.1
   * - scan chains of the assembled block
     - 3069, 3085, 3074, 3088, 167
     - 3068, 3084, 3075, 3089, 167

The spares take 4.6 um² in each search pipeline and 13.5 um² in the encoder,
0.03 and 0.08 points of utilization. The rest of the change in cells and
slack is the repair and tree of a new placement, since every cell placed
after the spares moves. The search pipeline's route stage inserted 330 hold
buffers against 73 in the release.

What failed or was not checked
------------------------------

- ``make flat-timing`` on run B and ``make handoff`` on run C, as above.
- The top's static IR drop was not measured again. The partitions' own
  power runs were runs with ``--only``, and the top's power run took no
  power from them: it read 12.3 mW (134.9 mW in the release, partitions
  included) and a drop of 0.32% without the partitions' current. ``make
  own-checks`` passed on that figure, which is not comparable with the
  release's 1.58%.
- No whole sign-off run, so mutants, coverage, DRC, crossings, the
  constraint checks on routed layouts and ``record`` did not run on these
  layouts. ``make checks-self-test`` did not run.
- Spare flip-flops are not scanned, and nothing tests a spare's function.
- Thin margins: search hold +4.1 ps, the encoder's label outputs 1 ps inside
  their budget, and the view 8.1 ps from flat timing against a 10 ps
  tolerance.
