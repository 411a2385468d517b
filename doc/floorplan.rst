Floorplan and clocking
======================

The classifier is a strip five times as long as it is high, between the parser
to the north and the match-action stage to the south. From west to east it
holds the control column, ``u_search0``, ``u_search1``, ``u_encoder``, the top
column, ``u_search2`` and ``u_search3``. Every partition runs from the north
edge down to the band, a strip of the top along the south edge that carries
every east-west signal. The encoder and the top column sit mid-strip, so the
label and match buses reach both ends with short hops.

Partitions route on M1 to M6. Over them the top has only M7, which runs north
and south. The band is therefore the top's only east-west route. Labels, the
write bus, the match buses, the reset pipeline, the clock trunk and the scan
stitching run in it on M4 and M6, with their repeaters and pipeline
flip-flops placed in it.

Outline
-------

The sizes below are estimates from the planned cell counts. They are replaced
by the measured areas at RTL freeze, when the outline is fixed.

We take 0.16 um² as the mean ASAP7 cell area. About 30% of the cells are
flip-flops, which become scan flip-flops (``SDFHx1``, 0.36 um²), and the other
cells average about 0.07 um². Both shares are from a first area-only
synthesis of the search pipeline. Partition utilization counts cells and
macros against the partition area, and is 54% at every partition.

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - cell area (um²)
     - macro area (um²)
     - area at 54% (um²)
     - width (um)
   * - ``u_encoder``
     - 18,000
     - 2,880
     - 6,320
     - 17,037
     - 121.4
   * - ``u_search0`` to ``u_search3``, each
     - 20,000
     - 3,200
     - 7,022
     - 18,930
     - 134.9
   * - control column
     -
     -
     -
     -
     - 12.0
   * - top column
     -
     -
     - 2,961
     -
     - 64.0
   * - four plain channels
     -
     -
     -
     -
     - 24.0

The band is 11.88 um high (44 rows of 0.27 um). With partitions of height
``h``, the length is ``100 + 92,759 / h`` and must equal ``5 (h + 11.88)``.
This gives:

- partitions 140.3 um high, outline 761 x 152 um (0.116 mm²)
- a mean cell area of 0.13 or 0.19 um² would give 741 x 148 um or
  781 x 156 um.

The top's own 11,000 cells (about 1,760 um²) and its two macros take about 20%
of the control column, top column, band and channels (about 23,100 um²). The
spare area holds repeaters, hold buffers and band pipeline registers.

.. list-table::
   :header-rows: 1

   * - region
     - x from the west edge (um)
   * - control column
     - 0 to 12.0
   * - ``u_search0``
     - 18.0 to 152.9
   * - ``u_search1``
     - 158.9 to 293.8
   * - ``u_encoder``
     - 299.8 to 421.2
   * - top column
     - 421.2 to 485.2
   * - ``u_search2``
     - 485.2 to 620.1
   * - ``u_search3``
     - 626.1 to 761.0

Channels and band
-----------------

The four plain channels (control column to ``u_search0``, ``u_search0`` to
``u_search1``, ``u_search1`` to the encoder, ``u_search2`` to ``u_search3``)
are 6 um wide against the specification's 12 um. They carry the top's power
straps and the odd vertical hop. The encoder and the search partitions abut the
top column without a channel.

The band has 247 M4 tracks and 185 M6 tracks. Its busiest cross-section,
between ``u_search1`` and the encoder, carries about 245 nets:

- labels, 54 bits
- the write bus, about 150 bits (128 data, 8 address, select, one
  ``wr_valid`` per level, ``wr_pending`` and ``wr_clear``)
- the match buses of ``u_search0`` and ``u_search1``, 32 bits
- reset, ``scan_en`` and four scan chains, about 10 bits.

That is 57% of the 432 tracks before the top's straps.

Macro rows
----------

Macro pins lie on the west edge on M4. Macros are placed in R0, MY, MX or R180
and never turned by 90 degrees. Pairs are mirrored so that two pin edges share
one channel, and each pin channel is about 12 um, which leaves room for hold
buffers.

