Murrelet-PCL specification
==========================

Murrelet-PCL classifies one IPv4 five-tuple per core cycle and returns the
highest-priority rule that matches it. Priority is the rule ID, and the smaller
ID wins. One RTL and one layout serve two speed grades on ASAP7: 1.06 GHz
(943 ps), which classifies 1.06 billion keys a second against 595 million
packets a second of minimum-size 400GbE, and 1.25 GHz (800 ps), which
classifies 1.25 billion keys a second against the 1,190.5 million minimum-size
frames a second of one 800GbE port (800 / 672). Every stage has a fixed
latency in core cycles, the same at both grades, so results leave in key order
and nothing stalls.

A key enters on the north edge and the encoder turns its five fields into
labels. Four search pipelines and the all-wildcard tree search the labels in
parallel, and the resolver merges their five answers, which leave on the south
edge. Table writes come in on AHB-Lite at the west end and are carried out in
idle lookup cycles.

We follow the prefix inclusion coding and the split of rules by wildcard of
*A multi-pipeline architecture for high-speed packet classification* (Pao and
Lu), sections 1 and 2 and its Table 1. The stride-wise range compare of
*Range-enhanced packet classification to improve computational performance on
field programmable gate array* (Ponnuswamy and Devi), section 2, is not used
for the ports: a coarse table indexed by the high byte with a small fine range
table gives the same labels with one macro read.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - units
     - macros
   * - ``pcl`` (top)
     - 1
     - ``pcl_ahb_regs``, ``pcl_write_path``, ``pcl_tag_delay``,
       ``pcl_top_tree``, ``pcl_resolver``, ``pcl_reset_pipe``
     - 1 x ``fakeram_256x128``, 1 x ``fakeram7_64x256``
   * - ``pcl_encoder``
     - ``u_encoder``
     - ``pcl_trie_walk`` (DA and SA), ``pcl_port_label`` (DP and SP),
       ``pcl_proto_label``
     - 8 x ``fakeram_256x64``, 2 x ``fakeram7_256x32``
   * - ``pcl_search``
     - ``u_search0`` to ``u_search3``
     - ``pcl_pair_stage``, ``pcl_node_stage``, ``pcl_leaf_stage``
     - 5 x ``fakeram_256x128``

Wrappers: ``pcl_sram_256x128``, ``pcl_sram_256x64``, ``pcl_sram_256x32``,
``pcl_sram_64x256``, ``pcl_clock_gate`` (around ``ICGx1_ASAP7_75t_R``) and
``pcl_sync`` (two flip-flops). Every macro has a registered read: the word at
the address sampled on a rising edge appears after that edge. A write replaces
the word.

Rule classes
------------

A rule has an ID (0 to 16,383), a DA prefix, an SA prefix, a protocol (a value
or any) and a DP and an SP range. A prefix of length 0 is a wildcard. Rules are
split by which of DA, SA and protocol are wildcards:

.. list-table::
   :header-rows: 1

   * - class
     - DA
     - SA
     - protocol
     - held in
     - pair index
   * - 1
     - prefix
     - prefix
     - value
     - ``u_search0``
     - DA and SA labels
   * - 2
     - prefix
     - prefix
     - any
     - ``u_search1``
     - DA and SA labels
   * - 3
     - prefix
     - any
     - any
     - ``u_search2``
     - DA label
   * - 4
     - any
     - prefix
     - any
     - ``u_search3``
     - SA label
   * - 5
     - any
     - any
     - any
     - top tree
     - none

A rule of class 3, 4 or 5 with a protocol value is still held by its pipeline
or by the top tree, since the protocol is compared in the rule slot. The class
that a pipeline holds is set by its table contents and its mode register alone.

Labels
------

