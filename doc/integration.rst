Integration notes
=================

Murrelet-PCL is a hard block of 703.350 x 140.670 um that the switch places
once per port: 32 times for 400 Gb/s ports at the 1.06 GHz grade, or 16
times for 800 Gb/s ports at the 1.25 GHz grade, with the same layout. It sits in a strip between the parser to
the north and the match-action stage to the south. Keys enter on the north
edge, results leave on the south edge, and the control port, clocks, resets
and scan pins are on the west end. These notes are for the engineer who
places the copies and times and powers them at the chip. The block's
function and registers are in the specification and in *Murrelet-PCL
interface*.

Unless a figure names another run, it is from release 2.0: the clean-checkout
``make signoff`` and ``make handoff`` of commit c2adb39 in *Release 2.0*
(``runs/release-2.0.rst``). The timing figures are at the slow corner
(SS, 0.63 V, 100 C) for setup and at the slow and fast corners for hold,
with the derates and uncertainties of the block's own SDC.

Hand-off
--------

``make handoff`` writes ``build/handoff`` with a list of its files and
their sizes (``FILES``) and their checksums (``SHA256SUMS``). In release 2.0
it holds 48 files, the 46 that ``FILES`` lists with ``FILES`` itself and
``SHA256SUMS``, which covers every file but itself. One layout serves both
grades, so the folder has one GDS, one set of abstracts, netlists,
parasitics and timing views, and the SDCs of each grade in a folder of
their own.

The figures of this section and of the sections Port timing and Spare
cells are from ``make handoff`` on the same build as in section Clocks, of
commit c2adb39 with DEFs equal to the release run's.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``gds``
     - ``pcl.gds``, the assembled layout with both partitions' layouts in
       place
   * - ``lef``
     - ``pcl.lef``, the block as the switch places it, and the partitions'
       abstracts
   * - ``lib``
     - timing views of ``pcl`` and of both partitions at ``slow``, ``fast``
       and ``typical``, written with the 1.25 GHz functional SDC, the grade
       that the layout is closed at
   * - ``netlist``
     - each level's routed netlist (``pcl.v``, ``pcl_search.v``,
       ``pcl_encoder.v``) and all three in one file (``pcl_all_levels.v``)
   * - ``spef``
     - parasitics of every level at ``slow``, ``fast`` and ``typical``, the
       corners that sign-off reads
   * - ``sdc/1060``, ``sdc/1250``
     - each level's SDC in the modes ``func`` and ``shift`` at 1.06 GHz and
       at 1.25 GHz, written by the timer with every value resolved
   * - ``reports``
     - the checks below as they ran for this hand-off, which are the routed
       top against its frozen pins (``pin_check.txt``), the read-back of
       each grade's SDCs (``sdc_read_back_1060.txt``,
       ``sdc_read_back_1250.txt``) and the top's views against flat timing
       (``view_ports.rst``)
   * - top folder
     - the pin map with both grades' budgets (``pinmap.rst``,
       ``pinmap.csv``), the partitions' budgets with their flat figures at
       both grades (``budgets.rst``), the list of spare cells
       (``spares.csv``), ``FILES`` and ``SHA256SUMS``

Each corner's timing view is written in a session of its own, from the
functional SDC without its ``set_driving_cell`` lines, so that the chip's
driver is not counted twice. The top's views are written from its routed
database with the partitions linked by their own timing views of the same
corner, which is what the timer takes in a database that holds the
partitions as blocks. The routed netlists hold fill and tap cells, which
have no timing view, so a timer links them as empty boxes with a warning.

The written SDCs read in a plain timer with the kit's Liberty, the hand-off
netlist and parasitics, and need neither this project's scripts nor the
sign-off installation. Each was read back in ``sta`` at the slow and fast
corners with no message, at each grade (``reports/sdc_read_back_1060.txt``
and ``reports/sdc_read_back_1250.txt``). In ``shift`` a
plain timer passes no clock through a clock gate whose test enable is held
high, so the registers behind the gates show as unconstrained there (8,252
endpoints at the top, 6,997 in the encoder and 395 in the search, the same
at both grades). Sign-off times them.

