Incremental builds that equal a clean build
===========================================

The layout is built by make in eight stages (synthesis, floorplan, place,
scan, cts, route, final, gds), each reading the database of the stage before
it. The sign-off pass of run record 6 found that an incremental build of
commit a1c8d98 could not be rebuilt: a clean build of the same scripts
matched it up to the scan stage and differed from the clock trees on. This
record gives the cause and the change to how make decides that a stage must
run again. Every build below ran at 4 threads in this branch's build folder.

Cause
-----

The clock stage reorders the scan chains by clock leaf once the trees exist.
It read the chain order from ``reports/scan_order.txt``, which the scan
stage writes, and wrote the reordered chains back into the same file. The
file was no prerequisite of any rule. A clean build therefore reorders the
scan stage's chains, while a rerun of the clock stage reorders the chains
that the previous clock stage left. The walk that orders each chain takes
the first of two equally near flops, so the order it reads decides those
ties. While the tree stays the same the result repeats (a rerun of the
clock stage alone gave an identical final DEF), but after a clock stage with
another tree it does not.

We replayed that history on the flow of commit 52b7bf9. After a clean
``make gds`` the clock stage ran once with the leaf clusters of a1c8d98's
parent (the tree builder's default), then with the committed ones, and make
rebuilt route, final and gds:

==============================  ================  ====================
Figure (flow's own reports)     Clean build       Incremental build
==============================  ================  ====================
``3_scan.def``                  reference         identical
``4_cts.def``, ``6_final.def``  reference         differ (line 6100)
Setup WNS, func SS              +25.9 ps          +35.3 ps
Hold WNS, func SS               +32.8 ps          +28.0 ps
Placed cells, hold buffers      97,371 / 5,552    97,176 / 5,487
==============================  ================  ====================

The two reordered chain files hold the same flops, and diff marks 2,455 of
their 25,754 lines as changed. The build folder kept from the a1c8d98 pass
(5,468 hold buffers and setup +41.4 ps in the flow's report) shows the same
pattern: its scan DEF is byte-identical to today's clean build and its clock
DEF is not. Which clock runs came before it was not recorded, so for that
build the cause is inferred, not replayed.

The rules had further gaps, none of which was seen to change a layout here:

* Files that a stage reads but that were no prerequisite: the SDC helper of
  the sign-off command, which both SDCs source, ``flm_common.sdc`` for
  synthesis, the kit's LEF, Liberty and GDS files, the tool binaries, and
  ``scan_chains.txt``, which the final stage reads.
* ``MATCH_ENTRIES`` and ``THREADS`` changed the result without rerunning
  anything. A clock stage at 6 threads gave the same ``4_cts.def`` as at 4,
  but the flow is only known to repeat at a fixed count, so the count stays
  a setting.
* The final stage writes its database before extraction and its reports,
  and synthesis its netlist before the cell report. A failure after the
  write left a new database that the next call took as done.
* By date, a database newer than a changed script counts as current. A build
  folder shared between checkouts, or a copy that keeps file dates, keeps a
  stale stage in this way.

Fix
---

The clock stage now reads the scan stage's order and writes its own to
``reports/4_cts_scan_order.txt``, so no stage writes a file that it reads.

Each stage depends on a signature file in the build folder, such as
``4_cts.sig``, and on the database of the stage before it. The signature
holds the stage's settings and a hash of each file it reads, the signature
of the stage before it included, so that ``6_final.sig`` reflects every
input of the layout. ``kit.sig`` covers the kit and the tool binaries and
enters through synthesis. The rule that writes a signature runs on every
call, and ``flow/signature.sh`` rewrites the file only when its content
changes, printing what changed. A stage that fails removes its database. A
stage reruns when the content of an input changes or when the stage before
it reran::

  4_cts.sig:    settings THREADS=4
                4d98e5f4...  build/flm/3_scan.sig
                fa54a171...  flow/scripts/cts.tcl
                ...
  make output:  4_cts: changed flow/scripts/cts.tcl
                5_route: changed build/flm/4_cts.sig

Demonstration
-------------

All on commit 411ec6d. The clean build's ``6_final.def`` is byte-identical
to the clean build of the old flow above (SHA-1 ``f3460ff3``), and each
later DEF was compared with it by ``cmp``.

==============================================  ==========================  ========  ==========
Step, then ``make gds THREADS=4``               Stages that ran             Time      Final DEF
==============================================  ==========================  ========  ==========
``rm -rf build/flm``                            all eight                   5 m 57 s  reference
``touch`` on every source file and makefile     none                        0.6 s     unchanged
``cts.tcl``, comment line changed               cts, route, final, gds      5 m 9 s   identical
``cts.tcl`` restored                            cts, route, final, gds      5 m 6 s   identical
``route.tcl``, comment line changed             route, final, gds           3 m 16 s  identical
``route.tcl`` restored                          route, final, gds           3 m 14 s  identical
Replay of the cause, the parent's clusters      cts                         2 m 20 s  not built
Replay of the cause, the committed clusters     cts, route, final, gds      5 m 14 s  identical
==============================================  ==========================  ========  ==========

After the same ``touch``, ``make -n gds`` on the old flow listed all eight
stages. The replay ran on a copy of the clean build folder.

Not tested
----------

A change of the kit, a tool binary, ``MATCH_ENTRIES`` or ``THREADS`` was not
tried, nor a stage that fails, nor ``make -j``. The recipes themselves are
no input: an edited command line in ``flow/flow.mk`` or ``tools/tools.mk``
reruns nothing, and removing the stage's signature file forces the stage to
run. The pictures, the feed points, the hand-off views and the target checks
still run by date. CI starts from an empty build folder and is not affected.
