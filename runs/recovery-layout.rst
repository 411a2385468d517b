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
