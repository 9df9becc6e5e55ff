Hold cells, spares and the clock trees of release 1.1
=====================================================

Release 1.0 (7423120) holds 5,116 hold cells. Run record 8 traced them to three causes:
hold repair at the clock stage on estimated wires, which gave cells to macro inputs that
meet hold on extracted wires, the regfiles' write clocks arriving after the front end's data
registers, and scan hops into later leaves. This record gives the attempts at those causes,
first on the 1.0 netlist and then on the 1.1 netlist with the spare groups and the revision
field, and the configuration that release 1.1 takes. Every run is a full layout from the
floorplan at 6 threads (two at 5, marked), built from the checkout of that moment with the
flow edits not yet committed. The figures are the final stage's own reports and, for the
classes, ``make closure_report``. Hold cells are the cells that hold repair inserted, counted
by name.

Hold cells by class
-------------------

=================  ==============  ==============
Class              1.0 (run 13)    1.1 (this run)
=================  ==============  ==============
macro data inputs  2,782           2,857
port inputs        1,636           1,968
scan chains (SI)   277             277
crossings          208             159
others             212             263
port outputs       1               0
total              5,116           5,524
=================  ==============  ==============

The 1.1 column is the layout of the committed flow (the C5 run below), which a clean build of
the release commit must give again. It has more hold cells than 1.0, not fewer: the target of
3,800 is missed, and so is the target of 95,500 standard cells other than spares (97,013).

Attempts on the 1.0 netlist
---------------------------

Margins are the hold margins of repair at the clock stage, on the global routes and on the
extracted wires after routing (the new repair stage ``5_repair``), in ps. "wclk up" hangs each
regfile's write clock buffer one level higher on its rx tree.

=====  ==========================================  ==========  ==========  =================
Run    Change                                      Hold cells  Setup SS    Note
=====  ==========================================  ==========  ==========  =================
1.0    10 / 10, no routed repair                   5,116       +42.3       run 13
E1     -10 / 0 / 10, wclk up                       5,712       +32.3
E3     none / 0 / 10, wclk up                      6,137       +24.7
E5     -10 / -10 / 10, wclk up                     5,563       +25.1
E4     none / none / 10, wclk up                   6,292       +25.1
E7     E5, routed repair with HB3 and HB4 only     4,932       +25.1       repair stage only
E8     10 / 10 / 10, wclk up                       4,344       +42.3
E11    E8 with HB3 and HB4 only                    4,369       +37.1
E12    5 / 5 / 10, HB3 and HB4 only, wclk up       4,237       +30.1
E13    E12, small buffers barred from hold repair  4,120       +41.2
E15    E13, macro inputs only to -10 before        4,768       +42.3
       routing, other ends 10
E9     -10 / -10 / 10, HB3, HB4, wclk up (5 thr)   5,519       +36.0
E10    none / none / 10, as E9 (5 thr)             6,017       +25.1
=====  ==========================================  ==========  ==========  =================

Three findings came out of these runs.

**Repair on extracted wires alone costs more cells.** Leaving the margin to the routed stage
(E1, E3, E4, E5) added 500 to 1,200 cells. The repair of a routed layout strung up to four of
the smallest delay cells (HB1) on a PHY input where the clock stage puts one larger one, and
port inputs rose from 1,636 to between 2,604 and 3,493. Allowing only HB3 and HB4 and barring
the small buffers from hold repair (E7, E13) took most of that back.

**The regfile write clocks one level up broke the clock limits.** With wclk up, the regfile
write pins behind hold cells fell from 1,028 to 572 and their cells from 1,357 to 622 (E1), as
record 8 expected. But the macro buffer's wire now loaded a higher net of the rx tree, which
made every register under it about 30 ps later. On E15's layout ``make check_clock_trees`` gave
60.9 ps of skew on rx0 in func at SS and 74.2 ps on the shift clock (limit 60), so the change
was taken out again. A separate feed for the write clocks, like the shift feeds, was not tried.

**The estimated margins matter less than the tree.** At the same settings, the 1.1 runs below
differ by up to 950 hold cells with the clock tree alone, because the macro clock floor
(``flow/flm/clock.tcl``) sets how far ahead of their registers the macros are clocked, and the
macros' 50 ps hold at FF is then met by cells or not.

Attempts on the 1.1 netlist
---------------------------

