Release 1.4
===========

Release 1.4 is the 1.6 GHz grade of revision 0x03, commit 7f48468: release 1.3's RTL (one
comment changed), outline, macros and pins with ``core_clk`` at 625 ps.

Build and sign-off
------------------

A fresh clone of 1659a34 ran ``make gds views THREADS=6`` from an empty build folder in 11.7
minutes. Its final DEF is byte for byte that of trial C (run record 24), and its abstract is
byte for byte release 1.3's. The clone was fast-forwarded to 849262e, which adds the views that
it had built and takes ``runs/signoff.csv`` out, and ``make signoff THREADS=6
SIGNOFF_FLAGS=--record`` ran the sign-off command with the own checks beside it. It ended::

   SIGNOFF FAIL flm_1600 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim,
   goals, faults; not applicable: frozen, antenna, levels, record

Every failure came from one bench run. The locked bench's ``throughput`` run drives the PHYs
at 676 ps, and at a 625 ps core the flits arrive every 4.327 core cycles, which is what the block
shows in both directions::

   direction 0: 4.327 core cycles per flit
   direction 1: 4.327 core cycles per flit
   BENCH FAIL 1722.199 ns: 4.327 core cycles per flit, goal 4.0

The same bench binary gives 4.000 at a 678 ps core period and 4.015 at 700 ps. The gate-level
runs of the same test fail alike. Coverage and mutants need every run to pass on the RTL, so
they scored nothing, and the figure's goal had no figure. The fault ``trigger_extra_stage``
was not caught: every trigger record takes 4 cycles at 625 ps, so one register more gave 5,
within the limit, and the fault now puts two registers in the path (caught by the five runs
with trigger records in ``signoff run --only faults``, 126 s). The bench and model are locked,
so the throughput run and what depends on it are listed in ``tb/pending`` with their cause, in
commit 7f48468, the release commit. The clone was fast-forwarded to it and ``make signoff``
ran again:

::

   OPEN  bench        19 of 20 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   OPEN  goals        4 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 123 s
   SIGNOFF OPEN flm_1600 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim,
   goals; not applicable: frozen, antenna, levels, record
   PASS every check
   PASS every view check

in 35.5 minutes, make rc 0. ``runs/signoff.csv`` from that run, with the 17 figures of
``flm_1600`` alone, is commit f013a40. ``signoff run signoff/flm_1600.toml -j 6 --release`` on it,
in the same build, gave in 36 minutes::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL flm_1600 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim,
   goals; not applicable: frozen, antenna, levels

The release bars let nothing stand open, so the five pending checks fail there, and the grade
is not signed off. ``make equiv_final`` on the release commit 7f48468 proved the final netlist
equal to the RTL (exit 0, 10 s).

Function at the 1.475 GHz period
--------------------------------

To show what the listed checks would give, a scratch clone of 4c50506 (the grade's RTL and
bench) with design.json's core period set back to 0.678 ns ran ``signoff run
signoff/flm_1600.toml --only bench,coverage,mutants``. All twelve runs passed, and::

   pass lines: 98.738 % (at least 90), 939 of 951 covered
   pass branches: 97.403 % (at least 90), 375 of 385 covered
   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

This run is not a sign-off of the grade. It failed only on the pending rows that had nothing to
list at that period.

Figures
-------

From the sign-off report of the release run (the same build and layout as the record run):

===================================  =================================
Figure                               Value
===================================  =================================
setup slack, func SS / TT / FF       +23.7 / +92.3 / +129.3 ps
hold slack, both modes SS / TT / FF  +31.6 / +19.0 / +12.4 ps
setup slack, shift SS                +2148 ps
output setup at SS (event port)      +63.5 ps
power at TT, workload                237.6 mW (macros 217.5 mW)
static IR drop                       1.49% VDD, 1.54% VSS (10.8 mV)
router and drc violations            0 and 0
die area                             85,130 um2
placed cells                         99,129
===================================  =================================

And from the own checks of the record run:

===================================  =================================
Check                                Figure
===================================  =================================
Gray buses at SS                     173.1 ps delay, 22.4 ps spread
clock trees at SS                    core 355.1 ps, worst 373.5 ps (rx1,
                                     shift), skew 43.1 ps func, 57.5 ps
                                     shift
worst clock pin slew SS / TT / FF    82.4 / 71.6 / 70.5 ps
idle share of standard-cell power    11.28%
SLVT share                           0.04% (42 cells)
scan shift                           16 chains, 0 wrong bits, 90 flops
                                     outside forced
four-state                           no control output unknown
hand-off constraints, models         every view within its bound
===================================  =================================

``make check_floorplan`` on a rebuild of trial C's working tree at a later commit, whose final DEF
is the release build's byte for byte, found 54 spare groups with every kind free, the farthest
row point 32.41 um from one, and the 16 revision tie cells. The final stage counts 98,157 cells
other than spares, 6,516 of them hold cells, and 961 clock
buffers. The closure report of trial C (the same DEF) classes the hold cells by cause, beside
release 1.3's (run record 18):

==============  ======  ======
Cause           1.3     1.4
==============  ======  ======
PHY inputs      2,067   2,057
macro pins      3,060   3,612
others          140     136
shift only      482     711
total           5,749   6,516
==============  ======  ======

The macro inputs take 552 more, where the capture and mirror SRAMs see their launch 3 to 4 ps
ahead of their capture at FF and need 50 ps of hold. Five hold cells are BUFx5, which the hold
repair may use (only BUFx2 to BUFx4 are barred to it): four from the global-route stage and one
from the routed repair.

Not checked
-----------

No capture cycle was simulated and no test pattern generation was run. The bench cannot show
the block's own rate at 625 ps, and no run at 625 ps scored coverage or mutants.
