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
------------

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
-------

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
------------------------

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
-----------------------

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
--------------------

- The top was not laid out again, so flat timing and the top's two leaf
  SRAMs were not run with the new procedures.
- Only the sign-off items slack, electrical and clocks were run.
- The encoder's key-input setup at SS fails sign-off by 3.9 ps and is
  open.
