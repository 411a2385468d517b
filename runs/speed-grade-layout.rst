First layouts of the 21-cycle pipeline at 800 ps
================================================

The RTL of the 1.25 GHz pipeline (specification, sections Pipeline and
latency and Registers of the 1.25 GHz pipeline) was synthesized and laid
out at every level with the layout grade at 1.25 GHz. The first routed
pass closed at 800 ps. The paths of runs/speed-grade-first.rst were fixed
in the RTL, so the layout needed no new floorplan, and the outline and the
partitions' cores stayed as released. A second pass put the top's pins
back at their released positions and set the search's write-bus budget
from flat timing (section Second pass).

What was run
------------

- Commit e000c57, clean checkout with ``build/`` empty: synthesis and the
  layout flow of every level to GDS and views (``make route-pcl``), then
  ``make flat-timing``, ``make macro-paths`` and ``make clock-report`` on
  the same build. A working build of the same commit gave the same DEF at
  every level.
- Release 1.1 for comparison: commit b9ad29a rebuilt from a clean
  checkout (``make route-pcl``), and the SRAM path script of commit
  8a67195 run on its partitions, so that both layouts count their hold
  buffers the same way.
- Flow figures are the flow's own (setup at SS, hold at the worse of SS and
  FF, 5% OCV, 28 ps uncertainty). The sign-off verdicts are in
  runs/release-2.0.rst.

Latency and added registers
---------------------------

The pipeline is 21 cycles from key to result, one more than release 1.1,
and eight cycles inside the bound of 29. The added cycle is the band label
stage. Every other path that 800 ps broke was split inside its cycle, as
the specification's table of added registers states.

.. list-table::
   :header-rows: 1

   * - level
     - flip-flops, release 1.1
     - flip-flops, 800 ps
     - added
     - cell area at floorplan (um2)
     - routed utilization
   * - ``pcl_search``
     - 1,060
     - 1,075
     - +15
     - 601.6 to 605.3
     - 54.6% to 54.5%
   * - ``pcl_encoder``
     - 4,430
     - 4,545
     - +115
     - 2,347.7 to 2,398.5
     - 55.4% to 55.8%
   * - ``pcl``
     - 3,813
     - 4,581
     - +768
     - 1,760.0 to 2,074.1
     - 83.6% to 83.8%

Flip-flops are the scan flip-flops that the flow swaps in at each level.
The top's 768 are the two band label banks (108), the fourth write-bus
stage (560), the top tree's node select and the tag delay (30) and the
resolver's second ID copies (70). The encoder grew by 50.8 um2 of cells
and routed at 55.8%, inside 54% +-2.0 without using its west channel. The
search pipeline routed 346 cells fewer than at release 1.1, because it
took 392 fewer hold buffers (below).

Timing of the layouts
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - detail_place setup (ps)
     - global_route setup (ps)
     - final setup (ps)
     - final hold at FF (ps)
     - routed cells
     - release 1.1 final at 943 ps (setup, hold)
   * - ``pcl_search``
     - +80.8
     - +20.6
     - +22.1
     - +5.5
     - 4,578
     - +31.0, +2.0
   * - ``pcl_encoder``
     - +66.4
     - +1.5
     - +3.7
     - +4.3
     - 13,630
     - +37.6, +6.9
   * - ``pcl``
     - +28.2
     - -5.8
     - +26.5
     - +8.1
     - 16,938
     - +73.9, +10.6

Placed timing at SS was met at every level, well inside the -40 ps that
the plan allowed at placement. The top's global route missed by 5.8 ps on
registers behind hold buffers of the top tree's ID path, and the ECO stage
(``flow/eco_hold.tcl``) took 34 of those buffers out while each register
kept the flow's hold margin, which left +26.5 ps at SS and +8.1 ps of hold
at FF after detailed routing with no violation:

::

    eco: 34 hold buffers out
    eco: 0 violations after detailed routing
    eco: setup SS 26.5 ps, FF 192.1 ps, TNS 0.0 ps, hold SS 24.9 ps, FF 8.1 ps, utilization 83.8%, 16938 cells, SLVT 11.6%

Flat timing across the levels (``make flat-timing``, routed netlists and
extracted parasitics) meets in both modes at both grades:

