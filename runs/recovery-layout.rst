Release 2.1 layouts
===================

SRAM clocks
-----------

In release 2.0 the search pipeline aimed its five SRAMs at one lead at FF
and reached it by hanging each SRAM two tree levels above its leaf. The
lead then moved with the tree (18 to 22 ps at FF in the released search,
28 to 31 ps in the layout before it). The encoder's SRAMs were left on the
register tree.

We now give every SRAM a lead of its own, measured against the mean clock
arrival of the registers that launch its inputs or capture its outputs.
The clock stage takes each SRAM's window from its own path slacks, right
after the tree is built and one setup repair has run. Read setup and input
hold bound the lead from below, input setup (a node's child address into
the next SRAM among them) and read hold from above. Each is held to a floor
at SS and FF: 15 ps for setup, the release's target, and 15 ps for hold,
the flow's repair margin.

Each SRAM pin then gets a BUFx12 driver of its own. Its input climbs the
tree one net at a time while the lead is short of the window's middle, and
delay buffers go in front of it while they bring the lead nearer the
middle. The climb is done twice for every SRAM before any delay is set,
because each branch that joins a net near the root slows the branches
already on it. The SRAM branches are then kept out of repair. Slacks and
leads are taken on global routes, since placement estimates put the
release 2.0 leads up to 15 ps away from the routed ones. The procedures
stand in the flow's shared SRAM clock script, so that the top can use them
for its two leaf SRAMs. The top's clock script was not changed.

``make macro-paths`` now reports each SRAM's lead at SS and FF against its
own registers, the window at both corners, the four SRAM path slacks at
both corners, and the hold buffers whose chains end at SRAM pins. The
release 2.0 figures below come from the same script run on the release
layouts (commit c2adb39).

What was run
~~~~~~~~~~~~

- ``make route-pcl_encoder route-pcl_search``, then ``make
  views-pcl_encoder views-pcl_search macro-paths``, on the commit that
  added the SRAM window (849af16) and its report (afa2376), from the
  release 2.0 build. Every partition stage was redone, since the clock
  settings are inputs of the floorplan stamp. A second run of each
  partition gave the same cell count and flow slacks, and the encoder's
  quick sign-off on it gave the same figures.
- Flow figures are the flow's own at the end of routing (setup at SS, hold
  at SS and FF). The release 2.0 sign-off figures are those of its release
  run (c2adb39).
- ``signoff run signoff/LEVEL_1250.toml --only slack,electrical,clocks``
  on both new partitions (``pcl_encoder``, ``pcl_search``), each into its
  own output folder. The top was not laid out again.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``pcl_encoder`` 2.0
     - ``pcl_encoder`` now
     - ``pcl_search`` 2.0
     - ``pcl_search`` now
   * - hold buffers
     - 679
     - 580
     - 561
     - 513
   * - hold buffers ending at SRAM pins
     - 102
     - 14
     - 227
     - 244
   * - routed cells
     - 13,630
     - 13,527
     - 4,837
     - 4,783
   * - routed utilization
     - 55.8%
     - 55.8%
     - 54.6%
     - 54.6%
   * - setup at SS, flow (ps)
     - +3.7
     - -1.2
     - +46.7
     - +40.3
   * - hold at SS / FF, flow (ps)
     - +30.3 / +4.3
     - +24.2 / +10.5
     - +21.9 / +6.2
     - +28.5 / +8.0
   * - setup at SS, sign-off (ps)
     - +7.8
     - -3.9
     - +39.9
     - +39.5
   * - hold, sign-off (ps)
     - +3.9
     - +12.0
     - +8.1
     - +7.3
   * - quick sign-off
     - pass
     - slack fails
     - pass
     - pass
   * - SRAM read setup at SS (ps)
     - +81.1
     - +85.8
     - +54.3
     - +73.6
   * - SRAM input setup at SS (ps)
     - +44.3
     - +110.2
     - +57.7
     - +78.2
   * - SRAM input hold at FF (ps)
     - +20.1
     - +20.8
     - +23.2
     - +21.5
   * - SRAM read hold at SS (ps)
     - +150.2
     - +66.3
     - +103.4
     - +104.3

Every SRAM path of both partitions now keeps at least +20.8 ps at every
corner, and every SRAM's routed lead lies inside its window. The encoder's
SRAM leads at FF are 9 to 43 ps against its registers (-11 to -2 ps in
2.0), and its hold buffers at SRAM pins fall from 102 to 14.

