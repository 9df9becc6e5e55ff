Gray spread and hold cells of release 1.3
=========================================

Two base-layer faults of the 1.2 layout had known causes. The write1 Gray bus spread 108.8 ps,
because the shift constraints sent hold repair onto the Gray crossings (run record 15). And 370
BUFx2 and BUFx4 cells named as hold cells stood in the clock stage's database, although hold
repair bars those buffers.

Gray buses
----------

The shift constraints now take the eight Gray crossings out of hold, as the functional ones
do. An unscanned first stage feeds only its second stage, a scan flop that loads its scan input
while ``scan_en`` is high, so what the first stage captures in shift is never used. The scan
shift check shows it on the final netlist. It forces every flop outside the chains, the 80
synchronizer first stages (56 on the Gray pointers) and the 10 reset second stages, to a new
random value in every shift cycle, and every chain still shifts exactly. With one second
stage's scan enable tied low (``checks_scan_enable.sed``) the same run fails with 136 bits
wrong. With the exception on the 1.2 layout no hold path reaches the 56 Gray first stages in
shift, where 56 HB3 and 4 BUFx4 had served them.

The Gray check of the release layout (the trial build H of run record 19, whose final DEF a
fresh clone's build of e1d0a05 repeated byte for byte) gives at SS::

   ss write1  longest  160.4 shortest  148.0 spread   12.3
   ss read0   longest  124.3 shortest   91.4 spread   33.0
   ss write3  longest  178.0 shortest  156.6 spread   21.4
   FIGURE gray_delay_ps 178.0
   FIGURE gray_spread_ps 33.0

=========================  ============  ============  ============
Gray buses at SS           1.0           1.2           1.3
=========================  ============  ============  ============
worst delay                n/a           327.9 ps      178.0 ps
worst spread               34.2 ps       108.8 ps      33.0 ps
=========================  ============  ============  ============

The read0 and read2 buses now set the spread. Their causes were not traced.

Setup repair's hold buffers
---------------------------

A scratch copy of the clock stage counted the cells named ``hold*`` after each step, on a copy
of the 1.2 build's scan database. ``repair_timing -setup`` pads hold where its own moves
shortened a path and names those buffers ``hold<N>`` too. It runs while the delay cells are
still barred and the small buffers allowed, so it used BUFx2 and BUFx4, 144 at placement with
ideal clocks and 226 more at the clock stage. Hold repair came after and left them. Its own log
shows the pass ("Inserted 144 hold buffers" in the placement stage, 225 and 1 in the clock
stage), and the stage still missed hold by 60.3 ps after it, so these buffers did not settle hold.

``repair_hold`` (``flow/scripts/load.tcl``) now removes every ``hold*`` cell that is not a
delay cell before it repairs, so every end that they served is repaired with HB3 or HB4. On the
1.2 scan database the clock stage then gave 2,490 hold cells where it had given 2,731, with the
same hold and setup slack. In the release build the clock stage took out 656 and the routing
stage 46. The release layout's hold cells are 5,433 HB3, 311 HB4, 4 BUFx5 and 1 BUFx2, which the
repair of the routed layout resized or inserted.

Hold cells by cause
-------------------

The closure report classes each hold cell by the first cause that fits an endpoint behind it:
PHY inputs (its worst hold path starts at a ``phy*`` port), macro pins, others (its functional
hold path would miss the 10 ps margin without the cell) and shift only (no functional path, or
one that keeps 10 ps without the cell). ``closure_report_phy_ports.tcl`` makes the PHY pattern
match no port and fails. Each column is the report's own layout with its own constraints.

==============  ======  ======
Cause           1.1     1.3
==============  ======  ======
PHY inputs      1,917   2,067
macro pins      2,857   3,060
others          115     140
shift only      635     482
total           5,524   5,749
==============  ======  ======

The 1.3 column is the closure report of build H, whose final DEF equals the release build's.
Fewer cells serve shift alone, the Gray crossings' among them. More serve the macro inputs,
because the macros now see their edge nearer their registers' (run record 19): the fakeram inputs
see a launch 3.5 to 7.4 ps ahead of their capture at FF, where they need 50 ps of hold. The aim
of 3,800 hold cells is not met.

What was not checked
--------------------

The 1.1 column is the same report on the 1.1 layout with that release's constraints, which had no Gray exception in shift.
The 68 HB3 that the global-route repair of 1.2 turned into BUFx2 were not traced step by step,
and no capture cycle was simulated with the first stages at random.
