Release run 04: make signoff from a clean checkout of 0eff864
=============================================================

``make signoff`` was started at 12:35 UTC in a fresh clone of commit 0eff864, with an empty build folder, at the
makefile's thread counts (8 for the engine, 8 for the top, 12 for the top's ECO). The record merge's turn-taking, the
top bench's shared result link campaigns and the netlist checks of the four-state run were new in it, and the engine's
inputs were those of fse_engine 18. A CI run at 4 threads and a mutant run of the top shared the machine in its first
half hour. It ended at 17:43 with exit status 0, after 5 h 07 min. Both levels gave SIGNOFF PASS and every
project check passed. This is the run of release 1.1.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Result
   * - engine, synthesis to GDS and swap ECO
     - 12:35
     - 15:30
     - detailed route 2 h 26 min at 8 threads, 0 violations after 17,475, 3,072, 2,424, 96 and 8
   * - engine views for the top
     - 15:30
     - 15:36
     - slow, typical and fast views, one session each
   * - top, synthesis to detailed route
     - 15:36
     - 16:28
     - global route without overflow, setup +15.0 ps; detailed route 42 min at 8 threads, 0 violations after 7,235,
       987, 703, 38, 1 and 1
   * - top swap ECO and final report
     - 16:28
     - 16:32
     - 4 slew drivers to SLVT; setup +23.0 ps, hold +4.9 ps (flow)
   * - top ECO round 1
     - 16:32
     - 16:52
     - input route clean, 20 clock pads, setup repaired from +23.0 to +40.9 ps, 41 cells added, 0 violations after
       931, 9, 4 and 2
   * - top ECO round 2 and GDS
     - 16:52
     - 17:10
     - 1 clock pad, hold repaired from +6.3 to +10.3 ps, setup +54.7 ps, 21 cells added, 0 violations after 591, 2
       and 1
   * - ``make engine-signoff``
     - 17:10
     - 17:14
     - SIGNOFF PASS, 27 passed
   * - ``make top-signoff``
     - 17:14
     - 17:34
     - SIGNOFF PASS, 28 passed, 20 minutes of it in drc
   * - ``make flat-timing``
     - 17:34
     - 17:39
     - PASS
   * - clock slew, area checks, IR at the top's cells, scan shift, four-state run
     - 17:39
     - 17:43
     - each PASS; clock slew has no clock-path limit in the constraints to measure

The engine is the layout of fse_engine 18 again: its sign-off figures are equal to the last digit (setup +5.35 ps,
hold +0.77 ps, cell area 5,364.0 um2, wire length 306,236 um). The top is new, since its RTL changed. Its detailed
route ended clean, so the ECO's first round took up no nets for violations (fse_top 18's route ended with one).

::

    SIGNOFF PASS fse_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    corner mode     setup WNS ps    setup TNS ps   hold WNS ps     hold TNS ps
    SS     func             12.3             0.0          12.2             0.0
    FF     func            219.6             0.0           0.8             0.0
    SS     insertion, every sink               32362     392.4     541.3      148.9
    SS     skew across both levels             32362       0.0      82.7       82.7
    FF     skew across both levels             32362       0.0      56.1       56.1
    FF     func   u_engine_3  output       375.3       9.0
    flat_report: PASS
    VDD    165384 nodes  worst  0.577% (4.0 mV) at clkbuf_leaf_88_clk (196.398, 106.650)  limit 2.0%  PASS
    VSS    165384 nodes  worst  0.631% (4.4 mV) at clkpad_365011 (185.490, 210.600)  limit 2.0%  PASS

.. list-table:: Sign-off figures of the run
   :header-rows: 1

   * - Figure
     - fse_engine
     - fse_top
     - flat
   * - setup, func SS (ps)
     - +5.4
     - +53.1
     - +12.3
   * - hold, func FF (ps)
     - +0.8
     - +9.9
     - +0.8
   * - hold, func SS (ps)
     - +5.9
     - +11.5
     - +12.2
   * - cell area (um2)
     - 5,364.0
     - 2,956.8
     -
   * - hold buffers, share of cell area
     - 2.47%
     - 3.56%
     -
   * - SLVT, share of cells
     - 13.6%
     - 9.7%
     -
   * - IR at the top's own cells, VDD / VSS
     -
     - 0.577% / 0.631%
     -

As in flat 05 (fse_top 18 around the same engine), the worst setup and hold lie inside the engines: +12.3 ps at SS at
the enable of a lane's clock gate in u_engine_2, and +0.8 ps at FF into u_engine_0's write queue. The insertion is
541.3 ps at SS (545.7 ps), the skew across both levels 82.7 ps at SS (82.6 ps) and 56.1 ps at FF (69.3 ps), the least
engine port setup +121.8 ps at SS (+113.8 ps), and the least engine port hold +9.0 ps at FF (+17.5 ps), at
u_engine_3's outputs. The top's own setup is +53.1 ps, since the ECO repaired it to a 40 ps margin in both rounds.

``signoff run --release`` then ran on both levels of the clone, with ``signoff/pending`` empty. The engine gave
SIGNOFF PASS with 28 checks passed in 7 minutes (17:19 to 17:26, beside the run's own top sign-off), and the top
SIGNOFF PASS with 29 passed in 19 minutes (17:43 to 18:02), its ``record`` check included, against the figures that
the run's sign-off had written to ``runs/signoff.csv``. An engine run started at 15:43, before the run had recorded
the engine, failed only its ``record`` check, against release 1.0's engine figures. The ``lock`` check had nothing to
compare in the clone and is marked not applicable. ``make views`` was run in the clone beside the top's run (views
05).

Not closed by the run: the engine's window from its earliest early clock arrival to its latest late one stays at
90.7 ps (fse_engine 18), against a goal of about 60 ps, which the flat run's skew measure, the larger of the early and
late spreads (48.0 ps for the engine), does not see. ``make clock-slew`` has no clock-path transition limit in the
constraints to compare against, so it measures nothing, as in the runs before.
