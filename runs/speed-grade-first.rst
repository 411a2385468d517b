Release 1.1 timed at 800 ps
===========================

Before any change for the 1.25 GHz grade we timed the routed layouts of
release 1.1 at 800 ps, to see which paths the faster clock breaks and why.

What was run
------------

- Layouts: the release run of commit b9ad29a (clean checkout, `make
  signoff`), with the routed netlists of every level, the partitions'
  extracted SPEF at each corner and the top's SPEF.
- Constraints: the released SDC with the clock period at 800 ps, the key
  and reset input delays at 322 ps, the result output delay at 361 ps and
  the clk/hclk crossing bounds at 800 ps. Everything else, 5% OCV, 10% on
  the macros and the 28 ps setup uncertainty, is as released. Scan is in
  the netlists and held off by case analysis, and clock gates are timed.
- Flat timing of the whole strip in one session a corner
  (`scripts/endpoint_slack.tcl`), with every endpoint at 60 ps of setup
  slack or less written out, and sorted into path classes by
  `scripts/path_classes.py`. Setup at SS, hold at FF.

Each level's internal paths are in the flat session with their real
neighbours. The levels were not timed alone, since their port budgets at
800 ps did not exist yet.

Setup at SS
-----------

206 endpoints fail, in eleven classes. Worst slack and count by class:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - worst (ps)
     - worst path
   * - search SRAM read into the next stage
     - 68
     - -74.5
     - leaf macro into the slot-hit register (``u_leaf.slot_hit_e16``);
       node macro into the leaf address -60.7, pair macro into the node
       address -54.5
   * - encoder SRAM read into the trie walk
     - 12
     - -74.8
     - DA level 2 into ``next_address``
   * - label hop into each search pipeline
     - 43
     - -65.5
     - ``u_encoder/label_sport`` to ``u_search0``; to ``u_search3`` -64.3
   * - encoder port and protocol labels
     - 30
     - -52.0
     - DP fine bounds into the port label; protocol compare -12.0
   * - top tree
     - 18
     - -39.7
     - root's node index into the node register; node into the leaf
       address -38.5, leaf macros into the slot hit -36.8
   * - search key and tree compares
     - 12
     - -39.2
     - ``found`` into the slot-hit register
   * - table-write bus
     - 3
     - -28.6
     - bus stage 2 into the stage 3 bank of ``u_search3``
   * - resolver merge
     - 14
     - -8.6
     - input IDs into the result ID
   * - table writes inside a level
     - 1
     - -3.1
     - encoder write stage into the DA level 1 macro address
   * - reset pipeline
     - 1
     - -1.8
     - core reset into the top tree's valid register
   * - search cover merge into the match register
     - 4
     - -1.5
     - cover ID into the match ID

The match hop into the resolver (+132 ps), the result port (+155 ps) and the
key port pass.

The macro reads fail for two reasons. A fakeram read takes 240 ps at SS
with its 10% derate, and the logic behind it was synthesized for 943 ps,
so it is mapped as serial chains: the slot compare behind the leaf macros
runs through eleven cells of OA332 and AO331, and the trie walk's
``child_base + next_byte - child_lo`` is a ripple of eight full adders
(450 ps). The node and pair stages end in the same adder after their key
compares:

::

    u_search0/u_node.u_sram2.u_macro/rd_out[108] (fakeram_256x128)   239.8   726.7
    ... field select, seven 12-bit compares               ...           1051.8
    ... count and child_base + count (FAx1, MAJx2)        ...           1313.4
    u_search0/u_node.leaf_addr_e14[7]/D                                  1313.4
    slack (VIOLATED)                                                      -60.6

The label hop is wire: about 300 um of band from the encoder's output
register to ``u_search0`` or ``u_search3``, through nine buffers on the
band and three at the search input (two of them hold buffers against the
input's ``-min`` budget of 0 ps), takes 783 ps from clock to pin and
arrives 65.5 ps late.

Key path and hold
-----------------

.. list-table::
   :header-rows: 1

   * - key inputs
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``key_dst_addr``
     - +90.5
     - +56.7
   * - ``key_src_addr``
     - +100.5
     - +55.2
   * - ``key_dst_port``
     - +100.6
     - +55.6
   * - ``key_src_port``
     - +102.2
     - +42.8
   * - ``key_protocol``
     - +128.5
     - +55.9
   * - ``key_valid``
     - +65.0
     - +7.9
   * - ``key_tag``
     - +77.5
     - +24.8

``key_valid`` arrives at the encoder's write-slot register 1,105 ps after
the clock source (322 ps outside, 248 ps of port buffer and logic) against
1,170 ps required. The key fields keep their hold chains at the encoder's
input register, which leave 43 to 57 ps of hold at FF. With 65 ps of setup
on the released layout, the key path closes with more than the 40 ps of
layout margin that the design review asks for (S2), so no top-level key
register is planned; the new layouts are measured again.

At FF one endpoint has less than 10 ps of hold: ``key_valid`` into the tag
delay's first clock gate, +7.9 ps, as at 943 ps.

Fixes
-----

Each class is fixed at its cause, and one cycle is added:

- Search pair and node stages: the seven key compares are registered as a
  thermometer with the child base, and the child address is formed in the
  next cycle, which reads the child macro. The adder leaves the macro's
  cycle without a new stage.
- Search leaf and top-tree leaf: ``found`` leaves the slot-compare cone,
  and the prefix compare is written shallow.
- Encoder trie: the child base, the next byte less ``child_lo`` and the
  span bit are registered, and the next address is formed in the cycle of
  the next read.
- Encoder ports and protocol: the fine matches and the protocol compares
  get a register each inside the encoder's nine cycles, and the labels'
  delay lines are one register shorter.
- Labels: one band register stage on edge 10 for every consumer. This is
  the one added cycle, so the latency goes from 20 to 21.
- Write bus: a fourth stage in front of each search pipeline.
- Top tree: a one-hot node select, and the node's compares registered like
  the search's, using the cycle that its extra output register used to
  take.
- Resolver, reset fan-out and the cover merge: mapped for 800 ps at
  synthesis, with register copies where the fan-out is the cause.

The specification (section Pipeline and latency) gives the new edges, and
the section Registers of the 1.25 GHz pipeline counts the registers against
each partition's room.