.. list-table::
   :header-rows: 1

   * - level
     - macros
     - arrangement
   * - ``pcl_search``
     - 5 x ``fakeram_256x128`` (16.72 x 84 um)
     - One row along the north edge in pipeline order, macro 1 (pairs) in the
       west to macro 5 (leaf bits 383:256) in the east. Macros 1 (MY) and 2
       (R0) share a pin channel, as do macros 3 (MY) and 4 (R0). Macro 5 (MY)
       faces the logic at the east end. The row takes 83.6 um of macros and
       two channels of the 134.9 um width, and the logic sits in the 56 um
       below it.
   * - ``pcl_encoder``
     - 8 x ``fakeram_256x64`` (16.72 x 42 um), 2 x ``fakeram7_256x32`` (8.36
       x 42 um)
     - Two rows along the north edge: DA levels 1 to 4 and the DP table above,
       SA levels 1 to 4 and the SP table below. Each row is 75.2 um of macros
       with the same mirrored pairs, leaving 46 um of the 121.4 um width for
       three pin channels and halos (R11 of the design review).
   * - top column
     - 1 x ``fakeram7_64x256`` (33.25 x 46.8 um), 1 x ``fakeram_256x128``
       (16.72 x 84 um)
     - Side by side at the north end, the 64x256 in MY and the 256x128 in R0
       sharing one pin channel, 62 um in the 64 um column. The top tree's
       nodes, the resolver and ``pcl_tag_delay`` sit below them.

Pins
----

North and south pins are on M5 and west pins on M4 and M6, four tracks apart.
From release 2.0 on, every pin keeps the shape, layer and position that it had
in release 1.1, so the chip's routing to the block does not change with the
layout. The floorplan draws them from a table written from that release's
routed DEF (``flow/pcl/pins.tcl``, by ``flow/pin_table.py``), and
``make check-pins-pcl`` fails on a routed top whose pins differ from it.
Every switching input of the top passes through a buffer of the top beside its
pin. For the 104 key field pins these buffers stand in two rows of the top
along the north edge, right over the encoder's key pins, which the encoder's
outline leaves free. They are ``BUFx6f``, because some key nets run on inside
the encoder past its macro rows (up to 16 fF), and the encoder's timing view
lumps that load at its pin. Behind a weaker buffer the edge there is slow,
and the top's view then strays from flat timing.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - place
   * - top, west
     - ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*``
     - 109
     - control column
   * - top, north
     - ``key_dst_addr``, ``key_src_addr``, ``key_dst_port``,
       ``key_src_port``, ``key_protocol``
     - 104
     - above the encoder
   * - top, north
     - ``key_valid``, ``key_tag``
     - 17
     - above the top column
   * - top, south
     - ``result_*``
     - 32
     - below the top column
   * - ``pcl_search``, south
     - every pin
     - 221
     - centred on the edge, about 42 um
   * - ``pcl_encoder``, north
     - ``key_*``
     - 105
     - below the top's key pins
   * - ``pcl_encoder``, south
     - the rest
     - 145
     - labels centred 90 um from its west edge

The four search instances are one block in R0, so their pins sit at the same
place in each. The encoder's label pins are placed halfway between the pins of
``u_search0`` and ``u_search3``.

Band hops
---------

A hop runs from one register to the next through repeaters in the band, in one
cycle. Lengths are between the centres of the pin groups.

.. list-table::
   :header-rows: 1

   * - bus
     - from
     - to
     - length (um)
   * - labels
     - ``u_encoder``
     - ``u_search0``, ``u_search3``
     - 304
   * - labels
     - ``u_encoder``
     - ``u_search1``, ``u_search2``
     - 163
   * - labels
     - ``u_encoder``
     - top tree
     - 64
   * - matches
     - ``u_search0``, ``u_search1``
     - resolver input, west end of the top column
     - 340, 199
   * - matches
     - ``u_search2``, ``u_search3``
     - resolver input
     - 128, 268
   * - write bus
     - control column
     - ``u_search3``
     - 688, in segments of about 250

No label or match hop is longer than about 350 um. The write bus has a
pipeline register about every 250 um, and the fixed settle count before the
write slot covers it.

Clocks
------

``clk`` enters on the west edge next to the band and runs as a trunk along the band to
mid-strip, 381 um from the pin. A balanced tree feeds every level from there:
the clock pins of ``u_search0`` and ``u_search3`` are 295 um and 313 um from
the root, and the control column's core registers take a branch of their own
from the same root. Each partition builds its own tree from its clock pin, and
the top balances its branches against the insertion delay of each partition's
timing view.

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay (about 470 ps in R13 of the design review) is not charged to
the ports. The key registers (the encoder's input register and the first stage
of ``pcl_tag_delay``) sit on one balanced branch, and the result registers on
another, each set within 30 ps of its mean arrival. The port delays then
leave:

