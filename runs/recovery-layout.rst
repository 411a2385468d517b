Release 2.1 layouts
===================

Release 2.1 takes the repair that the release 2.0 layouts carried out at
its causes, in the order of the recovery plan: the top clock balanced to
the registers, the partitions' hold budgets taken from the flat figures of
that layout, each SRAM clocked at a lead inside a window of its own, the
top's chains ordered by clock leaf, the encoder's grid, and an ECO stage on
every routed database. The sections below give each change with the run
that judged it. The first section gives the working layout of commit
87373ec against the targets of the release, before the release run.

Working layout against the targets
----------------------------------

Every figure is from the working build of commit 87373ec, laid out from the
release 2.0 build stage by stage as each change landed; its flow inputs are
those of that commit. Hold buffers are ``make hold-report``, the clock
figures ``make clock-report`` (flat design, midway between early and late),
flat timing ``make flat-timing``, and the sign-off figures each
configuration's ``signoff run ... --only slack,electrical,clocks,ir,power,
placement,equiv,structure,exceptions,sdc,constrained -j 2`` (11 checks, all
passed at all six configurations, in ``build/signoff/q-CONFIG``). The
release figures are in the release record.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - working layout
     - release 2.1 target
   * - hold buffers, each search placement
     - 561
     - 202
     - at most 150, missed (below)
   * - hold buffers, encoder
     - 679
     - 516, each class traced
     - at most 679
   * - hold buffers, top
     - 4,389
     - 294
     - at most 1,500
   * - the flow's utilization of the top
     - 83.9%
     - 83.6% (own rows 18.7%)
     - at most 75%, missed (below)
   * - each partition's register mean against the port registers' mean
     - -66.1 to +15.0 ps at SS, -53.1 to +2.2 ps at FF
     - -6.9 to +2.9 ps at SS, -16.8 to -2.4 ps at FF
     - within 20 ps at SS and FF
   * - spread of all levels' registers at SS
     - 101.1 ps
     - 37.9 ps
     - at most 60 ps
   * - latest register arrival, SS (insertion)
     - 568.1 ps
     - 551.4 ps
     - no longer than release 2.0's
   * - setup at SS, 800 ps, sign-off
     - search +39.9, encoder +7.8, top +23.5 ps
     - search +53.4, encoder +23.4, top +68.2 ps
     - at least +15 ps
   * - setup at SS, 800 ps, flat
     - +25.2 ps
     - +43.7 ps
     - at least +15 ps
   * - hold at SS and FF, sign-off
     - search +8.1, encoder +3.9, top +4.3 ps
     - search +13.9, encoder +6.0, top +7.4 ps
     - no negative slack
   * - hold, flat
     - +6.1 ps
     - +7.0 ps
     - no negative slack
   * - encoder static IR at 1.25 GHz
     - 0.49%
     - 0.33% (VSS; VDD 0.27%)
     - at most 0.45%
   * - block power on the workload at 1.25 GHz
     - 160.6 mW
     - 160.5 mW (4 x 25.874 + 41.828 + 15.195)
     - below 160.6 mW

The sign-off's 1.06 GHz figures of the same layout: setup search +68.0,
encoder +67.5 and top +189.9 ps, hold as at 1.25 GHz, power search 21.9,
encoder 35.7 and top 12.9 mW. Flat timing at 1.06 GHz gives +185.1 ps of
setup and +7.0 ps of hold. The keys reach the encoder with +126.6 ps of
flat setup at SS and +23.3 ps of flat hold at FF at 1.25 GHz.

Two targets are missed on the working layout:

- The search placement takes 202 hold buffers against 150. 187 of them sit
  on the write bus input registers (``wr_data``), one or two per bit. The
  bus's last band stage stands beside the search's pins, so the write bus's
  lowest flat minimum is 24 ps, and its budget of 4 ps (that minimum less
  the 20 ps margin) leaves each input register short of the flow's 15 ps
  hold margin by 10 to 25 ps. Three attempts were made: the budgets and SRAM
  windows (247 buffers), port input registers moved to earlier leaves (620,
  dropped, below), and the ECO that takes out surplus buffers (202).
