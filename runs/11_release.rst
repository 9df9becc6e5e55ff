Release 1.0
===========

Release 1.0 is commit 7423120. Since the clean build of fbab3a1 (run 10) the commits
changed how stages are judged (content signatures), the file that the clock stage
writes its scan order to, the views, documents, CI and the order of four lines in the
hand-off SDCs. The release build's sign-off figures equal run 10's to the figure
(setup +42.3 ps, hold +10.0 ps, 231.5 mW, 96,977 cells); the two DEFs were not
compared, since run 10's build folder was lost with its machine.

What was run
------------

1. A clean build of b90f25e, the first release candidate, from a fresh clone with an
   empty build folder (``make signoff THREADS=6 SIGNOFF_JOBS=5 SIGNOFF_FLAGS="--release
   --record"``). The sign-off command refused the two flags together ("CI and releases
   compare figures with the record; write it in a run of your own"), so it judged
   nothing. The project's target checks and view checks passed on that build. Its
   views, compared with ``views/`` by ``cmp``, differed in four of the six hand-off
   SDCs, and only in the order of the four ``set_timing_derate`` lines of the two
   macros: the timer writes them in an order that changes from run to run. Commit
   7423120 writes them sorted by macro and releases the four files again; no value
   changed.
2. A clean build of 7423120 from a fresh clone with an empty build folder, at 6
   threads: ``make signoff THREADS=6 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record``. Flow
   and views took about 20 minutes, the sign-off command 49 minutes at ``-j 5``, then
   ``make targets`` and ``make check_views`` ran. It gave **SIGNOFF PASS**, wrote
   ``runs/signoff.csv`` (committed as 92ddca2), and every own check passed.
3. ``signoff run signoff/flm.toml -j 5 --release`` on a checkout of 92ddca2 with the
   build of step 2, which no stage had to redo (92ddca2 changes only
   ``runs/signoff.csv``). It gave **SIGNOFF PASS** with the release bars in 52
   minutes: 31 checks passed, 3 had nothing to judge, none was open, and the record
   check found all 20 of its items within 2% of ``runs/signoff.csv``. Its report's
   116 figures equal those of step 2, but for one simulation run time.
4. ``.ci/run`` from a fresh clone of 7423120 with an empty HOME, beside step 2's
   sign-off run: all 19 steps passed in 49.5 minutes at 6 threads.

Excerpt of the sign-off command's summary in step 2::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      13 of 13 items passed, 7 s
  PASS  size         2 of 2 items passed, 45 s
  PASS  placement    4 of 4 items passed, 61 s
  PASS  structure    7 of 7 items passed, 78 s
  PASS  design       14 of 14 items passed, 87 s
  PASS  equiv        6 of 6 items passed, 165 s
  PASS  grid         7 of 7 items passed, 211 s
  PASS  crossings    11 of 11 items passed, 338 s
  PASS  lvs          7 of 7 items passed, 432 s
  PASS  parasitics   3 of 3 items passed, 829 s
  PASS  electrical   13 of 13 items passed, 830 s
  PASS  slack        39 of 39 items passed, 833 s
  PASS  corners      11 of 11 items passed, 833 s
  PASS  bench        19 of 19 items passed, 962 s
  PASS  power        8 of 8 items passed, 994 s
  PASS  coverage     3 of 3 items passed, 1042 s
  PASS  macros       11 of 11 items passed, 1184 s
  PASS  ir           2 of 2 items passed, 1204 s
  PASS  rtl          7 of 7 items passed, 1227 s
  PASS  routing      5 of 5 items passed, 2134 s
  PASS  gatesim      22 of 22 items passed, 2182 s
  PASS  constrained  19 of 19 items passed, 2377 s
  PASS  clocks       25 of 25 items passed, 2377 s
  PASS  exceptions   3 of 3 items passed, 2377 s
  PASS  sdc          25 of 25 items passed, 2378 s
  PASS  mutants      2 of 2 items passed, 2839 s
  PASS  drc          3 of 3 items passed, 2921 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       2 of 2 items passed, 68 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS flm: 30 passed; not applicable: frozen, antenna, levels, record

Last lines of the release run of step 3::

  PASS  mutants      2 of 2 items passed, 3055 s
  PASS  drc          3 of 3 items passed, 3118 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       2 of 2 items passed, 81 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS flm: 31 passed; not applicable: frozen, antenna, levels

Figures
-------

From the sign-off command's report of step 2 unless named otherwise.

====================================  ==============================================
Figure                                Value
====================================  ==============================================
Setup, func, SS / TT / FF             +42.3 / +129.3 / +171.2 ps, worst at SS from
                                      ``evt_ready`` to ``u_events.trig_wait[1]``
Hold, func, SS / TT / FF              +31.0 / +18.6 / +10.1 ps
Hold, shift, SS / TT / FF             +18.1 / +10.8 / +10.0 ps, worst at FF from
                                      ``reg_req`` to ``u_reg_port.release_wait``
Shift setup at SS                     +2282 ps
Static drop, VDD / VSS                1.50% / 1.62% of 0.63 V
Router violations, drc                0 and 0 (deck on 178 of 888 windows)
Power at TT, workload                 231.5 mW
Coverage, lines / branches            98.733% / 97.389%
Mutants, all / control                29 of 30 / 20 of 20 (mutant 17 survives)
Faults                                2 of 2 caught
Die area                              85,130 um2 (goal at most 85,300)
Cell area                             15,536 um2 and 37,453 um2 of macros (52,989
                                      um2; the flow's final log reads 53,373 um2)
Cells (flow's final report)           96,977, 5,116 hold cells, 1,328 clock buffers
Global route (flow's log)             no overflow; 54 GCell edges over the derated
                                      capacity, all with free tracks
====================================  ==============================================

The target checks of step 2 gave the figures of README's target table: Gray buses
252.7 ps and 34.2 ps; core tree 348.0 ps and 46.8 ps at SS; the shift clock over all
trees 351.1 / 266.8 / 219.3 ps of insertion and 51.8 / 41.3 / 37.2 ps of skew at SS,
TT and FF; idle power 11.48% of busy (10.96 against 95.53 mW); no SLVT cell; no
wrong bit in scan shift; no control output unknown after reset; outline 62.0% and
1.601. The view checks passed on all six hand-off SDCs (2,454 port slacks each
within 0.5 ps), all six models and the abstract.

Notes of the sign-off command worth the chip team's reading: the rtl check proves
25,809 of the 25,848 register next states of the final netlist and leaves 39 bits of
``u_format0.group_q`` to 64 random runs of 20,000 cycles; the equivalence checks
compare with ``scan_en`` and ``test_mode`` at 0; macro timing and power rest on
typical-only views; one set of RC rules serves SS and FF.

The global router's congestion report of b73033f (run 7) also listed 58 GCells over
the derated capacity; the run table's overflow column gives the router's overflow
against the real capacity, which was 0 in runs 7, 10 and 13.
