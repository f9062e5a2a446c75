Runs
====

Each row is one run of a level's flow that decided something. Engine runs up to fse_engine 07
are built by ``make engine-check`` at 8 threads, from synthesis through detailed placement. Their
timing is the worst of the slow and fast corners at placement, with ideal clocks, 5% derates and
the specification's uncertainties, from the flow's constraints (``scan_en`` free). Paths through
a value bank rest on its typical-only view with a 10% derate, so they are estimates. Hold is
reported before the clock tree, which repairs it, except for the clock tree runs that failed in
hold repair, whose figures are after the tree and before repair. Overflow comes from a global
route of the placed database outside the flow. Later runs continue from the placed database with
``make engine-cts``, ``make engine-route`` and ``make engine-final``, and their timing is the
flow's own at the last stage reached. DRC counts the detailed router's violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `fse_engine 01 <fse_engine_01_synthesis.rst>`_
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 4,232
   * - `fse_engine 02 <fse_engine_02_pins.rst>`_
     - detailed placement, check failed
     - +58.3
     - 0
     - -12.5
     - not run
     - not run
     - 4,772
   * - `fse_engine 03 <fse_engine_03_supply_pins.rst>`_
     - detailed placement, check failed
     - +73.3
     - 0
     - -12.3
     - not run
     - not run
     - 4,768
   * - `fse_engine 04 <fse_engine_04_placed.rst>`_
     - detailed placement
     - +46.3
     - 0
     - -12.1
     - 0
     - not run
     - 4,772
   * - `fse_engine 06 <fse_engine_06_repair_supplies.rst>`_
     - detailed placement
     - +46.3
     - 0
     - -12.1
     - 0
     - not run
     - 4,772
   * - `fse_engine 07 <fse_engine_07_clock_tree.rst>`_
     - clock tree, failed in hold repair
     - -147.8
     - -3,707.6
     - -103.1
     - not run
     - not run
     - 4,772
   * - `fse_engine 08 <fse_engine_08_balanced_tree.rst>`_
     - clock tree, failed in hold repair
     - -145.3
     - -3,672.2
     - -40.2
     - not run
     - not run
     - not kept
   * - `fse_engine 09 <fse_engine_09_clock_repair.rst>`_
     - global route
     - +0.4
     - 0
     - +5.0
     - 0
     - not run
     - 5,855
   * - `fse_engine 10 <fse_engine_10_detailed_route.rst>`_
     - detailed route, stopped in its third pass
     - not timed
     - not timed
     - not timed
     - 0
     - 1,973 (router, at 90% of the pass)
     - 5,855
   * - `fse_engine 11 <fse_engine_11_delay_cells.rst>`_
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not kept
   * - `fse_engine 12 <fse_engine_12_scan_reorder.rst>`_
     - global route
     - -0.3
     - not read
     - +4.2 (after the tree)
     - 0
     - not run
     - 5,500
   * - `fse_engine 13 <fse_engine_13_routed.rst>`_
     - GDS, whole sign-off failed
     - -16.2
     - -58.2
     - -6.1
     - 0
     - 0
     - 5,500
   * - `fse_engine 14 <fse_engine_14_eco.rst>`_
     - GDS after the timing ECO, SIGNOFF PASS
     - +3.3
     - 0
     - +0.5
     - 0
     - 0
     - 5,500
   * - `fse_top 01 <fse_top_01_outline.rst>`_
     - detailed route, scratch netlist
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     - 452
   * - `fse_top 03 <fse_top_03_scan_enable.rst>`_, before
     - detailed placement
     - -192.6
     - -85,051.5
     - not read
     - not run
     - not run
     - not read
   * - `fse_top 03 <fse_top_03_scan_enable.rst>`_, after
     - detailed placement
     - -3.8
     - -3.8
     - -0.4
     - not run
     - not run
     - not read
   * - `fse_top 04 <fse_top_04_placed.rst>`_
     - detailed placement
     - +33.2
     - 0
     - -0.5
     - 0
     - not run
     - 2,357
   * - `fse_top 05 <fse_top_05_first_route.rst>`_
     - detailed route, whole sign-off without GDS failed
     - -216.6
     - not read
     - -81.4
     - 0
     - 0
     - 2,715
   * - `fse_top 06 <fse_top_06_routed.rst>`_
     - GDS, whole sign-off failed (ir, slack, electrical)
     - +38.0
     - 0
     - -15.5
     - 0
     - 0
     - 2,814
   * - `flat 01 <flat_01.rst>`_
     - flat timing of both final layouts
     - -345.6
     - -3,985.8
     - -10.4
     - not run
     - not run
     - not read
   * - `fse_engine 15 <fse_engine_15_margins.rst>`_
     - GDS, whole sign-off failed (slack); settings not kept
     - +4.9
     - 0
     - -1.2
     - 0
     - 0
     - not read
   * - `fse_top 07 <fse_top_07_engine_view.rst>`_
     - engine view with slew and load tables, timed on the layout of fse_top 06
     - -343.3
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `fse_top 08 <fse_top_08_ir_entry.rst>`_
     - IR analysis of fse_top 06 and of a rebuilt grid
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not read
   * - `fse_top 09 <fse_top_09_global_route.rst>`_
     - global route of copies of the placed top
     - not timed
     - not timed
     - not timed
     - 0 without -allow_congestion
     - not run
     - not read
   * - `fse_top 10 <fse_top_10_closure_route.rst>`_
     - detailed route stopped at 49 violations
     - +30.3 (global route)
     - not read
     - not read
     - 0
     - 49
     - not read
   * - `fse_top 11 <fse_top_11_closure.rst>`_
     - GDS, whole sign-off failed (slack, hold only)
     - +24.3
     - 0
     - -1.7
     - 0
     - 0
     - 3,019
   * - `flat 02 <flat_02.rst>`_
     - flat timing of fse_top 11 and fse_engine 14
     - +4.1
     - 0
     - -1.7
     - not run
     - not run
     - not read
   * - `views 01 <views_01.rst>`_
     - hand-off views of fse_top 06 and fse_engine 14, read back
     - -343.3 (top netlist on the views)
     - not read
     - -12.7
     - not run
     - not run
     - not read
   * - `views 02 <views_02.rst>`_
     - hand-off views of fse_top 11 and fse_engine 14, read back
     - +25.5 (top netlist on the views)
     - not read
     - -1.7
     - not run
     - not run
     - not read
   * - `fse_engine 16 <fse_engine_16_tree_study.rst>`_
     - clock gates at the tree's root, four trees to global route; not kept
     - -23.4 (global route, best tree)
     - not read
     - +3.0
     - not read
     - not run
     - not read
   * - `fse_engine 17 <fse_engine_17_tree_study.rst>`_
     - clock gates at a planned arrival, leaf groups aligned, seven variants to global route; not built further
     - +0.2 (global route)
     - not read
     - +1.9
     - not read
     - not run
     - not read
   * - `fse_top 12 <fse_top_12_eco_balance.rst>`_
     - ECO on fse_top 11, clock pads and 2 hold buffers; whole sign-off (slack open)
     - +22.5
     - 0
     - -16.3
     - 0
     - 0
     - 3,021
   * - `fse_top 13 <fse_top_12_eco_balance.rst>`_
     - second ECO round on fse_top 12, hold to 4 ps; sign-off stopped after timing
     - +23.9
     - 0
     - -2.6
     - 0
     - 0 (router)
     - not read
   * - `fse_top 14 <fse_top_12_eco_balance.rst>`_
     - second ECO round on fse_top 12, hold to 10 ps; SIGNOFF PASS
     - +27.2
     - 0
     - +7.4
     - 0
     - 0
     - 3,031
   * - `flat 03 <flat_04.rst>`_
     - flat timing of fse_top 13 and fse_engine 14
     - +5.3
     - 0
     - -2.6
     - not run
     - not run
     - not read
   * - `flat 04 <flat_04.rst>`_
     - flat timing of fse_top 14 and fse_engine 14, PASS
     - +5.6
     - 0
     - +0.5
     - not run
     - not run
     - not read
   * - `views 03 <views_03.rst>`_
     - hand-off views of fse_top 14 and fse_engine 14, read back
     - +24.4 (top netlist on the views)
     - not read
     - +7.4
     - not run
     - not run
     - not read
   * - `release run 01 <release_run_01.rst>`_
     - ``make signoff`` from a clean checkout of a3d7ae7; engine SIGNOFF PASS, stopped at the top's sign-off
     - +3.3 engine, +21.9 top (flow)
     - 0
     - +0.5 engine, -1.7 top (flow)
     - 0
     - 0
     - not read
   * - `release run 02 <release_run_02.rst>`_
     - ``make signoff`` from a clean checkout of 3cdf222, 4 h 57 min; SIGNOFF PASS at both levels, every project check
       passed; release 1.0
     - +3.3 engine, +27.2 top, +5.6 flat
     - 0
     - +0.5 engine, +7.4 top, +0.5 flat (FF)
     - 0
     - 0
     - 5,500.0 engine, 3,031.3 top
   * - `views 04 <views_04.rst>`_
     - hand-off views of release run 02, read back
     - +24.4 (top netlist on the views)
     - not read
     - +7.4
     - not run
     - not run
     - not read
   * - `fse_engine 18 <fse_engine_18_gate_level.rst>`_
     - fse_engine 17's tree with bank leaves off the gates' stages, built by release run 03; SIGNOFF PASS; the flow builds it again from e8f2f5b
     - +5.4
     - 0
     - +0.8
     - 0
     - 0
     - 5,364.0
   * - `release run 03 <release_run_03.rst>`_
     - ``make signoff`` from a clean checkout of d784011 (fse_engine 18's tree); failed in the top's first ECO round
       (DRT-1231), after the top's route ended with 4 shorts
     - +5.4 engine, +47.0 top (flow, before the ECO)
     - 0
     - +0.8 engine, -19.0 top (flow, before the ECO)
     - 0
     - 0 engine, 4 top
     - 5,364.0 engine
   * - `fse_top 15 <fse_top_15_obstruction_edges.rst>`_
     - the top around fse_engine 18 with the full-outline abstract and the obstruction edges on the global router's
       grid; both ECO rounds; sign-off failed slew on two nets and was stopped after gatesim
     - +21.3 (flow, after the ECO)
     - 0
     - +10.0 (flow, after the ECO)
     - 0
     - 0
     - not read
   * - `fse_top 16 <fse_top_15_obstruction_edges.rst>`_
     - fse_top 15's route, ECO with the slew repair; its first round's route ended with 2 shorts
     - +21.4 (flow, before the ECO's route)
     - 0
     - +5.2 (flow, before the ECO's route)
     - 0
     - 2
     - not read
   * - `fse_top 17 <fse_top_17_m6_outline.rst>`_
     - the top around fse_engine 18 with the M6 blockages cut back to the outlines, the base route's last violation
       routed again by the ECO, resized cells placed again; SIGNOFF PASS; flat timing failed setup at SS (-5.8 ps
       from ``result_ready``), every other project check passed
     - +14.3 top, -5.8 flat
     - 0 top, -11.5 flat
     - +9.6 top, +0.8 flat (FF)
     - 0
     - 1 (route), 0 (ECO)
     - 3,062.6
   * - `fse_top 18 <fse_top_17_m6_outline.rst>`_
     - fse_top 17's second ECO round again, with setup repaired to a 40 ps margin; SIGNOFF PASS
     - +36.8
     - 0
     - +9.6
     - 0
     - 0
     - 3,062.6
   * - `flat 05 <fse_top_17_m6_outline.rst>`_
     - flat timing of fse_top 18 and fse_engine 18, PASS; insertion 545.7 ps, skew 82.6 ps SS / 69.3 ps FF
     - +12.3
     - 0
     - +0.8
     - not run
     - not run
     - not read
   * - `release run 04 <release_run_04.rst>`_
     - ``make signoff`` from a clean checkout of 0eff864 (turn-taking record merge, fse_engine 18 again), 5 h 07 min;
       SIGNOFF PASS at both levels, every project check passed; release 1.1
     - +5.4 engine, +53.1 top, +12.3 flat
     - 0
     - +0.8 engine, +9.9 top, +0.8 flat (FF)
     - 0
     - 0
     - 5,364.0 engine, 2,956.8 top
   * - `views 05 <views_05.rst>`_
     - hand-off views of release run 04, read back
     - +51.4 (top netlist on the views)
     - not read
     - +9.9
     - not run
     - not run
     - not read

Runs from fse_engine 13 and fse_top 05 on take their figures from ``signoff run`` where it was run (timing at SS for
setup and the worst corner for hold, cell area from the placement check), and DRC counts the router's and the sign-off
routing check's violations. ``runs/signoff.csv`` holds the figures of the last whole sign-off run of each level
(``signoff run --record``).

Both checks of the placed engine were seen to fail on a spoiled copy of its database
(`fse_engine 05 <fse_engine_05_check_fault.rst>`_).

The picture ``fse_engine_placed.png`` is generated from the placed database of
fse_engine 06 by ``make engine-picture`` (flow/fse_engine/picture.tcl). It shows the eight
banks along the north edge with their pin edges dark, the flops coloured by unit (port
registers red, pipeline orange, bank control blue, operands green, write queue purple, lane file
olive, record port magenta), other cells grey and the ports black on the south edge.

Top runs are built by ``make top-place top-report`` at 4 threads, from synthesis through detailed
placement, against views of the engine's placed database (`fse_top 02 <fse_top_02_engine_view.rst>`_).
Their timing is read the same way, and it also rests on the engine's abstract and the fault-list
banks' typical-only view, so it is an estimate. fse_top 01 placed and routed a scratch netlist
against a scratch abstract of the engine to try the L outline, so its timing is not judged.

The picture ``fse_top_placed.png`` is generated from the placed database of fse_top 04 by
``make top-picture`` (flow/fse_top/picture.tcl). It shows the engines blue, the fault-list banks
green, flops yellow, buffers and inverters light blue, other cells orange and the ports red.

The pictures ``fse_engine_routed.png`` and ``fse_top_routed.png`` are generated from the final databases of both
levels in release run 04 by ``make engine-routed-picture`` and ``make top-routed-picture TOP_ENGINE_STAGE=6_final``, with the
same colours as the placed pictures and without fill cells.