- The flow's utilization of the top counts the five partitions as macros
  (79,054 of the core's 97,660 um2), so with the partitions at 54% +-2.0 it
  cannot fall below about 81%, whatever the top's own cells. The top's own
  rows, the core less the partitions, the SRAMs and the blockages, hold
  2,528 um2 of cells and 69 um2 of taps in 13,868 um2, 18.7% (release 2.0:
  20.9%). The target of 75% was taken from the flow's figure and was not
  reachable by any change that this release allows.

Clean-checkout run of 87373ec
-----------------------------

A release run of commit 87373ec was made in two clean checkouts, each with
``build/`` a link to an empty folder: ``make signoff`` in checkout B (154
minutes on 15 cores), and in checkout D the same build with ``signoff run
signoff/CONFIG.toml --release -j 4`` at all six configurations, ten
minutes behind B's runs, with B's ``runs/signoff.csv`` copied into D as
B's runs recorded it. Checkout B's routed DEFs equal the working build's
at every level.

::

    B  SIGNOFF PASS pcl_search: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    B  SIGNOFF PASS pcl_search_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    B  SIGNOFF PASS pcl_encoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    B  SIGNOFF PASS pcl_encoder_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    B  SIGNOFF PASS pcl_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    B  SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    D  SIGNOFF PASS pcl_search: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    D  SIGNOFF PASS pcl_search_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    D  SIGNOFF PASS pcl_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    D  SIGNOFF PASS pcl_encoder_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    D  SIGNOFF PASS pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    D  SIGNOFF PASS pcl_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check of checkout B's ``make signoff`` passed at both grades
(scan at three levels, scan-sim, the four-state check, the locked bench at
943 and 800 ps, the encoder's bench and the own benches, flat timing,
own checks with 0 faults, the routed and released pins) except the
checks' self-test, where 20 of 22 bad inputs failed as they must. The two
power cases stopped on a missing input: the power report reads every
level's typical extraction, and the top's is written only with its timing
views, which a ``make signoff`` does not build. The report now takes them
as prerequisites (commit b88a588), so 87373ec is not the release commit,
and the release run is to be made again on a commit that holds the fix.

Figures of that run, which are those of the working layout: setup at SS
+53.4 / +23.4 / +68.2 ps at 800 ps and +68.0 / +67.5 / +189.9 ps at 943 ps
(search, encoder, top), hold +13.9 / +6.0 / +7.4 ps; flat +43.7 ps setup
and +7.0 ps hold at 1.25 GHz, +185.1 ps and +7.0 ps at 1.06 GHz; static IR
search 0.27% / 0.34%, encoder 0.27% / 0.33%, top 1.89% / 2.04% (VDD / VSS,
1.25 GHz); whole block 160.5 mW at 1.25 GHz and 136.3 mW at 1.06 GHz;
clock slew at TT 27.0 / 25.6 / 49.0 ps against 60 ps; coverage at the top
99.9% of lines and 99.3% of branches, the search's and the encoder's 100%;
mutants of the default draw 29 and 19 at the top, 28 and 18 at the search,
29 and 20 at the encoder. The top's clock slew rose from 26.8 ps in release
2.0; its cause was not traced in this run. ``runs/signoff.csv`` holds
checkout B's recorded figures.

Top clock balanced to the registers
-----------------------------------

The release 2.0 top let the tree builder balance each partition's clock
pin against its timing view's latest clock tree path, an SRAM's clock pin,
and then moved each pin up the tree or added delay buffers to meet a target
measured with placement estimates. Those estimates priced the strip's long
clock wires 10% to 25% slow against extraction, and the partitions' pins
further out on the tree more so, so the routed partitions landed between
66 ps ahead of the top's port registers and 15 ps after them.

The top's clock stage (``flow/top_clock.tcl``) now hangs each partition's
pin again once the tree stands, aimed at a goal offset from the port
registers' mean at SS and FF:

- Arrivals are estimated with the RC of M7, which carries the trunk. On the
  release 2.0 top that came within 6 ps of extraction at every partition
  pin.
- A correction measured on the last routed layout is added to each
  partition's estimate (``flow/pcl/clock_correction.txt``, written by ``make
  clock-correction`` from the stage's log and the flat clock report). The
  estimate's error moves with the delay cells that the stage picks, so the
  correction is taken in steps of half the last difference.
- The pin climbs the tree while that brings it nearer the goal, and delay
  buffers beside the pin (BUFx2, BUFx4 and BUFx6f of three thresholds) take
  it the rest of the way, each of the cell that lands nearest.
- The goals stand 10 ps ahead of the port registers' mean at SS, where the
  routed layouts put the partitions later than at FF, and the encoder 10 ps
  further ahead, because the keys reach its input registers with no register
  at the top.

.. list-table::
   :header-rows: 1

   * - layout
     - offsets at SS (ps)
     - offsets at FF (ps)
     - spread at SS (ps)
   * - release 2.0
     - -66.1 to +15.0
     - -53.1 to +2.2
     - 101.1
   * - new pin hanging, release 2.0 partitions
     - -14.8 to +11.7
     - -18.1 to +13.8
     - 57.6
   * - hold budgets in, first correction
     - -6.3 to +11.7
     - -18.0 to -2.0
     - 48.9
   * - SRAM windows, encoder grid and ECO in, same correction
     - -30.4 to -7.0
     - -28.7 to -8.6
     - 73.5
   * - the same, full correction step
     - +2.2 to +27.3
     - -10.3 to +3.9
     - 60.4
   * - half-step correction, goals 10 ps ahead at SS (working layout)
     - -6.9 to +2.9
     - -16.8 to -2.4
     - 37.9

The correction of the first routed layout no longer held once the
partitions changed, and the full step that followed overshot by up to
27 ps, which is why the step was halved. The clock stage's lines of the
working layout give its estimates, correction included::

    clock: u_search0 registers -7.3 ps at SS and -11.1 ps at FF from the port registers' mean, before -20.0 and -19.1, 0 levels up, delay buffers {BUFx6f_SL}
    clock: u_encoder registers -9.7 ps at SS and -19.2 ps at FF from the port registers' mean, before -36.0 and -34.6, 0 levels up, delay buffers {BUFx4_SL}
    clock: u_search3 registers -14.4 ps at SS and -6.4 ps at FF from the port registers' mean, before -14.4 and -6.4, 0 levels up, delay buffers {}

The flat offsets of the same layout lie within 8 ps of these lines at SS
and within 6 ps at FF.

Hold budgets from the balanced top
----------------------------------

With the top balanced on the release 2.0 partitions, each partition port
group's ``-min`` budget became its lowest flat minimum over the four
placements, both corners and both modes, less the larger of 20 ps and the
widest move of that group's flat minimum between two recorded layouts (the
four budget pages on record and the balanced layout). The keys keep their
-15 ps budget and their hold chain sized at FF. The budgets files in
``signoff/`` take each new budget as their bound.

