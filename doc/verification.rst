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

Three more benches of ours stand beside the locked ones in
``tests/bench``. They are written from the specification and the interface
document, like the testbench, and reach table contents and request orders
that its runs do not (section Own benches).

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
  each grade with the flat figure beside each. It fails on negative flat
  slack and on any flat figure outside its budget. Its bad inputs are the
  top's clock at 300 ps, a budget that it cannot read and the encoder's key
  hold budget raised to 200 ps.
- ``make own-checks`` holds the final layouts to the partition utilization,
  the channel widths, the pin edges, the 5:1 outline, the SLVT share and the
  IR split read from each level's sign-off report at each grade (1.0% per
  partition and 2.0% at the top at 1.06 GHz, 0.5% and 2.5% at 1.25 GHz).
  The top's drop and the worst partition's drop on each rail add to at most
  3%.
- ``make check-pins-pcl`` holds the routed top's pins to the frozen edge
  assignment, each edge's pin count and each pin's layer, and every pin to
  the shape, layer and position of release 1.1. Its bad inputs are a pin
  moved to another edge (``make handoff-self-test``) and ``key_valid``
  moved 1 um along its edge (``make checks-self-test``).

- ``make encoder-bench`` runs the bench of the encoder alone
  (``tb/pcl_encoder_tb.sv``) in the four-state simulator. It drives the
  encoder's write-slot inputs as the interface allows and the top never
  does; the testbench notes (section Encoder bench) list what it checks.
  The sign-off command runs the same bench as an extra bench of the encoder
  level, counted by coverage and mutants but not at a release. Its bad input
  in the self-test is the encoder with ``clear_mode`` loaded in every cycle
  but the one of ``wr_pending``.

- ``make label-bench``, ``make search-bench`` and ``make table-bench`` run
  our own benches (section Own benches) in the four-state simulator at both
  grades, one simulator run for each of their runs. All three are CI steps
  and steps of ``make signoff``. The sign-off command runs the same benches
  as extra benches of the encoder, search and top levels at both grades.
  Their bad inputs in the self-test are the encoder with the clock of every
  fine entry's gate inverted, the search pipeline with leaf part 0 loaded
  whenever the command register holds a part-0 command, and the prefix
  compare with a code's label bit ignored where the code's last 1 is that
  bit.

The self-test also holds the testbench to the latency: built as the sign-off
command builds it, it must fail when run with the latency of
``tests/cases/latency.txt`` less one and plus one (``+latency_cycles``), and
when run from a folder without that file.

The hand-off has checks of its own, each seen to fail on a bad input
(``make handoff-self-test``): every written SDC is read back in a plain
timer with no message, and the top's timing views agree with flat timing
within 10 ps at every port and corner.

A miss of one of these stands in the pending list under a key without a colon.

Own benches
-----------

