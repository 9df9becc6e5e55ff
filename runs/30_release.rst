Release 1.6
===========

Release 1.6 signs off two layouts of release 1.5's netlist: the 1.6 GHz grade ``flm_1600`` in
its 369.20 x 230.58 um die and the compact derivative ``flm_compact`` in 348.62 x 217.89 um
(75,962 um², 11% less). The RTL, bench, model, ports and ID (0x464C4D03) are release 1.5's.
Run record 29 gives the compact floorplan's trial and the three cases that its first layouts
raised. This record covers the release's layouts, trees, hold cells and sign-off.

Layouts
-------

Both layouts come from one synthesis (80,648 cells in its report) in one ``make signoff`` of a fresh clone of
98764a8 at 6 threads, side by side. The grade's final DEF differs from release 1.5's in one
instance: ``load_slew14527`` of the scan enable tree is a BUFx5 where it was a BUFx2, from the
routed ECO's repair of the test trees with the case analysis lifted, with its two nets routed
again and the fill around it. Its LEF is release 1.5's byte for byte, and its sign-off figures
equal release 1.5's except setup at SS (+23.9 ps against +24.0 ps) and in shift (+2246 ps
against +2245 ps). The compact layout's final
DEF is the one that run record 29 calls final, byte for byte.

In the compact layout the routed ECO changed 13 cells and added 3 pads on the event queue's hold
ends, and the clock stage buffered two scan hops from Gray sources::

   hold eco: 13 changes, 3 pads, 0 ends still under 13 ps
   routed eco: 12 cells changed, 32 nets routed again
   cts: 2 scan hops from Gray sources buffered

Trees
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS, project's ``clock_trees``)
     - ``flm_compact``
     - ``flm_1600``
   * - core insertion (the worst tree)
     - 349.6 ps
     - 334.9 ps
   * - core skew, func / shift
     - 37.4 / 37.4 ps
     - 40.2 / 40.2 ps
   * - worst clock-path slew, SS / TT / FF
     - 92.1 / 87.6 / 86.3 ps
     - 86.3 / 74.5 / 72.0 ps
   * - gated core macro groups, routed arrival
     - 309.2 to 336.6 ps (lead 21.5 ps, step 16.5 ps)
     - 15 ps lead, 16 ps step (release 1.5)

The compact core tree is about 15 ps later than the grade's, and its slew at SS stands 1.9 ps
under the 94 ps limit.

Hold cells
----------

By cause, from ``make closure_report`` at FF on each final layout:

==============  =============  ============  ===========
Cause           ``flm_1600``   compact       difference
==============  =============  ============  ===========
PHY inputs      2,077          2,125         +48
macro pins      4,162          3,754         -408
others          165            107           -58
shift only      824            810           -14
total           7,228          6,796         -432
==============  =============  ============  ===========

The compact macros see their edge 21.5 ps ahead of the latest register instead of 15 ps, so
their inputs take 408 fewer hold cells. The PHY inputs take 48 more, which was not traced
further.

Sign-off
--------

A fresh clone of 98764a8 ran ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` from an empty build
folder: synthesis, both layouts and their views, then each configuration's sign-off with the own
checks beside it, in 90 minutes, make rc 0::

   SIGNOFF PASS flm_1600: 30 passed; not applicable: frozen, antenna, levels, record
   PASS every check
   PASS every view check
   SIGNOFF PASS flm_compact: 30 passed; not applicable: frozen, antenna, levels, record
   PASS every check
   PASS every view check

The sign-off's rebuilt check found the views that each configuration built equal to
``views/flm_1600`` and ``views/flm_compact``. ``runs/signoff.csv`` as the command wrote it, 18
figures for each configuration, is commit 42c8172. On that commit ``signoff run
signoff/flm_1600.toml --release`` and ``signoff run signoff/flm_compact.toml --release``
gave::

   SIGNOFF PASS flm_1600: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS flm_compact: 31 passed; not applicable: frozen, antenna, levels

and ``make equiv_final`` passed for both (EQUIVALENT, exit 0).

=======================================  =================  =================  =================
Figure                                   1.5 (run 28)       1.6 ``flm_1600``   1.6 compact
=======================================  =================  =================  =================
die area                                 85,130 um²         85,130 um²         75,962 um²
power at TT, sign-off workload           122.63 mW          122.63 mW          122.64 mW
of which macros                          102.72 mW          102.72 mW          102.70 mW
setup at SS                              +24.0 ps           +23.9 ps           +17.1 ps
hold at SS / TT / FF                     +33.8/+22.7/+14.2  +33.8/+22.7/+14.2  +17.3/+13.1/+11.2
IR drop, VDD / VSS                       0.93 / 0.56%       0.93 / 0.56%       0.56 / 0.80%
Gray delay / spread at SS                174.3 / 18.6 ps    174.3 / 18.6 ps    162.4 / 17.5 ps
idle share (standard cells)              11.19%             11.19%             11.02%
macro clock edges in the idle window     0                  0                  0
hold cells                               7,228              7,228              6,796
standard cells other than spares         98,484             98,484             99,542
cell area (sign-off)                     15,561 um²         15,561 um²         15,614 um²
wire length                              1.045 m            1.045 m            1.122 m
=======================================  =================  =================  =================

Not run: capture-cycle simulation and test pattern generation, as before. The compact layout's
power by macro group was not broken down again; its macro power equals the grade's within
0.02 mW, since the netlist and workload are the same.