::

    flat timing at 1.25 GHz: the routed netlists of every level with their extracted parasitics and propagated clocks
    mode   corner  paths                                       setup (ps)  hold (ps)
    func   slow    worst of all                                     +22.1      +22.5
    func   slow    labels, encoder to search and top tree          +135.1     +308.6
    func   slow    matches, search to resolver                      +77.0     +145.8
    func   slow    keys into the encoder                            +68.0      +72.2
    func   fast    worst of all                                    +228.8       +7.9
    func   fast    keys into the encoder                           +228.8      +38.7
    flat timing: setup and hold met in both modes at 1.06 GHz and 1.25 GHz

Every flat figure lies within its partition budget at both grades
(doc/budgets.rst). The tightest are the search's ``match_*`` output of
``u_search1`` (514 ps against 522 ps) and the encoder's ``key_*`` input
(491 ps against 506 ps).

Key path
--------

The key path keeps its hold chain sized at FF and closes at 800 ps with
+68.0 ps of flat setup at SS and +38.7 ps of flat hold at FF. That is
more than the 40 ps of layout margin that the design review asks for
(S2), so no top-level key register was added and the latency stays at 21.

SRAM clocks at 800 ps
---------------------

The search's SRAMs are taken off the register tree and hung on a branch
that leads the registers' mean, aimed at 40 ps at FF. After routing they
lead by 75.5 to 78.9 ps at SS and 27.6 to 30.7 ps at FF, against 50.8 to
55.2 and 14.8 to 18.9 ps at release 1.1 (``make macro-paths``). Read setup
into the next stage is +22.1 ps at SS, setup into the SRAM inputs +89.8
ps and their hold at FF +27.3 ps. The encoder's SRAMs stay on the register
tree, within 9.2 ps of the registers' mean at both corners, with +81.1 ps
of read setup and +20.1 ps of input hold at FF.

Hold buffers of the search pipeline
-----------------------------------

Release 1.1 routed the search pipeline with 687 hold buffers and commit
bef8925 with 469. The SRAM path report now follows each chain of hold
buffers to the pin at its end:

.. list-table::
   :header-rows: 1

   * - ahead of
     - release 1.1
     - 800 ps layout
   * - ``wr_data`` input register, D
     - 286
     - 176
   * - leaf SRAM ``wd_in`` (``u_sram3``, ``u_sram4``)
     - 238
     - 0
   * - ``wr_addr``, ``wr_sel`` input registers
     - 24
     - 13
   * - label input registers (``sport``, ``dport``, ``proto``)
     - 25
     - 14
   * - all hold buffers
     - 687
     - 295

Two causes stand out. At bef8925 the ``wr_data`` registers took 136
buffers, and release 1.1 took 286 there, with about 77 more at the label
inputs: the global-route hold repair of release 1.1 pads every input
register whose port has a ``-min`` budget of 0 ps, and the layouts between
the two commits had moved those registers further from their pins. The
flat figure of the same ports is at least 24 ps (``wr_*``) and 91 ps
(``label_*``), so the 0 ps budget asks for more hold than the design ever
sees. The second cause was the SRAM clock: at release 1.1 the leaf SRAMs
led the registers by only 15 to 19 ps at FF, so their write data needed
238 buffers to meet the macros' hold. Leading by 28 to 31 ps in the new
layout, they need none.

The ``-min`` budgets were left at 0 ps in this pass, since raising them
changes the partitions' constraints and so their layouts. The 176 buffers
at ``wr_data`` cost about 18 um2 of the search's room, which the 800 ps
layout did not need.

Clock tree of the top at 800 ps
-------------------------------

``make clock-report`` (flat design) at SS and FF:

::

    level            corner   registers      min     mean      max   spread
    pcl              ss           4423    550.1    589.3    612.8     62.7
    u_search0        ss           1079    562.0    569.3    584.1     22.1
    u_search1        ss           1079    506.0    513.3    528.0     22.0
    u_encoder        ss           4560    507.1    514.8    525.2     18.1
    u_search2        ss           1079    531.4    538.4    553.1     21.7
    u_search3        ss           1079    598.8    606.2    620.9     22.1
    all levels       ss                   506.0             620.9    115.0
    all levels       ff                   287.4             386.8     99.4