No bench of ours assumes a pipeline depth. Labels and results are taken
in key order as ``label_valid``, ``match_valid`` or ``result_valid``
returns, and the search bench and the table bench's ``core_reset`` run
drop the results they expect across a core reset. Each run ends with
``BENCH PASS`` or ``BENCH FAIL`` and takes ``+test=NAME`` and
``+period_ns=P``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - bench
     - run
     - checks
   * - ``pcl_label_tb`` (one ``pcl_encoder`` as ``dut``)
     - ``trie_spans``
     - At each step of both tries, a parent word spans next bytes 0x37 to
       0xff from child base 0xe0, and twelve children stand where the
       specification puts them for next bytes whose difference from
       ``child_lo`` sets each bit alone or borrows from the high nibble.
       Only the children carry labels, so each key must return its child's
       label.
   * - ``pcl_label_tb``
     - ``entries_behind_keys``
     - A write to each of the 32 fine entries of DP and SP and each of the
       15 protocol entries, held behind keys on every edge until one idle
       edge takes it. Every key ahead of the slot must keep the entry's old
       label and every key after it take the new one, the bounds being
       unchanged.
   * - ``pcl_search_tb`` (one ``pcl_search`` as ``dut``)
     - ``dropped_part``
     - A leaf written in three parts hits its rule. A part-0 command whose
       ``wr_valid`` has reached the pipeline is then dropped by a core reset
       before its claim, as the top drops a command in flight when both
       resets meet. The leaf written afterwards by parts 1 and 2 alone must
       take bits 127:0 from the last part 0 carried out, since a core reset
       keeps the holding registers and a dropped command changes nothing.
   * - ``pcl_search_tb``
     - ``node_fields``
     - A root and a level-2 node of each field (protocol, DP, SP and the
       value zero), each with one real key. Each is met with the selected
       label on one side of the key and the other labels on the other side,
       so a node that compares another label goes to the other child.
   * - ``pcl_table_tb`` (one ``pcl`` as ``dut``)
     - ``slot_codes``
     - In each search pipeline and the top tree in turn, 20 leaves whose
       slot ``s`` holds DP, SP and protocol codes that end in bit
       ``s + offset`` with all prefix bits 0 (offset -7 to 12), probed by
       one-hot labels of each field and by labels of 0. The expected result
       is the lowest slot that the prefix rule of the specification
       (Prefix codes) matches. It also reads WDATA0 to WDATA3 and COMMAND
       back after its first command.
   * - ``pcl_table_tb``
     - ``protocol_values``
     - Each protocol entry holds a value of its own, in two passes, the
       second with every value inverted, so that each value bit of each
       entry is met at 0 and at 1. Each value and each value with one bit
       inverted is looked up, and the protocol label is told by leaves of
       exact protocol codes in ``u_search0`` and ``u_search1``.
   * - ``pcl_table_tb``
     - ``core_reset``
     - A key on every edge, each with its own tag, through the power-up
       reset and five core resets in mid-traffic with ``hresetn`` high, held
       low for 8 to 30 cycles. One reset starts before the first key after
       the previous one can return, and another leaves that key as the only
       result between two resets. On every cycle from the power-up reset on,
       ``result_hit``, ``result_rule_id`` and ``result_tag`` must be 0 while
       ``result_valid`` is low, and each result must belong to the next key
       outside the reset windows of the specification (Clocks, resets and
       modes), hitting or missing a catch-all rule in ``u_search0`` by its
       DA.

The runs are short: ``pcl_label_tb`` takes about 16,000 cycles a run,
``pcl_search_tb`` under 4,000 and ``pcl_table_tb`` about 32,000, 4,500
and 1,200. In the sign-off command's Verilator build of the top,
``slot_codes`` took 0.7 s. ``make label-bench``, ``make search-bench`` and
``make table-bench`` took 7 s, 3 s and 15 s for both grades in the
four-state simulator, with its compiles.

Coverage
--------

The sign-off command's coverage check (90% of lines and of branches over
all runs of every bench) was run on the RTL of release 2.0 at the 1.25 GHz
configurations, within each mutant run below, and passed at every level in
every run. Coverage does not depend on the draw, and every draw of a level
gave the same figures. Before our own benches (the default draw's runs,
``build/mut/LEVEL-default``):

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - not reached
   * - ``pcl_1250``
     - 839 of 842 (99.6%)
     - 272 of 276 (98.6%)
     - ``pcl_ahb_regs.sv:202``, ``:203`` (reads of WDATA3 and COMMAND),
       ``pcl_pair_stage.sv:136`` (a root of field 2, SP),
       ``pcl_write_path.sv:175`` (the ``else`` of a level above 5)
   * - ``pcl_search_1250``
     - 213 of 214 (99.5%)
     - 77 of 78 (98.7%)
     - ``pcl_pair_stage.sv:136``
   * - ``pcl_encoder_1250``
     - 148 of 148 (100%)
     - 39 of 39 (100%)
     -

With our benches (the after runs of the Mutants section), the search
reaches every line and branch (214 and 78), and the top 841 of 842 lines
(99.9%) and 274 of 276 branches (99.3%). The top still does not reach
``pcl_pair_stage.sv:136``, since ``pcl_table_tb`` holds no SP root, nor
``pcl_write_path.sv:175``, whose ``else`` needs a command level above 5,
which the register interface refuses with ERROR. At a release the sign-off
command counts the locked benches alone, so the figures of the first table
are the ones that bind there.

Mutants
-------

The sign-off command draws its mutants from the RTL text, so one seed draws
the same mutants on every run of the same RTL. Release 2.0 changed the RTL
of every search stage, the trie walk, the port and protocol labels, the top
tree, the resolver, the write path and the band, so the draws were run again
on it: the default draw and seeds 1, 2 and 3 at every level, at the
1.25 GHz configurations. Each run had its own folder:

.. code-block:: sh

   signoff run signoff/LEVEL_1250.toml --only design,bench,coverage,mutants \
     [--seed N] -j 2 --out build/mut/LEVEL-DRAW

