Clock closure: the shift domain and margin at SS
================================================

The layout of b73033f passed sign-off, but three clock figures sat at their limits. In scan
shift one clock reaches every register through all six trees, and its spread over them was
62.6 ps at SS against the 60 ps skew limit. The core tree's insertion was 376.1 ps against
380 and its skew 58.8 ps against 60. We wanted 365 ps and 50 ps in every domain of both
modes at SS, because the kit's single extraction corner does not bound wire delay at SS from
above.

The clock tree check now judges the shift clock as one domain (``shift_clk``) over all
25,900 sinks. On the b73033f layout it fails at SS::

  shift ss shift_clk sinks 25900 insertion  376.1 skew  62.6 (registers alone  62.6, ...)
  FAIL clock trees shift ss: insertion at most 380 ps, skew at most 60 ps

Causes
------

We traced the latest core register (``u_capture0.memory_wdata[402]``) from the pin. The
core_clk pin's net reached the root buffer's input 48.2 ps after the pin, and that net also
carried the first wires of the five shift feeds to the clock muxes, about 180 um of metal
and five large buffer inputs. The rest of the path was six buffer and gate stages of 35 to
45 ps each, which the tree builder chose and which we left alone.

The core skew ran from macro clock pins to registers. The macro clock buffers hang two
levels above the nearest leaf, so the macros see their edge 20 to 30 ps ahead of their
registers, which saves hold cells at their inputs. The earliest macro came 58.8 ps before
the latest register, while the registers alone spread by 35.2 ps.

The shift feeds were balanced at the clock stage on the mean register arrival, with a
tolerance of 15 ps below it and the slow corner's late arrival only. After routing, rx3's
data registers came 40 ps before the core mean and cfg 22 ps before. Two things lay behind
that. The loop stopped as soon as a domain was within 15 ps, and a mean says nothing about
the two ends of a span, which is what the skew measures.

Fixes
-----

* The shift feeds start from the core root buffer's output, so they share the long wire
  from the pin, and the pin's net drives the root alone.
* Each rx and cfg tree is padded until its span of sink arrivals is centred on the core
  span, taking the pad count that comes nearest.
* A macro clock buffer is made weaker, one size at a time, while its macro's edge comes more
  than 47 ps before the latest core register. The regfiles' write clocks on the rx trees
  follow the same floor in shift mode.
* The scan reorder (run 8) walks each chain towards earlier clock leaves.

Attempts
--------

All attempts started from the b73033f scan database. Figures come from ``make
check_clock_trees`` on each layout and from the flow's final timing report. Runs 1, 2 and 8
used 6 threads. Runs 3 to 7 used 4 threads, so their trees are not byte for byte those of a
6-thread build.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 10 16 10 10

   * - #
     - Change
     - Core insertion SS (ps)
     - Core skew SS (ps)
     - Shift clock skew SS / TT / FF (ps)
     - Setup SS (ps)
     - Hold cells
   * - 0
     - b73033f
     - 376.1
     - 58.8
     - 62.6 / 52.7 / 55.0
     - +25.9
     - 5,552
   * - 1
     - feeds behind one head buffer at the pin (balance broken, no pads)
     - 345.9
     - 52.2
     - 96.9 / 86.9 / 82.6
     - +37.5
     - 5,777
   * - 2
     - first feed buffers at the pin, spans centred
     - 361.1
     - 55.1
     - 55.1 / 45.4 / 43.9
     - +23.4
     - 4,812
   * - 3
     - head buffer with a small input (BUFx12)
     - 346.6
     - 56.2
     - 69.9 / 57.1 / 48.8
     - +40.4
     - 5,303
   * - 4
     - 3 with the tree builder's skew target at 20 ps, not 35
     - 378.9
     - 62.1
     - 62.1 / 51.4 / 50.9
     - +33.1
     - 5,076
   * - 5
     - BUFx16f head buffer, macro floor
     - 347.0
     - 48.8
     - 53.6 / 43.6 / 40.7
     - +41.1
     - 5,774
   * - 6
     - feeds from the core root, macro floor
     - 349.8
     - 48.2
     - 54.2 / 42.8 / 36.5
     - +41.4
     - 5,300
   * - 7
     - 6 with the rx macro floor and the scan reorder
     - 349.9
     - 49.4
     - 49.4 / 39.2 / 35.3
     - +38.4
     - 5,083
   * - 8
     - 7 as committed (fbab3a1), clean build at 6 threads
     - 348.0
     - 46.8
     - 51.8 / 41.3 / 37.2
     - +41.2
     - 5,116

In run 1 the balance read core arrivals that included every rx and cfg register, because
the core clock reaches them structurally through the muxes, and it added no pads. Run 2 put
five large buffer inputs on the pin's net, and run 3's weak head buffer took 40 ps, so
rx0 and rx3 came 20 to 30 ps late, beyond what a pad can take back. A tighter skew target in
the tree builder (run 4) rebalanced the whole core tree and made both figures worse, so it
was dropped. The macro floor gave the largest skew gain, 52 to 56 ps down to 47 to 49 ps.

Result
------

On the clean 6-thread build of fbab3a1, ``make check_clock_trees``::

  func ss core      sinks 24510 insertion  348.0 skew  46.8 (registers alone  28.6, ...)
  func ss rx2       sinks   325 insertion  192.8 skew  29.8 (registers alone  29.8, ...)
  shift ss rx3      sinks   325 insertion  351.1 skew  26.2 (registers alone  22.1, ...)
  shift ss shift_clk sinks 25900 insertion  351.1 skew  51.8 (registers alone  38.0,
    latest u_buffer3.u_regfile3.u_macro/wclk, earliest u_buffer2.u_regfile0.u_macro/rclk)

Every domain of both modes is within 365 ps of insertion at SS, and every domain is within
50 ps of skew except the shift clock over all trees, at 51.8 ps. Its latest sink is a
regfile write clock on rx3. The feed to rx3 is the longest, from the core root to the
south-east corner, and it arrives about 10 ps after the core span's centre before any pad.
A pad can only add delay, so the balance cannot take that back. A ninth run with BUFx16f
in place of BUFx12f in the feeds made them slower, not faster (rx0 and rx3 7 and 6 ps later
at the clock stage's estimate), and was stopped before routing. The feeds are close to the
fastest that buffers every 100 um give, so a nearer tap is the next thing to try.

Hold cells by class, from ``make closure_report`` on b73033f (run 8's record) and on the
clean build of fbab3a1:

===================  ========  =======
Class                b73033f   fbab3a1
===================  ========  =======
Macro data inputs    2,527     2,782
Port inputs          1,694     1,636
Scan chains (SI)     552       277
Crossings            404       208
Others               277       212
Port outputs         98        1
Total                5,552     5,116
===================  ========  =======

The scan reorder halved the scan chain cells. The centred shift feeds halved the crossing
cells, most of which served the cfg-to-core held data in shift mode. The macro floor moved
ten macros later, and the macro inputs took 255 more cells. The port inputs are still set
by the shift mode at FF, where the balance at SS leaves rx0 and rx3 8 to 11 ps after the
shift clock's mean arrival that the PHY inputs' minimum delay counts from.

Not checked here: the clock trees at a wire corner other than the kit's one, and any
seed other than the flow's fixed one.
