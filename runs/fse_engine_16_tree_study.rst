fse_engine 16: clock gates at the tree's root, judged at global route
=====================================================================

The engine's tree (fse_engine 14) is the stock builder's, after which ``cts_balance.tcl`` moves the latest clock gates
up the tree and pads every early group with BUFx2 until it ends near the latest. Its gates end up 5 to 9 buffers below
the clock port, and the spread comes from those pads. This study rebuilt the engine's placed database of the committed
flow at 3 threads and tried trees with the gates at a planned depth, through the clock tree and global route only. No
attempt was routed in detail or signed off.

The attempts were measured by ``measure_tree.tcl`` (then in ``flow/fse_engine/tree_study``, now
``flow/fse_engine/measure_tree.tcl``) at SS with the engine's derates, on placement parasitics after the tree and on
global-route parasitics after global routing. Its arrivals include the port's driving cell (about 25 ps), which the flat
run leaves out. It stops on a missing route, an ambiguous library, a sink without arrival or a bank off the tree, and
was seen to stop on a tree database given as a global-route one.

.. list-table:: At global route, SS with derates
   :header-rows: 1

   * - Run
     - Late spread (ps)
     - Early-min to late-max (ps)
     - Latest sink (ps)
     - Clock buffers
     - Setup (ps)
     - Hold, SS / FF (ps)
   * - committed tree
     - 60.8
     - 109.1
     - 408.0
     - 2,378
     - -4.2
     - +5.6 / +4.5
   * - builder's own balancing, banks on their own leaves
     - 98.2
     - 143.5
     - 405.9
     - 1,086
     - +0.4
     - -3.2 / +2.1
   * - gates beside the register tree's root, on BUFx16f taps of a BUFx24 trunk
     - 109.4
     - 154.8
     - 384.2
     - 1,059
     - -19.2
     - +6.7 / -2.4
   * - the same, gates placed towards their registers, repeaters on gate roots over 40 um
       (``tree_study/config.mk``)
     - 73.9
     - 108.9
     - 337.1
     - 1,238
     - -23.4
     - +3.0 / +4.7

The gates at the root halve the serial distribution: their clock pins arrive 100 to 215 ps after the port instead of
218 to 298 ps, and the latest sink comes 40 to 90 ps earlier. The balance does not survive global routing. The wire
from a gate's first buffer at the root to the next level of its branch can run 100 um, and one such net took 110 ps on
M4 and M5; repeaters halfway on the long ones cut the growth of the late spread from CTS to global route from 55 ps
to 6 ps. Legalizing the gate cluster then pushed the register tree about 20 ps later, after the balancing had run,
which leaves the banks (263 ps) and the free flops (337 ps) as the extremes. BUFx2, the smallest delay step that the
platform's list allows, adds 18 to 25 ps at SS, so every alignment overshoots. The setup misses of the last attempt are
at clock-gate enables.

The target of about 60 ps from early minimum to late maximum is not reached by any structure tried. The derates alone
put about 11% of the insertion between the early and late arrival of one sink (48 ps of the committed tree's 109), so
60 ps needs a late spread near 25 ps at about 300 ps of insertion. The three flops that come 16 ps after every other
sink in the flat run (``u_lane_file.pattern[0]``, ``[14]`` and ``[15]``) sit behind a BUFx6f and eight BUFx2 pads of
``cts_balance.tcl``.

Next steps, in order: align the gates, banks and the register tree's root after legalization; align again from the
global routes and repair hold after that; repeat every long gate root, or clock the gates from regional taps of a
repeated trunk; and shorten the register tree itself, which takes about 190 ps, 60 of them from the port to its root.
