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
result against the model's expected values. A second bench,
``tb/pcl_encoder_tb.sv``, drives the encoder alone through its own ports
(``make encoder-bench``).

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

The folder also holds ``latency.txt``, written by hand: one line
``latency_cycles N`` with the key-to-result latency that the specification
gives (Pipeline and latency). The testbench and the four-state check read it
at time 0 and fail when it cannot be read, and nothing else in them assumes a
pipeline depth. A change of the pipeline therefore edits the specification,
the RTL and this file, and leaves the benches as they are. The sign-off
command copies ``tests/cases`` with the bench at every level.

Testbench runs
--------------

The bench has twelve runs: ``workload``, ``random``, ``full``, ``ports``,
``hosts``, ``writes``, ``clear``, ``core_reset``, ``fabric_reset``,
``first_access``, ``wildcard`` and a run of the ``update`` case at another
``hclk`` phase. Besides the cases, the bench writes table sets of its own
and works out their results from the table formats. The testbench notes
(section Runs) say what each run covers, and the design review names the run
that covers each finding. The sign-off command runs them on the RTL, on the
synthesized and the routed netlists, and against its mutants, at the top and
at each partition where it stands.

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
  FF and at both grades (943 ps and 800 ps), and writes the port budgets of
  each grade with the flat figure beside each.
- ``make own-checks`` holds the final layouts to the partition utilization,
  the channel widths, the pin edges, the 5:1 outline, the SLVT share and the
  IR split read from each level's sign-off report at each grade (1.0% per
  partition and 2.0% at the top at 1.06 GHz, 0.5% and 2.5% at 1.25 GHz).
  The top's drop and the worst partition's drop on each rail add to at most
  3%.
- ``make check-pins-pcl`` holds the routed top's pins to the frozen edge
  assignment, each edge's pin count and each pin's layer. Its bad input
  (a pin moved to another edge) is in ``make handoff-self-test``.

- ``make encoder-bench`` runs the bench of the encoder alone
  (``tb/pcl_encoder_tb.sv``) in the four-state simulator. It drives the
  encoder's write-slot inputs as the interface allows and the top never
  does; the testbench notes (section Encoder bench) list what it checks.
  The sign-off command runs the same bench as an extra bench of the encoder
  level, counted by coverage and mutants but not at a release. Its bad input
  in the self-test is the encoder with ``clear_mode`` loaded in every cycle
  but the one of ``wr_pending``.

The self-test also holds the testbench to the latency: built as the sign-off
command builds it, it must fail when run with the latency of
``tests/cases/latency.txt`` less one and plus one (``+latency_cycles``), and
when run from a folder without that file.

The hand-off has checks of its own, each seen to fail on a bad input
(``make handoff-self-test``): every written SDC is read back in a plain
timer with no message, and the top's timing views agree with flat timing
within 10 ps at every port and corner.

A miss of one of these stands in the pending list under a key without a colon.

Mutants
-------

The sign-off command draws its mutants from the RTL text, so one seed draws
the same mutants on every run of the same RTL. Release 1.0 was held to the
default draw at each level. We ran seeds 1, 2 and 3 at every level as well
and took every mutant that survived any of the twelve draws. The release
record keeps the scores of each draw before and after the tests below.