- 943 - 380 - 28 = 535 ps at 1.06 GHz and 800 - 322 - 28 = 450 ps at
  1.25 GHz from a key pin to its register, less setup
- 943 - 425 - 28 = 490 ps and 800 - 361 - 28 = 411 ps from a result
  register to its pin, including clock-to-output.

The layout is closed at 800 ps, so the 1.25 GHz figures bind.

Port budgets of both partitions follow from the placed band hops and are
checked against flat timing.

``hclk`` feeds only the control column (``pcl_ahb_regs`` and the fabric side
of the synchronizers) through a short tree of its own. In ``shift`` both
clocks come from the tester at 100 MHz on the same pins. Clock gates use
``pcl_clock_gate``, with ``scan_en`` as their test enable.

Spare cells
-----------

Once a level is handed off it changes only by metal-only ECOs, so every
level carries spare cells from its global placement on. They stand in small
clusters beside the logic that a functional change would most likely touch.
Each cluster holds the level's whole mix and one pair of tie cells
(``TIEHIx1``, ``TIELOx1``). The count is about 1% of the level's
synthesized cells. ASAP7 has no two-input mux cell, so ``AO22x1`` with an
``INVx1`` on the select serves as one.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - clusters
     - mix in each cluster
     - spares
   * - ``pcl_search``
     - 3,451
     - 4
     - 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AO22x1``, 1 ``XOR2x2``, 1 ``INVx1``,
       1 ``BUFx2``, 1 ``DFFHQNx1``
     - 36 (1.04%) and 8 tie cells
   * - ``pcl_encoder``
     - 10,872
     - 5
     - 4 ``NAND2x1``, 4 ``NOR2x1``, 3 ``AO22x1``, 2 ``XOR2x2``, 4 ``INVx1``,
       2 ``BUFx2``, 3 ``DFFHQNx1``
     - 110 (1.01%) and 10 tie cells
   * - ``pcl``
     - 8,479
     - 4
     - 4 ``NAND2x1``, 4 ``NOR2x1``, 3 ``AO22x1``, 1 ``XOR2x2``, 4 ``INVx1``,
       2 ``BUFx2``, 3 ``DFFHQNx1``
     - 84 (0.99%) and 8 tie cells

Each cluster is found by an instance-name pattern on the globally placed
database. Only registers keep their names in the synthesized netlists, so
the patterns name the registers of the logic in question. The cluster's
centre is the centroid of the matched cells, and its cells go on the free
sites nearest to it, the tie cells first. Free sites are those of the rows
less taps, blocks and the spares already placed. The spares are then fixed,
so that legalization and every later repair place around them. The mix
lists and patterns stand in ``flow/LEVEL/place.tcl``.

.. list-table::
   :header-rows: 1

   * - level
     - cluster
     - pattern
     - logic
     - centre (um)
   * - ``pcl_search``
     - ``pair``
     - ``^u_pair\.``
     - address pair and root stage
     - 29.8, 40.4
   * - ``pcl_search``
     - ``node``
     - ``^u_node\.``
     - level-2 node stage
     - 34.9, 41.5
   * - ``pcl_search``
     - ``leaf``
     - ``^u_leaf\.(slot_hit|slot_id|leaf_hit|leaf_id|found|cover)``
     - slot compare, priority select and cover merge
     - 65.4, 40.3
   * - ``pcl_search``
     - ``write``
     - ``^(wr|command)_``
     - write bus and command registers
     - 60.7, 42.4
   * - ``pcl_encoder``
     - ``dst_trie``, ``src_trie``
     - ``^u_dst_trie\.``, ``^u_src_trie\.``
     - DA and SA trie walks
     - 50.9, 95.3 and 50.9, 75.4
   * - ``pcl_encoder``
     - ``dst_port``, ``src_port``
     - ``^u_dport\.``, ``^u_sport\.``
     - DP and SP range labels
     - 88.0, 45.3 and 76.0, 15.8
   * - ``pcl_encoder``
     - ``protocol``
     - ``^u_proto\.``
     - protocol labels
     - 120.0, 48.9
   * - ``pcl``
     - ``resolver``
     - ``^u_resolver\.``
     - five-way merge
     - 412.1, 8.3
   * - ``pcl``
     - ``top_tree``
     - ``^u_top_tree\.``
     - all-wildcard tree
     - 433.8, 56.2
   * - ``pcl``
     - ``write_path``
     - ``^u_write_path\.(command_|claim_|ready_|drain_|core_|launch|...)``
     - command register and write control, core side
     - 185.6, 5.4
   * - ``pcl``
     - ``ahb``
     - ``^u_ahb_regs\.``
     - AHB-Lite registers
     - 151.0, 5.2

