Release run 02: make signoff from a clean checkout of 3cdf222
=============================================================

``make signoff`` was started at 03:50 UTC in a fresh clone of commit 3cdf222, with an empty build folder, at the
makefile's thread counts (8 for the engine, 8 for the top, 12 for the top's ECO), while a study of the engine's tree
at 3 threads and one CI run at 4 shared the machine for part of it. It ended at 08:47 with exit status 0, after
4 h 57 min, with a peak of 23.4 GB. Both levels gave SIGNOFF PASS and every project check passed. This is the run of
release 1.0.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Result
   * - engine, synthesis to GDS and swap ECO
     - 03:50
     - 05:39
     - detailed route 1 h 29 min at 8 threads, 0 violations
   * - engine views for the top
     - 05:39
     - 05:45
     - slow, typical and fast views, one session each
   * - top, synthesis to detailed route
     - 05:45
     - 06:53
     - detailed route 53 min at 8 threads (7,045, 915, 649, 64, then 0 violations)
   * - top swap ECO and final report
     - 06:53
     - 06:57
     - 8 slew drivers to SLVT; setup +21.9 ps, hold -1.7 ps (flow)
   * - top ECO round 1
     - 06:57
     - 07:29
     - 18 clock pads, then 0 violations after 808, 752, 760, 16
   * - top ECO round 2 and GDS
     - 07:29
     - 08:00
     - 102 hold buffers at 10 ps margin, 0 violations after 687, 513, 509, 2
   * - ``make engine-signoff``
     - 08:00
     - 08:04
     - SIGNOFF PASS, 27 passed
   * - ``make top-signoff``
     - 08:04
     - 08:37
     - SIGNOFF PASS, 28 passed, 32 minutes of it in drc
   * - ``make flat-timing``
     - 08:37
     - 08:43
     - PASS
   * - clock slew, area checks, IR at the top's cells, scan shift, four-state run
     - 08:43
     - 08:47
     - each PASS

The layouts are those of the signed-off runs. The final netlists and DEFs of both levels equal those of fse_engine 14
and fse_top 14 line for line, comments and dates aside, so every figure of those runs and of flat 04 came out again.

::

    SIGNOFF PASS fse_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    corner mode     setup WNS ps    setup TNS ps   hold WNS ps     hold TNS ps
    SS     func              5.6             0.0          18.0             0.0
    FF     func            205.9             0.0           0.5             0.0
    SS     skew across both levels             32355       0.0      84.4       84.4
    FF     func   u_engine_3  output       380.4       7.1
    flat_report: PASS

.. list-table:: Sign-off figures of the run
   :header-rows: 1

   * - Figure
     - fse_engine
     - fse_top
     - flat
   * - setup, func SS (ps)
     - +3.3
     - +27.2
     - +5.6
   * - hold, func FF (ps)
     - +0.5
     - +7.4
     - +0.5
   * - hold, func SS (ps)
     - +6.5
     - +15.5
     - +18.0
   * - cell area (um2)
     - 5,500.0
     - 3,031.3
     -
   * - hold buffers, share of cell area
     - 2.31%
     - 4.48%
     -
   * - SLVT, share of cells
     - 13.5%
     - 14.1%
     -
   * - IR at the top's own cells, VDD / VSS
     -
     - 0.635% / 0.792%
     -

``signoff run --release`` then ran on both levels of the clone, with ``signoff/pending`` empty: the engine gave SIGNOFF
PASS with 28 checks passed in 6 minutes (started while the top was routed), and the top SIGNOFF PASS with 29 passed
in 32 minutes (beside the run's own top sign-off), its ``record`` check included.
The ``lock`` check had nothing to compare in the clone and is marked not applicable. ``make views`` was run in the
clone afterwards (views 04).

Not closed by the run: the engine's clock tree keeps its gates 5 to 9 buffers below the port with a spread of
132 ps from its pin to its sinks at SS (fse_engine 16 and 17 studied trees with the gates at a planned arrival to
global route only), and the least engine port hold is +7.1 ps at FF, at u_engine_3's outputs. The top's record row
in ``runs/signoff.csv`` was that of fse_top 11 before this run and now holds fse_top 14's figures.
