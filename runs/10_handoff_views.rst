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

``make check_models`` fails on all six models. In the functional models the PHY, register and
rx and cfg clock groups lie within 2 ps of the block, but the ``core_clk`` group does not:

::

  flm_func_ss evt        required_setup  worst difference   5.4 ps, tolerance 5.0: over (evt_ready model 721.6 block 716.2)
  flm_func_ss evt        required_hold   worst difference   7.1 ps, tolerance 5.0: over (evt_ready model 251.1 block 244.1)
  flm_func_ss reset      required_setup  worst difference   5.2 ps, tolerance 5.1: over (core_rst_n model 758.8 block 753.7)
  flm_func_ss insertion core_clk min     worst difference -12.3 ps, tolerance 5.9: over (model 284.6 block 296.9)
  flm_func_ss phy0       required_setup  worst difference  -0.2 ps, tolerance 5.0: ok

The model gives ``core_clk`` a lumped pin load of 32.4 fF, and its clock slew there is 71.9 ps
against 80.5 ps at the block's own pin, so the model is 5 to 7 ps more pessimistic on every
``core_clk`` port. The earliest register arrival is 9 to 12 ps later in the block than the
model's shortest clock tree arc at every corner. We have not found what sets that arc.

The shift models carry setup and hold arcs from the PHY and register inputs, whose flops take
their scan input in shift, and from ``scan_in`` to ``scan_out``. On the block side OpenSTA with
the kit's sequential Liberty leaves those ports untimed in shift (the project's constraints
give them infinite slack there too), so the check reports 66 of them as timed only in the
model. The sign-off times shift with its own copy of those views, which this check does not
use. The shift models' core_clk insertion is 15 to 18 ps over the block's registers.

With the ``phy0_valid`` setup arc made 30 ps short (``CASE=tests/cases/views_model_shifted_arc.py``)
the PHY group, which passes on the real model, fails::

  flm_func_ss phy0       required_setup  worst difference  30.2 ps, tolerance 5.0: over (phy0_valid model 933.0 block 902.8)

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

``make release_views`` copied the thirteen files into ``views/``, and
``signoff run signoff/flm.toml --only rebuilt --out build/so_rebuilt -j 4`` gave
``PASS rebuilt 13 of 13 items passed``.

Not checked
-----------

* Scan paths at the ports in shift, in both the constraint and the model checks, as above.
* The models' internal paths, their pin capacitances and limits, and the tables away from the
  drivers and loads of the constraints.
* Whether a second ``make views`` on the same layout writes identical files. The rebuilt
  check ran once, against the build that was released.
* The abstract's obstructions also cover the pin shapes on M5 and M9. A router that will not
  reach a pin under an obstruction needs the pins cut out.
* The view checks are not in CI. CI stops at the routed layout and builds no views, and the
  model check fails as described.
