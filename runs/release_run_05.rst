Release run 05: make signoff with the top bench's single_walk campaign
======================================================================

``make signoff`` was started at 04:28 UTC in a fresh clone of commit 2e93814, with an empty build folder, at the
makefile's thread counts. At 04:43, while the engine was in synthesis and before any sign-off step, the clone was moved
forward to commit dda756d, which adds the ``single_walk`` campaign to the top bench's ``fault_counts`` run and changes
``doc/verification.rst``. Neither file is an input of either flow, so the layouts are built from the inputs of release
1.1 and every sign-off step ran with the new bench. A CI run at 4 threads shared the machine in its first half hour.

The engine's detailed route gave 0 violations after 17,475, 3,072, 2,424, 96, 8, 7, 7 and 6, the top's after 7,235,
987, 703, 38, 1 and 1, and the top's two ECO rounds after 931, 9, 4 and 2, and 591, 2 and 1, as in release run 04. The
ECO's first round added 20 clock pads and 41 cells and repaired setup from +23.0 to +40.9 ps, the second 1 pad and 21
cells, with hold from +6.3 to +10.3 ps and setup +54.7 ps, again as in release run 04.

::

    SIGNOFF PASS fse_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  bench        15 of 15 items passed, 132 s
    PASS  gatesim      24 of 24 items passed, 301 s
    PASS  mutants      2 of 2 items passed, 887 s
    SIGNOFF PASS fse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's sign-off figures equal those of release run 04 (setup +53.1 ps at SS, hold +9.9 ps at FF, cell area
2,956.8 um2, wire length 298,610 um, 270.9 mW), and its record left ``runs/signoff.csv`` unchanged. Gate-level
simulation of all twelve runs, ``single_walk`` included, passed on the synthesized and on the final netlist.

The run ended at 10:21 with exit status 0, after 5 h 53 min. ``make flat-timing``, clock slew (nothing to measure, as
before), the area checks of both levels, IR at the top's cells, the scan shift through all 44 chains and the
four-state run each passed. ``signoff run --release`` was not run on this clone, and no views were written from it.
