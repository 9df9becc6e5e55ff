Hand-off views checked against the layout
=========================================

We built the hand-off views from a copy of the routed layout of commit b73033f (``make views``
with the stage files taken as they were, 4 threads a run) and held them to that layout with the
new view checks (``make check_views``). The views now cover both modes at SS, TT and FF: six
timing models, six hand-off constraint files with plain port delays, the abstract, the netlist,
the parasitics of each corner and the GDS. The abstract, the models and the constraints are
released in ``views/``, and the sign-off's rebuilt check compares them with a fresh build.

The model check found that every earlier model had been written without wire delays. The
router's extraction reaches the timer only when it is asked for timing, so the models held cell
delays alone, and the core clock tree came out 137 ps short. ``views.tcl`` now extracts for
timing. Figures of the functional model at SS, before and after, from the model check:

==============================  ====================  ====================  =========
Group, figure                   Before                After                 Tolerance
==============================  ====================  ====================  =========
core_clk insertion, latest      -136.8 ps             +6.8 ps               7.0 ps
rx_clk0 insertion, latest       -35.8 ps              -0.5 ps               5.0 ps
phy0 setup, required time       -21.2 ps              -0.2 ps               5.0 ps
evt outputs, latest arrival     -165.2 ps             +7.7 ps               10.2 ps
reg outputs, latest arrival     -173.1 ps             0.0 ps                8.6 ps
==============================  ====================  ====================  =========

Each figure is the model's less the block's at the worst port of the group.

Hand-off constraints
--------------------

``make check_handoff_sdc`` times every port of the final netlist in OpenSTA with the hand-off
file and compares its setup and hold slack with that of the project's constraints, read with
the budget helper in the sign-off timer on the same parasitics. All six files pass::

  PASS hand-off constraints func ss: 2454 port slacks within 0.5 ps of the project's
  PASS hand-off constraints shift ff: 2454 port slacks within 0.5 ps of the project's

With the ``evt_ready`` budget moved 5 ps late (``CASE=tests/cases/views_sdc_shifted_budget.py``)
it fails::

  func ss evt_ready      setup worst difference    5.000 ps at evt_ready (project 30.414392, hand-off 25.414061) OVER
  FAIL hand-off constraints func ss: port slacks differ by more than 0.5 ps

Timing models
-------------

The first ``make check_models`` failed on all six models. In the functional models the PHY,
register and rx and cfg clock groups lay within 2 ps of the block, but the ``core_clk`` group
did not, and the shift models carried arcs that the block left untimed::

  flm_func_ss evt        required_setup  worst difference   5.4 ps, tolerance 5.0: over (evt_ready model 721.6 block 716.2)
  flm_func_ss evt        required_hold   worst difference   7.1 ps, tolerance 5.0: over (evt_ready model 251.1 block 244.1)
  flm_func_ss insertion core_clk min     worst difference -12.3 ps, tolerance 5.9: over (model 284.6 block 296.9)
  FAIL flm_shift_ss: phy0_data[0] required_setup is timed only in the model

We read the paths of both sides with ``report_checks`` and found three faults of the check,
none of the models.

The ``core_clk`` port groups. The check timed both sides with the BUFx8 driver of the hand-off
constraints on the clock ports. The model is written without a driver there, and its pin is
a lumped 34.4 fF (32.4 fF and the 2 fF outside load), where the block has an RC net of the same
total to the root buffer. The same driver then gave 33.4 ps and 71.9 ps of slew into the
model's pin, and 47.6 ps and 80.5 ps into the block's net, with 103 ps of slew at the root
buffer's input. The model's clock tree arcs already hold that wire, so the port's delay and
slew were counted twice in different ways, and setup came out optimistic and hold
pessimistic by 5 to 7 ps. The check now times the clock ports of both sides as the model is
written, undriven at zero slew. The data ports keep their drivers. A one-off run of the
functional model at SS with a 40 ps slew on the clock ports also agreed to 2 ps in every
group, so the tables hold away from their first point.

The shortest ``core_clk`` insertion. The check left the macros out of the block's figure,
but the model's ``min_clock_tree_path`` is the earliest sink, and that is a macro, which the
tree clocks early on purpose. At SS with undriven clock ports the earliest register is at
264.3 ps, the earliest macro (``u_capture1.g_column[0].u_sram.u_macro/clk``) at 242.6 ps, and
the model's arc gives 242.8 ps. Macros now count as sinks.

