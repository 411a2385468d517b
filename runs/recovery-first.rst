Trace of the release 2.0 layout
===============================

Release 2.1 removes hold repair and clock spread from the release 2.0
layout at their causes. Before any change, we traced the release 2.0 layout
of every level: each hold buffer by the pin that it protects, the block's
power on the workload by level and kind of cell, and the clock's arrival at
each level's registers against the top's port registers. The same three
reports run on every later layout and at the release.

What was run
------------

The release 2.0 layout of every level (``build/flow/LEVEL/final.*`` of
commit c2adb39, with the partitions' views and typical extractions), on 2
threads:

- ``make hold-report`` at commit 0fd752b, about 25 s for the three levels.
- ``make clock-report`` at commit 0fd752b, both the views and the flat
  design, about 1 min.
- ``make power-report`` at commit eda17da, about 7 min for both grades, with
  ``POWER_SIGNOFF_DIR`` set to the sign-off reports of the release run of
  c2adb39, which it reads and leaves as they were.

No layout stage, constraint or script of the layout flow was changed, and
no stage was run again. The new cases of the checks' self-test (a hold
buffer's output cut in a copy of the search's DEF, an activity file that
names the clock alone, and one that does not span its window) were run on
their own and fail as they must:

::

    ok    hold_trace: fails with 'FAULT hold1000 is unclassified: its chain ends at no pin'
    ok    power_nets: fails with 'FAULT power split: under 95% of the nets have activity'

The whole ``make checks-self-test`` was not run.

Hold buffers by class
---------------------

The trace follows each hold buffer forward through the chain of hold
buffers, the other repair buffers and any logic to the first register, SRAM,
partition pin or port, and back to the pin that drives the chain. The class
is taken from the end of the chain and, for a register, from its source.
Scan links compare the clock net at the launching and the capturing
register, so a link within one clock leaf is one whose two flops share a
leaf net. A buffer whose chain reaches ends of more than one class is
counted once, under the classes that it reaches. The report fails with a
``FAULT`` line when a buffer reaches no end or when the classes do not add
up to the level's hold buffers.

Release 2.0 layout, ``make hold-report`` at commit 0fd752b:

.. list-table::
   :header-rows: 1

   * - class
     - each ``pcl_search``
     - ``pcl_encoder``
     - ``pcl``
   * - SRAM data inputs
     - 233
     - 49
     - 960
   * - SRAM address and enable inputs
     - 6
     - 71
     - 5
   * - port input registers
     - 299
     - 302
     - 105
   * - hops into a partition
     - 
     - 
     - 0
   * - hops out of a partition
     - 
     - 
     - 898
   * - scan links within one clock leaf
     - 0
     - 0
     - 0
   * - scan links across clock leaves
     - 19
     - 207
     - 1,657
   * - scan links across levels
     - 
     - 
     - 9
   * - functional register to register
     - 4
     - 38
     - 549
   * - output ports
     - 0
     - 0
     - 96
   * - ends of several classes
     - 0
     - 12
     - 110
   * - all hold buffers
     - 561
     - 679
     - 4,389

Every buffer is classified at every level, and no class of ``other`` was
needed:

::

    hold trace: pcl_search 561 hold buffers, every one classified
    hold trace: pcl_encoder 679 hold buffers, every one classified
    hold trace: pcl 4389 hold buffers, every one classified

The port input registers of the partitions, by port group:

.. list-table::
   :header-rows: 1

   * - level
     - port group
     - hold buffers
   * - ``pcl_search``
     - ``wr_data``, ``wr_addr``, ``wr_sel``
     - 226, 8, 6
   * - ``pcl_search``
     - ``label_*`` (sport 16, dport 14, dst 9, src 6, proto 6, slot 1, valid 1)
     - 53
   * - ``pcl_search``
     - ``rst_n``, ``scan_in``
     - 1, 5
   * - ``pcl_encoder``
     - ``key_*`` (dst_addr 70, src_addr 55, dst_port 31, protocol 22, src_port 13, valid 6)
     - 197
   * - ``pcl_encoder``
     - ``wr_*`` (data 75, addr 10, sel 7, clear 2, pending 2, valid 2)
     - 98
   * - ``pcl_encoder``
     - ``rst_n``, ``scan_in``
     - 2, 5

In the search, the leaf SRAMs' write data takes 233 buffers (``u_sram3`` 118,
``u_sram4`` 115) and the ``wr_data`` input registers 226, so these two
groups hold 82% of the level's buffers. The encoder's 120 SRAM buffers are
spread over all ten macros, mostly on address inputs (63), and 16 of them
sit on write data shared by two to eight macros.