Every run ended ``SIGNOFF PARTIAL`` with its four checks passed, the bench
passing all its runs at 800 ps. The 1.06 GHz configurations were not run
for coverage and mutants, which do not depend on the clock period. CI runs
both at the top at 1.06 GHz. Caught of 30 over all modules (bar 26) and
of 20 in control logic (bar 14), before our own benches and after them:

.. list-table::
   :header-rows: 1

   * - configuration
     - draw
     - before, all
     - before, control
     - after, all
     - after, control
     - after-run folder
   * - ``pcl_1250``
     - default
     - 28/30
     - 19/20
     - 29/30
     - 19/20
     - ``pcl-default-after2``
   * - ``pcl_1250``
     - 1
     - 27/30
     - 20/20
     - 27/30
     - 20/20
     - ``pcl-1-after``
   * - ``pcl_1250``
     - 2
     - 30/30
     - 19/20
     - not rerun
     -
     -
   * - ``pcl_1250``
     - 3
     - 29/30
     - 19/20
     - 30/30
     - 19/20
     - ``pcl-3-after``
   * - ``pcl_search_1250``
     - default
     - 28/30
     - 17/20
     - 28/30
     - 18/20
     - ``pcl_search-default-after``
   * - ``pcl_search_1250``
     - 1
     - 28/30
     - 20/20
     - 29/30
     - 20/20
     - ``pcl_search-1-after``
   * - ``pcl_search_1250``
     - 2
     - 27/30
     - 19/20
     - 27/30
     - 19/20
     - ``pcl_search-2-after``
   * - ``pcl_search_1250``
     - 3
     - 28/30
     - 19/20
     - not rerun
     -
     -
   * - ``pcl_encoder_1250``
     - default
     - 29/30
     - 20/20
     - not rerun
     -
     -
   * - ``pcl_encoder_1250``
     - 1
     - 29/30
     - 19/20
     - not rerun
     -
     -
   * - ``pcl_encoder_1250``
     - 2
     - 28/30
     - 20/20
     - 29/30
     - 20/20
     - ``pcl_encoder-2-after``
   * - ``pcl_encoder_1250``
     - 3
     - 28/30
     - 20/20
     - 29/30
     - 20/20
     - ``pcl_encoder-3-after``

The before column is the run above on commit e000c57, with the locked
benches alone (at the encoder, ``pcl_tb`` and the encoder bench
``pcl_encoder_tb``). The after column is the same command on the
configuration that runs our benches as extra benches, as committed, with
``--out build/mut/LEVEL-DRAW-after``. The after runs made while the before
runs still read the old configuration took an identical copy of the new
one. A draw marked not rerun has only survivors that the table below gives
as equivalent or out of reach of every input, so no bench can change its
score. Two such draws, the top's seed 1 and the search's seed 2, were run
again all the same, and kept their scores and survivors. The top's default draw was run again once ``pcl_table_tb`` had its
protocol run (``pcl-default-after2``), and gave the same scores as its first
after run. The runs took 10 to 19 minutes each, two side by side at
``-j 2``. One run of the top's seed-3 draw ended on a SIGTERM during its
mutants and was run again in a new folder.

Survivors over the twelve draws: 30 before, 24 after. Our benches catch six
of them, one in each of the search's default and seed-1 draws, the
encoder's seed-2 and seed-3 draws and the top's default and seed-3 draws.
The sign-off command counts an extra bench for coverage and mutants only
outside a release. With ``--release`` the scores are those of the before
column at the search and the top, and at the encoder those of ``pcl_tb``
alone, which the runs' notes give (all and control: default 96.7% and
100%, seed 1 96.7% and 95.0%, seed 2 93.3% and 95.0%, seed 3 93.3% and
100%). Every draw passes both bars either way.

Release 2.1 took the unused node-select module out of the design files.
Seeds 1, 2 and 3 were drawn again at ``pcl_search_1250`` and ``pcl_1250``
on commit 771ddb1, and each gave the scores of the table above, before and
after our benches, with every survivor at a place that the table below
gives (runs/release-2.1.rst, section Mutant draws of seeds 1 to 3). The
default draws of release 2.1 are those of its release run: the top 28 of
30 and 19 of 20 with the locked benches, 29 and 19 with ours, the search
28 and 17, then 28 and 18, the encoder 29 and 20. The encoder's RTL did
not change and its draws were not run again.

