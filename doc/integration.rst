Integration notes
=================

These notes are for the chip integrator who places a Muphrid-FSE slice beside a channel's memory controller and PHY.
The slice is delivered as the top level ``fse_top`` with its four engines already placed inside it. Hand-off views are
built by ``make views``: GDS, LEF, Liberty at SS and FF, the netlist, SPEF and the SDC of each mode.

Clock and port timing
---------------------

``clk`` enters at the inner corner of the notch. Every port budget of the slice counts from the mean clock arrival at
the slice's own port registers, not from the ``clk`` pin. The plan puts that arrival 460 ps after the ``clk`` pin at SS,
and the measured figure of each corner is in the slice's Liberty view. The neighbours on the instruction and result
links must therefore be clocked at the same latency as the slice's port registers, within the skew that the budgets
leave.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour
     - Budget, from the mean arrival at the slice's port registers
   * - instr_valid, instr_data, result_ready
     - memory controller
     - the neighbour's register changes its output 0 to 375 ps after the edge
   * - instr_ready, result_valid, result_data
     - memory controller
     - the slice's output is stable from 375 ps after the edge
   * - status_*
     - control processor, across the die
     - the slice's output is stable from 515 ps after the edge
   * - scan ports, shift mode
     - test controller
     - 2.5 ns each way at 10 ns

A neighbour clocked from the ``clk`` pin itself, 460 ps ahead of the slice's registers, would change ``instr_data`` before
the slice captures it and break hold. Its clock must be delayed by the same insertion, or its outputs delayed to match.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least 8 cycles. The slice registers it at the port
and takes it to the engines through one register more, so ``instr_ready`` and ``result_valid`` fall in the third cycle
of a reset and ``instr_ready`` rises at most 8 cycles after ``rst_n`` rises. The fault list keeps its contents through a
reset.

Power
-----

The slice has one supply pair, VDD and VSS. The top's grid reaches M9, with M8 and M9 for power only, and the engines'
M6 supply pins are joined by M7 straps. The static drop allowed inside the slice is 2.0% in the top and 1.0% in the
engines, against 3% per rail, so the chip's grid above the slice must hold its own share to what is left.

Scan
----

The slice has 36 scan chains. ``scan_in[8e+i]`` and ``scan_out[8e+i]`` are chain i of engine e, and bits 32 to 35 are
the top's own chains. ``scan_en`` is unregistered and drives every scan flop's select and every clock gate's test
enable.

``scan_en`` must be held for at least ten cycles of ``clk`` after each change before the next capture or shift edge.
The top's flow relies on this: because it leaves ``scan_en`` free so that shift paths get hold repair, it times
``scan_en`` as a ten-cycle path. Sign-off holds it constant in each mode.
