Pins held to the released abstract
==================================

Up to release 1.2 the floorplan gave each pin group a region of its edge and let the pin placer
choose the places in every build, so between 1.0 and 1.1 1,065 of the 1,229 pins moved. A chip
that had routed to the 1.2 abstract would have had to route again. From release 1.3 the pins are
an input of the flow.

``flow/pins_from_lef.py`` read the released 1.2 abstract (``views/flm.lef`` of 669a71a) once and
wrote ``flow/flm/pins.txt``, whose first line names the command, the file, the release and a
hash of the LEF. It holds 1,229 pins in 1,362 rows, one row a shape: 1,227 signal pins with one
M5 rectangle each, and the 67 VDD and 68 VSS straps on M9. It stops on a shape that it can't read
and on a pin listed twice. The floorplan places every signal pin from the table with
``place_pin`` at its layer and rectangle, and stops on a row that names no port, on a port
without a row and on a direction that differs. The power rows are left to the grid, which lays
the same straps.

The abstract check holds every new LEF to the table in name, direction, use, layer and
rectangle, and keeps its comparison with the layout's own DEF. Its bad cases move ``evt_valid``
1.08 um east (``views_abstract_moved_pin.py``, "pin evt_valid moved from release 1.2") and
change the use of ``core_clk`` (``views_abstract_clock_use.py``, "use CLOCK in the LEF, SIGNAL in
release 1.2"). Both fail.

Results
-------

The 1.2 build's netlist with the table in place of the pin placer, at 4 threads, gave a
floorplan whose abstract had 0 moved pins against 1.2, and the same placement, scan and clock
stage DEFs as the same netlist with the pin placer, apart from the pins' FIXED status. The
floorplan check passed on the floorplan and the placement.

The release build of e1d0a05 wrote an abstract whose check reads::

   PASS abstract: outline, pins and obstructions match the DEF, pins match release 1.2

Its LEF differs from 1.2's in four lines, the SLVTN and SLVTP layers over the outline in the
obstructions, since the release layout has 32 SLVT cells where 1.2 had none.

What was not checked
--------------------

A change of the power grid would now fail the abstract check at its straps, which the table
holds too. The sign-off command's own view of the pins was not compared with the table beyond its
rebuilt check of the committed abstract.