Outline and placement
---------------------

- The outline is 703.350 x 140.670 um, exactly five times as long as it is
  high, and it has not changed since RTL freeze (*Murrelet-PCL
  specification*, section Outline and areas).
- The block is placed in R0. Its LEF declares no symmetry, and no other
  orientation has been checked.
- The LEF blocks M1 to M9 over the whole outline, with openings only at the
  pins. The chip routes nothing over the block.
- The north edge abuts the parser and the south edge abuts the match-action
  stage. Their signals cross those edges on M5, at the positions of the pin
  map.

The edge and layer of every pin are frozen, as *Murrelet-PCL pin map*
states. ``make check-pins-pcl`` holds the routed top to them and fails on a
pin moved to another edge (``make handoff-self-test``).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span along the edge (um)
   * - north
     - ``key_dst_addr``, ``key_src_addr``, ``key_dst_port``,
       ``key_src_port``, ``key_protocol``, over the encoder
     - M5
     - x 280.620 to 384.876
   * - north
     - ``key_tag``, ``key_valid``, over the top column
     - M5
     - x 398.364 to 401.436
   * - south
     - ``result_tag``, ``result_valid``, ``result_hit``,
       ``result_rule_id``
     - M5
     - x 419.100 to 438.108
   * - west
     - AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*``
     - M4 and M6
     - y 0.732 to 73.884

Every pin keeps the shape, layer and position of release 1.1. The pin map gives
each pin's position, clock and budgets.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are its M9 straps. The top's
grid carries M8 straps of 2.0 um in VDD and VSS pairs every 6.0 um, the
rails of a pair 1.0 um apart, and M9 straps of 3.2 um every 43.2 um over the
whole strip, the VDD and VSS centres 5.2 um apart. M8 and M9 carry no
signals. M7 stacks take the supply down to the partitions' M6 pins every
10.8 um. The chip connects to the M9 straps only (*Floorplan and clocking*,
section Power).

The IR-drop analysis feeds the block at a modeled bump array on M9
(``flow/top_bumps.py``). There are six rows of bumps across the height, the
rails taking turns from the south. Each row has one bump on every M9 strap
of its rail, so a rail is fed every 43.2 um along the strip and every
46.9 um across it. Each bump is a 16 um pad with five feed points 4 um
apart along its strap. That gives 48 VDD bumps and 51 VSS bumps.

The limit of 3% per rail is shared between the levels, since their drops
add: 1.0% inside each partition and 2.0% at the top at 1.06 GHz, and 0.5%
and 2.5% at 1.25 GHz (*Floorplan and clocking*, section Power).

.. list-table::
   :header-rows: 1

   * - level
     - 1.06 GHz, VDD and VSS
     - limit
     - 1.25 GHz, VDD and VSS
     - limit
   * - ``pcl_search``
     - 0.36%, 0.38%
     - 1.0%
     - 0.42%, 0.45%
     - 0.5%
   * - ``pcl_encoder``
     - 0.40%, 0.42%
     - 1.0%
     - 0.47%, 0.49%
     - 0.5%
   * - ``pcl`` own
     - 1.61%, 1.74%
     - 2.0%
     - 1.88%, 2.04%
     - 2.5%

The figures are the ``ir`` checks of the release run of release 2.0. The
top's worst point is at the centre of ``u_encoder``'s M6 pins, where
the sign-off solver feeds the partition's whole current (*Static IR drop of
the top*, ``runs/top-ir.rst``). There the block takes 2.04% + 0.49% = 2.53%
of the supply on VSS at 1.25 GHz (1.74% + 0.42% = 2.16% at 1.06 GHz), so
the chip's grid between its bumps and the block's M9 straps may add up to
0.47% (3.3 mV at the typical 0.70 V) at 1.25 GHz. This is derived from the
release run's figures and the modeled bumps, not measured at the chip.