The encoder's worst setup is not an SRAM path. It is the key inputs, whose
hold chains are sized at FF for the key budget. Sign-off fails it by 3.9
ps:

::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.003884 ns (at least 0), key_dst_addr[14] to dst_addr[14]$_DFF_P_/D; 5 of 9836 endpoints miss, by 0.01734 ns in all

    key_dst_addr[14] (in)                         0.8198
    input1673/Y (BUFx4_ASAP7_75t_R)      0.0425   0.8623
    hold2091/Y (HB4xp67_ASAP7_75t_R)     0.1037   0.9660
    hold2092/Y (HB2xp67_ASAP7_75t_R)     0.0594   1.0254
    dst_addr[14]$_DFF_P_/D   required 1.0215, slack -0.0039

In the flow's final timing the worst key register sits 39.0 ps ahead of
the SDC's reference register at SS, against 46.8 ps in the release layout.
Its hold chain, which repair sizes at FF, takes 206.4 ps at SS (a BUFx4,
an HB4 and an HB2) against 191.7 ps (an HB2, an HB3 and an HB2). The SRAM
leads do not enter this path. It moves with the register tree, as finding
S2 of the design review notes, and the key budget and its chain were left
as they are.

Leaf SRAMs of the search
~~~~~~~~~~~~~~~~~~~~~~~~

The leaf SRAMs (``u_sram3``, ``u_sram4``) still take 215 hold buffers at
their write data, against 221 in 2.0. At the clock stage their drivers
reach the net of the tree's root buffer and still lie 1.8 and 4.3 ps below
their windows' lower edges at FF (25.3 and 26.1 ps). The clock stage's hold
repair works on placement estimates, in which these leads look another 4
to 5 ps shorter, so it pads the write data by one buffer per bit. Routed,
they lead their own registers by 26.5 and 27.2 ps at FF (20.7 and 21.5 ps
against all registers, as in 2.0).

The net of the root buffer is the earliest branch point that the tree
offers, and the SRAM clock pins lie on the partition's north edge, 60 to 80
um from the root buffer. A branch taken from the clock port's net instead
reached the leaf SRAMs no earlier (21.8 ps at FF against 23.5 ps).

The window's upper edge at the clock stage is cautious. On the routed
search, global-route estimates give the child address into ``u_sram3``
+36.3 ps of setup at SS where extraction gives +91.3 ps, while the leads
agree within 1 ps. The clock stage therefore keeps leads lower than the
routed slacks would allow.

Tries that were dropped
~~~~~~~~~~~~~~~~~~~~~~~

- A BUFx4 driver at the SRAM pin left 79 ps of slew at the pin, so the
  driver is a BUFx12.
- One pass of climbing and delay per SRAM: later branches on the root net
  slowed the leaf SRAMs' earlier ones by up to 14 ps at FF, and repair
  and legalization took up to 11 ps more. The two climbing passes fix the
  first. Keeping the branch cells out of repair halves the second (6 ps on
  ``u_sram5``), and the rest is legalization moving the delay buffers.
- Clock-stage repair on the global routes instead of placement estimates:
  the search then took 619 hold buffers, 290 of them at SRAM pins.
- Climbs that stop 10 ps inside the window, to keep SRAM branches off the
  root net: the encoder's flow setup at SS fell to -6.2 ps on the same key
  inputs.
- Letting the climb reach the clock port's net, ahead of the root buffer:
  the leaf SRAMs led by 29.1 and 28.0 ps at FF at the clock stage but by
  only 23.7 and 23.9 ps routed, and the search took 627 hold buffers, 271
  of them at SRAM pins, with +35.3 ps of flow setup.
- Every SRAM fed from one buffer on the clock port's net, beside the
  root buffer: the search's leaf SRAMs gained nothing, and the encoder's
  trie SRAMs lost up to 34 ps of reachable lead at FF (``u_dst_trie``
  level 1 reached -3.1 ps against a lower edge of 5.0 ps), since one
  buffer drove ten long wires.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The top was not laid out again, so flat timing and the top's two leaf
  SRAMs were not run with the new procedures.
- Only the sign-off items slack, electrical and clocks were run.
- The encoder's key-input setup at SS fails sign-off by 3.9 ps and is
  open.

Encoder grid
------------

The encoder's grid has M1 and M2 rails on the rows, M5 straps 0.12 um wide
and M6 straps 0.288 um wide over the whole core, and the M6 straps as its
supply pins. In the encoder's own sign-off run the solver feeds each net
over those 23 M6 pins, so its static drop lies in M5, in the via stacks from
M5 down to the rails and in the rails. The release 2.0 layout was 0.01
points inside its 0.5% share at 1.25 GHz (``ir`` at ``pcl_encoder_1250``,
release run of c2adb39):

