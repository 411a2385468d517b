Layouts of release 2.1
======================

Top scan order by clock leaf
----------------------------

Release 2.0 stitched the top's chains on its detailed placement, before
the clock tree existed. The walk hands each column of flops out to four
lanes, so neighbouring flops of a chain seldom share a leaf of the tree.
Of the 4,576 links between the top's own flops, 2,846 crossed two leaves,
and hold repair put 1,657 buffers on them. Links within one leaf took none.

We now stitch the top's chains once the tree stands, as the partitions
have done since release 1.0:

- The scan stage only plans the chains. It shares the flops out to the
  five chains and walks them as before, joins each chain's entry to its
  first flop and its last flop to the scan_out buffer, and leaves every
  flop between on its own output. The clock stage therefore repairs no
  link that the order will change.
- A new stage after the clock tree (``scan_order``) takes each chain's
  flops leaf by leaf, the flops of a leaf in walk order. The next leaf is
  the first of the next four in the walk whose clock arrives no later at
  FF than the leaf just left, else the earliest of them. A synchronizer's
  second stage stays right behind its first, on the first stage's leaf.
- Each of the 20 links that leave a partition (four chains, from
  ``u_search0``, ``u_search1``, ``u_encoder``, ``u_search2`` and
  ``u_search3``) passes a lockup latch, ``DLLx1_ASAP7_75t_R``, which is
  open while clk is low. It sits beside the launching partition's scan_out
  pin and is clocked, through one ``BUFx2`` of its own, from the net at
  that partition's clock pin. Every register inside the partition follows
  that net by its inner latency (117 ps at FF for the search, 142 ps for
  the encoder), so the latch has closed before the partition's last flop
  changes.

The leaves are read from the built tree rather than predicted at the scan
stage, because the clock stage still changes them after the builder: it
moves port registers to other leaves and moves each partition's clock pin
up the tree. The clock script itself is unchanged.

Results
~~~~~~~

All layouts are the top of one build, with the release 2.0 partitions and
synthesis unchanged. Hold buffers are counted by ``make scan-links`` on the
routed database, each chain of them by the pins at its end.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - by leaf, walk order (2111c87)
     - by leaf, arrival window (e80ef54)
   * - links between two clock leaves
     - 2,846
     - 651
     - 656
   * - links within one leaf
     - 1,730
     - 3,925
     - 3,920
   * - hold buffers on scan links alone
     - 1,667
     - 336
     - 273
   * - of these, on links between leaves
     - 1,657
     - 335
     - 271
   * - of these, on links between levels
     - 9
     - 0
     - 0
   * - hold buffers shared with functional paths
     - 34
     - 33
     - 2
   * - hold buffers on functional paths alone
     - 2,688
     - 3,223
     - 2,639
   * - hold buffers at the top
     - 4,389
     - 3,592
     - 2,914
   * - routed cells of the top
     - 18,506
     - 18,208
     - 17,319
   * - lockup latches
     - 0
     - 20
     - 20

::

    scan order: chains of 1087, 1109, 1097, 1121, 167 flops, 656 links between clock leaves, 20 lockup latches
    scan links: pcl hold buffers 2914, on scan links alone 273, on scan links and functional paths 2, on functional paths alone 2639
    scan links: pcl hold buffers on links across leaves 271, links across leaves 656
    final: setup SS 0.0 ps, FF 182.1 ps, TNS 0.0 ps, hold SS 37.0 ps, FF 11.1 ps, utilization 83.8%, 17319 cells, SLVT 11.8%

The five more links between leaves in the last layout are synchronizers
whose two stages hang on different leaves. A first layout with the arrival
window (1167a5e) matched the synchronizers' names wrongly, split three of
them and ended chain 4 on a first stage. Sign-off's crossing check failed
it, and the chain check of the floorplan check now fails such a chain too.

The buffers on functional paths moved by several hundred between the
layouts, although no functional path or partition changed, and the clock
stage's latencies and partition offsets agree within 0.1 ps in all of
them. The top tree's register inputs alone went from 109 buffers to 277 in
the walk-order layout. We take the functional count as layout-to-layout
movement and leave it to the trace of every hold buffer.

Timing of the latches
~~~~~~~~~~~~~~~~~~~~~

