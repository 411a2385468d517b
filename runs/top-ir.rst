Static IR drop of the top
=========================

The whole sign-off run of the top at commit c092bf7 failed its static IR
check, against the top's 2.0% share of the specification's 3% per rail:

::

    drop/VDD  3.2647 % (at most 2), 22.9 mV at u_encoder (331.992, 74.337)
    drop/VSS  3.2233 % (at most 2), 22.6 mV at u_encoder (331.992, 73.953)

An M9 grid of twice the strap density had given 3.23%, and M7 stacks at
twice the density had left two routing violations, so both were taken back.

Cause
-----

``flow/ir_path.py`` reads the run's ``ir`` folder (the current in every
resistor of the solver, the instance voltages, the layer resistances and the
feed points) with the top's DEF and the partitions' LEF. It gives every
resistor its value from the strap widths and via cut counts in the DEF and
then takes, from the feed points, the path of least summed |I|R to the worst
instance. Along the path that follows the current that sum is the drop. The
VDD path of that run, with the steps on one layer taken together
(``python3 flow/ir_path.py build/signoff/pcl/ir
build/signoff/pcl/layout/final.def --lef ...``):

::

    step      from (um)          to (um)      length  width  cuts  I (mA)     drop (mV)
    M9   (315.30, 50.27)  (315.81, 72.74)   22.91    1.6          0.00-2.26   5.08
    V8                                                       6.5  0.84        0.15
    M8   (315.92, 72.74)  (328.15, 73.95)   13.13    1.6          0.84-3.88   7.99
    V7                                                      12.2  0.05-0.45   0.37
    V6   (328.38, 74.26)  (328.38, 74.34)                     28  1.14        0.34
    M6   (328.38, 74.34)  (331.99, 74.34)    3.61  0.288          1.66        7.90
    path sum 21.83 mV, solver's drop at u_encoder 22.85 mV (-4.5%)

VSS adds up to 21.75 of 22.56 mV (-3.6%), with 9.3 mV in M8, 6.3 mV in M6
and 5.5 mV in M7. The few percent that the sums miss lie where the solver
merges nodes of a via array or of a strap crossing in its own way. The
script gives every resistor of an array the array's mean drop and does not
place that rest any closer. It stops with a fault when a path misses the
solver's drop by more than 5%, when a file is missing, and when the DEF is
not the run's (given the old DEF with the new run, 26,265 of 29,252 M7-M8
resistors matched no via).

The solver ties every supply pin shape of a hardened block to the block's
one terminal at the centre of that shape. The encoder's 50.5 mA therefore
enters the top's grid at the middle of its 23 M6 pins, all on one column at
x = 331.992 um, and runs along each 0.288 um pin to the nearest M7 stacks,
3.6 um and 7.2 um away. It then rises through 276 M6-M7 via arrays, unevenly:

.. list-table::
   :header-rows: 1

   * - M7 column, x (um)
     - 306.8
     - 317.6
     - 328.4
     - 339.2
     - 350.0
     - 360.8
     - the other six
   * - current (mA)
     - 2.5
     - 8.4
     - 17.6
     - 10.2
     - 3.2
     - 4.7
     - 4.4

The current reached those stacks sideways through the 1.6 um M8 straps, one
pair every 21.6 um, from the M9 straps at x = 315.3 and 358.5 um. M8 (8 to
9 mV) and the encoder's own pin (6 to 8 mV) held over two thirds of the drop
on both rails, and M9 under a quarter, which is why a denser M9 did not
help. Every via layer together stayed under 1 mV.

Fix
---

M8 now runs in pairs of its largest width (2.0 um), one pair every 6.0 um,
with the two rails 1.0 um apart as the technology LEF asks of wide metal on
a long run. M9 is 3.2 um wide at the same 43.2 um pitch. M7 and everything
below it are unchanged, so the router has the M7 tracks it had. The bump
array keeps its rows, pads and pitch, and ``flow/top_bumps.py`` wrote the
feed points again from the new DEF, since wider M9 straps move their
centres by 0.8 um.

We ranked the candidates first with our own OpenROAD script, which rebuilds
the grid on the signed-off layout and solves it with the sign-off run's
instance powers, feed points and layer resistances. It gave exactly the
sign-off figure (3.26%) for the old grid. VDD figures of that script, all
estimates:

.. list-table::
   :header-rows: 1

   * - grid above M6
     - VDD drop
   * - as signed off
     - 3.26%
   * - plus an M7 pair over each partition's centre
     - 2.79%
   * - M8 1.6 um every 10.8 um, M9 3.2 um
     - 2.13%
   * - M8 2.0 um every 10.8 um, M9 3.2 um
     - 2.00%
   * - M8 2.0 um every 7.2 um, M9 1.6 um
     - 1.84%
   * - M8 2.0 um every 7.2 um, M9 3.2 um
     - 1.77%
   * - M8 2.0 um every 6.0 um, M9 3.2 um (taken)
     - 1.66%

The M7 pair over each partition's centre would have placed stacks right
under the solver's terminal, but it takes M7 tracks and serves the solver's
model more than the real current, so we left it out.

Results
-------

``make route-pcl`` from the floorplan, with the synthesized netlist and the
partitions' routed views and GDS as they were at c092bf7 (``make -o`` on
them, since the partitions' clock stage would otherwise have run again for
a changed script), then ``signoff run ... --only ir`` and ``--only
routing,slack,electrical,clocks,drc`` on a copy of ``signoff/pcl.toml`` that
names the new layout:

.. list-table::
   :header-rows: 1

   * - figure
     - signed off (c092bf7)
     - new grid
   * - IR drop VDD (sign-off)
     - 3.26%, 22.9 mV
     - 1.59%, 11.2 mV
   * - IR drop VSS (sign-off)
     - 3.22%, 22.6 mV
     - 1.73%, 12.1 mV
   * - setup SS / FF (sign-off)
     - +69.1 / +271.1 ps
     - +83.4 / +273.5 ps
   * - hold SS / FF (sign-off)
     - +27.4 / +12.3 ps
     - +34.7 / +7.7 ps
   * - clock slew at TT (sign-off)
     - 74.1 ps, 1 of 3,813 pins over 60 ps
     - 123.3 ps, 8 of 3,813 pins over 60 ps
   * - router violations, sign-off routing
     - 0, pass
     - 0, pass
   * - DRC (sign-off, 213 of 1,065 windows)
     - 0, 129,133 stock markers
     - 0, 201,971 stock markers
   * - cells, utilization (``finish.log``)
     - 16,179, 83.5%
     - 17,441, 83.6%

The drop at each partition's terminal, from the two runs' voltage files
(VDD / VSS, mV):

.. list-table::
   :header-rows: 1

   * - instance
     - signed off
     - new grid
   * - ``u_encoder``
     - 22.9 / 22.6
     - 11.2 / 12.1
   * - ``u_search0``
     - 13.7 / 11.9
     - 6.0 / 4.8
   * - ``u_search1``
     - 13.5 / 13.6
     - 6.0 / 7.0
   * - ``u_search2``
     - 13.0 / 10.5
     - 6.0 / 4.4
   * - ``u_search3``
     - 13.8 / 12.8
     - 5.9 / 6.5

The top's placement came out differently from the signed-off one, and its
repairs added 1,262 more cells, which we did not trace further. The
``slack``, ``electrical``, ``routing`` and ``drc`` checks passed on the new
layout. The stock markers grew mostly in ``V7.M8.AUX.2``, with the many
more M7-M8 via arrays. The project's IR split check passes on the new
report:

::

    ok    ir pcl: 1.73% of the supply, the level's share is 2%

With the new M8, 64% of the drop that remains is the stretch of the
encoder's own M6 pin between its nearest M7 stack and its centre (7.0 of
11.2 mV on VDD, 7.6 of 12.1 mV on VSS). That part comes from the solver's
terminal at the pin centre. The encoder's own grid spreads its current
along the whole pin, and its own run treats the pins as ideal, so the top's
figure is pessimistic there.

What failed or went unchecked
-----------------------------

- M8 at 2.0 um with 0.7 um between the rails (every 5.4 um) left 49 M8
  spacing violations after detailed routing. The kit asks 1.0 um beside
  metal 1.0 um wide or more over a run of 1.8 um.
- In that same run the clock stage moved ``u_search3``'s clock pin eight
  levels up the tree, to +786 ps from the top's mean (setup -697 ps, hold
  -1,104 ps). The run with the final grid balanced every partition with no
  level moved. The clock stage's balancing depends on the placement in a
  way that we did not look into further.
- The clock slew, already open at 74.1 ps on ``u_top_tree.leaf_write``,
  came out at 123.3 ps on 8 pins. In this placement the clock stage hung
  both top SRAM clock pins on the leaf of ``leaf_write``
  (``clknet_leaf_61_clk``, 9.4 fF over 65 um of wire, against 7.4 fF over
  53 um before), which points at the placement rather than the grid.
  It was not mended here.
- Hold at FF fell from +12.3 to +7.7 ps, still met at the top alone. Flat
  timing across the levels, the whole sign-off run and LVS were not run on
  the new layout.
