Release 1.1
===========

Release 1.1 is commit de5f2ae. Since release 1.0 (7423120) the commits add the spare
groups, the revision field (the one RTL change since the freeze), the repair stage on
extracted wires and the new hold and tree settings (run record 12), the metal-only
trial (run record 13), the counter proof, the mutant 17 comparison, the parallel CI and
the documents. ``views/`` was released again from this layout.

What was run
------------

1. A clean build of de5f2ae from a fresh clone with an empty build folder, at 6
   threads: ``make signoff THREADS=6 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record``. The
   flow reached the final layout in about 10 minutes, and its final DEF is byte for
   byte the one that the development checkout built from the same flow (C5 in run
   record 12). The sign-off command took about 42 minutes at ``-j 5``, then ``make
   targets`` and ``make check_views`` ran. It gave **SIGNOFF PASS** (30 passed, and
   frozen, antenna, levels and record had nothing to judge), wrote
   ``runs/signoff.csv`` (committed as c1b2aff), and every own check passed.
2. ``signoff run signoff/flm.toml -j 5 --release`` on a checkout of c1b2aff with the
   build of step 1, which no stage had to redo (``make -n gds`` names none).
   It gave **SIGNOFF PASS** with the release bars in about 54 minutes: 31 checks
   passed, 3 had nothing to judge (frozen, antenna, levels), none was open, and the
   record check found all 20 of its items within 2% of ``runs/signoff.csv``.
3. ``.ci/run`` from a fresh clone of de5f2ae with an empty HOME, beside step 1's
   sign-off run: all 29 steps passed in 20.1 minutes.
4. The metal-only trial and its sign-off run (frozen, routing) on the development
   checkout's layout, which equals step 1's (run record 13).

Excerpt of the sign-off command's summary in step 1::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      13 of 13 items passed, 5 s
  PASS  equiv        6 of 6 items passed, 112 s
  PASS  lvs          7 of 7 items passed, 252 s
  PASS  slack        39 of 39 items passed, 726 s
  PASS  power        8 of 8 items passed, 733 s
  PASS  rtl          7 of 7 items passed, 966 s
  PASS  ir           2 of 2 items passed, 1288 s
  PASS  routing      5 of 5 items passed, 1517 s
  PASS  clocks       25 of 25 items passed, 2233 s
  PASS  mutants      2 of 2 items passed, 2464 s
  PASS  drc          3 of 3 items passed, 2481 s
  PASS  faults       2 of 2 items passed, 63 s
  SIGNOFF PASS flm: 30 passed; not applicable: frozen, antenna, levels, record

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - 1.1 (step 1)
     - 1.0 (run 13)
   * - Setup, func, SS / TT / FF
     - +61.8 / +143.8 / +179.7 ps
     - +42.3 / +129.3 / +171.2 ps
   * - Hold, SS / TT / FF
     - +33.2 / +19.6 / +12.1 ps, the same in both modes
     - func +31.0 / +18.6 / +10.1 ps, shift +18.1 / +10.8 / +10.0 ps
   * - Shift setup at SS
     - +2277 ps
     - +2282 ps
   * - Static drop, VDD / VSS
     - 1.44% / 1.48%
     - 1.50% / 1.62%
   * - Router violations, drc
     - 0 and 0 (178 of 888 windows)
     - 0 and 0
   * - Power at TT, workload
     - 231.0 mW
     - 231.5 mW
   * - Leakage (Liberty, macros included)
     - 5.18 mW
     - not read
   * - Coverage, lines / branches
     - 98.73% / 97.40%
     - 98.73% / 97.39%
   * - Mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - Faults
     - 2 of 2 caught
     - 2 of 2 caught
   * - Die area
     - 85,130 um2
     - 85,130 um2
   * - Cell area
     - 15,822 um2 and 37,453 um2 of macros
     - 15,536 um2 and 37,453 um2 of macros
   * - Cells (flow's final report)
     - 97,013 and 972 spares, 5,524 hold cells, 1,062 clock buffers
     - 96,977, 5,116 hold cells, 1,328 clock buffers

The target checks of step 1 gave: Gray buses 327.9 ps and 108.8 ps; core tree 368.1 ps
and 46.9 ps at SS; the shift clock over all trees 368.1 / 278.7 / 230.4 ps of insertion
and 46.9 / 44.3 / 45.1 ps of skew at SS, TT and FF; idle power 11.48% of busy (10.69
against 93.10 mW); no SLVT cell; no wrong bit in scan shift; no control output unknown
after reset; outline 62.1% and 1.601. The view checks passed on all six hand-off SDCs
(2,454 port slacks each within 0.5 ps), all six models and the abstract.

Notes of the sign-off command worth the chip team's reading: the rtl check leaves 33 of
its 83,274 compare points (bits of ``u_format0.group_q``) to random runs; the mutant
check's one survivor is mutant 17, which changes a register read from reset
(``tests/mutant17``); the equivalence checks compare with ``scan_en`` and ``test_mode``
at 0; macro timing and power rest on typical-only views; one set of RC rules serves SS
and FF.

What was not checked
--------------------

The hold cell and cell count targets are missed (run record 12). The trial's own
sign-off ran frozen and routing only. The pin positions of ``views/flm.lef`` moved
against 1.0 (1,065 of 1,229 pins), and no top was built with either abstract.