The encoder turns each field into a label. Labels are 12 bits for DA, SA, DP
and SP and 4 bits for the protocol. A label names the longest prefix, or the
smallest elementary range, that the value falls in, so it stands for every
enclosing prefix or range. For addresses and the protocol, label 0 means that
nothing matched. Every port lies in some elementary range, and the first of
them (from port 0) has label 0.

DA and SA tries
~~~~~~~~~~~~~~~

Each address field has a stride-8 trie of four levels, one ``fakeram_256x64``
per level. Level 1 is indexed by the first address byte. A word of any level:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - ``valid``
   * - 62
     - ``label_valid``: a prefix ends in this word's span
   * - 61:50
     - ``label``
   * - 49
     - ``child_valid``
   * - 48:41
     - ``child_base``: word of the child node's first entry at the next level
   * - 40:33
     - ``child_lo``: lowest next byte that the child node covers
   * - 32:25
     - ``child_hi``: highest next byte that the child node covers
   * - 24:0
     - zero

The walk starts with label 0 at word ``addr[31:24]`` of level 1. At each level,
an invalid word ends the walk. A valid word with ``label_valid`` set replaces
the label. If ``child_valid`` is set and the next byte ``b`` lies in
``child_lo`` to ``child_hi``, the walk goes on at word
``(child_base + b - child_lo) mod 256`` of the next level, else it ends. The
next bytes are ``addr[23:16]``, ``addr[15:8]`` and ``addr[7:0]``. The child
fields of level 4 are ignored. Prefixes are expanded within each level (a /12
fills sixteen entries of its level-2 node), so a label found deeper always
belongs to a longer prefix.

Capacity per field is 256 words at each of levels 2 to 4, where a child node
takes ``child_hi - child_lo + 1`` words, and 4,095 distinct prefixes. A set of
hosts whose first three bytes are all different needs three words a host, so
256 such hosts fill the field. The table builder reports any overflow.

Ports
~~~~~

Each port field has a ``fakeram7_256x32`` indexed by the port's high byte and a
table of 32 fine ranges in registers. The coarse word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - ``valid``
   * - 30
     - ``fine``: look in the fine table first
   * - 29:12
     - zero
   * - 11:0
     - ``label``

