Integration notes
=================

A Muphrid-FSE slice is delivered as the hardened top level ``fse_top``, an L-shaped block that holds its four engines
(``fse_engine``) and its two fault-list SRAMs, placed and routed. The chip places one slice per LPDDR5X channel, with
the channel's memory controller and PHY in the notch of the L. The ports and the rules seen at them are given in the
interface manual, and the floorplan, clocking and budgets in the plan.

Views
-----

``make views`` writes the views of both levels into ``build/views/fse_engine`` and ``build/views/fse_top``, and the
flat timing reports into ``build/views/flat``. It takes the final layout of each level (the database after the timing
ECO) and the netlist and parasitics that the level's own sign-off run extracted from it. A final layout is built only
when it is missing. The target stops if a sign-off report judged another layout than the one in the build, because the
views would then mix the parasitics of one layout with the GDS of another, and it stops if the flat reports are older
than either layout.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ``NOTE``
     - whether the layout is signed off, from the level's sign-off report
     - ``scripts/views_note.py``
   * - ``<level>.gds``
     - the final layout
     - the flow
   * - ``<level>.lef``
     - abstract with signal pins, supply pins and obstructions
     - ``flow/fse_top/engine_view.tcl`` (engine), ``scripts/views_lef.tcl`` (top)
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF
     - ``flow/fse_top/engine_view.tcl`` (engine), ``scripts/views_liberty.tcl`` (top)
   * - ``<level>.v``
     - netlist without fill, tap and decap cells
     - sign-off
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics of each corner
     - sign-off
   * - ``<level>_func.sdc``, ``_shift.sdc``
     - constraints of each mode, as read on the final layout
     - ``scripts/views_sdc.tcl``
   * - ``fse_top_clock_arrival.csv``
     - mean clock arrival at the top's registers at each corner
     - ``scripts/views_liberty.tcl``
   * - ``flat/*.rpt``, ``flat/clock_budget.csv``, ``flat/NOTE``
     - worst setup and hold paths at SS and FF in both modes, and the clock budget, from ``make flat-timing``
     - ``scripts/flat_timing.tcl``, ``scripts/flat_report.py``

Timing models
~~~~~~~~~~~~~

Each Liberty view is written in an OpenROAD session of its own with one corner loaded, because with several corners in
one session the fast view takes the slow clock-to-output and hides hold misses. The top's view of a corner is written
over the engine's view of the same corner. Both are written without port drivers, since ``write_timing_model`` counts a
port's driving cell into each of its arcs, and the clock port's driver into every arc.

``write_timing_model`` also leaves every derate out, the SRAMs' 10% included. The engine's view therefore times its
setup and hold checks with the engine's own derates, while the top's view is nominal throughout. A parent's derates act
on the top's delay arcs but not inside its setup and hold checks, which are optimistic by the derates of the paths
inside the slice.

The views are written from the flow's constraints, in which ``scan_en`` is free, so one view holds the arcs of both
modes at the functional period. Two groups of pins need a constraint of the parent's own:

* ``scan_en`` has a one-cycle setup arc, because Liberty cannot carry the ten-cycle rule of the Scan section. The parent
  sets that multicycle path itself.
* ``result_data[61:59]`` have no arc, because the slice ties them low. The parent holds them at 0 by case analysis, or
  ``check_setup`` counts them as unconstrained endpoints.

The engine's view has tables over the input and clock transition. The top's view has scalar checks, taken at an ideal
transition on every input. Its ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` do not describe the
slice's insertion (the maximum comes out below the minimum), so the parent must take the insertion from the Clock
section and not from these attributes.

The committed constraints measure their port budgets from the register nearest the mean clock arrival, with a procedure
that only the project's sign-off provides. The SDC views are therefore written from them by ``write_sdc`` on the final
layout, with all three corners loaded, and name that register as the ``-reference_pin`` of every port delay.

Abstracts
~~~~~~~~~

The engine's abstract is a rectangle with every pin on its south edge. The top's abstract has the bounding box of the L
as its SIZE, because a LEF SIZE is a rectangle and the kit's technology LEF has no OVERLAP layer. The L is given by the
obstructions instead: every obstructed layer carries two rectangles that cover the L exactly and leave the notch free,
so the chip can route through the notch on any layer. A placer that treats a block as its SIZE must be told that the
notch is free. ``write_abstract_lef`` gives the top's supply pins on M9 only, and ``scripts/views_lef.tcl`` adds the M8
straps as pins too.

``scripts/views_check_lef.py`` compares each abstract with the DEF of its layout. It fails unless the SIZE is the die's
bounding box, the obstructions cover the outline and nothing outside it, every signal pin has the layout's shape on an
edge of the outline on a layer that crosses that edge, and VDD and VSS have pins on M6 (engine) or on M8 and M9 (top).

Read test
~~~~~~~~~

The last step of ``make views`` reads the views back into fresh OpenROAD sessions (``scripts/read_views.tcl``), with
the kit's technology and cell LEFs, as the chip will read them:

* the top's netlist and parasitics over the engine's abstract and Liberty view and the fault-list SRAM's kit views,
  with the SDC view of each mode, at SS and FF;
* the top's abstract and Liberty view as a block in a parent that brings every pin out, at SS, TT and FF. The parent
  clocks the neighbours at the arrival given in the Clock section and keeps the port budgets of the plan.

A session fails on a Tcl or tool error, on an instance without a timing model, or when ``check_setup`` reports an
unconstrained endpoint or another fault of the constraints. Slack is reported and does not fail the test. Note that the
kit's clock-gate model stops OpenSTA from passing a clock edge while ``scan_en`` is 1, which leaves the gated registers
untimed in shift mode. The test reads the kit's Liberty through ``scripts/asap7_liberty.tcl``, which drops that
condition in a run-time copy, and a chip that times the slice in shift mode needs the same.

Outline and placement
---------------------

The top is an L of 392.592 x 428.040 um with its south-west quarter, 190.296 x 208.020 um, notched out for the
channel's memory controller and PHY. The clock enters at the notch's inner corner. The instruction link and ``rst_n``
lie on the notch's north edge and the result link on its east edge, so both links face the controller. The status
outputs leave the outer north edge and the scan ports the outer east edge.

The slice may be placed in R0, MX, MY or R180, which keep the poly direction, and is never rotated by 90 degrees. Eight
slices fit as two rows of four along opposite edges of the die, with every notch against the die edge so that each PHY
sits at the edge. The row on the south edge alternates MY and R0, so that each MY slice and the R0 slice east of it
open their notches into one bay of 380.6 x 208.0 um for two controllers and PHYs. The row on the north edge is the same
in R180 and MX. Both rows then turn their status edges to the middle of the die, toward the control processor, and
neighbouring pairs face their scan edges across the space between them. A row is 1,570.4 um long and 428.0 um deep,
without the channels that the chip leaves between slices.

Pins
----

The tables are generated from the views' LEF and the layouts' DEF by ``scripts/views_pins.py``, which ``make views``
runs with ``--check``, so that a change of pins stops the target until the tables are written again. Coordinates count
from the lower-left corner of the bounding box, which is the outer corner of the top's notch. A position is the centre
of a pin along its edge (x on a north or south edge, y on an east or west edge), given for the lowest and the highest
bit of a group. Every signal pin is 0.024 um wide and 0.192 um deep.

fse_top
~~~~~~~

.. pins of fse_top, generated by scripts/views_pins.py

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Edge
     - Layer
     - Position (um)
   * - ``status_busy``
     - output
     - north (y = 428.040)
     - M5
     - 214.284
   * - ``status_done``
     - output
     - north (y = 428.040)
     - M5
     - 215.244
   * - ``status_error``
     - output
     - north (y = 428.040)
     - M5
     - 216.204
   * - ``status_detected[12:0]``
     - output
     - north (y = 428.040)
     - M5
     - 217.164 to 228.684
   * - ``status_undetected[12:0]``
     - output
     - north (y = 428.040)
     - M5
     - 229.644 to 241.164
   * - ``status_pattern[17:0]``
     - output
     - north (y = 428.040)
     - M5
     - 242.124 to 258.444
   * - ``scan_in[31:16]``
     - input
     - east (x = 392.592)
     - M4
     - 99.948 to 108.588
   * - ``scan_out[31:16]``
     - output
     - east (x = 392.592)
     - M4
     - 100.236 to 108.876
   * - ``scan_en``
     - input
     - east (x = 392.592)
     - M4
     - 232.044
   * - ``scan_in[35:32]``
     - input
     - east (x = 392.592)
     - M4
     - 232.332 to 234.060
   * - ``scan_out[35:32]``
     - output
     - east (x = 392.592)
     - M4
     - 232.620 to 234.348
   * - ``scan_in[15:0]``
     - input
     - east (x = 392.592)
     - M4
     - 318.780 to 327.420
   * - ``scan_out[15:0]``
     - output
     - east (x = 392.592)
     - M4
     - 319.068 to 327.708
   * - ``instr_data[127:0]``
     - input
     - notch north (y = 208.020)
     - M5
     - 188.796 to 151.692
   * - ``instr_ready``
     - output
     - notch north (y = 208.020)
     - M5
     - 189.132
   * - ``instr_valid``
     - input
     - notch north (y = 208.020)
     - M5
     - 189.420
   * - ``rst_n``
     - input
     - notch north (y = 208.020)
     - M5
     - 189.708
   * - ``result_data[63:0]``
     - output
     - notch east (x = 190.296)
     - M4
     - 205.692 to 169.404
   * - ``result_ready``
     - input
     - notch east (x = 190.296)
     - M4
     - 206.268
   * - ``result_valid``
     - output
     - notch east (x = 190.296)
     - M4
     - 206.844
   * - ``clk``
     - input
     - notch east (x = 190.296)
     - M4
     - 207.420

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Direction
     - Width (um)
     - Pitch (um)
     - First strap (um)
   * - VDD
     - M8
     - 39
     - horizontal
     - 1.6
     - 10.8
     - y = 7.280
   * - VDD
     - M9
     - 36
     - vertical
     - 1.6
     - 10.8
     - x = 7.280
   * - VSS
     - M8
     - 40
     - horizontal
     - 1.6
     - 10.8
     - y = 5.280
   * - VSS
     - M9
     - 36
     - vertical
     - 1.6
     - 10.8
     - x = 5.280

.. end of the pins of fse_top

fse_engine
~~~~~~~~~~

.. pins of fse_engine, generated by scripts/views_pins.py

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Edge
     - Layer
     - Position (um)
   * - ``bcast_valid``
     - input
     - south (y = 0.000)
     - M5
     - 1.980
   * - ``bcast_data[127:0]``
     - input
     - south (y = 0.000)
     - M5
     - 2.700 to 93.612
   * - ``clk``
     - input
     - south (y = 0.000)
     - M5
     - 94.620
   * - ``rst_n``
     - input
     - south (y = 0.000)
     - M5
     - 95.628
   * - ``load_valid``
     - input
     - south (y = 0.000)
     - M5
     - 96.348
   * - ``load_lane[5:0]``
     - input
     - south (y = 0.000)
     - M5
     - 97.116 to 100.908
   * - ``load_fault[11:0]``
     - input
     - south (y = 0.000)
     - M5
     - 101.676 to 109.980
   * - ``load_gate[15:0]``
     - input
     - south (y = 0.000)
     - M5
     - 110.748 to 122.124
   * - ``load_pin[1:0]``
     - input
     - south (y = 0.000)
     - M5
     - 122.844 to 123.612
   * - ``load_polarity``
     - input
     - south (y = 0.000)
     - M5
     - 124.380
   * - ``rec_ready``
     - input
     - south (y = 0.000)
     - M5
     - 125.148
   * - ``rec_valid``
     - output
     - south (y = 0.000)
     - M5
     - 125.868
   * - ``rec_data[63:0]``
     - output
     - south (y = 0.000)
     - M5
     - 126.636 to 174.348
   * - ``scan_en``
     - input
     - south (y = 0.000)
     - M5
     - 175.116
   * - ``scan_in[7:0]``
     - input
     - south (y = 0.000)
     - M5
     - 175.836 to 181.164
   * - ``scan_out[7:0]``
     - output
     - south (y = 0.000)
     - M5
     - 181.932 to 187.212

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Direction
     - Width (um)
     - Pitch (um)
     - First strap (um)
   * - VDD
     - M6
     - 18
     - horizontal
     - 0.288
     - 5.4
     - y = 1.437
   * - VSS
     - M6
     - 18
     - horizontal
     - 0.288
     - 5.4
     - y = 1.053

.. end of the pins of fse_engine

Clock
-----

Every port budget of the plan counts from the mean clock arrival at the slice's own registers, not from the ``clk``
pin. The memory controller's registers on both links and the control processor's registers that take the status
outputs must therefore be clocked at that arrival. ``make views`` measures it from the ``clk`` pin, with an ideal edge
there, in the sessions that write the top's Liberty views (``fse_top_clock_arrival.csv``, views 03 of fse_top 14):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival after the ``clk`` pin (ps)
   * - SS
     - 438.2
   * - TT
     - 336.3
   * - FF
     - 278.3

Sign-off reports 23.8 ps more at SS for the same layout, because its constraints drive ``clk`` through a
BUFx4_ASAP7_75t_L and count that buffer's delay as well.

The input budgets of the links start at 0 ps, so the controller's outputs must not change before the slice's mean
arrival, and its clock may lead that arrival only by less than its own clock-to-output. A register clocked from the
``clk`` pin itself changes ``instr_data`` a whole insertion before the slice captures it, and breaks hold at every
corner. On the outputs, the budgets leave the neighbour's wire and setup time up to its own edge at the same arrival.
The read test clocks the neighbours at these figures, and the top's Liberty view holds the same relation at its pins.
The flat reports give the spread around the mean (``flat/clock_budget.csv``): the arrival at the top's own registers,
and at the engines' registers through each engine's pin, at SS and FF.

Reset
-----

``rst_n`` is a synchronous input with the same budget as the links. It must be held low for the length that the
interface manual gives (section Reset), with ``clk`` running and ``scan_en`` low, because a scan flop takes its scan
input and not the reset while ``scan_en`` is high. The slice registers ``rst_n`` at the port and pipelines it to each
engine, and the interface manual gives the cycles in which ``instr_ready`` and ``result_valid`` follow it. The fault
list keeps its contents through a reset.

Scan
----

The slice has 36 scan chains, all shifted by ``clk`` while ``scan_en`` is high. Chain i of engine e enters at
``scan_in[8e+i]`` and leaves at ``scan_out[8e+i]``, with no flop of the top on it. Bits 32 to 35 are the top's own
chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops per chain
     - Pattern at scan_out
   * - ``8e`` to ``8e+6``, engine e
     - 888
     - as shifted in
   * - ``8e+7``, engine e
     - 889
     - inverted
   * - 32 to 35, top
     - 966
     - as shifted in

Every scan flop passes its data through QN, so a chain with an odd number of flops delivers its pattern inverted. A full
load therefore takes 966 shift cycles. The lengths are traced on the final netlists by ``scripts/scan_chains.py``.

``scan_en`` is not registered in the slice and drives every scan flop's select and every clock gate's test enable. It
must be held for at least ten cycles of ``clk`` after each change before the next capture or shift edge. The slice's
flow times ``scan_en`` as a ten-cycle path for that reason, while the SDC views hold it by case analysis in each mode.
The tester shifts at the shift mode's period in ``fse_top_shift.sdc``.

Power and IR drop
-----------------

The slice has one supply pair, VDD and VSS, and is fed on its M8 and M9 straps (table above). Inside, M7 straps join
the engines' M6 pins.

Power is sign-off's figure at TT in the functional mode. Its activity comes from the workload test of each level's
testbench, simulated on the final netlist without cell delays, so glitch power is left out. The top counts each engine
with the power of the engine's own workload run, not with the activity of the top's workload. SRAM power is the
Liberty figure plus the fixed power per bank that the plan gives for IR analysis.

.. list-table::
   :header-rows: 1

   * - Part
     - Copies
     - Power each (mW)
   * - fse_engine, with its eight value banks (48.90 mW)
     - 4
     - 63.15
   * - fault-list bank
     - 2
     - 7.00
   * - fse_top's own cells
     - 1
     - 8.15
   * - slice
     - 1
     - 274.7

The static drop is shared between the levels as the plan sets out. Each level's share is measured with ideal supplies
at its own pins (the engine's M6 pins and the top's M9 pins), so the drop in the chip's grid down to the slice's M8 and
M9 pins comes on top of both.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD (%)
     - VSS (%)
     - Measured by
   * - fse_engine
     - 0.974
     - 0.820
     - sign-off
   * - fse_top, at the engines' nodes
     - 1.831
     - 1.837
     - sign-off (fse_top 14)
   * - fse_top, its own cells and banks
     - 0.635
     - 0.792
     - ``make ir-cells``, from sign-off's node voltages without the engines

Sign-off's figure for the top draws each engine's whole current at one node on its M6 pins (fse_top 08), so its worst
node lies at an engine. Both figures of the top are inside its 2.0% share.

Estimates
---------

These figures rest on a model that is not accurate to the layout, and are estimates:

* Every timing path through an SRAM, since both SRAM models have a typical view only and are derated by 10% at every
  corner. That covers the engines' bank reads and writes and the fault-list banks.
* SRAM power and every IR figure, which take the SRAMs' power from their Liberty view and the fixed figures of the plan.
* The top's sign-off timing and its Liberty view, which see each engine through its abstract and Liberty view, so paths
  inside an engine are left out. Only the flat run times both levels together. The top's Liberty view is also
  nominal (Timing models).
* The top's power, which counts each engine with its own run, and sign-off's IR drop for the top, which sees each
  engine as one current at its centre.