::

    drop/VDD  0.46786 % (at most 0.5), 3.27 mV at clkbuf_leaf_62_clk (19.44, 125.01)
    drop/VSS  0.49486 % (at most 0.5), 3.46 mV at clkbuf_leaf_62_clk (19.44, 125.28)

Cause
~~~~~

We binned that run's instance voltages by place. Every pin over 0.45% (7
on VDD, 8 on VSS) lies in the top row of the channel between
``u_dst_trie.u_level1`` and ``u_dst_trie.u_level2``, at x = 19 um:

- The upper macro row reaches the top of the core (125.55 um), while the
  last M6 pair lies at 120.39 um (VSS) and 120.78 um (VDD). The top 4.8 um
  of every channel is therefore fed only along M5 from below.
- The clock leaf buffers (``BUFx12``, 22 uW each, the largest standard-cell
  loads of the encoder) stand at the west edge of the channels. The M5
  straps of both nets west of ``clkbuf_leaf_62_clk`` lie in the macro
  keep-out and have no stacks to the rails, so the buffer's current runs
  2.1 to 2.3 um along the rails to the stacks at x = 21.54 and 21.73 um and
  then 4.2 to 4.9 um along one M5 strap to the last M6 pair.
- The next points are the same kind of buffer at the same edge of the lower
  row (``clkbuf_leaf_110_clk``, 2.45 mV on VDD at 19.66, 39.69 um) and at
  the top of the third channel (``clkbuf_leaf_86_clk``, 2.27 mV on VSS at
  72.31, 124.74 um).
- The ten macros draw 35.0 of the 41.7 mW, but their own drop is at most
  1.04 mV (``u_dport.u_coarse.u_macro``), since every M4 supply pin of a
  macro meets the M5 straps along its whole width.

Fix
~~~

The encoder's M5 straps now lie every 1.92 um instead of every 2.88 um, at
the same width and offset (68 straps of each net instead of 46). Each strap
and its via stacks carry two thirds of the current, and a cell lies closer
to its nearest stack. The M6 straps and therefore the supply pins are
unchanged, and the encoder's LEF abstract came out byte-identical to
release 2.0's, so the top's grid meets the same pins. The search pipeline
keeps 2.88 um.

Before the new layout we built the candidate grids on the release 2.0
routed database, with the same cells, macros and wires.
``make grid-trial-pcl_encoder GRID_TRIAL_M5_PITCH=... GRID_TRIAL_M6_PITCH=...``
runs ``scripts/grid_trial.tcl``, which removes the supply wires and pins
of the routed database, builds the grid again with the flow's own procedure
at the given pitches and writes a DEF. With the release pitches it writes
the signed-off DEF byte for byte. Its supply wires may cross signal wires,
so that DEF serves the ``ir`` check alone.

We ranked the candidates with a static IR estimate of our own in OpenROAD
(``analyze_power_grid`` with the release run's instance powers and layer
resistances, fed over the M6 pins). It is not the sign-off's solver set-up
and reads 9% to 13% low on the release grid. Estimates in mV, VDD / VSS:

.. list-table::
   :header-rows: 1

   * - grid
     - estimate
   * - as released (M5 every 2.88 um, M6 every 5.4 um)
     - 2.86 / 3.16
   * - M6 every 2.7 um
     - 2.45 / 2.73
   * - M5 every 2.16 um
     - 2.15 / 2.38
   * - M5 every 1.92 um (taken)
     - 1.95 / 2.13
   * - M5 every 1.44 um
     - 1.54 / 1.61

A denser M6 only shortens the M5 runs, changes the supply pins that the top
meets and takes tracks of the encoder's top routing layer. We took 1.92 um
for its margin to the 0.45% target, because the worst point stays at a
placed clock buffer that a new layout can move. The global router's M5
usage was 11.6% in release 2.0, so the M5 tracks can be spared.

The trial DEF at 1.92 um was judged with ``signoff run --only ir`` on a
copy of ``signoff/pcl_encoder_1250.toml`` that names it
(``build/signoff/enc-ir-trial``):

::

    drop/VDD  0.31143 % (at most 0.5), 2.18 mV at clkbuf_leaf_62_clk (19.44, 125.01)
    drop/VSS  0.32986 % (at most 0.5), 2.31 mV at clkbuf_leaf_62_clk (19.44, 125.28)