The 1.1 netlist adds the revision tie cells, and the floorplan adds 54 fixed spare groups. Both
moved the placement and with it the trees: with the 1.0 tree settings the core tree came out
at 378.6 ps of insertion and 59.3 ps of skew at SS (V1b', ``make check_clock_trees``), against
348.0 and 46.8 ps in 1.0.

=====  ==========================================  ==========  ==========  ==================
Run    Change                                      Hold cells  Setup SS    Core tree SS
=====  ==========================================  ==========  ==========  ==================
V1     5 / 5 / 10, HB3, HB4, small buffers barred  5,068       +45.5       not measured
V1b    0 / 0 / 10                                  5,009       +52.4       not measured
V1b'   -10 / 5 / 10                                4,578       +46.1       378.6 ps / 59.3 ps
C1     V1b' with BUFx16f among the tree buffers    5,533       +45.5       368.1 ps / 47.3 ps
C2     C1 with leaf clusters of 30 within 60 um    5,491       +47.6       358.6 ps / 56.3 ps
C3     C1, macro inputs left to the global routes  5,538       +41.8       as C1
C5     C1, setup repaired to 45 ps on the global   5,524       +57.6       368.1 ps / 46.9 ps
       routes
=====  ==========================================  ==========  ==========  ==================

V1's global routes left setup at +25.9 ps, and the routed repair, with SLVT allowed, took it to
+45.5 ps but added 308 hold cells. C1's global routes stopped at +12.1 ps on the evt_ready path
to ``u_events.out_trigger``, and the routed repair added 973. C5 repairs setup to 45 ps on the
global routes, before hold repair there, and the routed stage then adds only hold cells (971,
from a worst extracted hold slack of 4.8 ps to 12.3 ps).

Release 1.1 takes C5: the clock stage repairs hold to -10 ps (certain misses only), the global
routes to 5 ps, and the routed stage to 10 ps on extracted wires, with HB3 and HB4 as the only
hold cells, the small buffers barred from hold repair, BUFx16f in the tree, and setup repaired
to 45 ps on the global routes and to 40 ps on extracted wires. V1b' had 1,000 fewer hold cells
but left the core tree and the shift clock at 59.3 ps of skew, within 1 ps of the limit, so the
clock trees decided.

What limits the hold cells
--------------------------

* The macros' Liberty asks for 50 ps of hold at every corner (a typical view only). A register
  that launches into a macro on the same leaf meets it only with a delay cell, unless the macro
  is clocked well ahead of it, and the macro clock floor keeps the macros within 47 ps of the
  latest core register so that the tree meets its skew limit. In C5 the mirror fakerams are
  clocked 0.5 ps after their registers on average.
* PHY inputs have a minimum input delay of 0 ps, which stays. Each needs one or two delay cells
  (1,082 pins).
* Each of these pins gets at least one cell, so 2,682 macro pins and 1,082 port pins alone make
  3,764 cells before any other class.

Leakage
-------

We tried once to recover leakage on C5's predecessor V1b' (``flow/scripts/leakage_try.tcl``):
every LVT cell off the clock network with at least 100 ps of setup slack at SS was swapped to
RVT, which keeps its footprint. 2,658 cells were swapped.

==========================  ========  ========
Figure                      Before    After
==========================  ========  ========
combinational leakage, TT   8.41 uW   6.67 uW
standard-cell leakage, TT   20.1 uW   18.4 uW
block leakage, TT           5.18 mW   5.17 mW
setup WNS, func SS          +30.1 ps  +29.8 ps
==========================  ========  ========

The fakeram and regfile views give 5.16 mW of the block's 5.18 mW of leakage, so the swap saves
0.03% and was not kept. The power figures are the router's ``report_power`` at its default
activity, not the sign-off workload.

Threshold voltage and drive
---------------------------

``flow/scripts/cell_mix.py`` on the final netlists (standard cells, spares left out):

==================  ================  ================
Share               1.0 (run 13)      1.1 (C5)
==================  ================  ================
LVT                 9,775 (10.1%)     11,078 (11.4%)
RVT                 87,202 (89.9%)    85,935 (88.6%)
SLVT                0                 0
drive x1            40,148 (41.4%)    42,175 (43.5%)
drive xp5           24,324 (25.1%)    22,182 (22.9%)
drive xp67          16,803 (17.3%)    17,301 (17.8%)
drive x2            6,029 (6.2%)      5,953 (6.1%)
drive x3 and more   9,673             9,402
==================  ================  ================

What was not checked
--------------------

The runs before C5 were judged by the flow's own reports and, where named, by the clock tree
check. None of them went through the sign-off command, and the hold classes of the runs other
than C5 and 1.0 were read only for E1, E3, E4, E8, E15, V1b' and C1.
