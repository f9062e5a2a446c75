fse_engine 14: timing ECO on the routed engine
==============================================

The routed engine of fse_engine 13 missed setup by 16.2 ps at lane clock-gate enables and hold by 6.1 ps with the
flow's constraints and its extracted parasitics, and sign-off found 3 pins over the slew limit at SS. The ECO is the
flow's last stage (``make engine-final``): it copies the routed database into the ``eco`` variant, repairs it there and
runs the flow's final report and GDS merge on the result.

The first form of the ECO repaired with new cells (hold buffers, and buffers for slew), placed them with every other
cell locked, and routed again only the nets whose pins had changed. It was run three times, and the router stopped
each time in its first pass:

::

    [INFO FLW-0980] eco_repair: 86 cells new, resized or moved, 1303 with their neighbours, 2256 nets to route again
    [ERROR DRT-1231] Pin u_lane_file.g_lane\[29\].u_lane.kept\[1\]$_DFF_P_/SE does not have access point

The second run also routed again every small net of the cells within a micron of a new or moved one, and the third
kept a site clear beside every new cell and left the scan enable's nets untouched. The pin is a scan-enable pin of
an old flop with no new cell beside it, which the first routing had reached, and the cause was not found.

The ECO was then rewritten to swap cells within their footprint, so that no wire moves
(``flow/scripts/eco_swap.tcl``): sizing within the footprint on the setup paths, the fastest flavour for the drivers of
pins near the slew limit, and RVT for the launching flop of every hold miss, kept only where setup does not get worse.

::

    [INFO RSZ-0051] Resized 11 instances: 1 up, 0 up match, 0 down, 10 VT
    [INFO FLW-0982] eco_swap: 2 slew drivers swapped to SLVT
    [INFO FLW-0983] eco_swap: 13 launching flops swapped to RVT for hold

.. list-table:: With the flow's constraints and the extracted parasitics
   :header-rows: 1

   * - Figure
     - Routed (fse_engine 13)
     - After the ECO
   * - setup WNS (ps)
     - -16.2
     - +2.0
   * - hold WNS (ps)
     - -6.1
     - +0.5
   * - cells changed
     -
     - 26, no cell added or moved

The first swap ECO also resized cells within their footprint, and sign-off's routing check then found 37 open nets
where a new size had other pin shapes (``_42861_/Y`` no longer reached by the wire of ``u_pipeline.e3_carry[39]``, for
one). Swaps now go only to another flavour of the same size and pin shapes. Sign-off then read 3.5 ps less setup slack
than the flow at a clock-gate enable fed from ``rst_n``, so the ECO works to a setup margin of 10 ps and gives a clock
gate whose enable is within it the SLVT flavour as well.

.. list-table:: Final form of the ECO, sign-off's figures
   :header-rows: 1

   * - Figure
     - Routed (fse_engine 13)
     - After the ECO
   * - setup, func SS (ps)
     - -16.2 (flow)
     - +3.3
   * - hold, func FF (ps)
     - -1.9
     - +0.5
   * - hold, shift (ps)
     - -38.3
     - +0.5
   * - pins over the slew limit
     - 3
     - 0
   * - cells swapped
     -
     - 18 on setup paths and 2 clock gates to SLVT, 1 slew driver to SLVT, 24 launching flops to RVT

::

    SIGNOFF PASS fse_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of that run: setup slack +3.3 ps at SS, hold +0.5 ps at FF, clock latency 322 ps and skew 55 ps at SS, port
skew 37 ps against 47 ps, IR drop 0.97% on VDD and 0.82% on VSS against 1.0%, 63.1 mW on the workload at TT (48.9 mW of
it the banks' stated figure), 0 routing violations, 0 DRC violations beyond the stock markers, LVS clean, 30,754 cells
and 5,500 um\ :sup:`2` of cells at 61.3% utilization. ``make area-checks LEVEL=engine`` gives 2.31% hold-buffer area
and 13.5% SLVT cells. The flow's own timing of the final database, with ``scan_en`` free, reads -2.7 ps of hold after
the clock-gate swaps, which sign-off's modes do not show.