In the functional mode at 800 ps the bit from ``u_encoder`` reaches its
latches just after they open, so they borrow up to 8.5 ps, and two report
a slack of 0.0 ps. The flow's ``setup SS`` figure of the top therefore
reads 0.0 ps. The encoder's latches meet setup by 0.0 to +6.3 ps and the
search's by +29.3 to +40.2 ps, their inputs keep 126.4 ps of hold or more
at FF, and the paths out of them keep +93.9 ps of setup and +320.7 ps of
hold (the top with the partitions' views). Without the latch inputs, the
worst setup at SS is +3.7 ps (``u_resolver.result_rule_id[3]``) in the
last layout and +21.2 ps (``u_top_tree.node_select_e12[5]``) in the
1167a5e layout, where the flow gave release 2.0 +25.5 ps.

Flat timing of every level's routed netlist agrees. Its scan class
covers the links between levels, the scan ports' hops included:

::

    flat timing at 1.25 GHz: the routed netlists of every level with their extracted parasitics and propagated clocks
    func   slow    worst of all                                      +0.0      +32.0
    func   slow    scan chains between levels                        +0.0     +116.8
    func   fast    worst of all                                    +181.3       +9.9
    shift  slow    scan chains between levels                     +4592.0     +116.8
    shift  fast    scan chains between levels                     +4781.0      +46.0
    flat timing: setup and hold met in both modes at 1.06 GHz and 1.25 GHz

The +46.0 ps of hold is ``scan_in[2]`` into ``u_search0``, a port hop.
Flat, the latches' inputs keep 126.9 ps of hold or more at FF and the
paths out of them +94.3 ps of setup at 1.25 GHz. At 1.06 GHz nothing
borrows, and the worst flat setup is +63.6 ps, at an encoder latch. Release
2.0 gave +25.2 ps of setup and +6.1 ps of hold flat at 1.25 GHz.

We tried to stop the borrowing by delaying each partition's latch clock
(one to three ``BUFx2``). The latches then met setup by 51 ps or more, but
the half cycle left to the next partition fell to -44.8 ps at
``u_search2/scan_in[0]``, and the changed route took the write bus's third
stage to -62.6 ps. The delay was dropped. The scan links need no
functional timing at all, but the constraints were not changed here.

The flow's clock figures now include the latches' clock pins, which hang
ahead of the partitions, so its lowest clk latency reads 156.4 ps (254.1 ps
in release 2.0).

What was run
~~~~~~~~~~~~

- ``make route-pcl`` in a build seeded with the release 2.0 layout, then
  ``make scan-links``, ``make check-floorplan-pcl``, ``make check-pins-pcl``
  (the chains against their map), ``make scan-sim CHECK_LEVELS=pcl``
  (5 chains of 3,295, 3,321, 3,309, 3,334 and 167 flops pass) and
  ``make equivalence-pcl`` (EQUIVALENT, scan_en held low) on each layout.
  ``make scan-sim`` of all three levels passed on the last layout.
- The chain check fails on a map with chain 0's first two flops swapped
  and on one with a synchronizer's stages swapped. The equivalence fails
  on a netlist with ``u_search1.rst_n`` wired to scan_en.
- The equivalence leaves the partitions' ``scan_in`` pins out on both
  sides, since a latch now drives them and a partition reads them only in
  shift. Sign-off's equiv and rtl checks at ``pcl_1250`` failed on those 16
  of 1,400 macro inputs until the configuration held them low under
  ``[[inserted]]``, as it holds scan_en. Both then pass.
- ``make flat-timing FLAT_PAGE=`` on the last layout, so that the budgets
  page was not rewritten.
- ``signoff run signoff/pcl_1250.toml --only
  structure,slack,clocks,equiv,rtl,crossings,constrained,exceptions`` on
  the last layout: all eight pass, the 20 latches as listed ones, with
  ``setup_slack_ns=0 hold_slack_ns=0.010912``. The setup figure is the
  encoder latches' borrowing, so the top's sign-off setup reads 0 ps at
  1.25 GHz for as long as the functional mode times the scan links.
- ``signoff run signoff/pcl.toml --only structure,slack,clocks,equiv,rtl``
  on the last layout: all five pass, with ``setup_slack_ns=0.066719
  hold_slack_ns=0.010912``.
- Not run: the whole sign-off of either top configuration and the clock
  report. The partitions were not laid out again.
