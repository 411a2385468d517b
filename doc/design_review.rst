Design review
=============

Before design work the plan was checked against concrete cases: table
contents against the macros, area and pins against the floorplan, budgets
across the partition boundaries and corners, and the hazards of writes and
resets. Each finding below is shown by a case that breaks the plan. R1 to R13
came from the first review and R14 to R18 from a second review of the fixed
plan. The specification and the interface document carry every fix. S1 and
S2 came from a review of the plan of the 1.25 GHz grade, and S3 to S8 from a
review of the specification's new pipeline, worked through from the
requirements and the specification alone before the RTL followed it. S9 was
found when the RTL first followed the new pipeline. H1 to H5 came from a
review of the plan of release 2.1, which takes hold repair and clock spread
out of the release 2.0 layouts at their causes on the same RTL.

The last column names the testbench run (see the verification notes), the
model test or the layout and sign-off run that covers the finding. Every
testbench run and model test named there passes, on the RTL and, through the
sign-off command's gate-level runs, on the routed netlists. Where a layout
check still stands open, the entry says so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A 32-bit rule slot cannot hold a rule. The slot needs the 14-bit rule ID,
       because priority interleaves across the classes and a copied rule keeps
       its ID, and with the DP, SP and protocol codes that is at least 42 bits.
       Eight 32-bit slots a leaf would have held 1,280 rules per class.
     - high
     - 48-bit slots. Macro 1 holds the address pair with its root node, macro
       2 the level-2 nodes and macros 3 to 5 the 384-bit leaves. The top tree
       keeps its root and eight nodes in registers and reads each leaf from
       both of its macros at once. The macro count is unchanged.
     - ``full``
   * - R2
     - Capacity given as a rule count was false. One root per pair stops a
       class at 256 pairs, and 300 host pairs fail. A pair owns whole leaves,
       so 128 pairs of 9 rules fill all 256 leaves with 1,152 rules. A
       catch-all rule in the top tree takes a slot in all 64 leaves.
     - high
     - Capacity is a packing rule over pair words, nodes, leaves, slots and
       copies. The cover rule of a node word holds a rule that covers the
       whole node without a leaf slot. The table builder reports overflow.
     - model capacity tests, ``random``
   * - R3
     - DP 21, 22, 23, 25, 53 and 80 all have high byte 0. One 32-bit coarse
       word cannot label them apart. A rule on port 22 then misses or takes
       the label of a neighbouring range.
     - high
     - The coarse word gives a label or marks its byte as fine. A fine byte is
       labelled from 32 ranges per port field, compared on the whole 16-bit
       port.
     - ``ports``
   * - R4
     - An address field has 65,536 bits of trie, and 4,096 distinct /32 hosts
       need more than 87,800 bits to tell apart. Hosts past the node format's
       limit fall back to an enclosing prefix and their rules never match.
     - high
     - None in the design, since the macros are fixed. The specification
       states the limit (256 words at each of levels 2 to 4 and 4,095
       prefixes per field) and the builder reports overflow.
     - ``hosts``, model capacity tests
   * - R5
     - A command for a search pipeline raised only that pipeline's
       ``wr_valid``. The encoder never claimed a slot, the write never
       happened, STATUS stayed busy and every later command got ERROR. The top
       tree and CLEAR failed alike.
     - medium
     - Every command raises ``wr_pending`` at the encoder (with ``wr_clear``
       for CLEAR), and the encoder claims the slot whatever the target.
     - ``writes``
   * - R6
     - With a reset on every flip-flop, a core reset zeroed the protocol
       entries, the top-tree nodes and the leaf holding register. TCP keys
       then got label 0, the top tree sent every key to child 7 and a split
       leaf write stored zeros.
     - high
     - Registers that hold table contents have no reset. They keep their
       contents through a core reset and are zeroed by CLEAR.
     - ``core_reset``
   * - R7
     - A fabric reset during the handshake. The request falls while the core
       still holds command A, software issues B, and the late acknowledge of A
       completes B, which is never carried out. In the other order a short
       request is captured after the staging registers were reset, and word 0
       of target 0 is zeroed.
     - high
     - The core holds its busy level from capture until its acknowledge falls.
       The fabric shows busy while its request, the synchronized acknowledge
       or the synchronized core busy is high, and those synchronizers reset to
       busy. Staging registers have no reset. A request raised before a fabric
       reset is carried out.
     - ``fabric_reset``, one reset in each handshake phase
   * - R8
     - A core reset during a command. The synchronized request is still high
       after the reset and is captured again, and the command runs although
       it was to be dropped. Masking that capture leaves the request high and
       the command never completes. A short core reset can also pass unseen
       by the fabric.
     - medium
     - The held command replays in full, which is safe because every command
       is idempotent. Core ready stays low until 16 core cycles after the
       reset ends, longer than four ``hclk`` cycles.
     - ``core_reset``, one reset in each handshake phase
   * - R9
     - An all-zero node does not miss. Its seven zero keys are at or below
       every label, and the walk takes child 7, where it can read a leaf of
       another pair. During a partly done CLEAR, keys then hit rules whose addresses
       do not match.
     - high
     - Every table word has a valid bit and an invalid word on the walk forces
       a miss. Keys sampled while the CLEAR window is open return
       ``result_hit`` low.
     - ``clear``
   * - R10
     - With a two-flop reset synchronizer the AHB-Lite slave stayed in reset
       for two edges after ``hresetn`` rose while ``ahb_readyout`` was high. A
       WDATA0 write in that cycle completed OKAY and was lost.
     - medium
     - Both resets are synchronous at the pins and last at least 8 cycles.
       ``hresetn`` resets ``pcl_ahb_regs`` directly.
     - ``first_access``
   * - R11
     - The encoder's ten macros in one row need about 180 um with their pin
       channels, against an encoder 104 to 119 um wide at 54% utilization.
     - medium
     - Two rows of 42 um macros, DA levels and the DP table above, SA levels
       and the SP table below, 75 um of macros a row.
     - encoder floorplan run and utilization check: the macros fit in two
       rows, and utilization is 54.4% at placement and 55.4% after routing,
       within 54% +-2.0 once the scan chains were ordered by clock leaf
       (``runs/clock-plan.rst``)
   * - R12
     - The fakeram Liberty gives every macro about 3.0 mW at 1.06 GHz whatever
       its size. Adding power cannot bring the smaller macros down to the
       specification's 2.5 mW and 1.5 mW.
     - medium
     - ``macro_mw`` adds 1.02 mW at 1.06 GHz (1.23 mW at 1.25 GHz) to each
       256x128 and 64x256, which brings them to 4.0 mW (4.72 mW), and
       nothing to the smaller macros. The encoder's macros are analysed at
       about 30 mW against 23 mW at 1.06 GHz, which is conservative.
     - power and IR runs at every level
   * - R13
     - The result registers are more than 400 um from the clock pin. With
       the tree balanced to the far partitions the insertion delay is about
       470 ps, and a budget counted from the clock pin leaves the result path
       120 ps short.
     - medium
     - Port budgets count from the mean clock arrival at the port registers.
       The clock runs to mid-strip and is balanced from there, with the key
       registers and the result registers each on one branch within the
       port-skew bound.
     - sign-off clocks and port-budget items at the top, flat timing run
   * - R14
     - The four search pipelines are identical and could not leave out a
       wildcard address. A source-wildcard class needed a pair word for every
       source label that keys bring: 20 rules seen with 20 source labels took
       400 words against 256.
     - high
     - A mode register in each pipeline masks an unused label to zero before
       the pair index and the tag compare. The class split by wildcard of *A
       multi-pipeline architecture for high-speed packet classification*,
       section 1 and Table 1, is kept with one hardened block.
     - ``wildcard``, model capacity tests
   * - R15
     - A WDATA write straight after COMMAND could change the staging registers
       while the core captured them, or before a replay after a core reset. A
       word that software never staged then reached the table.
     - medium
     - A WDATA write while a request is held gets ERROR and changes nothing.
     - ``writes``, ``core_reset``
   * - R16
     - A core reset during CLEAR flushed the window bit with the pipeline.
       Keys after the reset were classified against half-cleared tables and
       could hit.
     - high
     - When the held command is CLEAR, the window is open from the first key
       accepted after the reset until the replayed CLEAR completes.
     - ``clear``, ``core_reset``
   * - R17
     - Keeping a run of leaves free for updates cut the classes below their
       required size. The top's 512 rules need all 64 leaves full.
     - high
     - A leaf is written by three commands. The first two fill holding
       registers and the third writes the whole leaf in one slot, so a full
       leaf changes in place and no leaves are kept free.
     - ``writes``, ``full``
   * - R18
     - The pair index is formed from the labels, so two pairs of one class can
       need the same word. A dense set of pairs overflows before 256 pairs.
     - medium
     - Open. The table builder chooses label values that keep the indices
       apart and reports a collision it cannot avoid as overflow. The
       guaranteed capacity for dense pair sets is below 256 pairs.
     - model capacity tests
   * - S1
     - Added pipeline stages do not fit the partitions' area. Registering the
       macro outputs costs about 150 flip-flops for each trie level and about
       740 in a search pipeline, while the encoder routed at 55.4% (about
       100 um2 to its 56.0% ceiling) and the search at 54.6%. Two registered
       trie levels would take the encoder to about 56.1%.
     - high
     - Each stage is counted in area as well as cycles. Compares are split
       instead of registering macro words: the search registers 15 more
       flip-flops and the encoder 115 (specification, section Registers of
       the 1.25 GHz pipeline). The encoder may grow into its 6.05 um west
       channel, with the outline and pins unchanged.
     - routed utilization of both partitions in the floorplan check; the
       first 800 ps layouts routed the search at 54.5% and the encoder at
       55.8% without using the west channel, with the cells and area of
       each added stage in runs/speed-grade-layout.rst
   * - S2
     - Key registers without hold chains fail hold at FF, and their repair
       eats the key path's setup margin. The earliest key reaches the
       encoder 13 ps before its clock at FF.
     - medium
     - The key inputs keep a hold chain sized at FF, whose delay at SS counts
       on the setup side. A top-level key register is added unless the key
       path closes with about 40 ps of layout margin. On release 1.1's layout
       at 800 ps the key path kept +65 ps of setup and +42.8 ps of hold on
       the key fields, so no key register is planned.
     - flat timing of the key path at SS and FF: on release 1.1's layout
       at 800 ps (runs/speed-grade-first.rst), and on the first 800 ps
       layouts +68.0 ps of setup and +38.7 ps of hold at FF, so no key
       register was added (runs/speed-grade-layout.rst)
   * - S3
     - The specification gave only the capture edge for the CLEAR window.
       A core reset in the middle of CLEAR, after the first claims have
       zeroed encoder words, would then leave the keys after the reset with
       a closed window and a half-cleared encoder, so a key could hit a rule
       that belongs to neither table.
     - high
     - Stated: while the core is in reset the window register follows a
       held CLEAR request, and the window's bus stages and tag-delay bits
       have no reset (as since R16).
     - ``clear``, ``core_reset``
   * - S4
     - The specification listed the table registers as the only ones
       without reset, so a fabric reset between a COMMAND write and the
       core's capture would have zeroed the staged command and written word
       0 of DA trie level 1.
     - high
     - Stated: WDATA0 to WDATA3, COMMAND and the CLEAR flag have no reset,
       and a fabric reset clears the request only while the core is in
       reset too.
     - ``fabric_reset``
   * - S5
     - The match hop to the resolver keeps one cycle over about 270 um of
       band, while the specification says that 300 um of label hop does not
       fit in 800 ps.
     - medium
     - The specification gives the hop's measured figures at 800 ps
       (+132 ps, against -65.5 ps for the labels) and leaves it to flat
       timing at both grades on every layout.
     - flat timing at 800 ps (runs/speed-grade-first.rst; again on the
       800 ps layouts)
   * - S6
     - The core reset reaches every level's third reset flip-flop in one
       cycle over up to 400 um of band, which the specification did not
       account for at 800 ps.
     - medium
     - Stated where the reset flip-flops stand and that flat timing judges
       the hop at both grades; every partition's hop kept more than 60 ps at
       800 ps on release 1.1's layout, and the top's own fan-out missed by
       1.8 ps, which the new top level fixes.
     - flat timing at both grades (runs/speed-grade-first.rst; again on the
       800 ps layouts)
   * - S7
     - The area room was given against a 56% ceiling that the specification
       stated nowhere.
     - low
     - Stated: routed utilization stays within 2 points of 54%.
     - floorplan check
   * - S8
     - The specification said that no macro read shares a cycle with an
       adder, while the trie walk subtracts ``child_lo`` from the next byte
       in the read cycle.
     - low
     - Reworded: the next byte is known before the read, so the subtraction
       and the span compares stay in the read cycle, and only the addition
       of the child base moves.
     - placed timing of the encoder at 800 ps (open until placed)
   * - S9
     - The new pipeline registered the 32 fine-range matches on edge 2 and
       read the entries' labels on edge 3. A fine-table write lands on edge
       1 of its slot, which is edge 2 of the key ahead of it, so that key
       took its bounds from the old table and its label from the new one:
       the testbench's ``writes`` gave rule 500 where 490 was expected.
     - high
     - Each half of the fine table registers its lowest-numbered match
       together with that entry's label on edge 2, so every key reads bounds
       and labels before the write; edge 3 only chooses between the halves
       and the coarse label (specification, section Pipeline and latency).
     - ``writes``
   * - H1
     - Minimum budgets taken before the top clock is balanced no longer hold
       after it. The encoder's registers arrived about 70 ps ahead of the
       top's at SS, so balancing them moves every top-to-encoder hop's
       minimum by 50 to 90 ps, and a ``wr_*`` budget of 80 - 20 = 60 ps
       would meet a flat minimum of about 36 ps. ``u_search1`` moves the
       same way.
     - high
     - The top clock is balanced first, and every budget is taken from the
       flat figures of that layout at both corners, in both modes and at
       every placement, less the larger of 20 ps and the widest recorded
       move of the port group.
     - flat timing at SS and FF in both modes on the final layouts, with
       each budget beside its flat figure (doc/budgets.rst)
   * - H2
     - A floor of 0 ps puts the key budget above its flat minimum. The
       earliest key reaches the encoder about 13 ps ahead of its clock at
       FF, the encoder would size its key chain for 0 ps, and the top has no
       room to add delay on the key nets over the encoder, so flat hold
       would fail on every key bit.
     - high
     - A budget may be negative where the flat figure asks for it. The
       ``key_*`` inputs keep their budget of -15 ps and their hold chain
       sized at FF.
     - flat hold of the key path at FF, and the encoder's hold chain in the
       hold-buffer report
   * - H3
     - The SRAM clock lead was chosen from the two checks that a larger lead
       helps. A leaf SRAM moved from 18 to 30 ps of lead at FF clocks about
       14 ps earlier at SS, and every path into it loses that. On the
       encoder a lead 8 ps larger turns +7.8 ps of setup negative.
     - medium
     - Each macro's lead lies in a window bounded by read setup and input
       hold on one side and by input setup at SS and read hold on the
       other, set from its own path slacks, the encoder's first.
     - the SRAM path report (lead and path slacks) at every placement
   * - H4
     - The hold target contradicted the buffer targets. With the repair
       margin cut, repair stops at 0 ps and the move from global to detailed
       routing (-6.9 ps on a functional path at the search) leaves a
       negative figure, and fewer buffers push every slack towards zero.
     - medium
     - Hold keeps the sign-off's bar of no negative slack at SS and FF, the
       repair margins of release 2.0 stay (15 ps functional, 5 ps on scan
       links), and a missed recovery target is recorded with its best figure
       in the README and the release record, not on the sign-off's pending
       list.
     - sign-off ``slack`` at all six configurations and the release record's
       target table
   * - H5
     - Nothing in the plan reached the encoder's IR target. 0.49% to 0.45%
       is an 8% cut, removing every encoder hold buffer gives at most about
       5%, and the ten macros draw most of the current.
     - medium
     - A change of the encoder's own grid below M8, tried with a static IR
       run at 1.25 GHz on the release 2.0 placement before relayout, and
       kept only if the encoder still routes and closes with it.
     - sign-off ``ir`` at ``pcl_encoder_1250`` and the own IR split check at
       both grades