At the top, no chain ends at a partition's input pin. The 898 hops out of a
partition protect the top's registers that capture from the early
partitions: 793 from the encoder's ``label_*`` outputs, 82 from
``u_search2`` and 23 from ``u_search1``, the three placements whose
registers arrive 52 to 66 ps before the top's port registers at SS (section
Clock arrivals). The 9 scan links across levels leave ``u_search3``.

The top's buffers that release 2.0 never sorted
-----------------------------------------------

The layout record of the 800 ps layout (First layouts of the 21-cycle
pipeline at 800 ps, section Second pass) named 205 of the top's 4,389
buffers at the write data of its leaf SRAM and 850 on the scan links
between the top tree's node registers. The trace finds the same 205 at
``u_top_tree.u_leaf_high``, and 1,285 scan links across leaves at the top
tree's registers, of which the record's 850 are a part. The other 3,334
buffers are:

.. list-table::
   :header-rows: 1

   * - class
     - hold buffers
   * - hops out of the encoder and ``u_search1``, ``u_search2``
     - 898
   * - scan links across clock leaves, outside the record's 850 (``u_write_path`` 295, the top tree's others 435, ``u_tag_delay`` 48, band stages 19, others 10)
     - 807
   * - write data of the top tree's other SRAM (``u_top_tree.u_leaf_low``)
     - 755
   * - functional register to register (``u_top_tree`` 236, ``u_write_path`` 165, ``u_tag_delay`` 95, ``u_resolver`` 53)
     - 549
   * - ends of several classes (76 an SRAM and a register, 34 a functional and a scan link)
     - 110
   * - port input registers (``key_tag`` 72, ``ahb_wdata`` 32, ``scan_in`` 1)
     - 105
   * - output ports (``result_tag`` 48, ``result_rule_id`` 42, ``result_hit`` 3, ``result_valid`` 3)
     - 96
   * - scan links out of ``u_search3``
     - 9
   * - address and enable of the top's SRAMs
     - 5
   * - all
     - 3,334

The largest unsorted groups are therefore the top's own scan links (807
beyond the record's 850), the write data of ``u_leaf_low`` (755), which
release 2.0 did not count at all, and the hops out of the early partitions
(898).

Clock arrivals
--------------

Release 2.0 layout, ``make clock-report`` at commit 0fd752b, flat design,
mean arrival of ``clk`` at each placement's registers against the mean of
the top's 54 ``clk`` port registers (ps):

.. list-table::
   :header-rows: 1

   * - placement
     - SS mean
     - SS offset
     - FF mean
     - FF offset
   * - ``u_search0``
     - 541.3
     - +0.5
     - 327.1
     - -2.1
   * - ``u_search1``
     - 481.8
     - -59.1
     - 285.9
     - -43.3
   * - ``u_encoder``
     - 474.7
     - -66.1
     - 276.2
     - -53.1
   * - ``u_search2``
     - 488.4
     - -52.5
     - 290.9
     - -38.3
   * - ``u_search3``
     - 555.9
     - +15.0
     - 331.4
     - +2.2
   * - top's port registers
     - 540.8
     - 
     - 329.2
     - 
   * - spread of all levels' registers
     - 101.1
     - 
     - 76.6
     - 

::

    partition        corner       mean port mean   offset   spread
    u_encoder        ss          474.7    540.8    -66.1
    all levels       ss                                     101.1

