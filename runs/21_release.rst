Release 1.3
===========

Release 1.3 is revision 0x03, commit 4c69b11, a base-layer respin of revision 0x02 with the
outline and pins of release 1.2.

Build and sign-off
------------------

A fresh clone of e1d0a05 ran ``make gds views THREADS=6`` from an empty build folder in 11.8
minutes. Its final DEF is byte for byte that of the last trial build (H of run record 19). The
clone was fast-forwarded to 4c69b11, which adds the views that it had built, and ``make -n
signoff`` planned no layout stage. ``make signoff THREADS=6 SIGNOFF_JOBS=5
SIGNOFF_FLAGS=--record`` then ran the sign-off command with the own target and view checks
beside it, in 48 minutes, and ended with make rc 0::

   SIGNOFF PASS flm: 30 passed; not applicable: frozen, antenna, levels, record
   PASS every check
   PASS abstract: outline, pins and obstructions match the DEF, pins match release 1.2
   PASS every view check

``runs/signoff.csv`` from that run is commit d582b01. ``signoff run signoff/flm.toml -j 5
--release`` on d582b01, in the same build, gave::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS flm: 31 passed; not applicable: frozen, antenna, levels

in 47 minutes.

Figures
-------

From the sign-off report of the record run:

===================================  =================================
Figure                               Value
===================================  =================================
setup slack, func SS / TT / FF       +43.5 / +123.3 / +161.6 ps
hold slack, both modes SS / TT / FF  +34.7 / +22.1 / +12.8 ps
setup slack, shift SS                +2265 ps
power at TT, workload                230.3 mW (macros 211.4 mW)
static IR drop                       1.55% (10.9 mV)
router and drc violations            0 and 0
die area                             85,130 um2
placed cells                         98,124
line and branch coverage             98.74%, 97.40%
mutants caught, all and control      29 of 30, 20 of 20
===================================  =================================

And from the own checks of the same run:

===================================  =================================
Check                                Figure
===================================  =================================
Gray buses at SS                     178.0 ps delay, 33.0 ps spread
clock trees at SS                    core 365.1 ps, skew 50.9 ps func,
                                     57.5 ps shift
worst clock pin slew SS / TT / FF    88.2 / 72.7 / 68.8 ps
idle share of standard-cell power    11.05%
SLVT share                           0.03% (32 cells)
scan shift                           16 chains, 0 wrong bits, 90 flops
                                     outside forced
four-state                           no control output unknown
hand-off constraints, models         every view within its bound
===================================  =================================

The final stage counts 97,152 cells other than spares, 5,749 of them hold cells, and 942 clock
buffers.

CI
--

``.ci/run`` from a fresh clone of 66350c3 with an empty HOME ran 37 steps in 19.6 minutes (1,175 s).
36 passed, and ``final_equivalence`` failed::

   Verdict: REJECTED (exit 3): candidate-undefined-module ... INVx1_ASAP7_75t_SL is defined nowhere

The equivalence run read the LVT and RVT libraries only, and the repair of the routed layout
placed 32 SLVT cells, where 1.1 and 1.2 had none. 2e4484c adds the SLVT libraries, and the
release layout's final netlist was then proved equal to the RTL (exit 0, 17 s). ``.ci/run``
from a fresh clone of 2e4484c with an empty HOME passed all 37 steps in 19.5 minutes (1,172 s),
among them the metal trial's frozen check (3 of 3) and routing check (5 of 5) on the release
layout, and the frozen case failing on base layers alone with one moved cell.

What was not run
----------------

The metal trial's sign-off run (frozen and routing) on the release layout ran in CI only. The
trial's layout, masks and revision field were also made by hand on the identical layout of
build H. ``make equiv_final`` of the release commit itself fails as above. No capture cycle was simulated and no test pattern generation was run.