Coordinates are in the level's own frame, from the placement of the
spare runs (``runs/spares.rst``). Notes on the clusters:

- The trie walks' registers lie in the pin channels on both sides of the
  level 2 macros, so their centroid falls inside a macro. Those two
  clusters stand in the channel between levels 1 and 2, within 19 um of
  the centre. Every other cluster lies within 4 um of its centre.
- The write path's bus stages along the band only carry the command east,
  so its pattern leaves them out and the cluster stays with the command
  register.
- The placer puts the AHB-Lite registers and the core side of the write
  path in the band below ``u_search1``, not in the 12 um control column,
  and their clusters follow them.

Inputs are tied and outputs left open. NAND inputs go to the tie-high cell
and every other input to the tie-low cell, the flip-flops' D inputs
included. A change that uses only some inputs of a gate then leaves the
others on their tie: a NAND2 or NOR2 with one input moved is an inverter,
an XOR2 a buffer, and an AO22 with one pair moved an AND2.

The spare flip-flops hang on the clock tree. Each takes the clock of the
registers that its cluster matched (``hclk`` beside the AHB-Lite registers,
``clk`` elsewhere), and the tree builder balances it as a sink like any
register. A metal-only change that uses one then gets a flip-flop already
on a balanced leaf, which a routed database could not give it. A flip-flop
with a tied clock would need a new clock wire and would arrive unbalanced.
The cost is 4 clock sinks in each search pipeline, 15 in the encoder and
12 at the top, 43 in the assembled block against its 12,483 scan
flip-flops.

Every spare and both tie nets of each cluster are kept out of repair and
resizing (``dont_touch``) from their insertion on. The tree builder refuses
a register that is kept, so the spare flip-flops are freed for the tree
alone and kept again right after it.

Spare flip-flops are plain ``DFFHQNx1`` with no scan input, so they stay off
every chain. The scan swap runs at the floorplan, before the spares exist,
and the stitcher, the chain maps and ``make scan-sim`` take scan flip-flops
only. The floorplan check counts spare flip-flops apart from the plain
flip-flops that it fails. A spare flip-flop brought into use is therefore
not scanned.

Power
-----

- Partitions have M1 and M2 rails, M5 and M6 straps and supply pins on M6.
  Macro supply pins on M4 are met by M5 straps.
- The top has an M8 and M9 mesh over the whole strip, with M7 stacks down to
  the partitions' M6 pins. Its own regions (control column, top column, band
  and channels) carry the partition-style grid below M7.
- The top is fed at a modeled bump array on M9.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pair pitch (um)
     - role
   * - M7
     - vertical
     - 0.544
     - 10.8
     - stacks onto the partitions' M6 pins and the top's own M6 straps
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - carries current from the M9 straps to the M7 stacks
   * - M9
     - vertical
     - 3.2
     - 43.2
     - takes the bumps

M8 is at the layer's largest width, and the two rails of a pair stand 1.0 um
apart, which the kit asks of metal 1.0 um wide or more over a long run. M8
and M9 carry no signals, and M7 keeps the routing tracks it had.

The bump array has six rows across the strip's height, 23.4 um apart, and
the rails take turns by row. Each bump sits on an M9 strap of its own rail,
so a rail's bumps are 43.2 um apart along a row and 46.9 um apart across.
The nearest bumps of the two rails are 24.0 um apart centre to centre, and
7.4 um of the row pitch is left between their 16 um pads. Each pad is modeled as feed points every
4 um along the strap under it. The pitch follows from the M9 strap pitch and
the strip's height, and it was not changed to meet the drop.

The sign-off solver ties every supply pin shape of a hardened block to one
terminal at the centre of the shape, so a partition's whole current enters
the top's grid at the middle of its M6 pins. The top's grid is sized for
that model, which concentrates the encoder's 50 mA on one column, rather
than for the spread current that the partition's own grid delivers.

