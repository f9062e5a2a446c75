fse_top 02: engine view from a placed database
==============================================

The top reads the engine through an abstract of the engine's placed database, written by
``flow/fse_top/engine_view.tcl``: the LEF, and one Liberty view for each corner, each in a session that loads only that
corner's libraries and an SDC without ``set_driving_cell``.

Cause
-----

The first views were written as ORFS's ``generate_abstract`` does. A placed engine has no clock tree, so
``write_timing_model`` lumped the whole unbuffered clock net on the ``clk`` pin and took its wire delay as insertion:

.. code-block:: text

   pin("clk") {
     capacitance : 940.1519;
     timing_type : min_clock_tree_path;   values("0.00000");
     timing_type : max_clock_tree_path;   values("1386.42920");

The top's timer subtracts the insertion from every output arc, so an engine record left at -1,110 ps:

.. code-block:: text

   0.0    0.0 ^ u_engine_2/clk (fse_engine)
   -1109.7 -1109.7 ^ u_engine_2/rec_data[4] (fse_engine)

Fix
---

For a database without a tree, the view session now keeps the clock ideal with the 240 ps that the clock budget allows
from the engine's ``clk`` pin to its sinks, and the written ``clk`` pin gets the input capacitance of one
BUFx4_ASAP7_75t_L and an insertion of 240 ps, which is what the engine's tree will present. Derates are set to 1.0 in
the session, since the top derates the engine's arcs by 5% itself. A database from clock tree synthesis on is read with
propagated clocks and left as written.

.. list-table::
   :header-rows: 1

   * - Figure (slow view)
     - Before
     - After
   * - ``clk`` pin capacitance
     - 940.15 fF
     - 0.53 fF
   * - insertion, min and max
     - 0 and 1,386 ps
     - 240 and 240 ps
   * - ``rec_data`` arrival at the top, ideal clock
     - -1,109.7 ps (``rec_data[4]``)
     - 303.3 ps (``rec_data[6]``)

With an ideal clock at the top, the timer takes the engine's registers to be clocked with the top's, and the 240 ps
comes back into every arc once the top's clock is propagated.

Unchecked
---------

The 240 ps is the budget, not a measured tree. The top's tree must be balanced again on views from the engine's routed
database.
