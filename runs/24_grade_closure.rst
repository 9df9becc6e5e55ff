Closure of the 1.6 GHz grade
============================

With no RTL change (run record 22), the grade was closed by constraints and repair settings.
Four trial builds ran from synthesis to GDS at 6 threads in the development checkout, each
judged by the sign-off command's slack and electrical checks and by the project's clock tree,
Gray bus and idle power checks. Each full build took 6 to 8 minutes.

Trials
------

A. The 1.3 flow with the grade's constraints (625 ps, 94 ps clock-path limit): setup repaired
   to 45 ps on the global routes and to 40 ps on the extracted wires, hold to 10 ps.
B. Setup aims of 35 ps on the global routes and 20 ps on the extracted wires, twice the
   grade's 10 ps, and the routed repair keeps a round for any gain.
C. B with the routed hold margin at 13 ps.
D. C with the shift balance of the clock stage estimated on M6 wires. Stopped at the clock stage,
   see below.

==========================  ========  ========  ========
Figure                      A         B         C
==========================  ========  ========  ========
setup SS, sign-off (ps)     +28.5     +23.8     +23.7
hold FF func, sign-off      +5.4      +9.35     +13.1
hold FF shift, sign-off     +5.4      +9.35     +12.4
setup SS, flow              +28.5     +21.9     +21.4
hold FF, flow               +5.6      +10.1     +13.4
cells                       97,842    97,847    98,157
hold cells                  6,201     6,206     6,516
SLVT cells                  92        42        42
clock buffers               961       961       961
==========================  ========  ========  ========

In A the routed repair reported ``At some ends more of -hold_margin would cost the setup
margin``, and sign-off read hold +5.4 ps at FF on the scan hop from ``u_events.shown[29]`` to
the scan input of ``u_events.crc_count[0][25]``. Setup repair had made the event output
registers SDFHx4 in SLVT for the 266 ps output budget, so their clock-to-output at FF is 24.6
ps, and the chain's next flop stands beside them. With the setup aim at 20 ps (B) the routed
repair reached its 10 ps hold margin on its own extraction (+10.1 ps), and sign-off read the same
hop at +9.35 ps. With 13 ps (C) it kept a second round, which lifted hold to +13.4 ps, and
sign-off read +13.1 ps (func) and +12.4 ps (shift, ``phy2_data[74]`` into the front end).
Setup at SS stays at the event port (``evt_ready`` to ``u_events.trig_wait[0]``).

On the global routes the setup repair took itself back in every trial, as it did in release
1.3, because it cost hold slack::

   [INFO RSZ-9930] The repair is taken back (WNS 19.916, TNS -248.8, area +0.5%): it cost hold slack.

so the global-route stage ends at -9.6 ps of setup in A, B and C, and setup is repaired on the
extracted wires after routing. The 35 ps aim therefore changed nothing there.

The clock buffer count that each stage's report gives is 961 after the clock stage and after the
routed repair in every trial, so the routed repair moved no clock.

Clock trees and the shift skew
------------------------------

The clock-path transition limit went from 100 to 94 ps with the period, and the clock stage
kept its 80 ps aim. The worst clock pin of each corner, both modes, before and after:

==========  ==================  ==================
Corner      1.3 (limit 100 ps)  C (limit 94 ps)
==========  ==================  ==================
SS          88.2 ps             82.4 ps
TT          72.7 ps             71.6 ps
FF          68.8 ps             70.5 ps
==========  ==================  ==================

C's clock trees, from the clock tree check at SS:

::

   shift ss core      sinks 24512 insertion  355.1 skew  41.6
   shift ss rx1       sinks   325 insertion  373.5 skew  34.0 (latest u_buffer1.u_regfile3.u_macro/wclk)
   shift ss shift_clk sinks 25902 insertion  373.5 skew  57.5
   FIGURE clock_slew_func_ss_ps 82.4

The shift skew is 57.5 ps against 60 ps, where the grade aims at 55 ps. Its cause is the shift
balance of the clock stage, which centres each receive and cfg tree's span of arrivals on the
core tree's span by buffers ahead of the mux input, on estimated wires. At the clock stage of A
(and C) the rx1 span was centred at 360 ps against the core's 352 ps. After routing the core
span of A came out about 18 ps earlier than that estimate (313.8 to 354.9 ps) and the rx1 span
about 3 ps earlier, so rx1's regfile clock is the latest pin of the shift clock, 57.5 ps after the
earliest core register. The rx0 and rx3 spans also moved about 20 ps earlier, and rx2 and cfg
stayed within 1 ps. The long clock wires are routed on M6 and M7 (36% of the clock wire length
in C, against 6% on M5), whose resistance is about 37% of the platform's signal wire figure,
which the estimate uses for the clock nets too (see D).

D estimated the balance with M6 clock wires. The clock stage printed the same span centres to
the picosecond as before (rx1 at 360 ps, core at 352 ps), and the build was stopped. A short
session on C's clock database showed why: the placement estimate gave the same arrivals with the
clock wire figures of the platform, of M5 and of M6, and moved only when the signal wire figures
changed, so the clock nets take the signal figures there. With the signal figures of M6 the
same session put the balance's centres at:

==========  ===============  ===========  ==============  ==================
Span        Estimate, mean   Estimate,    Global routes   Routed (shift, SS)
            wires            M6 wires
==========  ===============  ===========  ==============  ==================
core        348.8            336.6        341.6           334.3
rx0         352.8            353.1        346.4           330.7
rx1         362.2            362.4        354.5           356.5
rx2         345.9            346.1        339.8           345.7
rx3         348.5            348.7        347.5           330.4
cfg         350.6            349.4        356.1           348.5
==========  ===============  ===========  ==============  ==================

M6 wires make the core estimate good, but rx0 and rx3 still come out of routing about 20 ps
earlier than estimated, by a cause in their own trees and feeds that was not traced. Balanced on
M6 wires, rx0 would lose its one pad buffer (about 17 ps), rx1 and rx2 one each, and by these
figures the shift skew would stay about 57 ps, now between rx0's earliest register and rx1's
regfile. The same session also routed C's clock database globally, as the routing stage does,
and estimated on those routes (the fourth column). Against the core span they still place rx1
9 ps and rx2 13 ps early and rx0 and rx3 8 to 10 ps late, so a balance on the global routes
would move rx1 and cfg by one pad each and, by these figures, bring the shift skew to about 54
ps, within a few picoseconds of the aim and of what one pad buffer weighs. We judged that too
thin to justify a new balance step in the routing stage and another release build. The shift
skew aim is not met.

Hold cells
----------

The closure report of C classes the hold cells by cause, as run record 18 did for release 1.3.
The figures of the release layout are in run record 25.

Not checked
-----------

The global-route setup repair was not made to stick. The event capture registers were not
clocked nearer the mean arrival, which would give the event port the 50 ps that run record 22
found. The TT corner's slack was not read for A to C.
