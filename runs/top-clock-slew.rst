Clock slew at the top
=====================

The top's whole sign-off run at commit c092bf7 failed ``clocks`` on one pin
of 3,813: ``u_top_tree.leaf_write`` saw 74.1 ps of slew at TT against 60 ps.

Cause
-----

The register hung on ``clknet_leaf_51_clk``, whose ``BUFx6f`` stood 28 um
south of it. The same leaf net also clocked the SRAM ``u_top_tree.u_leaf_low``
37 um to the west: the top's clock stage joined each SRAM clock pin straight
to the nearest register leaf once the tree stood. The SRAM's 25 fF pin and
its wire more than doubled the leaf's load, and the far register saw the
slow edge. The earlier attempt, buffering every long clock wire after the
tree, moved the latencies it had balanced and was taken back.

Fix
---

In the clock stage (``flow/top_clock.tcl``), so that a rebuild has it:

- each SRAM clock pin gets a ``BUFx12`` of its own beside the pin, driven
  from the net above the nearest register leaf, in parallel with that leaf's
  buffer, so no register leaf carries an SRAM;
- a port register that the stage moves to another leaf, to bring it nearer
  the mean arrival, moves only while every clock pin on that leaf stays under
  50 ps of slew at SS (60 ps at TT is the limit);
- a partition clock pin that climbs the tree no longer takes a step that
  makes it no earlier, which a trunk far from the east end otherwise did.

No ECO stage was needed.

Result
------

The top's quick sign-off run (``--only slack,electrical,clocks``) on the
first layout with the fix passed ``clocks`` but for the pending row, which
then had nothing under it, and the row was removed. The worst clock-pin
slew at TT, from the sign-off figure ``clock_slew_ps`` of the release run
(``runs/closure.rst``):

.. list-table::
   :header-rows: 1

   * - level
     - worst clock-pin slew at TT (limit 60 ps)
   * - ``pcl_search``
     - 23.3 ps (``command_data[126]``)
   * - ``pcl_encoder``
     - 28.2 ps (``u_dst_trie.next_address[0]``)
   * - ``pcl``
     - 27.8 ps (``u_top_tree.part1[28]``), 0 of 3,813 pins over 60 ps