The shift models. OpenSTA passes no rising edge through the kit's clock gate while its SE pin
is held at 1, which ``scan_en`` does in shift. The block's registers behind the twelve gates
(the PHY input flops, the first flops of the scan chains and the capture write data among
them) were therefore unclocked on the block side, while the timer that wrote the model
clocks them. That left the PHY, ``scan_in`` and ``scan_out`` ports untimed in the block and
its latest register 12 ps early. The check now sets the gates' SE pins to 0 in shift on both
sides, so their clock passes with the enable unknown. No port is timed on one side only
now. A port that is timed on one side only would be reported by name and
count as a miss.

Figures of the SS models, model less block at the worst port of the group (ps), from the
check on the views of this record's final build:

=====================================  ==============  ==============  =========
Group, figure                          Before          After           Tolerance
=====================================  ==============  ==============  =========
func evt, required setup               +5.4            -0.1            5.0
func evt, required hold                +7.1            +0.2            5.0
func evt, latest arrival               +7.7            +0.8            9.4
func reset, required setup             +5.2            -0.3            5.0
func core_clk insertion, latest        +6.8            +0.2            6.3
func core_clk insertion, earliest      -12.3           +0.1            5.0
func phy0 to phy3, required hold       -1.7            -1.9            5.0
shift phy0 to phy3, required setup     untimed         -0.8            5.0
shift scan_in, required setup          untimed         +0.8            5.0
shift scan_out, latest arrival         untimed         -1.9            11.5
shift core_clk insertion, latest       +18.4           +0.2            6.3
shift core_clk insertion, earliest     -10.9           0.0             5.0
=====================================  ==============  ==============  =========

The After column is timed with the clock ports undriven, so only the differences compare
across the columns.

``make check_models`` now passes on all six models. The largest difference left in any group
at any mode and corner is 1.9 ps (``phy3_data[234]`` hold in the functional model at SS).
The three checks of ``make check_views`` all passed, each run on its own with make at 4
threads: the constraints in 178 s, the models in 286 s and the abstract in 7 s.

With the ``phy0_valid`` setup arc made 30 ps short (``CASE=tests/cases/views_model_shifted_arc.py``)
the PHY group, which passes on the real model, still fails alone after these changes::

  flm_func_ss phy0       required_setup  worst difference  30.0 ps, tolerance 5.0: over (phy0_valid model 924.2 block 894.2)

The bad inputs of the constraint and abstract checks were run again too and fail as before.

Models of the final layout
--------------------------

On the final layout of commit fbab3a1 the constraint and abstract checks passed, but four of
the six models failed on the hold of ``evt_ready``. FF passed at 4.9 ps against a 5 ps
tolerance::

  flm_func_ss evt   required_hold   worst difference  19.1 ps, tolerance 5.0: over (evt_ready model 209.1 block 190.0)
  flm_func_tt evt   required_hold   worst difference  13.5 ps, tolerance 5.0: over (evt_ready model 163.2 block 149.7)
  flm_shift_ss evt  required_hold   worst difference  19.1 ps, tolerance 5.0: over (evt_ready model 209.1 block 190.0)
  flm_shift_tt evt  required_hold   worst difference  13.5 ps, tolerance 5.0: over (evt_ready model 163.2 block 149.7)

The block's earliest path at SS, timed under the check's conditions, rises from
``evt_ready`` with 16.5 ps of slew, passes the hold buffer ``hold17514`` and ends at
``u_events.out_trigger``. It takes 127.8 ps, against a capture clock at 298.4 ps, 8 ps of
uncertainty and 11.4 ps of hold, which gives the 190.0 ps. The model has one hold arc on
``evt_ready``, ``hold_rising`` to ``core_clk``. Its rising table is indexed by the clock slew
and the data slew, and the check reads it at 0 ps (the undriven clock port) and 16.9 ps.
That gives 204.4 ps, and 209.1 ps at the port with the uncertainty, less the 3.2 ps that the
driver takes to reach the pin.

The model was wrong, not the check. Timed in the router's own session, the one that writes
the model, the earliest rising path went to ``u_events.shown[49]`` through ``_135351_``, an
AOI322xp5 whose A1, B1 and C1 inputs share one net. The router times inputs on one net as
switching together by default, and gave that gate 5.3 ps and 9.4 ps of output slew. The
Liberty tables of C1 to Y give 22.6 to 23.5 ps over their conditions at that slew and load, and OpenSTA, like the
sign-off timer, reads 21.5 ps with the early derate. With that gate 16 ps slower, the path
is not the earliest in the block. The router's required time at zero slew was
217.0 ps, exactly the table's first point plus the uncertainty, so the writer had copied its
own timing faithfully.