The same run gives the block 136.4 mW at its workload at 1.06 GHz and
160.6 mW at 1.25 GHz (``power`` checks of ``pcl`` and ``pcl_1250``, at TT).
Of that, 123.4 mW and 145.4 mW are in the five partitions, each counted
with the power of its own run (21.96 and 25.90 mW a search pipeline, 35.61
and 41.74 mW the encoder).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
     - what it clocks
   * - ``clk``
     - ``clk``
     - 943 ps (1.06 GHz) or 800 ps (1.25 GHz)
     - 10 ns (100 MHz)
     - the lookup pipeline in every level, the write path's core side and
       scan chains 0 to 3
   * - ``hclk``
     - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - 10 ns (100 MHz)
     - the AHB-Lite slave, the fabric side of the synchronizers and scan
       chain 4

In ``shift`` both clocks come from the tester and ``scan_en`` is high.

Every port budget counts from the mean clock arrival at the top's own port
registers, not from the clock pin. The written SDCs carry this as a
reference register for each clock, the one nearest the mean at both
corners (``u_tag_delay.valid[2]`` for ``clk`` and
``u_ahb_regs.g_wdata[2].value[31]`` for ``hclk``, the same at both grades). The chip's
tree must therefore treat the block's clock pins as pins with the
insertion delays below, and balance them against the parser's and the
match-action stage's registers.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - ``clk`` SS
     - ``clk`` FF
     - ``hclk`` SS
     - ``hclk`` FF
   * - mean arrival at the top's port registers
     - 540.8
     - 329.2
     - 128.4
     - 70.3
   * - spread of the top's registers, min to max
     - 527.0 to 566.0
     - 316.5 to 345.9
     -
     -
   * - timing view, ``min_clock_tree_path`` / ``max_clock_tree_path``
     - 417 / 575
     - 260 / 348
     - 93 / 121
     - 55 / 70

The arrivals are from ``make clock-report`` (``reports/clock_flat.rpt`` of
the top) on a build of commit c2adb39 whose DEFs equal the release run's,
midway between early and late, with the SDC's ``BUFx4`` driving
the clock pin. The view's figures are its own arcs at the fastest clock
slew of their table.

The release 2.1 layouts balance the partitions' registers to the top's
port registers and hang lockup latches on the scan links out of the
partitions, which changes the figures above. On the working build of
commit 87373ec (``make clock-report`` and ``make top-views``, before the
release run), they are:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - ``clk`` SS
     - ``clk`` FF
     - ``hclk`` SS
     - ``hclk`` FF
   * - mean arrival at the top's port registers
     - 531.7
     - 326.6
     - 134.4
     - 73.8
   * - spread of all levels' registers, min to max
     - 513.5 to 551.4
     - 300.6 to 336.3
     -
     -
   * - each partition's register mean against the port registers' mean
     - -6.9 to +2.9
     - -16.8 to -2.4
     -
     -
   * - timing view, ``min_clock_tree_path`` / ``max_clock_tree_path``
     - 305 / 557
     - 191 / 337
     - 98 / 117
     - 59 / 68

The view's shortest clock tree path is now a lockup latch's clock pin,
which the latch takes from its partition's clock pin 117 to 142 ps ahead of
the partition's registers at FF, so the chip's tree sees a wider range of
clock pin insertion than the registers alone span. The registers' own range
is the row above it.

Resets
------

Both resets are active low, synchronous to their own clocks at the pins,
and asserted for at least 8 cycles of their clock. At power-up they are
asserted together and overlap for at least 8 ``hclk`` cycles. Either may
then be asserted alone (*Murrelet-PCL specification*, section Clocks,
resets and modes).

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - release
     - meanwhile
   * - ``rst_n``
     - ``clk``
     - passes three flip-flops to every level, so all stages leave reset on
       one edge. With ``rst_n`` first sampled high on edge ``n``, the key
       sampled on edge ``n + 3`` is the first accepted.
     - Keys in flight and keys sampled meanwhile give no ``result_valid``.
       Tables and macros keep their contents. Core ready reads low until 16
       core cycles after the release, and COMMAND gets ERROR. A command that
       the fabric holds is carried out in full afterwards.
   * - ``hresetn``
     - ``hclk``
     - resets the AHB-Lite slave directly. A transfer in the first cycle
       after the release is served.
     - ``ahb_readyout`` is high. Lookups go on and their results do not
       change. A request raised before the reset is carried out, and STATUS
       shows busy until it completes.

