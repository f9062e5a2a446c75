Release run 03: make signoff of the engine's new tree, failed in the top's ECO
==============================================================================

``make signoff`` was started at 09:52 UTC in a fresh clone of commit d784011, with an empty build folder, at the
makefile's thread counts. That commit's engine flow clocks the gates at a planned arrival and aligns the leaf groups
(fse_engine 18). The run stopped at 14:40 with exit status 2, after 4 h 48 min, with a peak of 22.9 GB, in the
detailed route of the top's first ECO round. No new release was made, and the engine's flow on main went back to the
tree of release 1.0.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Result
   * - engine, synthesis to GDS and swap ECO
     - 09:52
     - 12:22
     - detailed route 2 h 05 min at 8 threads, 0 violations (fse_engine 18)
   * - engine views for the top
     - 12:22
     - 12:28
     - slow, typical and fast views, one session each
   * - top, synthesis to detailed route
     - 12:28
     - 14:04
     - detailed route 1 h 24 min at 8 threads, 4 violations left
   * - top swap ECO and final report
     - 14:04
     - 14:11
     - 4 slew drivers to SLVT; setup +47.0 ps, hold -19.0 ps (flow)
   * - top ECO round 1
     - 14:11
     - 14:40
     - 4 clock pads, hold repaired to +4.0 ps; detailed route stopped with DRT-1231

The top's detailed route had 6,923 violations after its first pass and 5 after its twelfth, and then stayed at 4 to 6
for the remaining passes, about 40 minutes of the 1 h 24 min. The four left are shorts:

::

    violation type: Short
        srcs: obstruction:  net:list_write_entries\[46\]
        bbox = (201.2400, 186.8800) - (201.2590, 186.9120) on Layer M6
    violation type: Short
        srcs: inst:u_engine_1 net:net3700
        bbox = (189.9250, 233.4720) - (190.0500, 233.4960) on Layer M4

with two more of ``net3700`` against ``u_engine_1`` on M5 and against the M6 blockage at the same place, the east edge
of the engine's obstruction. The engine's abstract changed with its layout: its obstructions now reach y = 97.469 um
against 97.427 um before, and its pins are unchanged. Whether that change or the top's new placement led to these
shorts was not found. The top's
first ECO round padded four clock groups and repaired hold, then routed the whole top again:

::

    [INFO FLW-0943] eco_balance: top sinks 445.0 to 536.4 ps at the slow corner, engines' pins at 200.1 ps and latest sink about 550.3 ps, so the floor is 458.3 ps
    [INFO FLW-0940] eco_balance: after hold repair, worst setup 47.4 ps, worst hold 4.0 ps
    [INFO DRT-0199]   Number of violations = 715.
    [INFO DRT-0199]   Number of violations = 700.
    [ERROR DRT-1231] Pin u_record_merge.u_result.gen_entry\[11\].entry\[8\]$_DFF_P_/SE does not have access point

The same error stopped the first form of the engine's ECO, on a scan-enable pin of an old flop (fse_engine 14). The
top's ECO catches DRT-1231 and is meant to take up the pin's net and route again, but it reads the pin's name from the
caught message, and that message holds only ``DRT-1231``: the pin is named in the log alone. So the retry never acted
and the ECO stopped at once. The round was run again on the same database outside the flow, with a copy of the script
that reads the pin's name from the run's log when the caught message has none. It stopped at the same pin in the same
pass and then took up the pin's net (``net3892``) and routed again. That second detailed route had 1,430, 1,403 and 1,399
violations after its first three passes, against 715 and 700 in the first, and it was stopped there, so taking up the
net is not the fix. Why the pin lost its access point was not found in this run. The engine was signed off separately in the same clone (fse_engine 18: SIGNOFF PASS,
and ``signoff run --release`` SIGNOFF PASS with 28 checks). Not run: the top's second ECO round, the top's sign-off,
flat timing, clock slew, area checks, IR at the top's cells, scan shift and the four-state run with the new engine.

With the new engine the engines' latest sink, as the top's ECO estimates it, is 550.3 ps against 571 ps in release
run 02. The next steps are the four shorts at the engine's edge and at the M6 blockage, read against the top's
placement and the engine's abstract, the ECO's handling of DRT-1231, and the cause of the lost access point, before
another clean ``make signoff`` with this tree.
