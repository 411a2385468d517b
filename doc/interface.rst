Murrelet-PCL interface
======================

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
   * - ``clk``, ``hclk``
     - in
     - 1
     -
     - west
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - west
   * - ``key_valid``, ``key_tag``
     - in
     - 1, 16
     - ``clk``
     - north, over the top column
   * - ``key_dst_addr``, ``key_src_addr``
     - in
     - 32, 32
     - ``clk``
     - north, over the encoder
   * - ``key_dst_port``, ``key_src_port``, ``key_protocol``
     - in
     - 16, 16, 8
     - ``clk``
     - north, over the encoder
   * - ``result_valid``, ``result_hit``, ``result_rule_id``, ``result_tag``
     - out
     - 1, 1, 14, 16
     - ``clk``
     - south, under the top column
   * - ``ahb_sel``, ``ahb_addr``, ``ahb_trans``, ``ahb_write``, ``ahb_size``,
       ``ahb_burst``, ``ahb_prot``, ``ahb_mastlock``, ``ahb_wdata``,
       ``ahb_ready``
     - in
     - 1, 12, 2, 1, 3, 3, 4, 1, 32, 1
     - ``hclk``
     - west
   * - ``ahb_rdata``, ``ahb_readyout``, ``ahb_resp``
     - out
     - 32, 1, 1
     - ``hclk``
     - west
   * - ``scan_en``
     - in
     - 1
     - both
     - west
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - bits 3:0 ``clk``, bit 4 ``hclk``
     - west

Keys are sampled on every rising edge of ``clk``, with 380 ps of input delay
at the 1.06 GHz grade (943 ps) and 322 ps at the 1.25 GHz grade (800 ps).
There is no backpressure. A key with ``key_valid`` high gives exactly one
result 21 cycles later at either grade, with ``result_valid`` high and ``result_tag`` equal to
its ``key_tag``. ``result_rule_id`` is the matching rule with the smallest ID
and ``result_hit`` is high when there is one. With ``result_hit`` low,
``result_rule_id`` is 0, and while ``result_valid`` is low, ``result_hit``,
``result_rule_id`` and ``result_tag`` are 0. Results have 425 ps of output delay
at the 1.06 GHz grade and 361 ps at the 1.25 GHz grade.

The AHB-Lite port is a slave for single 32-bit transfers (``ahb_size`` 2). Burst
and protection signals are ignored. A write to COMMAND or CONTROL takes one
wait state, since its target is checked from the write data. When the check
refuses it (level, select, busy or core ready), the wait state is followed by
the ERROR response, while a size other than 32 bits gets ERROR at once. A
CONTROL write with bit 0 low is OKAY and does nothing. Every other transfer
completes with no wait state, and ``ahb_readyout`` is high while ``hresetn`` is
low, from the first ``hclk`` edge that samples it low. ``ahb_resp`` is 0 (OKAY)
or 1 (ERROR), with the usual two-cycle ERROR response.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - R
     - 0x50434C31
     -
   * - 0x04
     - CONTROL
     - W (reads 0)
     -
     - bit 0: write 1 to start CLEAR
   * - 0x08
     - STATUS
     - R
     - busy, not ready
     - bit 0 busy, bit 1 core ready, bit 2 error (set by any ERROR response,
       cleared by reading STATUS), bits 31:3 zero. A core reset alone does
       not set busy.
   * - 0x10 to 0x1C
     - WDATA0 to WDATA3
     - RW
     - none
     - bits 31:0 to 127:96 of the table word
   * - 0x20
     - COMMAND
     - RW
     - none
     - bits 15:13 level, 12:8 select, 7:0 address, 31:16 ignored (read 0);
       a write starts the command

These transfers get ERROR and change nothing: any address not listed, a size
other than 32 bits, a write to ID or STATUS, a write to WDATA0 to WDATA3 while
a request is held (between the COMMAND write and the fabric seeing its
acknowledge), and a COMMAND or CLEAR while busy, while core ready is low, or
with a level or select that the specification does not list.

Partition ports
---------------

Every partition port is registered inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - ``pcl_encoder``
     - ``pcl_search``
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - 1
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - 4
   * - ``key_valid``, ``key_dst_addr``, ``key_src_addr``, ``key_dst_port``,
       ``key_src_port``, ``key_protocol``
     - in
     - 1, 32, 32, 16, 16, 8
     -
   * - ``label_valid``, ``label_slot``
     - out (encoder), in (search)
     - 1, 1
     - 1, 1
   * - ``label_dst``, ``label_src``, ``label_dport``, ``label_sport``,
       ``label_proto``
     - out (encoder), in (search)
     - 12, 12, 12, 12, 4
     - 12, 12, 12, 12, 4
   * - ``wr_valid``, ``wr_sel``, ``wr_addr``, ``wr_data``
     - in
     - 1, 5, 8, 64
     - 1, 3, 8, 128
   * - ``wr_pending``, ``wr_clear``
     - in
     - 1, 1
     -
   * - ``match_valid``, ``match_hit``, ``match_rule_id``
     - out
     -
     - 1, 1, 14

