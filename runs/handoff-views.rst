Hand-off views and their checks
===============================

We built the hand-off with ``make handoff`` on a copy of the routed layouts
of every level (``route-pcl_search``, ``route-pcl_encoder`` and
``route-pcl``, the top with its key port buffers), on top of commit
c092bf7. The hand-off now carries the top's own timing views and a SPEF of
every level at each corner that sign-off reads, each level's SDC by mode
as the timer writes it, and the pin map with clocks and budgets. The run
took 3 min 32 s on two jobs of two threads. The partitions' constraints held
uncommitted changes in the working tree at the time, so their SDCs were
written again from the committed files (``SDC_IN``), with which their
layouts were routed, and the read-back ran on those.

Top views
---------

Before this run the hand-off had partition views only, and the top's one
SPEF served every corner. ``flow/top_views.tcl`` now reads the top's routed
database at one corner a session, with the partitions linked by their own
timing views of that corner, since the database holds them as blocks. It
extracts and writes that corner's SPEF, reads it back, and writes the view
from the functional SDC without its ``set_driving_cell`` lines.

::

    top views slow: setup 60.6 ps, hold 29.3 ps
    top views fast: setup 280.9 ps, hold 12.5 ps
    top views typical: setup 209.4 ps, hold 21.7 ps

The kit has one set of extraction rules, yet the three SPEFs differ in a few
coupling values from one session to the next, so each corner keeps its own.

View against flat timing
------------------------

``make port-compare`` times each ``pcl`` view in ``sta`` inside a wrapper
with the top's ports, and the flat design (every level's netlist, each
partition's SPEF on each of its instances) in the router's timer, with one
SDC: the top's written functional SDC with its reference registers taken
off, so that both count from the clock pins. It fails where a port's setup
or hold slack differs by more than 10 ps.

The first comparison applied no derates to the view, on the assumption that
the view carried them. The inputs then agreed within 3.5 ps, but the
outputs were up to 46 ps apart (``result_valid`` at SS: 926.9 ps from the
clock pin in the view, 972.7 ps flat), which is the 5% late derate. The
setup and hold arcs carry the derates, and the clock-to-output arcs do not.
With the block's derates applied to the view as well, every port agrees:

.. list-table::
   :header-rows: 1

   * - ports
     - setup slack, view / flat, SS (ps)
     - hold slack, view / flat, SS (ps)
     - largest difference, any corner (ps)
   * - key fields (104)
     - 758.5 / 755.5
     - -487.1 / -483.5
     - 3.6
   * - ``key_valid``, ``key_tag`` (17)
     - 735.9 / 735.3
     - -455.6 / -455.2
     - 1.0
   * - results (32)
     - -491.0 / -490.5
     - 797.2 / 797.0
     - 0.5
   * - AHB-Lite inputs, ``hresetn`` (61)
     - 403.7 / 403.4
     - -103.5 / -106.2
     - 5.4
   * - AHB-Lite outputs (34)
     - 31.8 / 32.5
     - 296.9 / 296.9
     - 1.2
   * - ``rst_n``
     - 792.1 / 793.4
     - -422.0 / -423.2
     - 1.4
   * - scan inputs (5), outputs (5)
     - 940.7 / 937.8, -182.8 / -182.1
     - -414.3 / -410.8, 328.2 / 327.9
     - 3.5

The slacks count from the clock pins, so they hold the block's insertion
delay: shifted by the mean arrival at the port registers (595.9 ps at SS
for ``clk``), they come back to the budgets' terms. ``scan_en`` is not
compared. The functional mode holds it at 0, which disables its paths in
the flat design, while the view keeps an arc that reads -400 ps there.

Constraints
-----------

``flow/write_sdc.tcl`` reads each level's routed database with the slow and
fast corners loaded and each corner's SPEF, reads the project's SDC as
sign-off does, and writes it back. The reference register of each clock is
then the one nearest the mean arrival at both corners. The timer writes the
driving cells with the slow library's name, which no other corner has, so
the script takes that name off (191 cells at the top).

Each of the six SDCs was read back in ``sta`` with the kit's Liberty, the
level's netlist and SPEF, and at the top the partitions' views, at the slow
and fast corners. None printed a message:

::

    read_sdc_check pcl_search pcl_search_func.sdc fast: 0 faults, setup 155.2 ps, hold 4.3 ps
    read_sdc_check pcl_encoder pcl_encoder_func.sdc fast: 0 faults, setup 149.8 ps, hold 13.3 ps
    read_sdc_check pcl pcl_func.sdc slow: 0 faults, setup 62.1 ps, hold 29.6 ps
    note: Warning: There are 7233 unconstrained endpoints.
    read_sdc_check pcl pcl_shift.sdc slow: 0 faults, setup 440.9 ps, hold 44.6 ps

The unconstrained endpoints appear in ``shift`` only. A plain timer passes no
clock through a clock gate whose test enable is held high, so the registers
behind the gates have no clock there. The check prints their count and
leaves them to sign-off.

Pins
----

``make check-pins-pcl`` runs the floorplan check on the routed top's DEF,
with each edge's frozen pin count and layers as well:

::

    ok    pins: 262 signal pins on their edges
    ok    routed pins: 121 top, 32 bottom, 109 left, every pin on its frozen layer

``make doc/pinmap.rst`` now also gives each pin's clock and its budgets in
both modes, from the written SDCs, and writes the same map as CSV.

Checks on bad inputs
--------------------

``make handoff-self-test`` (``flow/test_checks.sh handoff``):

::

    ok    routed pin on the wrong edge: fails with 'FAULT pins: result_valid is on the top edge, not the bottom edge'
    ok    SDC read back with an unknown port: fails with 'FAULT read_sdc: Warning 366: bad.sdc line 689, port 'no_such_port' not found.'
    ok    view against flat timing: fails with '- slow: key_dst_addr[0] hold slack -404.7 ps in the view, -421.5 ps flat'
    0 of 3 bad hand-off inputs passed the checks

Not checked
-----------

- The layouts were taken as they stood (``make -o`` on each level's final
  database and views), so make rebuilt none of them.
  ``make handoff`` from a clean checkout, which routes every level first,
  was not run.
- ``doc/budgets.rst`` was copied in as committed. ``make flat-timing`` was
  not run again for this hand-off.
- The top's views were not read by sign-off, and no chip-level timing with
  32 copies was run.
- The GDS was not checked again: it is the one of ``make route-pcl``.