A survivor is either caught now by a test written from the specification, or
it cannot change any port or register that the specification defines. The
reasons below were reached by reading the RTL against the specification.
Two equivalence-checker runs on the mutated top tree of release 1.1
(``pcl_top_tree.sv:164`` then, now ``:70``) ended inconclusive, with neither
a proof nor a trace that tells the two apart, so none of them is proved.
Places give the current file and line. The draws are named by level (top,
search, encoder) and seed (d for the default), those of release 1.1 at
1.06 GHz and those of release 2.0 (marked 2.0) at 1.25 GHz.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - place
     - mutation (draws)
     - why it survived
     - now
   * - ``pcl_leaf_stage.sv:45``
     - leaf part 0 loaded in every cycle that the command register holds a
       part-0 command, not at its claim (2.0 search d)
     - The holding register takes the same word earlier, and a part-2 write
       always came after the part-0 claim. The testbench drops only part 2
       of a leaf by both resets.
     - caught by ``pcl_search_tb``, run ``dropped_part`` (a part 0 dropped
       after it reached the pipeline, then a leaf written by parts 1 and 2)
   * - ``pcl_pair_stage.sv:135``
     - the root's field case item 1 (DP) matched for every field (2.0
       search 1)
     - No bench holds a root of field 2 (SP), so line 136 was never
       reached, and a root whose keys all lie at or below every label takes
       the same child whatever label it compares.
     - caught by ``pcl_search_tb``, run ``node_fields`` (a root and a node of
       each field, the other labels on the other side of the key)
   * - ``pcl_trie_walk.sv:114``
     - bit 0 of the high nibble of the next byte less ``child_lo`` stuck at
       0, SA level 2 (2.0 encoder 3)
     - No SA level-2 word had a child span in which a key's next byte has
       a high nibble an odd number above that of ``child_lo``.
     - caught by ``pcl_label_tb``, run ``trie_spans`` (offsets that set each
       bit alone or borrow, at every step of both tries)
   * - ``pcl_clock_gate.sv:9``
     - clock inverted at the gate of DP fine entry 1 (1.1 encoder 2, 2.0
       encoder 2)
     - Release 1.1 gave this as equivalent. Since release 2.0 registers
       each half's fine label on edge 2, an entry that loads half a cycle
       early gives the key just ahead of its write slot the new label with
       the old bounds (finding S9 of the design review). The ``writes`` run
       holds only an SP fine entry's write behind keys, and no DP one.
     - caught by ``pcl_label_tb``, run ``entries_behind_keys`` (a write to
       each fine entry and protocol entry held behind keys on every edge)
   * - ``pcl_prefix_match.sv:15``
     - code bit 8 stuck at 0 in the care term of label bit 10, slot 1 DP of
       ``u_search0`` (2.0 top d)
     - The care term falls only for a code that ends at bit 8 with prefix
       bits 10 and 9 at 0, met by a label that differs from it in bit 10
       alone. No slot-1 DP code of the testbench in ``u_search0`` is
       such a code.
     - caught by ``pcl_table_tb``, run ``slot_codes`` (codes that end in
       each bit with zero prefix bits, in every slot of every unit)
   * - ``pcl_proto_label.sv:55``
     - value bit 2 of protocol entry 11 stuck at 0 in its compare (2.0
       top 3)
     - No run met entry 11 with a value whose bit 2 is set, or with a key
       that differs from its value in bit 2 alone.
     - caught by ``pcl_table_tb``, run ``protocol_values`` (every value bit
       of every entry at 0 and at 1, and keys one bit away)
   * - ``pcl_prefix_match.sv:15``, ``:21``
     - a care or code bit of one slot's compare stuck or inverted,
       ``code != '0`` (now the term ``care[WIDTH-1] || code[WIDTH]``) stuck
       at 1 (1.1 top 1, 2, 3 in ``u_search0`` and ``u_search1``, search 1)
     - The slot codes of the ``ports`` case run in ``u_search2`` alone, and
       no case holds a code of 0.
     - caught by ``ports`` (slot codes of the bench in every unit), the
       one in slot 7 first by ``wildcard``
   * - ``pcl_node_stage.sv:103``
     - protocol label bit 1 stuck at 0 in ``u_search1`` (1.1 top 1)
     - No case compares a protocol code in ``u_search1`` with label bit 1
       set.
     - caught by ``ports``
   * - ``pcl_node_stage.sv:39`` to ``:45``
     - the CLEAR claim stuck at 0, or a count bit stuck or inverted so that
       the count skips words or moves on idle cycles (1.1 top 1 in
       ``u_search1`` and ``u_search2``, top 2 in ``u_search2``, search 2, 3)
     - Stale level-2 nodes were met in ``u_search3`` alone, after CLEARs whose
       claims came back to back, where a count that moves on idle cycles
       still visits every word.
     - caught by ``clear`` (stale words of every pipeline after a CLEAR amid
       keys)
   * - ``pcl_encoder.sv:188``
     - a count bit read inverted (1.1 encoder 1)
     - The same for stale encoder words.
     - caught by ``hosts`` (stale trie and coarse words after a CLEAR amid
       keys)
   * - ``pcl_pair_stage.sv:53``
     - CLEAR sets ``use_dst`` (1.1 search 3)
     - Every load after a CLEAR writes the mode registers.
     - caught by ``clear`` (mode registers left at zero)
   * - ``pcl_leaf_stage.sv:149``, ``:160``, ``pcl_node_stage.sv:142``
     - root cover taken over a smaller node cover, node cover ignored without
       a root cover, node cover ID bits stuck or inverted (1.1 search 1, 2,
       3)
     - No case has a node cover without a root cover, both covers with the
       node's the smaller, or cover IDs with each bit at 0 and at 1.
     - caught by ``wildcard`` (cover rules of the bench)
   * - ``pcl_node_select.sv:13``
     - a value bit stuck at 1 in one key compare of the root (1.1 search 2)
     - Only level-2 nodes had keys on every bit.
     - caught by ``wildcard`` (roots with all keys at 0xfff). Release 2.0
       compares the root's keys in ``pcl_key_compare`` and instantiates
       ``pcl_node_select`` nowhere.
   * - ``pcl_trie_walk.sv:109``
     - an invalid SA level-2 word continues the walk (1.1 encoder 3)
     - No case holds an invalid trie word with its child fields set.
     - caught by ``wildcard`` (invalid trie words)
   * - ``pcl_proto_label.sv:38``
     - the valid bit of entry 0 or 2 stuck at 1 (1.1 encoder 3)
     - Invalid entries were all zero, and an entry of value 0 and label 0
       gives label 0, as no match does.
     - caught by ``wildcard`` (invalid protocol entries)
   * - ``pcl_top_tree.sv:139``
     - every node write also writes node 7 (1.1 top 1)
     - The ``full`` case writes the nodes in ascending order, so node 7 is
       written last.
     - caught by ``full`` (nodes written in both orders)
   * - ``pcl_top_tree.sv:70``
     - ``command_pending`` kept through reset (1.1 top 2)
     - The top tree's dropped leaf was the last command of its run.
     - caught by ``fabric_reset`` (a command after each dropped leaf)
   * - ``pcl_encoder.sv:154``
     - one write slot too many for each command (1.1 encoder d)
     - The extra slot is harmless unless it is still owed when the next
       command is captured, which needs keys on every edge.
     - caught by ``writes`` (commands released across the COMMAND
       transfer)
   * - ``pcl_encoder.sv:164``
     - a write-slot marker left in flight by a core reset (1.1 encoder d, 3)
     - The marker counts for a replayed command only while that command
       waits behind keys.
     - caught by ``core_reset`` (a command held through a core reset behind
       keys)
   * - ``pcl_encoder.sv:214``
     - the SP fine table written as soon as the command arrives (1.1
       encoder 2)
     - No run held an SP fine entry write behind keys, so the early write was
       never met.
     - caught by ``writes`` (commands held behind keys)
   * - ``pcl_encoder.sv:157``
     - ``clear_mode`` taken from ``wr_clear`` in every cycle but the one with
       ``wr_pending`` (1.1 top 3, encoder 2; 2.0 top 3)
     - The write path raises ``wr_clear`` one cycle ahead of ``wr_pending``,
       so ``clear_mode`` holds the command's flag before its first claim
       either way.
     - caught by the encoder bench (``pcl_encoder_tb``, run ``tables``),
       whose CLEARs raise ``wr_clear`` with the pulse alone and whose
       one-slot request has ``wr_clear`` high beside the pulse; seen caught
       in the encoder's seed-2 draw of release 1.1. No input of the top
       reaches it, so it stays a survivor of the top's seed-3 draw, and the
       sign-off command does not count an extra bench at a release
   * - ``pcl_encoder.sv:124``
     - CLEAR loads the write select as a target (1.1 top d, encoder 3; 2.0
       top d, encoder 3)
     - CLEAR loads the command register without ``wr_valid``, so ``armed``
       stays low until the next encoder command loads it again, and the
       target is read only through ``stage_write``, which needs ``armed``.
     - equivalent, by reasoning
   * - ``pcl_encoder.sv:192``
     - the count's adder input bit 7 or the new count's bit 3 inverted
       (1.1 top 1, encoder 1; 2.0 top 1, encoder 1)
     - The count still steps through all 256 addresses in a cycle of 256
       claims, so each CLEAR zeroes every word in another order, and keys
       in the CLEAR window miss whatever the order.
     - equivalent, by reasoning
   * - ``pcl_write_path.sv:299``
     - the encoder's ``wr_pending`` register kept through reset (1.1 top d,
       2.0 top d)
     - The encoder registers the partition reset once, as the reset
       pipeline does for the write path, so the encoder is in reset from
       the same edge as this register. The value that the register keeps
       reaches the encoder while it is in reset, and the register is zero
       from the second reset edge.
     - equivalent, by reasoning
   * - ``pcl_top_tree.sv:72``
     - ``clear_count`` reset to 2 (1.1 top d)
     - The count is read only while ``command_pending`` is set, and the
       ``wr_valid`` that sets it also zeroes the count.
     - equivalent, by reasoning (the equivalence-checker runs above were
       inconclusive)
   * - ``pcl_clock_gate.sv:9``
     - clock inverted at the write path's command gate (1.1 top 1, 2.0
       top 1)
     - The register loads half a cycle early from staging registers that
       are already stable. In that half cycle only the CLEAR flag of write
       bus stage 1 samples it, one cycle early, and that flag reaches the
       encoder as ``wr_clear``, which is read only with the later
       ``wr_pending`` pulse. Bus stage 1 itself loads on ``launch``, a cycle
       after the capture.
     - equivalent, by reasoning
   * - ``pcl_search.sv:109``, ``pcl_pair_stage.sv:39``
     - a pipeline's command stays pending after its last claim or after
       CLEAR (1.1 top 1 in ``u_search3``, search d, 1, 2, 3; 2.0 top 1 in
       ``u_search3``, top 2 in ``u_search2``, search d, 1, 2, 3)
     - Later write slots of other targets repeat the pipeline's last command,
       or after CLEAR zero words that are already zero, until its next own
       command loads the register again, so each repeat writes what the
       word already holds. The next ``wr_valid`` reaches the pipeline only
       after the slot that it repeats has passed every stage.
     - equivalent, by reasoning
   * - ``pcl_pair_stage.sv:105``, ``pcl_leaf_stage.sv:251``
     - the edge 12 and edge 18 valid and claim registers kept through reset
       (1.1 search d, then edges 11 and 17)
     - Each follows a register that is reset, so it is zero from the second
       reset edge, and the core reset lasts at least 8 cycles.
     - equivalent, by reasoning
   * - ``pcl_node_stage.sv:63``, ``pcl_leaf_stage.sv:44``
     - a select compare that also takes select 6 (1.1 search d, 2; 2.0
       search d, 2)
     - Select 6 is not listed for a search pipeline, so the register
       interface refuses it with ERROR and it never reaches one. The
       partition ports list no select 6 either, so no bench of ours drives
       it.
     - equivalent, by reasoning
   * - ``pcl_leaf_stage.sv:81``, ``:102``, ``pcl_node_stage.sv:64``
     - one bit of the zeros that CLEAR writes set (1.1 search d, 2, 3; 2.0
       search d, 2, 3: leaf bits 22, 79 and 128, node bit 119)
     - The bit is a code bit of a slot whose valid bit CLEAR still zeroes
       (that of slot 2 is part 1 bit 15), or one of node bits 127:110,
       which no stage reads. A leaf is written whole, so a slot is valid
       only after a write that replaces the bit.
     - equivalent, by reasoning
   * - ``pcl_sram_256x32.sv:10``, ``pcl_sram_256x64.sv:10``
     - SP coarse write data bit 17 or 23, DA level-1 trie write data bit 18
       (1.1 encoder d, 1, 2; 2.0 encoder d, 1, 2)
     - Coarse word bits 29:12 and trie word bits 24:0 are zero in the
       specification, and the label units never read them.
     - equivalent, by reasoning