``views.tcl`` now sources the router's settings for the models from ``tools/``. These make the
router time each input of such a gate on its own, as the tables do. The router then finds
the block's path to ``u_events.out_trigger`` as well, with 198.0 ps at zero slew. The netlist,
the abstract and the six constraint files were rebuilt byte for byte alike. Each model
changed on 50 to 53 pins: ``evt_ready``, the register port inputs and, in the functional
models at SS and TT, the minimum period of ``rx_clk1`` and ``rx_clk3`` (522.6 ps against
523.0 ps at SS).

Figures of the final layout, model less block at ``evt_ready`` (ps), from ``make check_models``
on a copy of that layout with ``make views`` rerun:

==========  ==================  ==================  =========
Model       Before              After               Tolerance
==========  ==================  ==================  =========
func SS     +19.1               +0.0                5.0
func TT     +13.5               -0.1                5.0
func FF     +4.9                -0.1                5.0
shift SS    +19.1               -0.7                5.0
shift TT    +13.5               -0.2                5.0
shift FF    +4.9                -0.1                5.0
==========  ==================  ==================  =========

After the change ``make views`` (``-j 3``, 3 threads a run) took 2.5 minutes, and
``make check_views`` passed all three checks in 7 minutes at 3 threads: the six constraint
files within 0.5 ps, all six models and the abstract. The largest difference left in any
group is 1.9 ps (``scan_out[12]`` latest arrival in the shift model at SS, tolerance 10.5 ps),
and 1.7 ps among the hold figures (``phy3_data[125]`` in the functional model at SS). The
bad input of the model check still fails alone::

  flm_func_ss phy0   required_setup  worst difference  30.0 ps, tolerance 5.0: over (phy0_valid model 912.1 block 882.1)
  FAIL model flm_func_ss: figures over the tolerance of max(2%, 5 ps)

The models in ``views/`` are still those of b73033f. They were not released again from the
final layout, so the sign-off's rebuilt check on the final layout will find the six models and the six
constraint files changed until ``make release_views`` is run on the final build.

Abstract
--------

``make check_abstract`` passes: the LEF's size equals the DEF's die (369.198 by 230.580 um),
all 1229 pins match in name, direction, layer and shapes (1113 inputs and outputs on M5 at the
north and south edges, the two supplies on M9), and M1 to M9 are obstructed over 100% of the
outline. With ``evt_valid`` moved 1.08 um east (``CASE=tests/cases/views_abstract_moved_pin.py``)
it fails::

  FAIL pin evt_valid: DEF shape without a LEF twin, M5 (181.248 230.496) (181.272 230.580)

Release
-------

The model writer puts a comment line of its own into each Liberty file. ``views.tcl`` now
drops such lines and states in the header that the groups with ``sdf_cond : "1'b1"`` hold
the early delays. Two successive ``make views`` runs on the same layout (all outputs removed
before the second, 3 minutes each at ``-j 3``) wrote the LEF, the six models and the six
constraint files byte for byte alike (``cmp``, 13 of 13). ``make release_views`` copied them
into ``views/``, where only the models' first lines changed, and
``signoff run signoff/flm.toml --only rebuilt --out build/so_rebuilt2 -j 4`` gave
``PASS rebuilt 13 of 13 items passed``.

Not checked
-----------

* Scan paths at the ports in shift in the constraint check, where the project's constraints
  leave the registers behind the clock gates unclocked in OpenSTA.
* The models' internal paths, their pin capacitances and limits, and the tables away from the
  drivers and loads of the constraints.
* The clock ports under a driver. The model's clock pin is a lumped capacitance, so a top
  that drives it with a BUFx8 will see the ``core_clk`` arcs 5 to 7 ps off the block's own
  figure at SS, as in the first run above. The top's own timing of its clock net decides there.
* The abstract's obstructions also cover the pin shapes on M5 and M9. A router that will not
  reach a pin under an obstruction needs the pins cut out.
* The router's own timing of the layout still takes the inputs of a gate on one net as
  switching together. Only the models are written the other way, so the router's closure
  figures can read such gates faster than sign-off does.
* The view checks are not in CI. CI stops at the routed layout and builds no views, and the
  model check fails as described.
