fse_top 17 and 18: the top around fse_engine 18 with the M6 blockages cut back to the outlines
==============================================================================================

fse_top 16's ECO stopped with 2 shorts under the M6 halo blockage west of u_engine_2 (``fse_top_15_obstruction_edges.rst``).
This run takes the study of that record into the flow and carries the top around fse_engine 18 through both ECO
rounds, the top's sign-off, flat timing and the project checks. The engine is fse_engine 18's layout as release run 03
built it (its final DEF is equal to that of the clone that signed it off). Threads: 8 in detailed route, 12 in the
ECO rounds, 8 elsewhere, as ``make signoff`` runs them; other runs shared the machine.

Changes
-------

1. ``flow/fse_top/grt_prepare.tcl`` (PRE_GLOBAL_ROUTE) cuts each engine's M6 blockage back to the engine's outline
   after the power grid has used it to stop the channels' M6 straps at the halo, and stops (FLW-1018) unless it cut
   back four. The halo ring is then open on every layer, so a change between M5 and M7 there has its M6 landing.
   With the committed hook the carried sliver blockages are the same 32 rectangles, line for line, as in the study,
   so the study's global and detailed route stand for this run.
2. ``flow/fse_top/eco_balance.tcl`` reads the detailed route report of its input (``ECO_ROUTE_DRC``) and takes up the
   wires of every signal net in it, so that they are routed again from new guides; the first round may leave
   violations to the second, and only the last round (``ECO_LAST_ROUND``) must end clean.
3. ``eco_balance.tcl`` unlocks every cell whose master the repairs changed, before its detailed placement, and checks
   the placement after it (see the first sign-off below).

Each of the ECO's new checks was seen to fail on a bad input: a missing report (FLW-0959), a report naming a net that
is not in the design (FLW-0960), a report whose violations name only supply nets (FLW-0961), and, for the hook, a
database with one engine's M6 blockage removed (FLW-1018).

Route
-----

Global route: no overflow after the 60 rip-up passes, 32 carried edges, hold repair 88 s. Detailed route, 47 min 47 s
at 8 threads, peak 20.1 GB:

::

    7033, 806, 606, 31, 3, 3, then 1 from the 7th pass to the 48th

    violation type: Metal Spacing
        srcs: obstruction:  net:net4481
        bbox = (202.2830, 173.8880) - (202.3200, 173.9200) on Layer M6

``net4481`` runs from a buffer at (198.8, 170.6) um in the channel west of u_engine_2 to one at (221.4, 234.4) um north
of it. Its guides take it up an M5 column of the channel and over on M6 to an M7 column beside the engine, but the
router left them: it took M5 at x = 202.188 um, inside the ring, and M7 at x = 202.256 um, the last M7 track before the
outline, whose via lands M6 0.037 um from the blockage. The LEF asks 0.072 um on M6 next to a shape wider than
0.033 um and 0.0375 um at a line end, so that via is illegal, and the router stayed on it. The first ECO round took
the net up:

::

    [INFO FLW-0962] eco_balance: the input's route has 1 violations; nets taken up: net4481

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Pads
     - Slew repair
     - Hold repair
     - Worst setup / hold after (ps)
     - Detailed route, violations by pass
   * - 1
     - 4 groups
     - 36 buffers on 27 nets, 2 cells resized
     - 8 buffers
     - +32.4 / +4.2
     - 1,079, 31, 13, 0
   * - 2 (10 ps margin)
     - none
     - 4 buffers on 4 nets, 7 cells resized
     - 6 buffers
     - +24.5 / +10.1
     - 241, 1, 1, 0

Each round took 24 minutes with its timing, at 12 threads, with another flow on the machine.

First sign-off: resized cells left in place
-------------------------------------------

The same rounds run before change 3 routed to 0 as well, but the top's sign-off failed four checks:

::

    FAIL  placement  fail legal: check_placement: overlap (4): u_broadcast.south_data[123]$_DFF_P_ (SDFHx2_ASAP7_75t_L)
                     overlaps u_broadcast.south_data[118]$_DFF_P_ (SDFHx1_ASAP7_75t_L), ...
    FAIL  routing    fail shorts: 2 shorts: _03221_ to net7785 on M1 at 160.353 319.815 um, _00335_ to net7786 ...
    FAIL  drc        fail rule/ACTIVE.S.2A: 8 of 'Min. horizontal spacing between ACTIVE layers ...' at (197.02, 106.70) ...
    FAIL  lvs        fail shorts: 4 shorts: _03286_ to the inside of u_broadcast.south_data[118]$_DFF_P_, ...

``repair_design`` sized drivers up where they stood (``RSZ-0039 Resized 2 instances`` in the first round, 7 in the
second), and the ECO had locked every old cell before its detailed placement, so a larger cell kept its origin and
overlapped its neighbour. Change 3 lets the detailed placement move them; the ECO was run again from the flavour
swaps.

Sign-off and project checks
---------------------------

``signoff run signoff/fse_top.toml`` on the final layout: SIGNOFF PASS, 28 passed (lock, frozen, antenna, rebuilt,
faults and record not applicable), setup +14.3 ps, hold +9.6 ps, cell area 3,062.6 um2, 271.7 mW. Clock slew, area
checks on both levels, IR at the top's own cells (0.59% VDD, 0.89% VSS), scan shift and the four-state run passed.

