Run records
===========

Each run that decided something has a short record beside this table. Slack
figures are setup at the slow corner (SS, 0.63 V, 100 C) with scan flops,
5% derates and the specification's uncertainty; before the clock tree the
clocks are ideal. Areas are standard cells and macros as the flow reports them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 822c913
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 47,960
     - `First synthesis and MATCH_ENTRIES <01_first_synthesis.rst>`_
   * - 2
     - 822c913 less the reset select
     - placement
     - -135
     - -14,773
     - not timed
     - n/a
     - n/a
     - 51,946
     - `Placement and the reset bypass <02_reset_bypass.rst>`_
   * - 3
     - 822c913
     - placement
     - -67
     - -877
     - not timed
     - n/a
     - n/a
     - 51,930
     - `Placement and the reset bypass <02_reset_bypass.rst>`_
   * - 4
     - 209bad6
     - placement
     - +62
     - 0
     - not timed
     - n/a
     - n/a
     - 52,692
     - `Setup repair at placement <03_place_repair.rst>`_
   * - 5
     - 5da0357, flow edits of 2c0724a not yet in
     - GDS, full sign-off
     - +42
     - 0
     - +2 (shift SS)
     - 0
     - 0 router, 0 drc
     - 52,855
     - `First routed layout and full sign-off <05_first_signoff.rst>`_
   * - 6
     - RTL of 13857d1, flow of 4a1127c
     - GDS, partial sign-off
     - +36
     - 0
     - +10 (func FF)
     - 0
     - 0 router, 0 drc
     - not read
     - `Power grid and port buffers <04_power_grid.rst>`_
   * - 7
     - b73033f, clean build
     - GDS, sign-off PASS
     - +27
     - 0
     - +10 (FF)
     - 0
     - 0 router, 0 drc
     - 53,024
     - `Sign-off pass of the frozen RTL <06_signoff_pass.rst>`_
   * - 8
     - b73033f with the scan reorder of c98df9f, from its placed database at 4 threads
     - GDS, sign-off slack and electrical
     - +43
     - 0
     - +11 (FF)
     - 0
     - 0 router, drc not run
     - not read
     - `Worst paths and hold cells <08_worst_paths_and_hold_cells.rst>`_
   * - 9
     - eight clock variants of 52b7bf9 to fbab3a1, from the b73033f scan database
     - routed, own clock checks
     - +23 to +41 (flow's report)
     - 0
     - not signed off
     - not read
     - not run
     - not read
     - `Clock closure <07_clock_closure.rst>`_
   * - 10
     - fbab3a1, clean build
     - GDS, full sign-off (failed the record check only)
     - +42
     - 0
     - +10 (shift FF)
     - 0 (53 GCells over the derated capacity)
     - 0 router, 0 drc
     - 52,989
     - `Clock closure <07_clock_closure.rst>`_
   * - 11
     - 411ec6d, clean and incremental builds at 4 threads
     - GDS, final DEFs compared
     - +26 (flow's report)
     - 0
     - not signed off
     - not read
     - not run
     - not read
     - `Incremental build <09_incremental_build.rst>`_
   * - 12
     - views of b73033f and of fbab3a1's layout
     - views and their checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Hand-off views <10_handoff_views.rst>`_
   * - 13
     - 7423120 (Release 1.0), clean build at 6 threads; release run on 92ddca2
     - GDS, views, full sign-off PASS with ``--record``, then ``--release``
     - +42
     - 0
     - +10 (shift FF)
     - 0 (54 GCell edges over the derated capacity)
     - 0 router, 0 drc
     - 52,989
     - `Release 1.0 <11_release.rst>`_
   * - 14
     - 25 layout variants for release 1.1 (1.0 and 1.1 netlists), from the floorplan at 6
       threads, flow edits not committed until d4d5a71
     - GDS, own reports; C5 also ``make targets`` and sign-off slack, clocks, electrical,
       structure, crossings, placement, routing, power
     - +24 to +58 (flow's report)
     - 0
     - +10 to +13 (flow's report)
     - not read
     - C5: 0 router, drc not run
     - C5: 53,275 (sign-off)
     - `Hold cells, spares and the clock trees of release 1.1 <12_hold_recovery.rst>`_
   * - 15
     - metal-only trial on the layout of d4d5a71
     - trial GDS, sign-off frozen and routing
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router
     - n/a
     - `Metal-only trial on the 1.1 layout <13_metal_trial.rst>`_
   * - 16
     - de5f2ae (Release 1.1), clean build at 6 threads; release run on c1b2aff
     - GDS, views, full sign-off PASS with ``--record``, then ``--release``
     - +62
     - 0
     - +12 (FF, both modes)
     - not read
     - 0 router, 0 drc
     - 53,275
     - `Release 1.1 <14_release.rst>`_
   * - 17
     - layout of de5f2ae (Release 1.1) and 1.0's release build, both read only
     - Gray bus timing and in-memory variants on the final layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Gray pointer spread of the 1.1 layout <15_gray_spread.rst>`_
   * - 18
     - revision 0x02 ECO on the 1.1 layout, development checkout (27ec69e to 55e0c5a)
     - ECO layout, its GDS and views, sign-off logic, timing, layout and decks groups
       without the bench, own ECO checks
     - +57.6 (ECO stage)
     - 0
     - +12.3 (ECO stage, FF)
     - not read
     - 0 router, 0 drc
     - 53,275
     - `Revision 0x02 as a metal-only ECO <16_eco_rev02.rst>`_
   * - 19
     - 669a71a (Release 1.2), a fresh clone's build at 6 threads; release run on 4dff5d1
     - 1.1 layout, ECO, views, full sign-off of both configurations with ``--record``, then
       the ECO's ``--release``
     - +62
     - 0
     - +12 (FF, both modes)
     - not read
     - 0 router, 0 drc
     - 53,275
     - `Release 1.2 <17_release.rst>`_
   * - 20
     - revision 0x03 development, a worktree of 7e6fa29 with the clock stage's trials (e1d0a05
       holds the last), and the same tree's scratch runs on the 1.1 layout
     - eight full builds to the final layout with the clock tree check, own target checks and
       closure report of the last; metal trial on it
     - +40.2 (flow, last build)
     - 0
     - +13.3 (flow, FF)
     - not read
     - 0 router
     - n/a
     - `Clock-path transition limit <19_clock_slew.rst>`_,
       `Gray spread and hold cells of release 1.3 <18_gray_and_hold.rst>`_,
       `Pins held to the released abstract <20_pin_hold.rst>`_
   * - 21
     - 4c69b11 (Release 1.3), a fresh clone's build at 6 threads; release run on d582b01
     - GDS, views, full sign-off PASS with ``--record``, then ``--release``
     - +43.5
     - 0
     - +12.8 (FF, both modes)
     - not read
     - 0 router, 0 drc
     - 53,134
     - `Release 1.3 <21_release.rst>`_
   * - 22
     - 849262e's constraints on the 1.3 layout (no new layout), then build A of run 24
     - sign-off slack, clocks and electrical on the 1.3 layout at 625 ps; the speed budget
     - -7.8 (1.3 layout at 625 ps)
     - -49.0
     - +12.8 (unchanged)
     - n/a
     - n/a
     - 53,134 (1.3)
     - `Speed budget of the 1.6 GHz grade <22_speed_budget.rst>`_
   * - 23
     - 1.3 layout and the 1.4 layout (build C) at 625 ps
     - case path timing in both modes at SS and FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Case analysis and synchronizer resets <23_case_analysis.rst>`_
   * - 24
     - 1.6 GHz development, working trees of ec0eca2 to 1ba23ef (trials A to D)
     - three full builds to GDS with sign-off slack and the own checks, one stopped at the clock
       stage
     - +23.7 (C)
     - 0
     - +12.4 (C, FF, shift)
     - not read
     - 0 router
     - 53,088 (C)
     - `Closure of the 1.6 GHz grade <24_grade_closure.rst>`_
   * - 25
     - 7f48468 (Release 1.4), a fresh clone's build at 6 threads
     - GDS, views, full sign-off with ``--record``
     - +23.7
     - 0
     - +12.4 (FF, shift)
     - not read
     - 0 router, 0 drc
     - 53,088
     - `Release 1.4 <25_release.rst>`_
   * - 26
     - 8500678 (Release 1.4.1), a fresh clone's build at 6 threads; the bench change and the
       planted fault from ``--only`` runs
     - GDS, views, full sign-off with ``--record``, then ``--release``
     - +23.7
     - 0
     - +12.4 (FF, shift)
     - not read
     - 0 router, 0 drc
     - 53,088
     - `Release 1.4.1 <26_release.rst>`_
   * - 27
     - 8500678 (Release 1.4.1), the build of run 26; the sign-off's power check alone
     - power breakdown, no new layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53,088
     - `Power breakdown of release 1.4.1 <27_power_breakdown.rst>`_
   * - 28
     - 70f4522 (Release 1.5), a fresh clone's build at 6 threads; trials A to I in the
       project's own build folders before it
     - GDS, views, full sign-off with ``--record``, then ``--release``
     - +24.0
     - 0
     - +14.2 (FF)
     - not read
     - 0 router, 0 drc
     - 53,014
     - `Release 1.5 <28_release.rst>`_
   * - 29
     - be1d6e4 to 88619a6, the compact configuration in the project's own build folders at 6
       threads
     - placement trial, then layouts A, B and final with partial and whole sign-off runs
     - +17.1
     - 0
     - +11.2 (FF)
     - 0 (64 edges over, free tracks)
     - 0 router
     - 53,067
     - `Compact derivative: floorplan trial and closure <29_compact_floorplan.rst>`_
   * - 30
     - 98764a8 (Release 1.6), a fresh clone's build of both configurations at 6 threads
     - GDS, views, full sign-off of each with ``--record``, then ``--release``
     - +23.9 / +17.1
     - 0
     - +14.2 / +11.2 (FF)
     - not read
     - 0 router, 0 drc
     - 53,014 / 53,067
     - `Release 1.6 <30_release.rst>`_
   * - 31
     - fa5aa73 (Release 1.7), a fresh clone's build of both configurations at 6 threads; a
       first clone of 8e946d0 with the same layouts failed the faults check
     - GDS, views, full sign-off of each with ``--record``, then ``--release``
     - +16.3 / +12.1
     - 0
     - +13.5 / +10.9 (FF)
     - not read
     - 0 router, 0 drc
     - 53,516 / 53,687
     - `Release 1.7 <31_release.rst>`_