A fine entry (written as 64 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 44
     - ``valid``
   * - 43:28
     - ``lo``
   * - 27:12
     - ``hi``
   * - 11:0
     - ``label``

An invalid coarse word gives label 0. A valid one that is not ``fine`` gives
its label. A ``fine`` word gives the label of the lowest-numbered valid fine
entry with ``lo <= port <= hi``, or its own label if none holds the port. The
table builder splits the port space at every rule bound into elementary ranges
and numbers them in ascending order, so a rule's range is a run of labels and
is stored as one or more prefix codes over the label (range-to-prefix
expansion, each prefix taking a slot). This is the fault R3 of the design
review: six well-known ports in one high byte each get their own label from
the fine table.

Protocol
~~~~~~~~

Fifteen protocol entries in registers, each ``{valid[12], value[11:4],
label[3:0]}`` at addresses 0 to 14. The lowest-numbered valid entry whose value
equals the key's protocol gives the label, and none gives label 0.

Prefix codes
~~~~~~~~~~~~

A rule slot holds a label prefix as a code one bit wider than the label: the
prefix bits, then a 1, then zeros. For a W-bit label and a (W+1)-bit code ``c``,
label bit ``i`` is compared with ``c[i+1]`` when ``c[i:0]`` holds a 1, and is
ignored otherwise. ``1 << W`` is the wildcard, ``(v << 1) | 1`` is the exact
value ``v``, and 0 matches nothing.

Search pipeline tables
----------------------

Mode register
~~~~~~~~~~~~~

Two bits: ``use_dst`` (bit 0) and ``use_src`` (bit 1). A label that is not used
is masked to zero before both the pair index and the tag compare, so a
source-wildcard class is indexed by its destination labels alone, and the tag
field of a label that is not used must be zero. CLEAR zeroes the register.

Address pairs (macro 1)
~~~~~~~~~~~~~~~~~~~~~~~

The pair index is ``(dst[7:0] & {8{use_dst}}) ^ (src[7:0] & {8{use_src}})``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:126
     - zero
   * - 125
     - ``valid``
   * - 124:113
     - ``tag_dst``, compared with the masked DA label
   * - 112:109
     - ``tag_src``, compared with bits 11:8 of the masked SA label
   * - 108:0
     - root node, as bits 108:0 of a node word

A pair word that is invalid or whose tag differs gives a miss. With both labels
used the tag and the index together confirm all 24 label bits, since
``src[7:0]`` is the index XOR ``dst[7:0]``.

Nodes (macro 2, and the root in macro 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:110
     - zero
   * - 109
     - ``valid`` (macro 2 only)
   * - 108:107
     - ``field``: 0 protocol, 1 DP, 2 SP, 3 the value zero
   * - 106:23
     - ``key[i]`` at ``23 + 12 i``, i = 0 to 6, ascending
   * - 22:15
     - ``child_base``
   * - 14
     - ``cover_valid``
   * - 13:0
     - ``cover_id``

The search value ``v`` is the selected label, the protocol label being
zero-extended to 12 bits. The child is ``(child_base + n) mod 256``, where
``n`` counts the keys with ``key[i] <= v``. A node with ``m`` real keys puts
``7 - m`` keys of 0 first, so its children are ``m + 1`` adjacent words. The
child of a root is a macro-2 word. An invalid level-2 node gives a miss,
whatever the root's cover rule. The child of a level-2 node is a leaf.

The cover rule is the best rule that holds every key that reaches the node. It
is carried down the walk and merged with the leaf's answer, so a rule that
covers a whole node takes no leaf slot.

Leaves (macros 3 to 5)
~~~~~~~~~~~~~~~~~~~~~~

A leaf is 384 bits at one address of macros 3 (bits 127:0), 4 (bits 255:128)
and 5 (bits 383:256). It holds ``RULES_PER_LEAF`` = 8 slots of 48 bits, slot
``j`` at bits ``48 j + 47`` to ``48 j``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47
     - ``valid``
   * - 46:33
     - ``rule_id``
   * - 32:20
     - DP code (13 bits)
   * - 19:7
     - SP code (13 bits)
   * - 6:2
     - protocol code (5 bits)
   * - 1:0
     - zero

A slot hits when it is valid and all three codes match. Slots are stored in
ascending ID order, so the leaf's answer is the lowest hitting slot. The
pipeline's answer is the smallest ID among the leaf's answer and the valid
cover rules of the root and the level-2 node. A slot needs 46 bits, since
priority interleaves across classes and a copied rule keeps its one ID
(finding R1).

Top tree
--------

The all-wildcard class sits in a short tree at the top. Its root and its eight
level-2 nodes are registers in the node format (bits 109:0). The root's child
is node ``(child_base + n) mod 8`` and a level-2 node's child is leaf
``(child_base + n) mod 64``. A leaf is 384 bits: bits 255:0 from the
``fakeram7_64x256`` and bits 383:256 from words 0 to 63 of the
``fakeram_256x128``, in the slot format above. An invalid root or level-2 node
gives a miss, whatever the root's cover rule.

Capacity
--------

Capacity is a packing rule, not a rule count. Each search class has 256 pair
words, 256 level-2 nodes, 256 leaves and 2,048 slots. The top has one root,
eight nodes, 64 leaves and 512 slots. The table builder counts:

- a pair for every combination of labels (masked by the mode) under which some
  rule of the class matches, so a rule on an enclosing prefix is copied into
  the pairs of the prefixes nested in it;
- two pairs whose indices are equal as an overflow, since the index is formed
  from the labels;
- a slot for every prefix code of a rule's port ranges, and for every leaf that
  a rule reaches, unless a cover rule on the walk has a smaller ID;
- the encoder's words per field and level as above, 32 fine ranges per port
  field and 15 protocols.

These counts are upper bounds. The builder cuts a rule's codes to the labels
that can reach a leaf, lets a rule that covers a whole leaf take one wildcard
slot, and shares identical nodes and leaves between pairs.

Leaves are written atomically (see table writes), so a full leaf can be
changed in place and no leaves are kept free. A structural change that moves a
node's children needs as many free words as the new children, which software
keeps in reserve as it needs.

Pipeline and latency
--------------------

Edges count from the edge on which the encoder's input register samples the
key. A write slot is claimed on that edge when ``key_valid`` is low.

.. list-table::
   :header-rows: 1

   * - edge
     - place
     - step
   * - 0
     - encoder input register, top tag delay
     - key, ``key_tag`` and the CLEAR-window bit sampled
   * - 1
     - encoder
     - trie level 1 read; port coarse tables read and fine bounds compared by
       byte; protocol entries compared
   * - 2
     - encoder
     - trie level 1 word's label taken and its child fields registered; in
       each half of the fine table, whether a range holds the port and the
       label of the lowest-numbered one; protocol label selected
   * - 3, 5, 7
     - encoder
     - trie levels 2 to 4 read, each at the child address formed in the same
       cycle from the fields registered on the edge before; port label
       selected at 3 (fine or coarse)
   * - 4, 6, 8
     - encoder
     - child fields of levels 2 and 3 registered; final labels at 8
   * - 9
     - encoder output register
     - labels on the band
   * - 10
     - band label registers
     - first half of the band hop
   * - 11
     - search and top-tree input registers
     - second half of the band hop
   * - 12, 13
     - search
     - macro 1 read, then the tag compare and the root's key compares
       registered with its child base
   * - 14, 15
     - search
     - macro 2 read at the child formed in the same cycle from the root's
       count, then the node's key compares registered with its child base
   * - 16, 17
     - search
     - leaf read at the child formed in the same cycle from the node's count,
       then the slot compares
   * - 18, 19
     - search
     - priority select, then cover merge into the output register
   * - 20
     - resolver input register
     - one band hop
   * - 21
     - result output register
     - five-way merge

A key sampled on edge 0 gives ``result_valid`` after edge 21, so the latency is
21 cycles against the limit of 29, at both grades. ``pcl_tag_delay`` carries
``key_valid``, ``key_tag`` and the CLEAR-window bit from edge 0 to edge 21.

The top tree samples the labels on edge 11 as the search pipelines do. It
picks the root's child on edge 12 as a one-hot node select, loads that node
on edge 13 and registers its key compares and child base on edge 14, reads
the leaf on edge 15 at the child formed in that cycle, registers the slot
compares on 16, the priority select on 17 and the cover merge on 18, and its
output register meets the search pipelines' on edge 19.

Each compare of a key with the search value is registered as a thermometer
of seven bits (key ``i`` at or below the value), and the child address is
formed from it and the child base in the cycle that reads the child, so that
no macro read and no adder share a cycle. In the trie walk the next byte is
known before the read, so the difference from ``child_lo`` and the span
compares stay in the read cycle, and only the addition of the child base
moves to the cycle of the next level's read.

The fine port ranges are registers that a write changes on edge 1 of its
slot, which is edge 2 of the key just ahead of the slot. A key must take
each entry's bounds and label from the same table, so it reads both before
its edge 2: the bounds are compared on edge 1, each half of the table
registers its lowest-numbered match with that entry's label on edge 2, and
edge 3 only chooses between the halves and the coarse label.

Registers of the 1.25 GHz pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline of release 1.1 met 943 ps with 20 cycles. At 800 ps each path
that missed is split at its cause, and one cycle is added, the band hop of
the labels. The registers that this adds or changes, at an area of 0.3645 um2
a scan flip-flop, against the room that each partition had to its 56%
utilization ceiling at release 1.1 (about 222 um2 in a search pipeline and
about 100 um2 in the encoder):

.. list-table::
   :header-rows: 1

   * - level
     - change
     - flip-flops
   * - ``pcl_search``
     - root and node compares registered as seven key bits and the child
       base (15 bits) in place of the child address (8 bits), twice, and the
       walk's miss registered apart from the slot compares
     - +15 (about 5 um2)
   * - ``pcl_encoder``
     - trie levels 1 to 3 of both fields: the next byte less ``child_lo``
       in two 4-bit halves, the child base less the low half's borrow, and
       the span bit (17 bits) in place of the next address and the span bit
       (9 bits)
     - +48 (about 17 um2)
   * - ``pcl_encoder``
     - each port field: for each half of the fine table a match bit and the
       label of its lowest-numbered match, and the coarse word's ``valid``,
       ``fine`` and label (40 bits) registered on edge 2, and one register
       fewer in the label's delay line (12 bits)
     - +56 (about 20 um2)
   * - ``pcl_encoder``
     - protocol: the 15 entry compares registered on edge 1, and one register
       fewer in the label's delay line (4 bits)
     - +11 (about 4 um2)
   * - ``pcl``
     - band label registers, one bank west and one east of the encoder
       (54 bits each)
     - +108
   * - ``pcl``
     - write bus: a fourth stage to each search pipeline (140 bits each)
     - +560
   * - ``pcl``
     - top tree: one-hot node select (8 bits for 3) and the node's
       thermometer and child base (13 bits for the leaf address's 6), and
       ``pcl_tag_delay`` one stage longer (18 bits)
     - +30
   * - ``pcl``
     - resolver: each input rule ID registered twice on edge 20, one copy
       for the pairwise compares and one for the merge (70 bits)
     - +70

The encoder's added flip-flops take about 42 um2 of its 100 um2 and the
search's about 5.5 um2 of its 222 um2, before the cells that synthesis at
800 ps sizes up. The top has no utilization ceiling, and its cell count stays
well inside its limit.

Band hops
~~~~~~~~~

The labels cross up to 300 um of band from the encoder to the far search
pipelines, which one period of 800 ps does not cover. They therefore pass one
band register stage on edge 10 on their way to every search pipeline and to
the top tree, and the encoder's ``label_valid`` and ``label_slot`` pass it
too. The matches take one band hop from the search output registers (edge 19)
to the resolver input register (edge 20), without a band register. The
resolver stands beside the top tree east of the encoder, about 270 um of band
from ``u_search0``. On the layout of release 1.1 at 800 ps this hop took
563 ps from the clock to the resolver's input with +132 ps of setup slack,
against 783 ps and -65.5 ps for the labels, whose far search inputs also
carry hold buffers. Flat timing at 800 ps judges both hops on every layout.

Table writes
------------

Software stages a table word in WDATA0 to WDATA3 and writes COMMAND. The
command crosses to the core, goes east on the write bus, and is carried out in
the next idle lookup cycle (a write slot). The command target:

.. list-table::
   :header-rows: 1

   * - level (COMMAND 15:13)
     - select (COMMAND 12:8)
     - address (COMMAND 7:0)
     - data
   * - 0 encoder
     - 0 to 3 DA trie levels 1 to 4, 4 to 7 SA trie levels 1 to 4
     - word
     - WDATA1:WDATA0
   * - 0 encoder
     - 8 DP coarse, 9 SP coarse
     - high byte
     - WDATA0
   * - 0 encoder
     - 10 DP fine, 11 SP fine
     - entry 0 to 31
     - WDATA1:WDATA0
   * - 0 encoder
     - 12 protocol
     - entry 0 to 14
     - WDATA0
   * - 1 to 4 ``u_search0`` to ``u_search3``
     - 0 mode, 1 pair (macro 1), 2 node (macro 2)
     - word (mode: ignored)
     - WDATA3 to WDATA0
   * - 1 to 4
     - 3 leaf part 0, 4 leaf part 1 (held)
     - ignored
     - WDATA3 to WDATA0
   * - 1 to 4
     - 5 leaf part 2 (writes the leaf)
     - leaf
     - WDATA3 to WDATA0
   * - 5 top tree
     - 0 root, 1 node
     - node 0 to 7 (root: ignored)
     - WDATA3 to WDATA0
   * - 5 top tree
     - 2 leaf part 0, 3 leaf part 1 (held)
     - ignored
     - WDATA3 to WDATA0
   * - 5 top tree
     - 4 leaf part 2 (writes the leaf)
     - leaf 0 to 63
     - WDATA3 to WDATA0

A leaf takes three commands. The first two fill holding registers with bits
127:0 and 255:128, and the third writes all of the leaf's macros in one slot
with bits 383:256 from its own data. A lookup therefore sees the old leaf or
the new one, never a mixture. A select or level not listed gets ERROR. An address past the end of an
encoder register table (fine entries 32 to 255, protocol entries 15 to 255) is
accepted and writes nothing. Top-tree node and leaf addresses use their low
three and six bits.

Every command claims exactly one write slot, CLEAR claims 256. The stage that
owns the target writes it as the claim passes, the last of them (the search
leaves) on edge 16 and the top tree's leaves on edge 15, and the claim carries
no key, so that macro is not read in that cycle. CLEAR zeroes every macro word
and every table register over its 256 claims, each stage counting its own
claims for the address. The mode registers are zeroed on the first claim.

Write slot timing
~~~~~~~~~~~~~~~~~

Counts are in core cycles from edge ``c``, on which the core captures a
command: its command register, the launch flag and the CLEAR-window register
load on ``c``. The core captures a command on the third or fourth ``clk`` edge
after the ``hclk`` edge that ends the COMMAND or CONTROL write's wait state.

- The write bus has a register stage at most every 250 um of band. Stages 1
  to 3 load on ``c + 1`` to ``c + 3``; the third stands beside the encoder
  and beside the top tree. The search pipelines lie farther, so their bus
  has a fourth stage, loaded on ``c + 4``.
- ``wr_pending`` trails the command by one cycle at every stage, so the
  encoder's write input register samples it on ``c + 5`` and its count of
  owed claims rises on ``c + 6``. The first slot that the command claims has
  its edge 0 on ``c + 7`` or later. Every level's command register is loaded
  by then (the encoder's on ``c + 5``, the search pipelines' on ``c + 6``),
  and the claim reaches the search input registers on its edge 11.
- The write path counts a claim when it reaches the second return register,
  two cycles after the top-tree input register (edge 13 of the slot). After
  the last claim is counted it waits three cycles, and the acknowledge rises
  on edge 17 of the last slot, one cycle after the search leaf write on
  edge 16.
- The fabric drops the request on the third or fourth ``hclk`` edge after the
  acknowledge rises, and a WDATA write sampled on a later edge is served.
  STATUS shows not busy within ten ``hclk`` cycles of the acknowledge rising.

Keys sampled while the CLEAR window is open return ``result_hit`` low. The
window opens three cycles after the core captures CLEAR (the tag delay sees it
from edge ``c + 4``), which is at least two cycles before its first claim
(edge 0 on ``c + 7`` or later), and closes when the command completes. While
the core is in reset, the window register follows a CLEAR request that the
fabric holds, and the window's bus stages and tag-delay bits have no reset.
So after a core reset with a CLEAR held, the window is open from the first
accepted key until the replayed CLEAR completes, and after a core reset with
no CLEAR held it is closed.

Outline and areas
-----------------

The outline is fixed at RTL freeze from the measured areas. Each partition is
sized to 54% utilization (cells, taps and macros over the core) at its
detailed placement, and its routed utilization stays within 2 points of 54%
(56% at most). Each runs the full height above the south band, and the strip
is then closed to five times its height. The figures below are from the
routed layouts of the frozen RTL at release 1.0 (``make route-pcl`` in the
clean-checkout run of ``runs/closure.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - width (um)
     - height (um)
     - die area (um2)
     - utilization placed / routed
   * - ``pcl_search`` (each of four)
     - 117.072
     - 126.630
     - 14,825
     - 54.2% / 54.5%
   * - ``pcl_encoder``
     - 132.624
     - 126.630
     - 16,794
     - 54.4% / 55.4%
   * - ``pcl`` (the strip)
     - 703.350
     - 140.670
     - 98,940
     - 

The strip holds an 11.88 um south band, 6.05 um plain channels and the control
and top columns, and its length is exactly five times its height.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 0.943 ns (1.06 GHz grade) or 0.800 ns (1.25 GHz grade)
     - 10 ns
   * - ``hclk``
     - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - 10 ns

Both resets are active low and synchronous to their own clocks at the pins,
and are asserted for at least 8 cycles of their clock. At power-up they are
asserted together and overlap for at least 8 ``hclk`` cycles.

- ``rst_n`` passes three flip-flops to every level, so all stages enter and
  leave reset on the same edge. The first two (``pcl_reset_pipe``) stand in
  the band west of the encoder. The second drives the third, which is each
  partition's own reset register, the top tree's and the top's core reset
  register, over up to 400 um of buffered band in one cycle. Flat timing judges that hop at
  both grades; on the layout of release 1.1 at 800 ps every partition's hop
  kept more than 60 ps of setup slack. If ``rst_n`` is first sampled
  high on edge ``n``, the first key accepted is the one sampled on edge
  ``n + 3``. If ``rst_n`` is first sampled low on edge ``m``, every stage is in
  reset from edge ``m + 3``, so a key sampled on edges ``m - 18`` to ``m + 2``
  gives no ``result_valid`` and a key sampled earlier gives its result. A core
  reset keeps the tables.
- ``hresetn`` resets ``pcl_ahb_regs`` directly, so the first transfer after its
  release is served.
- A command held by the fabric replays in full once the core is out of reset,
  since the fabric never withdraws a request. Every command is idempotent, so a
  replay leaves the same tables.
- Core ready is low from a core reset until 16 core cycles after it ends, which
  is more than four ``hclk`` cycles, so the fabric always sees it.
- A fabric reset alone leaves lookups running. A request raised before it is
  carried out, and STATUS shows busy until the core's busy level has fallen.
  WDATA0 to WDATA3, COMMAND and the CLEAR flag have no reset, and the request
  flag is cleared by a fabric reset only while the core is in reset too, so
  a request that the core has not yet captured is captured unchanged.
  A request held across a fabric reset still counts as held, so WDATA writes
  get ERROR until it completes. With both resets together (any overlap of the
  two) a command in flight is dropped, except that a core reset that starts in
  the last five ``hclk`` cycles of a fabric reset may leave the command to be
  carried out. A CLEAR dropped this way can leave the tables partly cleared
  with the window closed, so software repeats it.

Every flip-flop with a reset uses a synchronous one. Macros and the registers
that hold table contents (protocol entries, fine port ranges, mode registers,
the top tree's nodes and the leaf holding registers) have no reset. Nor have
the staging registers of the fabric side, the core's command register, and
the CLEAR-window bit's three bus stages and its place in the tag delay. They keep
their contents through a core reset, are undefined at power-up and are zeroed
by CLEAR.

In ``shift`` both clocks come from the tester at 100 MHz and ``scan_en`` is
high. Scan is full, with muxed-D flip-flops. Each partition has four chains.
The top has chains 0 to 3 in ``clk``, each running through chain ``i`` of
``u_search0``, ``u_search1``, ``u_encoder``, ``u_search2`` and ``u_search3`` and
then the top's own flip-flops, and chain 4 in ``hclk``.