The static IR limit of 3% per rail is shared between the levels, since the
drops add. At 1.06 GHz it is split as 1.0% inside each partition and 2.0% at
the top (7 mV and 14 mV at the typical 0.70 V). At 1.25 GHz it is split as
0.5% and 2.5% (3.5 mV and 17.5 mV), since the top's drop grows with the
power of the whole strip, while the partitions measured 0.22% and 0.32% at
1.06 GHz. ``make own-checks`` holds each level's drop to its share at each
grade, and adds the drops of the worst partition and of the top on each
rail against the 3%.

The specification counts every macro as read in every cycle: 4 mW for a
256x128 or 64x256, 2.5 mW for a 256x64 and 1.5 mW for a 256x32 at 1.06 GHz,
and the same energy per read at 1.25 GHz, which is 4.72, 2.95 and 1.77 mW.
The fakeram Liberty gives every macro the same power whatever its size:
1.345 pJ on each edge of its clock pin, 2.69 pJ a cycle, and 128.9 uW of
leakage. The power check runs the workload at the grade's period, so each
macro is analysed at:

- 1.06 GHz: 2.69 pJ / 0.943 ns + 0.129 mW = 2.853 + 0.129 = 2.982 mW
- 1.25 GHz: 2.69 pJ / 0.800 ns + 0.129 mW = 3.363 + 0.129 = 3.491 mW

and a few uW more for the switching of its outputs. ``[power] macro_mw``
adds the rest of its figure to each 256x128 and 64x256, rounded up to
10 uW, and nothing to the smaller macros, which the Liberty already puts
above their figures (R12 of the design review):

.. list-table::
   :header-rows: 1

   * - grade
     - macro
     - specification (mW)
     - Liberty (mW)
     - ``macro_mw`` (mW)
     - analysed (mW)
   * - 1.06 GHz
     - 256x128, 64x256
     - 4.00
     - 2.982
     - 1.02
     - 4.002
   * - 1.06 GHz
     - 256x64, 256x32
     - 2.50, 1.50
     - 2.982
     - 0
     - 2.982
   * - 1.25 GHz
     - 256x128, 64x256
     - 4.72
     - 3.491
     - 1.23
     - 4.721
   * - 1.25 GHz
     - 256x64, 256x32
     - 2.95, 1.77
     - 3.491
     - 0
     - 3.491

Release 1.1 added 1.0 mW, which left each 256x128 and 64x256 at 3.982 mW,
0.5% under its 4 mW before the switching of its outputs. By level:

.. list-table::
   :header-rows: 1

   * - level
     - 1.06 GHz, specification (mW)
     - 1.06 GHz, analysed (mW)
     - 1.25 GHz, specification (mW)
     - 1.25 GHz, analysed (mW)
   * - ``pcl_encoder``
     - 23.0 (8 x 2.5, 2 x 1.5)
     - 29.8
     - 27.1 (8 x 2.95, 2 x 1.77)
     - 34.9
   * - ``pcl_search``, each
     - 20.0 (5 x 4)
     - 20.0
     - 23.6 (5 x 4.72)
     - 23.6
   * - ``pcl`` own
     - 8.0 (2 x 4)
     - 8.0
     - 9.44 (2 x 4.72)
     - 9.44
   * - all
     - 111.0
     - 117.9
     - 131.0
     - 138.8

The encoder is therefore analysed above the specification's figure at both
grades, which is conservative. A 256x128 at 4.72 mW draws 6.7 mA at 0.70 V.

Latency and throughput
----------------------

The pipeline takes 21 of the specification's 29 cycles at both grades: 9 in
the encoder, two for the label hop (the band label registers on edge 10), 8
in the search pipelines, one band hop for matches and one for the merge.
Release 1.1 took 20; the band label stage is the one cycle that 800 ps
added, and the other paths that it broke were split inside their cycles.
The 8 spare cycles pay for further pipeline registers, each adding a cycle
to every class and a stage to ``pcl_tag_delay`` and changing the latency
that the specification states.

One key is classified every cycle, 1,060 lookups per us at 1.06 GHz and
1,250 at 1.25 GHz. A minimum-size Ethernet frame takes 84 bytes on the line
(64 bytes, preamble and inter-frame gap), or 672 bits. A 400GbE line carries
at most 400 / 672 = 595 million packets a second, a margin of 1.78 at
1.06 GHz, and an 800GbE line 1,190.5 million, a margin of 1.05 at 1.25 GHz.
At full line rate 44% and 5% of the cycles carry no key and are free for
write slots.