The views design (each partition by its timing view's clock tree delay)
puts ``u_search1`` at -77.7 ps and ``u_search3`` at -0.7 ps, with a spread
of 103.2 ps at SS and 67.0 ps at FF. The flat figures are the ones that the
targets of release 2.1 are held to.

These figures differ from those of the first pass of the 800 ps layout
(First layouts of the 21-cycle pipeline at 800 ps, section Clock tree of
the top at 800 ps): 115.0 ps of spread at SS, with ``u_search1`` 76 ps
before the top's mean and ``u_search3`` 17 ps after it. The released layout
is that of the second pass, with 101.1 ps and -66.1 to +15.0 ps. Three placements (the encoder, ``u_search1`` and
``u_search2``) are more than 20 ps early at both corners.

Power by level
--------------

The testbench's workload runs on every level's routed netlist in the
simulator, at 0.943 ns and at 0.800 ns, and the activity of every net is
taken over the window that the bench prints (58,580 to 62,462 ns and 58,534
to 61,827 ns), the same window and bench run that the sign-off's power check
reads. The timer then gives each cell's power at the typical corner, with
the SDC's loads and drivers and each level's typical extraction. 56,075 of
the design's 56,085 nets get activity. A cell is of the clock network when
any of its outputs carries a clock (the tree's buffers and inverters and
the clock gates).

Release 2.0 layout, ``make power-report`` at commit eda17da (mW):

.. list-table::
   :header-rows: 1

   * - level
     - macros
     - clock network
     - registers
     - other logic
     - all, 1.06 GHz
     - all, 1.25 GHz
   * - ``u_search0``
     - 15.03 / 17.60
     - 0.53 / 0.63
     - 1.08 / 1.27
     - 0.27 / 0.31
     - 16.90
     - 19.81
   * - ``u_search1``
     - 14.97 / 17.53
     - 0.53 / 0.63
     - 1.10 / 1.30
     - 0.25 / 0.30
     - 16.86
     - 19.76
   * - ``u_search2``
     - 14.97 / 17.53
     - 0.53 / 0.63
     - 1.10 / 1.29
     - 0.25 / 0.29
     - 16.85
     - 19.75
   * - ``u_search3``
     - 14.94 / 17.49
     - 0.53 / 0.63
     - 1.05 / 1.24
     - 0.16 / 0.19
     - 16.68
     - 19.54
   * - ``u_encoder``
     - 29.86 / 34.96
     - 1.53 / 1.80
     - 2.31 / 2.72
     - 2.04 / 2.41
     - 35.74
     - 41.90
   * - ``pcl`` (top's own)
     - 6.00 / 7.02
     - 1.40 / 1.65
     - 2.06 / 2.43
     - 1.55 / 1.82
     - 11.01
     - 12.92
   * - block
     - 95.76 / 112.15
     - 5.06 / 5.96
     - 8.70 / 10.25
     - 4.52 / 5.33
     - 114.04
     - 133.67

::

    power split: 56075 of 56085 nets given activity, 0 names of the file not in the design
    sign-off power_mw of pcl at 1250: 160.63 (top's own cells 5.79, search run 25.90 counted four times, encoder run 41.74)
    flat total against sign-off: 133.67 against 160.63 mW (-16.8%)

Each pair in the table gives 1.06 GHz first. The 32 SRAMs take 84% of the block's power.
Each of them comes to about 3.5 mW at 1.25 GHz, almost all of it the
internal energy of its clock pin (1.345 pJ on each edge). The hold buffers
are part of the other logic, which is 4% of the block.

Against the sign-off
^^^^^^^^^^^^^^^^^^^^

The sign-off's ``power`` figure of the top is the top's own cells, each
partition placement counted with its own run's figure (the search run's
``u_search0`` for all four), and the top's two SRAMs. Our totals are lower
by 16.4% and 16.8%:

.. list-table::
   :header-rows: 1

   * - item, 1.25 GHz
     - sign-off (release run)
     - this breakdown
   * - block
     - 160.6
     - 133.7
   * - encoder
     - 41.7
     - 41.9
   * - each search placement
     - 25.9
     - 19.5 to 19.8
   * - of that, the search's five SRAMs
     - 23.7
     - 17.5 to 17.6
   * - top's own cells
     - 5.8
     - 5.9
   * - top's two SRAMs
     - 9.5
     - 7.0

At 1.06 GHz the sign-off gives 136.4 mW against 114.0 mW here, with the
same pattern. The encoder, the search's own cells and the top's own cells
agree within 0.2 mW, and the four search placements differ from one
another by at most 0.3 mW, so counting ``u_search0`` four times is not the
cause. The whole difference lies in the SRAMs of the search and the top
(``fakeram_256x128`` and ``fakeram7_64x256``): 4.7 mW each in the sign-off's
figures, 3.5 mW here. The encoder's ten SRAMs (``fakeram_256x64`` and
``fakeram7_256x32``) come to 3.5 mW each in both. Every SRAM has the same
clock energy in its timing view, so the 1.2 mW does not come from the
clock pin. Its cause was not traced, since that would mean auditing the
sign-off's check. The sign-off's figure is the one that the power target of
release 2.1 is held to, and this breakdown shows where a change moves it.

What was not done
-----------------

- The difference of 1.2 mW at each of the wider SRAMs between the sign-off
  and this breakdown is not explained.
- Glitches are counted as the simulator sees them, without delays. The
  simulator's flops have 50 ps from clock to output and every other cell
  none.
- The hold trace follows logic 12 gates deep at most. No chain of the
  release 2.0 layout needed that limit.
- The hold classes are structural: a buffer on a net that feeds both an
  SRAM and a register is listed under both classes, not under the one whose
  hold it was inserted for.