With both resets asserted together, a command in flight is dropped and not
replayed. A dropped CLEAR can leave the tables partly cleared, so software
repeats it (*Murrelet-PCL interface*, section Where requests meet).

Port timing
-----------

The budgets are external delays counted from the mean clock arrival above.
The table gives them as the written SDCs of each grade set them
(``sdc/1060`` and ``sdc/1250``), and the pin map lists them for each pin at
both grades. The key and result budgets are those of *Murrelet-PCL
interface* (section Top-level ports). Every ``clk`` budget but the scan
budgets of ``shift`` scales with the period, so keys and results keep 40.3%
and 45.1% of it at either grade. The ``hclk`` budgets are the same at both
grades.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - clock
     - 1.06 GHz ``func`` max / min (ps)
     - 1.06 GHz ``shift`` max / min (ps)
     - 1.25 GHz ``func`` max / min (ps)
     - 1.25 GHz ``shift`` max / min (ps)
   * - keys
     - ``key_*``
     - ``clk``
     - 380 / 0
     - 380 / 0
     - 322 / 0
     - 322 / 0
   * - results
     - ``result_*``
     - ``clk``
     - 425 / 0
     - 425 / 0
     - 361 / 0
     - 361 / 0
   * - core reset
     - ``rst_n``
     - ``clk``
     - 380 / 0
     - 380 / 0
     - 322 / 0
     - 322 / 0
   * - AHB-Lite
     - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1100 / 0
     - 1100 / 0
     - 1100 / 0
     - 1100 / 0
   * - scan, chains 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - 190 / 0
     - 4000 / 0
     - 160 / 0
     - 4000 / 0
   * - scan, chain 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``hclk``
     - 400 / 0
     - 4000 / 0
     - 400 / 0
     - 4000 / 0
   * - scan enable
     - ``scan_en``
     - ``clk`` and ``hclk``
     - 190 / 0 and 400 / 0, held at 0
     - 4000 / 0, held at 1
     - 160 / 0 and 400 / 0, held at 0
     - 4000 / 0, held at 1

A chip timer that reads the ``pcl`` view counts from the clock pin instead.
``reports/view_ports.rst`` gives the slack of every port in that form, with
the budgets above taken from the clock pin, for the view and for the flat
design. The report is at 1.25 GHz only, the grade that the layout is closed
at, since the hand-off times the views with the 1.25 GHz functional SDC
alone. No comparison at 1.06 GHz was run. At SS, for example, the key
fields show +648.8 ps of setup slack and -400.1 ps of hold slack flat, and
the results -413.6 ps and +675.4 ps. Moved by the mean arrival of 540.8 ps,
they come back to the budget's terms. The view agrees with flat timing
within 5.1 ps at every port and corner, the largest difference being the
setup of ``key_src_port[10]`` at SS (``make port-compare``, which fails
beyond 10 ps). ``scan_en`` is left out of that comparison, because the view
keeps an arc that the functional mode's case analysis disables inside the
block.

Note that the view's setup and hold arcs already carry the block's 5% cell
and wire derates, while its clock-to-output arcs are written without them.
With 5% derates on cells and wires at the chip, as in the comparison, the
clock-to-output arcs take them and the view matches the flat design.
Without them the results' clock-to-output reads about 40 ps short at SS, at
either grade. That is the 5% late derate on the results' flat
clock-to-output of about 825 ps, which we derived from their flat setup
slack in the comparison above. The view was not timed without derates on
the release 2.0 layout.

Scan
----

Scan is full, with muxed-D flip-flops. There are five chains, each from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 3 run through chain ``i`` of
``u_search0``, ``u_search1``, ``u_encoder``, ``u_search2`` and
``u_search3`` and then the top's own flip-flops. Chain 4 holds the top's
``hclk`` flip-flops. Every flip-flop inverts, so a bit arrives inverted
once for each flip-flop it passes. Where a chain leaves a partition, a
lockup latch at the top, open while ``clk`` is low, passes the bit on half
a shift cycle after it left. The latches hold no bit of their own, so they
add nothing to the shift count, and the lengths below count flip-flops
alone. The top's own flip-flops are chained leaf by leaf of its clock tree.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - shift at 100 MHz (us)
   * - 0
     - ``clk``
     - 3,295
     - 33.0
   * - 1
     - ``clk``
     - 3,321
     - 33.2
   * - 2
     - ``clk``
     - 3,309
     - 33.1
   * - 3
     - ``clk``
     - 3,334
     - 33.3
   * - 4
     - ``hclk``
     - 167
     - 1.7

