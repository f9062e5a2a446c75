fse_top 05: first routed top, on views of the globally routed engine
====================================================================

The top was built again from synthesis with views of the engine's globally routed database (fse_engine 12) and taken
through the new clock-tree hook (``flow/fse_top/clock_tree.tcl``), global and detailed routing at 4 threads.

The clock-tree hook built one trunk for each arm, six BUFx12f buffers about 45 um apart over 210 um, and reached the
four engine ``clk`` pins within 4 ps of each other (198.7 to 201.2 ps late at SS, estimated). With the scan chains
reordered along the tree, hold repair took 407 buffers where the first trial of the hook, before the reorder, took
2,935.

::

    [INFO FLW-0973] clock_tree: engine clk late/early u_engine_0 198.7/106.9, u_engine_1 198.8/106.9, u_engine_2 195.2/104.6, u_engine_3 195.2/104.7 ps
    [INFO FLW-0945] scan_reorder: 14 runs, 3489 scan inputs moved, shifts between clock nets 2737 before and 740 after
    [INFO RSZ-0032] Inserted 407 hold buffers.

Global routing first needed its 25 congestion passes to reach no overflow, with every overflow in columns over the
south engines where it sees no vertical capacity. Its incremental route after repair then stopped:

::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The four nets that repair had touched (three record bits of engine 3 and ``scan_en`` of the south arm) ran straight
over engine 2, 171 overflowing cells each. The run was repeated without repair after global routing, and detailed
routing went from 6,103 violations through 710 and 4 to none in about 80 minutes. The flow's final report then stopped
with ODB-1111 on the obstructions that the database reserves for the L's notch, which the stock step deletes before
the final DEF; the top's final-report hook now keeps those.

A whole sign-off of this layout, without its GDS, failed on slew (227 pins over 320 ps, worst 1.66 ns, on nets that
were never repaired after routing around the engines), setup (-217 ps at SS into the record FIFOs), hold (-81 ps at the
scan ports), IR drop and three ports without buffers. The next run therefore keeps repair after global routing with
congestion allowed, so that the detailed router takes the few overflows, keeps every buffer in repair, and builds the
top against the routed engine's views.
