fse_engine 13: detailed routing, GDS and the first whole sign-off
=================================================================

The globally routed database of fse_engine 12 was routed in detail at 8 threads and taken through the flow's final
report and GDS merge (``make engine-route-final``). Routing took 1 h 38 min and 16.7 GB.

.. list-table:: Detailed routing passes
   :header-rows: 1

   * - Pass
     - Violations at its end
   * - initial route
     - 16,363
   * - optimization 1
     - 3,049
   * - optimization 2
     - 2,262
   * - optimization 3
     - 69
   * - guide tiles 4 to 6
     - 6, 2, 2
   * - stubborn tiles 7
     - 0

The first three passes took about 20 minutes each, with end-of-line keep-outs on M2 the largest group, and the later
passes took a few minutes. The routed engine was then run through ``signoff run signoff/fse_engine.toml`` in full.

::

    SIGNOFF FAIL fse_engine (not signed off): 21 passed; failed: gatesim, size, equiv, structure, slack, electrical

.. list-table:: Checks that failed
   :header-rows: 1

   * - Check
     - Figure
     - Cause and fix
   * - size, equiv, gatesim (synthesized netlist)
     - not run
     - the synthesized netlist was missing from the results folder, which the run had taken over from a variant;
       restored
   * - structure
     - 7 constant outputs, 16 unread inputs
     - record bits 63:57 and broadcast bits 123:108, which the interface manual fixes at zero or ignores; listed with
       that reason
   * - slack, func at FF
     - -1.9 ps, 4 bank data inputs
     - repaired by the timing ECO (fse_engine 14)
   * - slack, shift
     - -38.3 ps, 78 port registers and chain heads
     - the shift mode took 0 ps as the minimum arrival at every input, while the plan's 40 ps holds in both modes;
       the shift-mode constraints and port budgets now use 40 ps
   * - electrical, SS
     - 3 pins over the 320 ps slew limit, worst 358 ps at ``scan_out_2_buffer/A``
     - repaired by the timing ECO
   * - slack with the flow's constraints
     - -16.2 ps setup at lane clock-gate enables, -6.1 ps hold
     - the extracted layout is slower than global routing's estimate; repaired by the timing ECO

Everything else passed on the first run: routing (0 violations, 0 opens, 30,935 nets), DRC, LVS, the grid, IR drop
(0.97% against 1.0%, fed at the 18 M6 pin shapes), power (63.1 mW on the workload at TT), the RTL proof of all 7,112
registers, crossings, clocks (port skew 37 ps at SS against 47 ps), and the gate-level bench on the final netlist.
Coverage was 100% and the mutants 30 of 30 and 19 of 20.

Clock arrival at the extracted layout, from ``make engine-clock`` with the flow's constraints (a BUFx4 driving the
``clk`` port):

::

    clock slow all    7113 sinks: late 323.8 to 386.2 ps (62.5), early 277.4 to 332.7 ps (55.2)
    clock fast all    7113 sinks: late 190.8 to 224.6 ps (33.7), early 165.4 to 194.4 ps (29.0)

The engine's slow view gives 272 to 347 ps from the ``clk`` pin without derates, against the plan's 240 ps; the
estimate at global route (190 to 266 ps) was 80 ps short, because the routed clock nets are slower than the M5
estimate.
