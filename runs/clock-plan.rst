Clock plan at the SRAMs and hold buffers
=========================================

The first full pass (commit c092bf7) left 1,702 hold buffers in each search
pipeline and 2,453 in the encoder, whose routed utilization rose to 56.0%
against 54% and left the own floorplan check open. We took the partitions'
SRAM paths apart with ``flow/macro_paths.tcl`` (hold buffers, SRAM clock
arrival against the registers' mean, and the worst slacks on the SRAM paths,
from each routed database and its SPEF at SS and FF).

Cause
-----

Two causes, one for each partition.

- In the first pass each SRAM clock pin was taken off before the tree was
  built and given a BUFx4 beside it, in parallel with a register leaf buffer.
  The BUFx4 took 54 ps at FF to drive the pin, so the search's SRAMs were
  clocked 60 to 84 ps after the registers' mean at SS (27 to 40 ps at FF), on
  top of the SRAMs' 50 ps of hold. Every write-data and address input then
  needed a chain of delay cells.
- In the encoder the SRAM inputs took only about 100 of the buffers. The rest
  (1,317 at the scan inputs and most of the chained ones) sat on scan links:
  the chains were stitched by place before the tree existed, so neighbours on
  a chain often hung on leaves of different subtrees, up to 23 ps apart at
  FF, and every such link needed a buffer.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - search: cells, hold at FF
     - encoder: cells, utilization, setup
     - kept
   * - SRAM buffer hung on the tree net (up to the clock port's) whose
       arrival came nearest the registers' mean less 40 ps
     - 4,963 cells, setup +0.2 ps at global route
     - 15,173 cells, setup +0.2 ps
     - no: loading the port's net slowed the whole tree by 10 to 21 ps and
       spread the encoder's registers over 43 ps
   * - the same without the port's and the root buffer's nets
     - 6,175 cells
     - 14,427 cells, hold -1.0 ps at FF
     - no
   * - SRAMs left on the tree builder's balanced tree
     - 5,010 cells, +7.7 ps
     - 14,175 cells, 55.6%, +54.1 ps
     - encoder
   * - and each search SRAM's own leaf buffer moved up the tree while it is
       later than the registers' mean at FF less 40 ps and its slew stays
       under 50 ps
     - 4,749 cells, +6.3 ps
     - (14,623 cells, 55.8%, +20.3 ps)
     - search
   * - scan links repaired to a 5 ps hold margin, functional paths to 15 ps
     - 
     - 
     - both
   * - chains ordered by clock leaf once the tree stands
     - 4,669 cells, +6.2 ps
     - 13,598 cells, 55.4%, +17.5 ps
     - both

The figures are the flow's own at the final stage of each run. In the
encoder, moving the SRAMs ahead loaded upper tree nets and moved the
registers' mean by 22 ps, so its SRAMs stay where the builder balanced them
(``macro_clock_lead`` is empty in ``flow/pcl_encoder/clock.tcl``).

The chain order (``flow/scan_order.tcl``) keeps each chain's flops, its first
and its last, and takes the inner flops leaf by leaf, the leaves in the order
of the chain's walk. 92 to 156 links between leaves remain in each encoder
chain and 12 to 32 in each search chain. ``make scan-sim`` shifts patterns
through every chain of the new maps at every level.

Before and after
----------------

From ``flow/macro_paths.tcl`` on the first pass's routed partitions and on
those of commit bef8925:

.. list-table::
   :header-rows: 1

   * - figure
     - search, first pass
     - search, now
     - encoder, first pass
     - encoder, now
   * - hold buffers
     - 1,702
     - 469
     - 2,453
     - 985
   * - cells, routed utilization
     - 5,978, 55.2%
     - 4,669, 54.5%
     - 15,142, 56.0%
     - 13,598, 55.4%
   * - SRAM clock ahead of the registers' mean, SS / FF (ps)
     - -84 to -60 / -40 to -27
     - +50 to +55 / +15 to +19
     - -56 to +82 / -27 to +45
     - -12 to +7 / -9 to +4
   * - setup on the SRAM read paths, SS (ps)
     - +37.8
     - +90.7
     - +53.9
     - +50.5
   * - setup into the SRAM inputs, SS (ps)
     - +53.4
     - +157.9
     - +118.6
     - +145.9
   * - hold into the SRAM inputs, FF (ps)
     - +25.2
     - +26.4
     - +27.6
     - +20.7

The search's worst read path (``u_pair.u_sram1`` into ``node_addr``) gains
the 50 ps by which its SRAMs now lead. Counting the buffer next to each
pin, the encoder's SRAM inputs take 108 hold buffers (63 address, 40 write
data, 5 write enable) and the search's take 238 (write data only).

What stays open
---------------

- The search's SRAMs lead by 15 to 19 ps at FF, not the 40 ps aimed at: a
  leaf buffer that climbs further meets nets whose wire back to the SRAM
  makes it no earlier. Its write-data inputs still take 238 delay cells.
- The encoder's SRAMs are not ahead of its registers.
- The top's own chains and SRAMs keep the first pass's scheme, except that
  its two SRAMs now have clock buffers of their own (see
  ``runs/closure.rst``).