.. list-table::
   :header-rows: 1

   * - port group
     - lowest flat minimum, balanced top (ps)
     - widest recorded move (ps)
     - budget (ps)
   * - search ``label_*``
     - 88
     - 31
     - 57
   * - search ``wr_*``
     - 24
     - 17
     - 4
   * - search ``match_*`` (output)
     - 16
     - 29
     - -13
   * - search ``rst_n``
     - 95
     - 63
     - 32
   * - search scan in and out
     - 32 and 39
     - 27 and 27
     - 5 and 12
   * - encoder ``label_*`` (output)
     - 65
     - 50
     - 15
   * - encoder ``wr_*``
     - 44
     - 36
     - 8
   * - encoder ``rst_n``
     - 71
     - 50
     - 21
   * - encoder scan in and out
     - 67 and 134
     - 14 and 29
     - 47 and 105
   * - encoder ``key_*``
     - 9
     - 29
     - -15, kept

Flat timing on the working layout meets hold in both modes at both
corners (+7.0 ps). Its budget page (doc/budgets.rst, written by that run)
lists the encoder's ``label_*`` minimum at -3 ps against this 15 ps budget,
u_search0's labels 0.4 ps over their 522 ps at 1.25 GHz and every shift-mode
scan port over its 4,900 ps, which the check did not fail on until release
2.2 (runs/release-2.2.rst).