The partitions' registers are spread over 92.9 ps at SS, ``u_search1``
earliest (76 ps before the top's mean) and ``u_search3`` latest (17 ps
after it). The band hops tolerate it, since each hop has a register stage
in the band with at least +77.0 ps of flat setup, and the port hold
buffers at the top cover the early partitions. The spread was not
reduced in this pass.

Second pass: released pins and the write-bus budget
---------------------------------------------------

The first pass let the top's pin placer choose positions along each edge,
as every earlier release had done. Against release 1.1's routed top that
reordered the north, south and west edges and swapped M4 and M6 on 230 of
the 262 signal pins, while every pin kept its edge and the layers that its
edge allows. The top now draws every pin at its release 1.1 shape, layer
and position (commit 632b7ea), and ``make check-pins-pcl`` fails on any
difference (commit c1498f9). The key field pins then stand up to 18.2 um
along the edge from the encoder's new key pins.

With the top placed again, the write bus reached ``u_search3`` 325 ps
after its registers' mean, over the provisional 317 ps budget of the
search's ``wr_*`` inputs at 1.25 GHz. The stage flip-flop there drives the
pin through two repair buffers:

::

    u_write_path.g_search[3].bus_stage4_search_data[102]$_DFF_P_/QN   SDFHx1    737.7
    rebuffer2128/Y                                                      BUFx2     809.4
    load_slew4798/Y                                                     BUFx2     875.0
    _10923_/Y                                                           INVx1     901.6
    u_search3/input1107/A                                                         901.7

The budget was set again from the flat figures (commit 11ef81d): 360 ps,
over 30 ps above the latest of the four placements. The search was laid
out again against it, and the top after it. Both pass their flow checks
and flat timing, and every flat figure lies within its budget at both
grades:

.. list-table::
   :header-rows: 1

   * - level
     - final setup (ps)
     - final hold at FF (ps)
     - routed cells
     - hold buffers
     - routed utilization
   * - ``pcl_search``, first pass
     - +22.1
     - +5.5
     - 4,578
     - 295
     - 54.5%
   * - ``pcl_search``, second pass
     - +46.7
     - +6.2
     - 4,837
     - 561
     - 54.6%
   * - ``pcl``, first pass
     - +26.5
     - +8.1
     - 16,938
     - 2,688
     - 83.8%
   * - ``pcl``, second pass
     - +25.5
     - +5.8
     - 18,506
     - 4,389
     - 83.9%

::

    flat timing at 1.25 GHz: the routed netlists of every level with their extracted parasitics and propagated clocks
    func   slow    worst of all                                     +25.2      +29.1
    func   slow    keys into the encoder                            +83.0      +74.1
    func   fast    worst of all                                    +228.2       +6.1
    func   fast    keys into the encoder                           +228.2      +45.5
    flat timing: setup and hold met in both modes at 1.06 GHz and 1.25 GHz

The new search layout took 266 more hold buffers, and the hold-buffer
trace names the cause. Its tree put the SRAM clocks only 17.7 to 21.6 ps
ahead of the registers at FF (28 to 31 ps in the first pass), so the leaf
SRAMs' write data again took 221 buffers, as at release 1.1. The SRAM
clock plan hangs each macro two tree levels above its leaf, and the lead
that this gives moves with the tree by about 10 ps from one placement to
the next. At the top, the buffers grew from 2,688 to 4,389, 850 of them on
the scan links between the top tree's node registers (302 in the first
pass) and 205 at the write data of its leaf SRAM.

What was not done
-----------------

- The search's ``-min`` budgets, and with them the ``wr_data`` hold
  buffers (176 in the first pass, 226 in the second), were not changed.
- The SRAM clock plan was not made to aim at a delay, so the SRAMs' lead at
  FF, and with it about 220 hold buffers at their write data, moves with
  each layout. The top's scan links between node registers were not
  reordered.
- The top's clock spread over the partitions (115 ps at SS) was not
  balanced further.
- The top's global route ends with 261 gcell edges over the adjusted
  capacity and none short of real tracks, and detailed routing left no
  violation. The congestion map was not studied further.
