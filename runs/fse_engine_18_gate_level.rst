fse_engine 18: clock gates at a planned arrival, routed and signed off
======================================================================

This run builds the engine to GDS with the tree of fse_engine 17, with one fix. It was built by release run 03, from
a clean checkout of commit d784011, whose engine flow ran this tree (``clock_tree.tcl`` sourcing ``gate_level.tcl``,
``bank_leaves.tcl`` and ``align.tcl``) at 8 threads. The placement flow is unchanged, and the clock tree stage of the
release run gave exactly the figures of a run from fse_engine 14's placed database. Release run 03 then failed in the
top's ECO, so the engine's flow went back to fse_engine 14's tree for a while (commit 7b4b7ab); from commit e8f2f5b
the flow builds this tree again, with the top's causes of that failure addressed in fse_top 15.

One fault of the study's tree was fixed first. ``bank_leaves.tcl`` runs after ``gate_level.tcl`` and took every
buffer net below the port as a place for a bank's leaf, the BUFx2 stages at the gates' clock pins included. In
fse_engine 17 all eight bank leaves hung on such stages, and the gates behind them came late at global route:

::

    [INFO FLW-0973] bank_leaves: g_bank\[5\].u_bank.u_ram tried 281.6 284.3 337.7 329.7 331.8 331.4 ps, keeps clklevel_5_net4143
    u_bank_control.g_bank[5].u_data_gate  clock pin 296.1 ps, its 64 flops 387.6 to 389.7 ps (the engine's latest sinks)

The bank leaves now skip the gates' delay stages. The same gate's clock pin then arrives at 242.3 ps, and the latest
sinks are the operand registers behind the largest gate (384 flops, four buffers below it) at 382.4 ps. From the same
placement, at 4 threads, and again in the release run at 8 threads, with the same figures:

.. list-table:: At global route, SS with derates (``flow/fse_engine/measure_tree.tcl``)
   :header-rows: 1

   * - Tree
     - Late spread (ps)
     - Early-min to late-max (ps)
     - Latest sink (ps)
     - Clock buffers
     - Setup (ps)
     - Hold, SS / FF (ps)
   * - committed before (fse_engine 14)
     - 60.8
     - 109.1
     - 408.0
     - 2,378
     - -4.2
     - +5.6 / +4.5
   * - fse_engine 17
     - 52.3
     - 97.8
     - 389.7
     - 2,653
     - +0.2
     - +1.9 / +5.0
   * - fse_engine 18
     - 49.9
     - 94.3
     - 382.4
     - 2,692
     - +0.5
     - +1.3 / +5.0

Global routing had no overflow. The detailed router took 2 h 05 min at 8 threads (fse_engine 13: 1 h 38 min), with
17,475, 3,072, 2,424 and 96 violations after its first four passes against 16,363, 3,049, 2,262 and 69 before,
and 0 at the end. The second and third passes took 38 and 31 minutes (25 and 22 before). The routed engine missed setup
by 24.2 ps and hold by 2.1 ps with the flow's constraints, and the swap ECO gave +12.3 and +0.2 ps:

::

    [INFO FLW-0985] eco_swap: 16 cells on failing setup paths swapped to SLVT
    [INFO FLW-0986] eco_swap: 1 clock gates swapped to SLVT
    [INFO FLW-0982] eco_swap: 4 slew drivers swapped to SLVT
    [INFO FLW-0983] eco_swap: 4 launching flops swapped to RVT for hold

Clock arrival at the extracted layout, from ``make engine-clock`` (a BUFx4 driving the ``clk`` port):

::

    clock slow all    7113 sinks: late 312.8 to 360.8 ps (48.0), early 270.1 to 304.9 ps (34.8)
    clock fast all    7113 sinks: late 188.5 to 224.9 ps (36.4), early 163.2 to 191.3 ps (28.0)

.. list-table:: Sign-off of the routed engine
   :header-rows: 1

   * - Figure
     - fse_engine 14
     - fse_engine 18
   * - late arrival at SS, every sink (ps)
     - 323.8 to 386.2 (62.5) (fse_engine 13)
     - 312.8 to 360.8 (48.0)
   * - early minimum to late maximum at SS (ps)
     - 108.8 (fse_engine 13)
     - 90.7
   * - setup, func SS (ps)
     - +3.3
     - +5.4
   * - hold, func FF / SS (ps)
     - +0.5 / +6.5
     - +0.8 / +5.9
   * - port skew at SS, against 46.9 ps (ps)
     - 37
     - 13.4
   * - cell area (um2)
     - 5,500.0
     - 5,364.0
   * - IR drop, VDD / VSS
     - 0.97%
     - 0.86% / 0.65%
   * - power, workload at TT (mW)
     - 63.1
     - 62.2

``signoff run`` on the release run's engine gave SIGNOFF PASS with 27 checks passed, and ``signoff run --release``
SIGNOFF PASS with 28. The worst setup path runs from ``rst_n`` to a lane gate's enable, as before. The top was not
completed with this engine (release run 03), so no flat timing was run on it.

The gates are now at one depth band and the engine's late spread is 48.0 ps at SS, but the window from the earliest
early arrival to the latest late one is still 90.7 ps against about 60 ps aimed. The earliest early sink is a bank,
clocked 20 ps ahead of the flops, and the late and early arrivals of one sink lie about 0.13 of its arrival apart with
the derates, so at these arrivals that window can't fall much below 20 ps plus 45 ps. The next steps are a shorter
branch behind the operand and write queue gates, which end last, and a shorter insertion overall, since the free flops
are still padded by several BUFx2 a leaf to end with the gated branches.
