fse_top 12 to 14: clock pads and hold buffers by ECO on the routed top
======================================================================

Flat 02 left two misses that the flavour swaps cannot reach: the skew across both levels at SS (111.1 ps against 100),
whose low end was the top's earliest gated groups (the fault manager's prefetch-queue entries and the record merge's
FIFO entries, 459.9 ps), and hold at FF at fault-list bank 1's ``wd_in`` (-1.7 ps). Both need new cells on the routed
database. ``flow/fse_top/eco_balance.tcl`` runs after the swaps. It pads every group of top sinks whose late arrival at
SS lies more than 92 ps before the engines' latest sink, which it takes as the engines' clock pins plus the slow
view's longest clock path with the top's 5% late derate (576.5 ps against 571.0 ps in flat 02). A group is the highest
clock cell above the early sinks whose sinks are all early, and it gets BUFx2 stages at its input. Hold is then
repaired with new buffers. Old cells are locked, and only the nets whose pins changed lose their wires. These runs
started from the routed top of fse_top 11 at 4 and 8 threads.

fse_top 12 padded ten groups (the two bank clock leaves, the queue and FIFO entries and three leaf groups) with 18
buffers and inserted 2 hold buffers:

::

    [INFO FLW-0943] eco_balance: top sinks 459.9 to 543.3 ps at the slow corner, engines' pins at 200.9 ps and
                    latest sink about 576.5 ps, so the floor is 484.5 ps
    [INFO FLW-0944] eco_balance: clkpad_8926148, 57 sinks from 460.3 ps to 495.8 ps, 2 pads
    [INFO FLW-0945] eco_balance: 18 pad buffers, top's earliest sink now 485.1 ps
    [INFO FLW-0940] eco_balance: after hold repair, worst setup 22.3 ps, worst hold 4.9 ps

The router passes over the whole die even for 20 new cells: 808 violations after its first pass (401 of them M1
spacing at pins), then 752, 760, 16 and 0, in 73 minutes at 4 threads. Sign-off then read -16.3 ps of hold at FF on 41
inputs of bank 1. The bank's clock now runs through the new pads behind a clock net of 78 fF, and the first pad took
34 ps at FF where the ECO had timed it without that wire: a net that the ECO splits keeps its old extracted wire in
the ECO's timing, and the new net has none.

The step therefore runs twice, the second time on the extracted result of the first. In fse_top 13 the second round
found no group below the floor (top sinks 486.9 to 544.2 ps) and inserted 59 hold buffers to a margin of 4 ps. The
router took 45 minutes at 8 threads (622, 511, 510, 2, 0 violations). Sign-off read -2.6 ps at FF at one bank input
(``wd_in[29]``) that the round had timed above 4 ps, since its driver's other load had been split. Its sign-off was stopped after the timing, IR
and routing checks to free the machine, so its DRC, mutant and gate-level checks were not run. fse_top 14 repeats the
second round from fse_top 12 with a margin of 10 ps, which is what the flow now does.

fse_top 14 inserted 102 hold buffers, and its router went from 687 violations to 0 in five passes. Its whole sign-off
gives:

::

    SIGNOFF PASS fse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the row of ``signoff/pending`` for the top's hold removed, since nothing failed under it. Hold buffers are 4.48%
of the cell area (``make area-checks``), and ``make ir-cells`` (0.64% VDD, 0.79% VSS), ``make scan-sim`` and
``make xcheck`` pass on this layout.

.. list-table:: Sign-off of the top
   :header-rows: 1

   * - Figure
     - fse_top 11
     - fse_top 12 (pads)
     - fse_top 13 (hold at 4 ps)
     - fse_top 14 (hold at 10 ps)
   * - setup, func SS (ps)
     - +24.3
     - +22.5
     - +23.9
     - +27.2
   * - hold, FF (ps)
     - -1.7, one endpoint
     - -16.3, 41 endpoints at bank 1
     - -2.6, one endpoint
     - +7.4
   * - hold, SS (ps)
     - -0.7, one chain head
     - +0.1
     - +8.7
     - +15.5
   * - clock skew at the top's own sinks, SS (ps)
     - 78.5
     - 55.0
     - not read
     - 55.0
   * - placed cells
     - 19,000
     - 19,020
     - 19,079
     - 19,122
   * - DRC, router and sign-off
     - 0, 0
     - 0, 0
     - 0, not run
     - 0, 0

Flat 03 timed fse_top 13 and flat 04 timed fse_top 14 (``runs/flat_04.rst``), each with the engine of fse_engine 14.
The skew across both levels fell from 111.1 ps to 84.3 and 84.4 ps at SS (the top's earliest sink at 486.7 ps, the
engines' latest at 571.0 ps) and from 73.9 ps to 46.9 ps at FF, and setup at SS is +5.3 and +5.6 ps. Hold at FF is
-2.6 ps in flat 03, at the same bank input as in sign-off, and +0.5 ps in flat 04, inside an engine as in the engine's
own sign-off, so flat 04 passes. Every engine port holds, the least being u_engine_3's outputs at +7.1 ps at FF
(+27.1 ps in flat 02).

::

    SS     skew across both levels             32355       0.0      84.4       84.4
    FF     skew across both levels             32355       0.0      46.9       46.9
    flat_report: PASS