A survivor is either caught now by a test written from the specification, or
it cannot change any port or register that the specification defines. The
reasons below were reached by reading the RTL against the specification.
Two equivalence-checker runs on the mutated top tree of
``pcl_top_tree.sv:164`` ended inconclusive, with neither a proof nor a trace
that tells the two apart, so none of them is proved.
The draws are named by level (top, search, encoder) and seed (d for the
default).

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - place
     - mutation (draws)
     - why it survived
     - now
   * - ``pcl_prefix_match.sv:15``, ``:19``
     - a care or code bit of one slot's compare stuck or inverted,
       ``code != '0`` stuck at 1 (top 1, 2, 3 in ``u_search0`` and
       ``u_search1``, search 1)
     - The slot codes of the ``ports`` case run in ``u_search2`` alone, and
       no case holds a code of 0.
     - caught by ``ports`` (slot codes of the bench in every unit), the
       one in slot 7 first by ``wildcard``
   * - ``pcl_node_stage.sv:92``
     - protocol label bit 1 stuck at 0 in ``u_search1`` (top 1)
     - No case compares a protocol code in ``u_search1`` with label bit 1
       set.
     - caught by ``ports``
   * - ``pcl_node_stage.sv:37`` to ``:43``
     - the CLEAR claim stuck at 0, or a count bit stuck or inverted so that
       the count skips words or moves on idle cycles (top 1 in ``u_search1``
       and ``u_search2``, top 2 in ``u_search2``, search 2, 3)
     - Stale level-2 nodes were met in ``u_search3`` alone, after CLEARs whose
       claims came back to back, where a count that moves on idle cycles
       still visits every word.
     - caught by ``clear`` (stale words of every pipeline after a CLEAR amid
       keys)
   * - ``pcl_encoder.sv:188``
     - a count bit read inverted (encoder 1)
     - The same for stale encoder words.
     - caught by ``hosts`` (stale trie and coarse words after a CLEAR amid
       keys)
   * - ``pcl_pair_stage.sv:52``
     - CLEAR sets ``use_dst`` (search 3)
     - Every load after a CLEAR writes the mode registers.
     - caught by ``clear`` (mode registers left at zero)
   * - ``pcl_leaf_stage.sv:139``, ``:150``, ``pcl_node_stage.sv:131``
     - root cover taken over a smaller node cover, node cover ignored without
       a root cover, node cover ID bits stuck or inverted (search 1, 2, 3)
     - No case has a node cover without a root cover, both covers with the
       node's the smaller, or cover IDs with each bit at 0 and at 1.
     - caught by ``wildcard`` (cover rules of the bench)
   * - ``pcl_node_select.sv:13``
     - a value bit stuck at 1 in one key compare of the root (search 2)
     - Only level-2 nodes had keys on every bit.
     - caught by ``wildcard`` (roots with all keys at 0xfff)
   * - ``pcl_trie_walk.sv:104``
     - an invalid SA level-2 word continues the walk (encoder 3)
     - No case holds an invalid trie word with its child fields set.
     - caught by ``wildcard`` (invalid trie words)
   * - ``pcl_proto_label.sv:38``
     - the valid bit of entry 0 or 2 stuck at 1 (encoder 3)
     - Invalid entries were all zero, and an entry of value 0 and label 0
       gives label 0, as no match does.
     - caught by ``wildcard`` (invalid protocol entries)
   * - ``pcl_top_tree.sv:217``
     - every node write also writes node 7 (top 1)
     - The ``full`` case writes the nodes in ascending order, so node 7 is
       written last.
     - caught by ``full`` (nodes written in both orders)
   * - ``pcl_top_tree.sv:164``
     - ``command_pending`` kept through reset (top 2)
     - The top tree's dropped leaf was the last command of its run.
     - caught by ``fabric_reset`` (a command after each dropped leaf)
   * - ``pcl_encoder.sv:154``
     - one write slot too many for each command (encoder d)
     - The extra slot is harmless unless it is still owed when the next
       command is captured, which needs keys on every edge.
     - caught by ``writes`` (commands released across the COMMAND
       transfer)
   * - ``pcl_encoder.sv:164``
     - a write-slot marker left in flight by a core reset (encoder d, 3)
     - The marker counts for a replayed command only while that command
       waits behind keys.
     - caught by ``core_reset`` (a command held through a core reset behind
       keys)
   * - ``pcl_encoder.sv:214``
     - the SP fine table written as soon as the command arrives (encoder 2)
     - No run held an SP fine entry write behind keys, so the early write was
       never met.
     - caught by ``writes`` (commands held behind keys)
   * - ``pcl_encoder.sv:124``
     - CLEAR loads the write select as a target (top d, encoder 3)
     - CLEAR loads the command register without ``wr_valid``, so ``armed``
       stays low until the next encoder command loads it again, and the
       target is read only through ``stage_write``, which needs ``armed``.
     - equivalent, by reasoning
   * - ``pcl_encoder.sv:157``
     - ``clear_mode`` taken from ``wr_clear`` in every cycle but the one with
       ``wr_pending`` (top 3, encoder 2)
     - The write path raises ``wr_clear`` one cycle ahead of ``wr_pending``,
       so ``clear_mode`` holds the command's flag before its first claim
       either way.
     - caught by the encoder bench (``pcl_encoder_tb``, run ``tables``),
       whose CLEARs raise ``wr_clear`` with the pulse alone and whose
       one-slot request has ``wr_clear`` high beside the pulse; seen caught
       in the encoder's seed-2 draw. No input of the top reaches it, and the
       sign-off command does not count an extra bench at a release
   * - ``pcl_encoder.sv:192``
     - the count's adder input bit 7 or the new count's bit 3 inverted
       (top 1, encoder 1)
     - The count still steps through all 256 addresses in a cycle of 256
       claims, so each CLEAR zeroes every word in another order, and keys
       in the CLEAR window miss whatever the order.
     - equivalent, by reasoning
   * - ``pcl_write_path.sv:295``
     - the encoder's ``wr_pending`` register kept through reset (top d)
     - The encoder's own reset register follows the same reset stage, so
       the encoder is in reset when that value reaches it, and the register
       is zero from the second reset edge.
     - equivalent, by reasoning
   * - ``pcl_top_tree.sv:164``
     - ``clear_count`` reset to 2 (top d)
     - The count is read only while ``command_pending`` is set, and the
       ``wr_valid`` that sets it also zeroes the count.
     - equivalent, by reasoning (the equivalence-checker runs above were
       inconclusive)
   * - ``pcl_clock_gate.sv:9``
     - clock inverted at the write path's command gate (top 1) and at the
       gate of fine entry 1 (encoder 2)
     - The register loads half a cycle early from inputs that are already
       stable, and in that half cycle nothing samples it but the compare of
       the write slot, which carries no key, or the launch register, which
       is still low.
     - equivalent, by reasoning
   * - ``pcl_search.sv:109``, ``pcl_pair_stage.sv:38``
     - a pipeline's command stays pending after its last claim or after
       CLEAR (top 1 in ``u_search3``, search d, 1, 2, 3)
     - Later write slots of other targets repeat the pipeline's last command,
       or after CLEAR zero words that are already zero, until its next own
       command loads the register again, so each repeat writes what the
       word already holds.
     - equivalent, by reasoning
   * - ``pcl_pair_stage.sv:104``, ``pcl_leaf_stage.sv:237``
     - the edge 11 and edge 17 valid and claim registers kept through reset
       (search d)
     - Each follows a register that is reset, so it is zero from the second
       reset edge, and the core reset lasts at least 8 cycles.
     - equivalent, by reasoning
   * - ``pcl_node_stage.sv:52``, ``pcl_leaf_stage.sv:43``
     - a select compare that also takes select 6 (search d, 2)
     - Select 6 is not listed for a search pipeline, so the register
       interface refuses it with ERROR and it never reaches one.
     - equivalent, by reasoning
   * - ``pcl_leaf_stage.sv:80``, ``:92``, ``pcl_node_stage.sv:53``
     - one bit of the zeros that CLEAR writes set (search d, 2, 3)
     - The bit is a code bit of a slot whose valid bit CLEAR still zeroes
       (that of slot 2 is part 1 bit 15), or one of node bits 127:110,
       which no stage reads.
     - equivalent, by reasoning
   * - ``pcl_sram_256x32.sv:10``, ``pcl_sram_256x64.sv:10``
     - SP coarse write data bit 17 or 23, DA level-1 trie write data bit 18
       (encoder d, 1, 2)
     - Coarse word bits 29:12 and trie word bits 24:0 are zero in the
       specification, and the label units never read them.
     - equivalent, by reasoning