ECO on the routed databases
---------------------------

Hold is repaired on estimates before routing, at the clock stage on
placement and at the route stage on global routes, and the routed layouts
showed chains with far more hold than the flow's 15 ps margin. Release 2.1
adds an ECO stage to each partition (``flow/LEVEL/eco.tcl``) and widens the
top's:

- Every register's surplus hold buffers go, nearest the register first,
  while its worst hold over both corners keeps the flow's margin. A buffer
  taken out for one register is counted on the paths of every other, and
  every path is checked again until none falls short.
- At the partitions, each buffer on the hold path of a register under 20 ps
  of setup at SS may then take a hold or buffer cell of its family, no
  larger and of any threshold, that raises the setup while the hold
  through it keeps the margin. Hold cells of regular threshold take about
  three times their FF delay at SS (HB4 108.9 ps against 36.8 ps on the
  encoder's key chain), so lower thresholds buy setup at little hold.
- The touched nets are routed again from scratch, and the stage fails on
  any violation of the detailed router.

On the working layout the encoder's ECO took out 122 hold buffers and
resized 62 chain cells (worst setup at SS from +0.5 ps on global routes and
-0.7 ps on the routed layout to +21.3 ps in the flow),
the search's took out 45 and resized none, and the top's took out 656. The
repair margins of release 2.0 stand (15 ps functional, 5 ps on scan links).
A first version that did not count the other registers' removals left one
top path at -8.2 ps of hold at FF, and was replaced before any later run.

Lockup latches in functional mode
---------------------------------

The lockup latches on the scan links out of the partitions (section Top
scan order by clock leaf) borrow time in functional mode, where their
inputs come from the partitions' last flops and their outputs feed scan
inputs alone, so the top's setup at SS read 0 ps. The functional SDC now
times no setup into their data inputs. The equivalence proofs of the top
and of each partition with ``scan_en`` held low (sign-off ``equiv``) show
that no functional output depends on them. The top's flow setup at SS went
from 0.0 to +64.8 ps on the next layout.

Tries that were dropped
-----------------------

- Port input registers of the partitions moved to leaves 5 ps ahead of the
  mean at FF, at most eight to a leaf: the search took 620 hold buffers
  (``wr_data`` 273) and the encoder 817, so the change was reverted.
- The encoder's M5 straps every 1.92 um (section Encoder grid): with the
  other changes the encoder took 943 hold buffers and closed at -10.2 ps of
  setup after its ECO, so the grid change kept is 2.16 um (below).
- A full-step clock correction (table above).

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

The top's two leaf SRAMs were aimed the same way afterwards, by the same
procedures in its clock stage after a first setup repair. On the working
layout ``make macro-paths``, which now covers the top too, gives their leads
on the routed top as 59.6 and 63.1 ps at SS and 30.8 and 35.3 ps at FF,
inside their windows (-38.7 to 124.6 and -18.1 to 138.0 ps at SS, 16.8 to
152.8 and 30.5 to 161.1 ps at FF), with at least +80.0 ps of input setup at
SS and +19.8 ps of input hold at FF, and the top's hold buffers at SRAM
inputs fell from 965 in release 2.0 to 2 (``make hold-report``). The
partitions' figures above are from their own run before the hold budgets and
the ECO stage came in. On the working layout the search's SRAM inputs take 2
hold buffers and the encoder's 20.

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

The grid kept for the release is 2.16 um, not 1.92 um. With the hold
budgets, the SRAM windows and the ECO in, the 1.92 um grid left the encoder
at 943 hold buffers and -10.2 ps of setup after its ECO, so it did not close.
At 2.16 um the encoder routes with 0 violations and closes, and its static
drop at 1.25 GHz is 0.27% on VDD and 0.33% on VSS (sign-off ``ir`` at
``pcl_encoder_1250`` on the working layout, ``build/signoff/q-pcl_encoder_1250``).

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
