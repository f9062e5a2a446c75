fse_top 01: L outline as a polygon die
======================================

The top was first taken through the flow with a scratch abstract of the engine (184.032 x 92.88 um, 252 signal pins
on M5 along the south edge, supply pins on M6, M1 to M6 obstructed), a small scratch netlist with the top's ports, the
four engines and the two fault-list banks, and the floorplan scripts of ``flow/fse_top``. The question was whether the
L can be held as a rectilinear die, or whether a rectangle with the notch blocked on every layer is needed.

What was run
------------

``flow/fse_top/outline.tcl`` gives ``DIE_AREA`` and ``CORE_AREA`` as six-point polygons, which ORFS passes to
``initialize_floorplan``. The prototype ran synthesis, floorplan, placement, global routing and ten iterations of
detailed routing, and the routed database was given to ``signoff --only routing,placement,grid,macros``.

.. code-block:: text

   [INFO IFP-0106] Initializing floorplan in polygon mode.
   [INFO ODB-0303] The initial 1509 rows (8093906 sites) were cut with 6 shapes for a total of 2777 rows (2596869 sites).
   [INFO TAP-0004] Inserted 3018 endcaps.
   [INFO TAP-0005] Inserted 2116 tapcells.
   [INFO DRT-0199]   Number of violations = 0.
   PASS  placement    4 of 4 items passed, 3 s
   PASS  routing      6 of 6 items passed, 78 s

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome with the polygon die
   * - rows, taps
     - rows only inside the L, none in the notch; taps and endcaps along every cut row
   * - power grid
     - straps clipped to the L; none in the notch
   * - pins
     - ``place_pin`` puts pins on the notch's inner edges; a pin is centred on its location, so the script sets it
       half its length inside the die
   * - global routing
     - no guide in the notch
   * - detailed routing
     - 0 violations; none of the 64,839 route points lies in the notch
   * - sign-off routing check
     - pass, including signal wires and pins inside the die
   * - DEF
     - ``DIEAREA`` is written as the six vertices of the L; KLayout's DEF reader takes it as an L outline

The polygon die is therefore kept, and no blockage or obstruction is drawn in the notch.

Consequences for sign-off
-------------------------

Sign-off's ``die_area_um2`` and ``core_area_um2`` count the bounding box: the prototype reported 156,590 um\ :sup:`2`
for an L of 119,782 um\ :sup:`2`, so its utilisation figure is low by the notch's share. DRC and LVS have not been run
on an L-shaped GDS yet.

Two faults found on the way
---------------------------

Pins placed with ``-placed_status`` were moved. ``FOOTPRINT_TCL`` is a floorplan variable, so the placement stage no
longer sees it and runs ``place_pins``, which placed every pin again (``clk`` ended at x = 96.8 um on the notch's north
edge). Pins are now left FIRM, which ``place_pins`` keeps:

.. code-block:: text

   All pins are placed. Skipping global placement without IOs
   [INFO PPL-0002] Number of I/O             0

With a scratch abstract that obstructed only part of M5 and M6, pdngen ran the top's M6 straps across the engines, 20 nm
from the engines' own M6 supply pins. An abstract that obstructs M1 to M6 over the whole engine, as
``write_abstract_lef -bloat_occupied_layers`` writes it, keeps the M5 and M6 straps off the engines, and only the M7
straps cross them, with 578 M6 to M7 vias into each engine.