``wr_valid`` is a one-cycle pulse that loads the partition's command register
from ``wr_sel``, ``wr_addr`` and ``wr_data``. At the search pipeline
``wr_sel`` 7 with ``wr_valid`` starts CLEAR. At the encoder ``wr_pending`` is a
one-cycle pulse that asks for one write slot, or for 256 with ``wr_clear``
high, in which case the encoder also clears its own tables. It arrives after
``wr_valid`` has reached every level. ``label_slot`` marks a claimed slot and
is never high with ``label_valid``. The next ``wr_valid`` reaches a partition
only after the previous command's last claim has passed every stage of it,
which the acknowledge rule of the write path guarantees.

Where requests meet
-------------------

Table writes share the lookup pipeline with keys, and one command is in flight
at a time. Where two requests meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - requests
     - outcome
   * - a table write and lookups on one macro or table register
     - The command is carried out in a write slot, the first cycle with
       ``key_valid`` low after ``wr_pending`` reaches the encoder. The claim
       carries no key, so the stage that owns the target writes it as the
       claim passes and no lookup reads it in that cycle. A key sampled before
       the claim sees the old word and a key sampled after it sees the new
       one. While keys arrive on every edge the command waits and STATUS shows
       busy.
   * - a lookup and a leaf write
     - Leaf parts 0 and 1 only fill the holding registers. Part 2 writes all
       384 bits in one slot, so a lookup sees the old leaf or the new one and
       never a mixture.
   * - COMMAND or CLEAR while busy, or while core ready is low
     - ERROR. The new command is dropped, the command in flight goes on, and
       the STATUS error bit is set.
   * - a WDATA write while a request is held
     - ERROR, and the staging registers keep the word of the held command. The
       request is held from the COMMAND write until the fabric sees the
       acknowledge, so WDATA can be written again while STATUS still shows
       busy at the end of the handshake. Reads of any register are served at
       any time.
   * - CLEAR during traffic
     - The CLEAR window opens on the edge the core captures CLEAR, before its
       first claim, and closes when CLEAR completes. Keys sampled while it is
       open give ``result_valid`` high and ``result_hit`` low. Keys sampled
       before it opens are classified against the tables as they were, since
       every claim follows them. Keys sampled after it closes miss until new
       tables are written.
   * - core reset alone, during traffic
     - Keys in flight give no ``result_valid``. The macros and the registers
       that hold table contents keep their contents.
   * - core reset alone, during a command
     - Core ready is low until 16 core cycles after the reset ends, and
       COMMAND gets ERROR meanwhile. The held command is carried out in full
       once the core is out of reset. Every command is idempotent, so the
       tables end the same whether or not it was carried out before the
       reset. With CLEAR held, the window is open from the first accepted key
       until the replayed CLEAR completes.
   * - fabric reset alone, during traffic
     - Lookups go on and their results do not change.
   * - fabric reset alone, during a command
     - A request raised before the reset is carried out. A COMMAND or CLEAR
       raises its request on the edge that ends its wait state and is carried
       out if ``hresetn`` is first sampled low after that edge. STATUS shows
       busy until the core's busy level has fallen, and COMMAND gets ERROR
       meanwhile.
   * - both resets together
     - Lookups are flushed and the tables kept, as for a core reset. A command
       in flight is dropped and not replayed, except that a core reset that
       starts in the last five ``hclk`` cycles of the fabric reset (``rst_n``
       first sampled low less than five ``hclk`` cycles before ``hresetn`` is
       first sampled high) may leave it to be carried out. A dropped CLEAR
       may have zeroed part of the tables, and no window is opened for it.
   * - the first access after ``hresetn``
     - An AHB-Lite transfer in the first cycle after ``hresetn`` is released
       is served. STATUS comes out of reset as busy and not ready, and COMMAND
       or CLEAR gets ERROR until it shows core ready and not busy.
   * - the first key after ``rst_n``
     - If ``rst_n`` is first sampled high on edge ``n``, the key sampled on
       edge ``n + 3`` is the first one accepted. Keys sampled before it give
       no result.

The order of WDATA writes before a command is free. Each search pipeline and
the top tree have separate leaf holding registers. The three commands of one
leaf must not be interleaved with those of another leaf that uses the same
holding registers, and may be interleaved with those of any other leaf (a
search leaf's with a top-tree leaf's, for example).

Every word changes atomically, a leaf included. Software orders a multi-word
update so that each word is in place before a word that leads to it: leaves
first, then level-2 nodes, then pair words, then the mode register (in the top
tree: leaves, nodes, root). A full leaf is changed in place. A structural change
that moves a node's children writes the new children into free words and then
rewrites the parent word, which moves every key to them at once, and the old
children are free from then on. Updates to different pipelines and to the top
tree may go in any order, except that a rule that moves between them is
written in its new place before it is removed from the old one. A key sampled
during an update of one pipeline or of the top tree, or of one rule in this
order, gets the result of the old rules or of the new ones.