The lengths are from the chain maps of the routed levels in the release run
(``scan_chains.txt`` of each level). A chain holds 268 or 269 flip-flops in
each search pipeline, 1,136 or 1,137 in the encoder and 1,087 to 1,121 of
the top's own, and chain 4 the top's 167 ``hclk`` flip-flops. The shift
time is the same at both grades, since both clocks shift at 100 MHz.
``make scan-sim`` shifts patterns through every chain of each level.

Spare cells
-----------

Every level carries spare cells for metal-only changes, in clusters beside
the logic that a functional change would most likely touch (*Floorplan and
clocking*, section Spare cells). ``spares.csv`` lists each one as level,
instance, cell, the lower-left corner x and y in um and the orientation
(``R0`` or ``MX``, as the rows run). It is written from the routed
databases by ``make handoff``, which fails if a spare drives a net, has an
input off its cluster's tie cells, is not kept out of repair, or if a
cluster lacks part of its level's mix.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares
     - tie cells
   * - ``pcl_search``, in each of its four placements
     - 4
     - 36
     - 8
   * - ``pcl_encoder``
     - 5
     - 110
     - 10
   * - ``pcl``
     - 4
     - 84
     - 8

Names are ``spare_CLUSTER_KIND_N`` (``spare_leaf_nand2_0``, say), and each
cluster's tie nets are ``spare_CLUSTER_one`` and ``spare_CLUSTER_zero``.
Coordinates are in the level's own frame. The four search instances are
one block in R0, so a change to ``pcl_search`` reaches all four, and a
spare's place in the strip is its instance's origin plus the listed
position.

A metal-only change uses them on the routed database of the level that it
changes:

- Take the nearest spare of the right kind from the list. Every cluster has
  a constant 0 and 1 on its tie nets as well.
- Take ``dont_touch`` off the spare first. The database refuses to connect
  a pin of a kept instance.
- Move the inputs that the change needs from the tie net to the change's
  nets, connect the output, and leave the unused inputs on their tie. NAND
  inputs are tied high and all others low, so a NAND2 or NOR2 with one
  input moved is an inverter, and an AO22 with one pair moved an AND2.
- A spare flip-flop is already on a balanced leaf of the clock tree, so
  only its D and QN are rewired. No spare flip-flop is on a scan chain, so
  one brought into use is not scanned.
- Rename each spare brought into use without the ``spare_`` prefix. The
  name is no part of the layout, and the spare list then shows what is
  left instead of failing on it.
- Remove the wires of every net whose pins changed and route them again
  incrementally. The base layers do not change, so only metal and via masks
  are new. The level's views and the top are then rebuilt and signed off
  as usual.

Table writes
------------

Tables are written over AHB-Lite, one word a command, while lookups run.
Software stages the word in WDATA0 to WDATA3 and writes COMMAND while
STATUS shows core ready and not busy, then waits for busy to fall before
the next command. Each command takes one idle lookup cycle, so writes wait
while keys arrive on every edge. The registers, the command targets and the order
of a multi-word update are in *Murrelet-PCL interface* (sections Registers
and Where requests meet) and in the specification (section Table writes).

Estimates
---------

These figures rest on a model and are estimates:

- every timing figure on a path through an SRAM, since the fakeram views
  are typical only and are derated by 10% at every corner;
- the power and IR-drop figures, which take the modeled bump array and
  fixed macro powers;
- the top's views and the clock report's ``views`` design, which see the
  partitions through their timing views. The flat comparison above bounds
  that error at the top's ports.

The three SPEF corners of a level come from one set of extraction rules,
since the kit has one, each extracted in a session of its own.
