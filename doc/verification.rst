Murrelet-PCL verification
=========================

The reference model (``model/``) classifies by linear search: the matching
rule with the smallest ID wins. The table builder turns a rule set into table
images and AHB-Lite write sequences, and a bit-exact emulation of the hardware
lookup walks those images. The tests in ``model/tests`` check that the two
agree on generated rule sets, including one set at each capacity limit and one
just past it.

The testbench (``tb/``) is written from the specification and the interface
document. It drives the top level through its ports only and checks every
result against the model's expected values.

Case files
----------

``model/make_cases.py`` writes the cases in ``tests/cases/``. A case is one
``NAME.hex`` file read with ``$readmemh``. Each line is one 288-bit word made of
nine 32-bit fields, most significant first: the operation and its arguments
``a1`` to ``a8``. Unused arguments are 0.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - arguments
   * - 0
     - end
     -
   * - 1
     - AHB write
     - ``a1`` address, ``a2`` data, ``a3`` 1 when ERROR is expected
   * - 2
     - AHB read
     - ``a1`` address, ``a2`` expected data, ``a3`` compare mask
   * - 3
     - wait idle
     - poll STATUS until busy is 0
   * - 4
     - key
     - ``a1`` DA, ``a2`` SA, ``a3`` DP (31:16) and SP (15:0), ``a4`` protocol,
       ``a5`` tag, ``a6`` expected hit, ``a7`` expected rule ID, ``a8`` a
       second allowed result when bit 31 is set (hit in bit 16, ID in 13:0)
   * - 5
     - idle
     - ``a1`` cycles with ``key_valid`` low
   * - 6
     - barrier
     - wait until both streams have reached it and every result is in

Between barriers the AHB operations (1 to 3) and the key operations (4 and 5)
form two streams that run at the same time, each in its own order. Keys are
sent one per cycle unless an idle operation says otherwise. The second allowed
result serves keys that are in flight while a write to their table goes on.

Testbench runs
--------------

The bench has twelve runs: ``workload``, ``random``, ``full``, ``ports``,
``hosts``, ``writes``, ``clear``, ``core_reset``, ``fabric_reset``,
``first_access``, ``wildcard`` and a run of the ``update`` case at another
``hclk`` phase. The testbench notes (section Runs) say what each covers, and
the design review names the run that covers each finding. The sign-off
command runs them on the RTL, on the synthesized and the routed netlists, and
against its mutants, at the top and at each partition where it stands.

Checks of our own
-----------------

The sign-off command does not trace scan chains, simulate in four states or
time the levels flat, so the project has its own checks for these, each seen
to fail on a bad input (``make checks-self-test``):

- ``make scan-sim`` shifts a pattern through every chain of the routed
  netlists, each partition alone and the whole top with all four search
  placements, and checks it at ``scan_out``.
- ``make fourstate`` runs the top's RTL from an all-unknown start through both
  resets and checks that no control output is unknown afterwards.
- ``make flat-timing`` times every level's routed netlist flat with each
  partition's parasitics on each of its instances, in both modes at SS and
  FF, and writes the port budgets with the flat figure beside each.
- ``make own-checks`` holds the final layouts to the partition utilization,
  the channel widths, the pin edges, the 5:1 outline, the SLVT share and the
  IR split (1.0% per partition, 2.0% at the top) read from each level's
  sign-off report.
- ``make check-pins-pcl`` holds the routed top's pins to the frozen edge
  assignment, each edge's pin count and each pin's layer. Its bad input
  (a pin moved to another edge) is in ``make handoff-self-test``.

The hand-off has checks of its own, each seen to fail on a bad input
(``make handoff-self-test``): every written SDC is read back in a plain
timer with no message, and the top's timing views agree with flat timing
within 10 ps at every port and corner.

A miss of one of these stands in the pending list under a key without a colon.