``make flat-timing`` failed:

::

    corner mode     setup WNS ps    setup TNS ps   hold WNS ps     hold TNS ps
    SS     func             -5.8           -11.5          12.2             0.0
    SS     shift          6931.7             0.0          12.2             0.0
    FF     func            216.2             0.0           0.8             0.0
    FF     shift          7153.7             0.0           0.8             0.0
    flat_report: FAIL setup slack -5.8 ps at SS func

The three failing endpoints are the record merge's ``read_index[2]``, ``read_index[3]`` and ``result_data[30]``,
all from the ``result_ready`` port (-5.8, -5.2 and -0.6 ps). In the top's sign-off the same path has +14.3 ps. Its
input delay of 375 ps counts from the register nearest the mean clock arrival of the sinks in the design: in the
top's sign-off those are the top's own, and the reference arrives at 502.5 ps; in the flat run the engines' 28,452
sinks count too, and it arrives at 522.5 ps, 20 ps later. The path itself is the same in both (the port's hold
buffers, 148 ps at SS, then an OAI21x1 into a BUFx10 with 52 loads). Hold from ``result_ready`` has 40.5 ps at FF in
the flat run. With fse_engine 14 the same path had +5.6 ps in flat 04.

Figures of the flat run that do pass, at SS and FF with derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - engine ``clk`` pins, late arrivals
     - 186.1 to 191.3 ps (5.2)
     - 114.1 to 118.0 ps (4.0)
   * - engine pin to its sinks, earliest early to latest late
     - 239.8 to 354.5 ps
     - 145.9 to 222.0 ps
   * - top's own sinks
     - 398.3 to 527.1 ps
     - 235.4 to 331.5 ps
   * - insertion, latest sink (limit 595 ps)
     - 545.7 ps
     - 340.0 ps
   * - skew across both levels (limit 100 ps)
     - 82.6 ps
     - 69.3 ps
   * - engine ports, least setup / least hold, any position
     - +113.8 / +44.8 ps
     - +293.9 / +17.5 ps

Against flat 04 (fse_engine 14), insertion is 25 ps shorter (545.7 against 571.0 ps at SS), skew 82.6 against 84.4 ps
at SS, and the least engine port hold is +17.5 ps at FF against +7.1 ps. The worst hold, +0.8 ps at FF, lies inside
the engines, at the write queue's ``entry_address[60]``, as in the engine's own sign-off.

fse_top 18 and flat 05: setup to a margin in the ECO
-----------------------------------------------------

The ECO now repairs setup on the top's own timing before it repairs hold, to a margin of 40 ps
(``ECO_SETUP_MARGIN``). The margin comes from the three timings of the same path on fse_top 17: its required time
is the same in all of them (1,312.4 ps), and only the reference of the input delay moves, from 492.3 ps in the ECO's
own timing (+24.5 ps) to 502.5 ps in the top's sign-off (+14.3 ps) and 522.5 ps in the flat run (-5.8 ps). 30 ps of
the margin is that offset, and 10 ps is for the new wires that the ECO times before they are extracted. A first
setting of 25 ps, from the sign-off's offset alone, would have left the flat run at about -5 ps, since the ECO
already timed that path at +24.5 ps, and was not run through.

fse_top 18 is the second ECO round run again on fse_top 17's first round with the 40 ps margin; the first round had
run with 25 ps, which changed nothing there, since its worst setup was +32.4 ps. ``make signoff`` runs both rounds
at 40 ps, so its first round can differ from this one. The setup repair found 9 endpoints under the margin, all from
``result_ready``, and resized one cell, which took the worst setup from +24.5 to +45.6 ps in the ECO's timing; the
round then placed 8 resized cells again, added 10 cells and routed 244, 1, 1, 0.

::

    [INFO RSZ-0094] Found 9 endpoints with setup violations.
    [INFO FLW-0940] eco_balance: after setup repair, worst setup 45.6 ps, worst hold 6.3 ps
    [INFO FLW-0940] eco_balance: after hold repair, worst setup 45.6 ps, worst hold 10.1 ps

The top's sign-off: SIGNOFF PASS, 28 passed, setup +36.8 ps (fse_top 17: +14.3), hold +9.6 ps, cell area 3,062.6
um2. Flat 05, ``make flat-timing`` on fse_top 18 and fse_engine 18:

::

    corner mode     setup WNS ps    setup TNS ps   hold WNS ps     hold TNS ps
    SS     func             12.3             0.0          12.2             0.0
    SS     shift          6954.3             0.0          12.2             0.0
    FF     func            223.5             0.0           0.8             0.0
    FF     shift          7161.0             0.0           0.8             0.0
    flat_report: PASS

The worst setup is now inside the engines, +12.3 ps at the enable of a lane's clock gate, and the worst hold +0.8 ps
at FF at the write queue's ``entry_address[60]``, as in the engine's own sign-off. The clock figures and the engine
ports' slacks are those of fse_top 17's flat run above, to the tenth of a ps, since the round changed no clock cell.
Clock slew, area checks on both levels, IR at the top's cells (0.59% VDD, 0.89% VSS), scan shift and the four-state
run passed on fse_top 18. ``runs/fse_top_routed.png`` is fse_top 18's layout (``make top-routed-picture``).
