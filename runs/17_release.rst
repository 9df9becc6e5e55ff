Release 1.2
===========

Release 1.2 is commit 669a71a, revision 0x02 of the 1.1 layout as a metal-only ECO (run
record 16). Its sign-off record is 4dff5d1. Since release 1.1 (de5f2ae) the commits add the
specification of CAP_STATUS[25] and of MIRROR_STATUS against a realignment, the review rows
E1 to E4, the patches and the ECO script in ``eco/``, the ECO's sign-off configuration
``signoff/flm_eco.toml`` with the shared ``signoff/flm_block.toml``, the ECO's own checks, the
bench's race and stop cases, run record 15 (the Gray pointer spread) and the CI steps. No
frozen RTL, constraint or flow script changed.

What was run
------------

1. A fresh clone of 91412c7 built, from an empty build folder at 6 threads, the 1.1 layout,
   its views, the ECO, its synthesis and its views (``make -j2 gds views eco eco_synth
   eco_views THREADS=6``). Its final DEF is byte for byte 1.1's (the development checkout's,
   which equals the 1.1 release build's), its views equal ``views/rev01`` byte for byte, and
   the ECO's DEF equals the development checkout's. The clone was then fast-forwarded to
   669a71a, whose commits since 91412c7 touch the bench, the released views, make rules and
   documents, so no layout stage ran again.
2. ``make -j2 signoff THREADS=6 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` in that clone. make
   redid only the patched sources and their synthesis, then ran the sign-off command on
   ``signoff/flm.toml`` (**SIGNOFF PASS**, 30 passed, and frozen, antenna, levels and record
   had nothing to judge) and on ``signoff/flm_eco.toml`` (**SIGNOFF PASS**, 30 passed, and
   antenna, levels, faults and record had nothing to judge), with the 1.1 layout's own target
   and view checks beside the ECO's run, then the ECO's own checks. ``runs/signoff.csv``
   gained the ECO's rows (the 1.1 rows came out unchanged) and was committed as 4dff5d1.
3. ``signoff run signoff/flm_eco.toml -j 5 --release`` on 4dff5d1 with the build of step 2:
   **SIGNOFF PASS** with the release bars (31 passed, antenna, levels and faults had nothing to judge, record 20/20 within 2%),
   in about 58 minutes, none open.
4. The ECO's development runs (run record 16).

The log of step 2 holds a few lines of an earlier attempt near its top (``FAIL checks:
idle_power`` among them). That attempt ran beside a CI run, whose target checks rebuilt the
flow at 2 threads through a make rule since removed (2482b6a), and the machine's memory ran
out and killed its 1.1 sign-off run. Both were stopped, but one check of that attempt was
still running and wrote into the new log while we cleared its check folder. The checks of
step 2 ran after that, in an emptied folder.

Excerpt of the ECO's sign-off summary in step 2::

  PASS  rebuilt      13 of 13 items passed, 8 s
  PASS  frozen       3 of 3 items passed, 303 s
  PASS  equiv        6 of 6 items passed, 368 s
  PASS  slack        39 of 39 items passed, 547 s
  PASS  power        8 of 8 items passed, 1424 s
  PASS  rtl          7 of 7 items passed, 1548 s
  PASS  routing      5 of 5 items passed, 1677 s
  PASS  ir           2 of 2 items passed, 2020 s
  PASS  clocks       25 of 25 items passed, 2388 s
  PASS  mutants      2 of 2 items passed, 3230 s
  PASS  drc          3 of 3 items passed, 3383 s
  PASS  goals        14 of 14 items passed, 0 s
  SIGNOFF PASS flm_eco: 30 passed; not applicable: antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ECO (step 2)
     - 1.1 layout (step 2; equal to run 16)
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 30
     - n/a
   * - Setup, func, SS / TT / FF
     - +61.8 / +143.8 / +179.4 ps
     - +61.8 / +143.8 / +179.7 ps
   * - Hold, SS / TT / FF, both modes
     - +33.2 / +19.6 / +12.1 ps
     - +33.2 / +19.6 / +12.1 ps
   * - Shift setup at SS
     - +2277 ps
     - +2277 ps
   * - Static drop, VDD / VSS
     - 1.44% / 1.48%
     - 1.44% / 1.48%
   * - Router violations, drc
     - 0 and 0 (178 of 888 windows)
     - 0 and 0 (178 of 888 windows)
   * - Power at TT, workload; leakage
     - 231.0 mW; 5.18 mW
     - 231.0 mW; 5.18 mW
   * - Coverage, lines / branches
     - 98.74% / 97.44%
     - 98.73% / 97.40%
   * - Mutants, all / control
     - 29 of 30 / 20 of 20 (17 survives)
     - 29 of 30 / 20 of 20 (17 survives)
   * - Cells (ECO stage report)
     - 97,013 and 972 spares (12 in use), 5,524 hold cells, 1,062 clock buffers
     - the same, no spare in use

The own checks of step 2 on the 1.1 layout gave what run 16 gave: Gray buses 327.9 ps and
108.8 ps, core tree 368.1 ps and 46.9 ps at SS, idle power 11.48%, no SLVT cell, no wrong bit
in scan shift, no control output unknown after reset, and every view check passed. On the ECO
layout:

* ``eco_cones``: the four changed registers read the same 24 registers and ports in the
  synthesized patched RTL and in the ECO netlist.
* ``eco_equiv``: equivalent to the patched RTL (the spare flip-flops under the RTL's names).
* ``eco_revision``: 0x02 against the patched RTL's 0x02, both cells of all 8 bits in place.
* ``eco_spares``: 12 spares used, the rest tied and unmoved, 52 of 54 groups with every kind
  free, the farthest row point 41.06 um from one.
* ``eco_masks``: 12 layers differ (V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7), no base
  layer.
* ``eco_targets``: Gray buses 327.9 ps and 108.8 ps, core tree 368.1 ps and 46.9 ps at SS
  with the two new sinks (24,512), idle power 11.48% (10.69 of 93.11 mW), no SLVT cell, no
  wrong bit in scan shift through the 16 chains, no control output unknown after reset.
* ``eco_compare_targets``: every tree in both modes at every corner within 0.1 ps of 1.1's
  insertion and skew (target 2 ps), idle share equal. Its bad case, the ECO's core tree at SS
  3 ps later (``tests/cases/eco_targets_late_tree.py``) on the logs of this build, fails it.
* ``eco_check_views``: all six hand-off SDCs (2,454 port slacks each within 0.5 ps), all six
  models and the abstract pass against the ECO layout; the abstract equals 1.1's.

Notes of the sign-off command worth reading: the rtl check leaves 36 of the ECO netlist's
83,280 compare points (bits of ``u_format0.group_q``) to random runs; mutant 17 survives in
both configurations; macro timing and power rest on typical-only views; one set of RC rules
serves SS and FF.

What was not checked
--------------------

No test patterns were generated for either revision. The ECO's hold buffer branch never ran.
CI did not run beside this build (a first attempt was stopped, above); the landing's CI run is
the one for this commit. No top was built with the released views.
