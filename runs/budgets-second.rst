Port budgets, second derivation
===============================

Flat timing of the first full pass (``make flat-timing``, commit c092bf7)
met setup and hold, but three figures broke the budgets that the partitions
had closed against:

::

    keys   into u_encoder   529 ps after its mean clock, budget 440 ps
    rst_n  into u_search2   478 ps, budget 460 ps
    rst_n  into u_search3   532 ps, budget 460 ps

A partition that closes against a budget the top does not meet is no
hand-off, so we derived those budgets again from the clock plan and the
floorplan, closed the partitions on them, and checked every port of every
placement in both modes at SS and FF.

Derivations
-----------

Every budget counts from the mean clock arrival at the partition's own
registers, so a figure at the top also carries the offset between the top's
registers and the partition's.

- Keys (``constraints/pcl_encoder_func.sdc``). The key pins leave the
  strip's north edge 380 ps after the top's mean clock (the specification's
  port budget). The top's input buffers and up to 370 um of wire to the
  encoder's north edge take about 130 ps, and the top clocks the encoder's
  registers about 50 ps ahead of its own (``flow/pcl/clock.tcl``, the
  allowance that keeps hold at these inputs), which counts against the
  encoder. Flat timing put the sum at 529 ps on the first pass and 560 ps on
  a later layout, so the budget is 600 ps, with 40 ps kept for the top's
  next layout. That leaves the encoder 943 - 28 - 600 = 315 ps to its input
  registers, which need about 75 ps. On the hold side the earliest key
  reached the encoder 13 ps ahead of its mean clock at FF, so the budget's
  ``-min`` is -15 ps.
- Core reset into the search pipelines (``constraints/pcl_search_func.sdc``).
  One reset pipeline stage, west of the encoder at x = 172 um, drives all
  five partitions, and the east placement's pin is over 400 um of buffered
  wire away. Its flat figure is 532 ps, so the budget is 560 ps. The top
  pipeline stays as frozen in the RTL.

The other budgets stand. ``signoff/pcl_encoder.budgets.toml`` and
``signoff/pcl_search.budgets.toml`` bound the SDCs to these values. One set
of search-pipeline constraints serves all four placements.

The budget page's parser skipped a negative ``-min`` without a word, so the
key budget first showed as ``none``. It now reads it, fails on any port
delay it cannot read, and the checks' self-test feeds it one
(``make checks-self-test``, case ``flat_timing_budget``).

Result
------

On the layouts of commit bef8925, flat timing meets setup (+41.5 ps) and
hold (+5.5 ps) in both modes, and every port of every placement is within
its budget at SS and FF (``doc/budgets.rst``, which the run rewrites). The
tightest figures:

.. list-table::
   :header-rows: 1

   * - partition, ports
     - budget max / min (ps)
     - flat max / min (ps)
   * - ``u_encoder``, ``key_*``
     - 600 / -15
     - 525 / 16
   * - ``u_search0``, ``label_*``
     - 665 / 0
     - 663 / 114
   * - ``u_search3``, ``rst_n``
     - 560 / 0
     - 532 / 83
   * - search, ``scan_en scan_in[*]`` (func)
     - 665 / 0
     - 480 / 2

Hold margin
-----------

The worst flat hold path is inside the top level: ``key_valid`` (the top's
own input port, budget ``-min`` 0) to ``u_tag_delay.valid[0]``, +5.5 ps at
FF in both modes. No flat hold path across a partition boundary comes
within 40 ps of zero.

The partitions' worst hold paths alone are at their own input ports against
``-min`` budgets of 0: in the search pipeline ``label_*`` and ``wr_*`` at
+2.9 ps at FF in its sign-off run (``runs/closure.rst``), where flat timing
shows at least 41 ps of external delay on those ports. Inside each partition
the flow repairs hold with a 15 ps margin for the flat timing, and 5 ps on
the scan links, which see no flat timing (``flow/common.tcl``).

What stays open
---------------

- The label inputs of ``u_search0`` sit 2 ps inside their budget.
- The partitions' registers do not all come the planned 30 ps ahead of the
  top's. From ``make clock-report`` (flat design, SS) on the release
  layouts: ``u_search0`` 1.5 ps ahead, ``u_search1`` 33 ps, ``u_encoder``
  50 ps, ``u_search2`` 52 ps, and ``u_search3`` 1.6 ps after the top's mean.
  The clock stage, which judges them by placement estimates and the
  partitions' views, put ``u_search3`` 87 ps late and could not move its pin
  earlier. Flat timing meets with these offsets, and the budgets above
  include them.
