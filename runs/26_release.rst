Release 1.4.1
=============

Release 1.4.1 signs off the layout of release 1.4, the 1.6 GHz grade of revision 0x03, at commit
8500678. Release 1.4 was not signed off, because the bench's ``throughput`` run drove the PHYs
at a fixed 676 ps and at a 625 ps core read the arrival rate, 4.327 core cycles a flit (run
record 25). The RTL, constraints, flow and views are those of release 1.4.

Bench change
------------

The run now takes its PHY period from the core period, 2 ps under it, so flits are offered
every 3.987 core cycles at 625 ps and every 3.994 at 678 ps. The first runs of the changed bench
(``signoff run --only bench``) still failed::

   direction 0: 4.006 core cycles per flit
   BENCH FAIL 1638.941 ns: 4.006 core cycles per flit, goal 4.0
   SIGNOFF clock core_clk 0.626000 5349
   SIGNOFF clock rx_clk0 0.624000 0

The bench's time precision was 1 ps, so the 312.5 ps half period of the core clock rounded to
313 ps, and the core ran at 626 ps, in this run and in every run of release 1.4. The figure
divides by the nominal 625 ps, and 4 x 626 / 625 is 4.006. With the precision at 100 fs the
same run gave::

   direction 0: 4.000 core cycles per flit
   direction 1: 4.000 core cycles per flit
   FIGURE core_cycles_per_flit 4.000
   BENCH PASS
   SIGNOFF clock core_clk 0.625000 5342
   SIGNOFF clock rx_clk0 0.623000 0

So the bench change is the PHY period line with its comment and the precision in the
``timescale`` line. At 678 ps both precisions give the same clocks. The run's log shows no
failure, and the bench passes only when every event matches the model, which expects only the
CRC error events that mark the flit counts. The backlog at 623 ps
grows by about 3.2 ns over 400 flits, about 5 of the elastic buffer's 64 words, which we
computed and did not read from the run. An overrun would have sent overrun events (type 7),
which the model does not expect, and the bench would have failed on them as ``unexpected
event`` and on the flit counters, as the planted fault below shows.

A scratch copy of the checkout with design.json's core period at 0.678 ns (not a sign-off) ran
``signoff run --only bench``: 20 of 20 items passed, and the throughput run read 4.000 in both
directions with ``core_clk`` at 0.678 ns, as release 1.3's did.

Planted fault
-------------

``tests/faults/deskew_stall_each_flit.patch`` leaves an idle cycle after every flit in direction
0's deskew, so that direction takes a flit every five core cycles with its data intact. In
``signoff run --only faults`` only the throughput run failed on it, 19 of 20 bench items
passing::

   direction 0: 5.129 core cycles per flit
   direction 1: 4.000 core cycles per flit
   BENCH FAIL 1637.188 ns: 5.129 core cycles per flit, goal 4.0
   BENCH FAIL 1787.188 ns: unexpected event 7000000000000000 (type 7 dir 0 field 0 number 0 count 0)

The figure is over 5 because direction 0's buffers overran once the backlog reached the
deskew's level of 48 words, and flits were dropped. The record run's faults check caught it
again, with the same figure.

Record and release
------------------

A fresh clone of 8500678 ran ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` from an empty
build folder. It built the layout and views and ran the sign-off command with the own checks
beside it in 50.6 minutes, make rc 0. The final DEF is release 1.4's byte for byte, and the
views that it built equal ``views/``. It ended::

   PASS  bench        20 of 20 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 328 s
   PASS  gatesim      24 of 24 items passed, 1541 s
   PASS  mutants      2 of 2 items passed, 2101 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 131 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flm_1600: 30 passed; not applicable: frozen, antenna, levels, record
   PASS every check
   PASS every view check

``runs/signoff.csv`` from that run is commit 27cff80. It adds the throughput figure, and power
reads 237.72 mW against 237.566 mW in release 1.4, since the core now runs at 625 ps in the
workload run. ``make equiv_final`` on 27cff80, which differs from 8500678 only in
``runs/signoff.csv``, proved the final netlist equal to the RTL (exit 0, 10 s).
``signoff run signoff/flm_1600.toml -j 6 --release`` on 27cff80, in the same build, gave
in 38.4 minutes::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS flm_1600: 31 passed; not applicable: frozen, antenna, levels

Figures
-------

From the record run's sign-off report and own checks, with release 1.4's (run 25):

===================================  ==========================  ==========================
Figure                               1.4.1                       1.4
===================================  ==========================  ==========================
throughput, cycles per flit          4.000 both directions       4.327 (arrival rate)
line / branch coverage               98.84% / 97.66%             not scored
mutants, all / control               29 of 30 / 20 of 20         not scored
setup slack, func SS / TT / FF       +23.7 / +92.3 / +129.3 ps   the same
hold slack, both modes SS / TT / FF  +31.6 / +19.0 / +12.4 ps    the same
output setup at SS (event port)      +63.5 ps                    the same
power at TT, workload                237.72 mW (macros 217.6)    237.57 mW (macros 217.5)
static IR drop VDD / VSS             1.49% / 1.54%               the same
Gray buses, delay / spread           173.1 / 22.4 ps             the same
clock trees at SS                    core 355.1, worst 373.5 ps  the same
clock skew func / shift at SS        43.1 / 57.5 ps              the same
worst clock pin slew SS / TT / FF    82.4 / 71.6 / 70.5 ps       the same
idle share of standard-cell power    11.27%                      11.28%
===================================  ==========================  ==========================

Coverage and mutants were scored only at 678 ps in release 1.4 (98.74% / 97.40%, 29 of 30 / 20
of 20). At 625 ps line coverage takes one line more. Mutant 17 still survives.

Not checked
-----------

No capture cycle was simulated and no test pattern generation was run. The backlog of the
throughput run was computed, not read from the elastic buffers' fill levels.