Results
~~~~~~~

``make route-pcl_encoder views-pcl_encoder`` laid the encoder out again
from its floorplan with the new grid. ``signoff run
signoff/pcl_encoder_1250.toml --only ir,slack,electrical`` judged it
(``build/signoff/enc-grid``). ``signoff run signoff/pcl_encoder.toml
--only ir,routing`` judged the 1.06 GHz drop and the wiring
(``build/signoff/enc-grid-1060``), and ``--only
clocks,grid,placement,macros`` at 1.25 GHz the rest of the layout
(``build/signoff/enc-grid-layout``). Every one of those checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - new grid
   * - IR at 1.25 GHz, VDD / VSS (sign-off)
     - 0.47% / 0.49%
     - 0.38% / 0.33%
   * - worst point at 1.25 GHz
     - 3.46 mV on VSS, ``clkbuf_leaf_62_clk``
     - 2.63 mV on VDD, ``clkbuf_leaf_42_clk`` at the same place
   * - IR at 1.06 GHz, VDD / VSS (sign-off)
     - 0.40% / 0.42%
     - 0.32% / 0.28%
   * - setup at SS, 800 ps (sign-off)
     - +7.8 ps
     - +9.4 ps
   * - hold at SS / FF (sign-off)
     - +26.3 / +3.9 ps
     - +36.1 / +7.7 ps
   * - worst slew at SS (sign-off, limit 320 ps)
     - 279.6 ps
     - 182.6 ps
   * - router violations, opens, shorts (sign-off ``routing``)
     - 0, 0, 0
     - 0, 0, 0
   * - signal wire length (sign-off)
     - 118,097 um
     - 118,330 um
   * - routed utilization (``finish.log``)
     - 55.8%
     - 55.8%
   * - cells / hold buffers
     - 13,630 / 679
     - 13,684 / 781
   * - global route usage, M3 / M5
     - 20.1% / 11.6%
     - 21.7% / 11.8%
   * - clock tree latency (clock stage)
     - 294.0 to 310.5 ps
     - 320.8 to 336.1 ps
   * - port registers' mean clock arrival, SS / FF (sign-off ``clocks``)
     - 269.5 / 141.9 ps
     - 289.7 / 151.4 ps
   * - port register skew at SS (sign-off, limit 40 ps)
     - 5.5 ps
     - 13.3 ps

The project's IR split check passes at both grades with the new encoder
reports and the release run's search and top reports:

::

    ok    ir pcl_encoder_1250: 0.38% of the supply, the level's share is 0.5% (VDD 0.38%, VSS 0.33%)
    ok    ir grade 1250: VSS 0.45% in pcl_search_1250 and 2.04% at the top, 2.49% of the limit of 3%
    ok    ir pcl_encoder: 0.32% of the supply, the level's share is 1% (VDD 0.32%, VSS 0.28%)
    ok    ir grade 1060: VSS 0.38% in pcl_search and 1.74% at the top, 2.12% of the limit of 3%

Given the release report with the new DEF, it fails as it should
(``the report judged another version of build/flow/pcl_encoder/final.def``).

The drop rose from the trial's 2.18 mV to 2.63 mV on VDD because the
layout is not the release placement. Global placement came out identical,
but detailed placement did not (a half-perimeter wire length of 88,181 um
against 88,174 um after legalization). Run again from each global
placement, the detailed placement stage gave each layout's own result
exactly, so the grid itself moves it. The clock tree built on it is about
26 ps longer, and hold repair added 102
more buffers than in release 2.0 (368 against 285 at the clock stage, 409
against 390 at the route stage). We did not sort them by the pin that they
protect.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The hold buffers rose from 679 to 781, over release 2.1's encoder target
  of 679, and the port registers' mean clock arrival moved 20.2 ps later at
  SS and 9.5 ps later at FF. The minimum budgets and the clock balance of the top are to be
  taken from the final partition layouts, so they must use this tree, not
  release 2.0's.
- The whole sign-off run of the encoder (``drc``, ``lvs`` and
  ``antenna`` among its checks), the top with this encoder and flat timing
  were not run. The encoder's timing views changed and its LEF did not, so the top
  is laid out again on its next run. The top's own IR figure was not run
  again. Its grid meets the same M6 pins, and the encoder draws the same
  41.7 mW.
- We did not trace which step of detailed placement the grid moves, or
  why the tree came out longer on that placement.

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
