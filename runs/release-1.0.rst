Release 1.0
===========

Release 1.0 is commit f9e653e. Its layouts, verdicts and hand-off come from
two commands on one clean checkout of that commit, with ``build/`` empty and
the locked limits beside the checkout: ``make signoff``, then
``make handoff``.

Verdicts
--------

From ``make signoff`` (109 min on 15 cores), each level's whole run with
``--record``:

::

    SIGNOFF PASS pcl_search: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl_encoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

::

    scan pcl: 5 chains of 3069, 3085, 3074, 3088, 167 flops, 12483 scan flops in all
    scan-sim: 0 of 3 levels fail
    four-state check: control outputs known from each reset's release, reads served
    flat timing: setup and hold met in both modes
    own checks: 0 faults
    ok    routed pins: 121 top, 32 bottom, 109 left, every pin on its frozen layer
    checks self-test: 11 of 11 bad inputs failed as they must

Release bars
------------

Nothing was pending, so each level was also run with ``signoff run
signoff/LEVEL.toml --release`` on the layouts of the clean checkout of
commit 5df206a, which the run above rebuilt to the same DEF at every level (equal checksums):

::

    SIGNOFF PASS pcl_search: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcl_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` wrote 39 files (``FILES`` among them) to ``build/handoff``, listed
with their sizes in ``FILES`` and with checksums in ``SHA256SUMS``:

::

    path size_bytes
    budgets.rst 4578
    gds/pcl.gds 112982100
    lef/pcl.lef 43404
    lef/pcl_encoder.lef 41537
    lef/pcl_search.lef 35748
    lib/pcl_encoder_fast.lib 679250
    lib/pcl_encoder_slow.lib 685284
    lib/pcl_encoder_typical.lib 676158
    lib/pcl_fast.lib 672010
    lib/pcl_search_fast.lib 574240
    lib/pcl_search_slow.lib 590279
    lib/pcl_search_typical.lib 578379
    lib/pcl_slow.lib 672053
    lib/pcl_typical.lib 676580
    netlist/pcl.v 17321158
    netlist/pcl_all_levels.v 35715006
    netlist/pcl_encoder.v 10260369
    netlist/pcl_search.v 8133479
    pinmap.csv 18757
    pinmap.rst 37259
    reports/pin_check.txt 540
    reports/sdc_read_back.txt 1375
    reports/view_ports.rst 4021
    sdc/pcl_encoder_func.sdc 118355
    sdc/pcl_encoder_shift.sdc 118368
    sdc/pcl_func.sdc 119762
    sdc/pcl_search_func.sdc 95236
    sdc/pcl_search_shift.sdc 95249
    sdc/pcl_shift.sdc 119779
    spef/pcl_encoder_fast.spef 17202666
    spef/pcl_encoder_slow.spef 17202564
    spef/pcl_encoder_typical.spef 17202666
    spef/pcl_fast.spef 31119695
    spef/pcl_search_fast.spef 8089097
    spef/pcl_search_slow.spef 8089097
    spef/pcl_search_typical.spef 8089097
    spef/pcl_slow.spef 31119695
    spef/pcl_typical.spef 31119694

Its own checks passed: every written SDC read back in ``sta`` with no
fault at SS and FF, the top's views agreed with flat timing within
9.1 ps at every port and corner (tolerance 10 ps), and the routed
top's pins stood on their frozen edges and layers.

What failed or was not run
--------------------------

- The first clean run (commit 5df206a) failed its last step,
  ``checks-self-test``, on a prerequisite that a clean checkout lacked; the
  release run above is the second, after the fix (``runs/closure.rst``).
- ``record`` is not applicable in a run that records, and ``lock`` was not
  applicable in the first clean run's partition runs, whose checkout did not
  yet have the locked limits beside it. It ran in every other run here.
- Surviving mutants, listed by the runs and not yet given better tests:
  ``rtl/pcl_encoder.sv:124`` (``~clear_request`` stuck at 1),
  ``rtl/pcl_encoder.sv:154`` and ``:164``, ``rtl/pcl_write_path.sv:295``,
  ``rtl/pcl_top_tree.sv:164``, ``rtl/pcl_leaf_stage.sv:92`` and ``:237``,
  ``rtl/pcl_pair_stage.sv:38`` and ``:104``, ``rtl/pcl_node_stage.sv:52``,
  ``rtl/pcl_search.sv:109`` and ``rtl/pcl_sram_256x32.sv:10`` (the mutant
  draws differ from run to run). Every mutant check passed.
- No chip-level timing, power or IR analysis, and no check of the bump array
  against a package's rules.
- Every SRAM path rests on typical-only timing views and is an estimate.
- The GDS differs byte for byte between the two clean runs while the DEFs
  are equal; the difference was not traced (the stream's date fields are
  the likely cause).
