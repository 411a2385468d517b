Release 2.3
===========

Release 2.3 is commit f7455c8. It changes two documents, *Murrelet-PCL
interface* and *Murrelet-PCL specification*, and nothing else: ``git diff
--stat 374e746 f7455c8``, from the record of release 2.2, lists
``doc/interface.rst`` and ``doc/specification.rst`` alone. No design file,
constraint, script or bench changed, and no make rule reads either
document, so the layout, sign-off and hand-off of release 2.2 are those of
this release. No layout or sign-off run was made on this commit; CI ran on
it as on every landing.

Two statements were false of the design, and eleven places left a reader
to guess what the ports show:

- The order of updates to different search pipelines was said to be free,
  with every key sampled during an update getting the old or the new
  result. A rule that moves between pipelines and is first removed from
  its old place gives a third answer in between (rule 5 of protocol 6
  moving from ``u_search0`` to ``u_search1`` beside rule 10, both with DA
  10/8 and SA 192.168/16: keys of protocol 6 get rule 10 while rule 5 stands
  in neither place). The interface now asks for the new place first and limits
  the promise to an update of one pipeline or the top tree, or of one rule
  in that order.
- Any overlap of the two resets was said to drop a command in flight. The
  fabric clears its request under ``hresetn`` only while its synchronizer
  shows the core in reset, three ``clk`` and two ``hclk`` edges after
  ``rst_n`` is sampled low, so a core reset that starts in the last five
  ``hclk`` cycles of a fabric reset may leave the command to be carried out.
- The gaps: an invalid level-2 node misses whatever the root's cover rule,
  in the search pipelines and the top tree; the wait state and then the
  two-cycle ERROR for a refused COMMAND or CONTROL write, and ERROR at once
  for a size other than 32 bits; COMMAND bits 31:16 ignored and read 0;
  separate leaf holding registers in each search pipeline and the top tree;
  the top tree's leaf parts 0 and 1 ignore the address; a class-5 rule
  with a protocol value is held by the top tree; a core reset alone does not
  set busy; the core captures a command on the third or fourth ``clk`` edge
  after the ``hclk`` edge that ends the write's wait state; the fabric drops
  the request on the third or fourth ``hclk`` edge after the acknowledge
  rises, serves a WDATA write sampled on a later edge, and shows not busy
  within ten ``hclk`` cycles; ``ahb_readyout`` is high from the first
  ``hclk`` edge that samples ``hresetn`` low; a COMMAND or CLEAR raises its
  request on the edge that ends its wait state.

Each figure was checked against the RTL, and the timing figures also in a
four-state simulation of ``pcl`` kept outside the repository:

.. list-table::
   :header-rows: 1

   * - figure
     - seen
   * - command capture, 3rd or 4th ``clk`` edge
     - the 3rd edge in 1,600 trials at 943 and 800 ps and four clock
       phases; the 4th is the synchronizer's resolution
   * - request dropped, 3rd or 4th ``hclk`` edge after the acknowledge
     - the 3rd edge in every trial
   * - WDATA served
     - from the edge after the one that drops the request; a write sampled
       on that edge still gets ERROR
   * - STATUS not busy
     - first read showing it sampled 4.3 to 5.7 ``hclk`` cycles after the
       acknowledge; by the RTL at most 6.4 cycles, and 9.9 with one more
       cycle at each of the three synchronizers
   * - the reset overlap
     - 2,160 trials a grade: the command was kept exactly when ``rst_n`` was
       first sampled low at most two ``clk`` periods and 6 ns before the
       first ``hclk`` edge that samples ``hresetn`` high (7.886 ns at
       1.06 GHz, 7.6 ns at 1.25 GHz; 9.886 and 9.6 ns with a synchronizer's
       extra cycle), always under five ``hclk`` cycles
   * - ERROR timing
     - a refused COMMAND or CLEAR: ``ahb_readyout`` low two cycles with
       ``ahb_resp`` 0 then 1; an 8- or 16-bit size: one cycle with
       ``ahb_resp`` 1
   * - ``ahb_readyout`` as ``hresetn`` falls
     - low through a wait state until the first edge that samples
       ``hresetn`` low, then high
   * - COMMAND bits 31:16
     - 0xabcd written there, OKAY, read back 0x00000c00

Noticed and left as it is: a COMMAND write whose wait state ends on the
edge that first samples ``hresetn`` low completes OKAY and is not carried
out, but COMMAND then reads back the written value. The documents do not
say what COMMAND reads in that case.
