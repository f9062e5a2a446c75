fse_top 15 and 16: the top with fse_engine 18, obstruction edges on the global router's grid
============================================================================================

The top was built again around fse_engine 18 (the engine of release run 03, whose clock gates are clocked at a
planned arrival), to find why release run 03's top route ended with four shorts and its ECO stopped with DRT-1231.
The engine's layout was taken as release run 03 built it and was not routed again; everything here is the top's flow
from the engine views on, in clones of main at 6db7847 and the commits before it. Threads: 4 up to global route, 8 in
detailed route, 12 in the ECO rounds, as ``make signoff`` runs them.

Cause of the shorts
-------------------

Release run 03's four shorts lay at u_engine_1's east edge (``net3700`` on M4, M5 and M6 at x = 190.0 um) and at the
west edge of the M6 blockage over u_engine_2 (``list_write_entries[46]`` at x = 201.24 um). The guides of the global
route (``route.guide``) show the cause. The global router works on GCells of 0.57 um (15 pitches of the average M2
track step), and it routed ``net3700`` down an M5 column from x = 189.81 to 190.38 um, a column that u_engine_1
covers all but 0.06 um of. The engine's abstract left a strip of 0.27 um open inside its east and west edges, since
``write_abstract_lef -bloat_occupied_layers`` covers the bounding box of the engine's shapes, not its outline, so the
router counted free tracks there. At the M6 blockage the GCell from 201.21 to 201.78 um has 0.03 um of M6 left free,
and a via's M6 landing there reaches into the blockage. The detailed router cannot place a wire end or a via in such a
sliver, and it stayed at 4 to 6 violations for about 40 passes.

Fixes, each judged at global route and then in detailed route:

1. The abstract's obstructions cover the whole outline (``flow/fse_top/engine_view.tcl``). Alone, this removed most
   guides on M2 to M5 in the east-edge GCell column of u_engine_0 and u_engine_1 within the engines (16 left against 56
   in release run 03), but the column still offers one M5 track, and the detailed route ended its 25th pass with 5
   shorts of the same two kinds (``net3702`` at x = 190.31 um against u_engine_1, ``net4516`` against the M6 blockage at
   x = 201.24 um), so it was stopped.
2. A PRE_GLOBAL_ROUTE hook (``flow/fse_top/grt_prepare.tcl``) carries every east or west edge of a design obstruction
   or a block outline that leaves less than half a GCell free to the GCell's boundary, with a routing blockage on the
   same layers; a POST hook checks that the router used the GCell size that the hook computed. It adds 34 such
   blockages (the notch's east edge, the engines' east edges, the M6 blockages' edges). With them, no guide is left in
   a GCell of u_engine_1's east edge inside the engine.
3. The vertical channel west of u_engine_2 and u_engine_3 carries their buses, about 400 routes across it at y = 150
   to 200 um, about 22 to a GCell column, against about 23 usable tracks after the router's derating. With the
   slivers closed, the global route ended with one overflow in that channel after its 30 rip-up passes, in the GCell
   column beside u_engine_2's edge, both when all four sides were carried (59 blockages) and when only east and west
   were (34). The overflow fell over the passes, so the router now gets 60: no overflow. North and south edges stay
   as they were, since the engines' pins sit on those edges.

::

    [INFO FLW-1013] grt_prepare: GCell 570, 34 sliver blockages
    Total          8249694        549979            6.67%             0 /  0 /  0
    [INFO FLW-1016] grt_check: GCell 570 as assumed

The global route stage took 31 min 35 s, of which the hold repair after it took 759 s (306 hold buffers), against
101 s (329 buffers) in the run with fix 1 alone; why it took longer was not found.

Detailed route: 0 violations after 16 passes, 1 h 07 min at 8 threads, peak 30.0 GB, while other runs shared the
machine for its first half (release run 03: 4 left after 64 passes, 1 h 24 min):

::

    7466, 912, 695, 69, 8, 8, 6, 6, 3, 3, 3, 3, 3, 3, 3, 0

At the fifth pass the 8 included one via of ``net3700`` at x = 190.38 um, just east of the carried edge, under the M6
blockage of u_engine_1's halo, and one of ``net7446`` under u_engine_2's M6 blockage: the global router still puts the
change from M7 to M5 where M6 is blocked, since it does not count vias. The detailed router moved both by the end.

Cause of DRT-1231 in the ECO
----------------------------

A re-run of release run 03's first ECO round, stopped after two passes and with the first pass's report written, showed
what the 715 markers of its first pass were: 696 of 700 were metal spacing between the clock nets and the M1 and M2
rails (``clknet_*``, ``clkpad_*``, ``clktrunk_*`` against VDD and VSS), in the area around the record merge at x and
y 200 to 280 um. The clock tree builder gives its nets non-default rules with doubled spacing (187 nets), and the
detailed router, reading the finished wires back, holds them to those rules where they meet cell pins and rails, which
the first route had accepted. So the ECO routed much of that area again, and one of its workers cut the scan-enable
pin of ``u_record_merge.u_result.gen_entry[11].entry[8]`` away from the pin's one access point (at the pin's east end),
which stops the router with DRT-1231. No new cell stood next to that flop (the nearest was 39 um away).

The ECO now takes the rules off for its route and puts them back after it (``flow/fse_top/eco_balance.tcl``). On
release run 03's database the same round then had 16 markers after its first pass and 4 after its second, the base
route's own four shorts. The sign-off's routing check holds nets with a non-default rule to the LEF's spacing, so the
rules are a routing preference, not a sign-off limit. The ECO's old retry, which took up the failing pin's net, read
the pin from the caught message, where it never is, and did not help when made to act (release run 03), so it is
gone; the error now names the pin from the log.

ECO and first sign-off
----------------------

The route gave setup +21.1 ps and hold -11.6 ps in the flow's final report (release run 03's route: +47.0 and -19.0).
The ECO's first round padded 25 early clock groups and repaired hold to +5.2 ps; its detailed route went 42, 8, 12, 0
in about 8 minutes at 12 threads (release run 03: 715, 700, then DRT-1231). The second round added 55 hold cells at
the 10 ps margin and routed 71, 10, 5, 0:

::

    [INFO FLW-0943] eco_balance: top sinks 447.7 to 528.4 ps at the slow corner, engines' pins at 198.7 ps and latest sink about 549.0 ps, so the floor is 457.0 ps
    [INFO FLW-0945] eco_balance: 25 pad buffers, top's earliest sink now 457.0 ps
    [INFO FLW-0949] eco_balance: 191 nets routed without their non-default rule
    [INFO FLW-0940] eco_balance: after hold repair, worst setup 21.3 ps, worst hold 10.0 ps

The engine's sign-off was run again in the same clone, on the engine layout that release run 03 built: SIGNOFF PASS,
27 checks, with fse_engine 18's figures (setup +5.35 ps, hold +0.77 ps, cell area 5,364 um2). ``runs/signoff.csv``
keeps release 1.0's rows, since no top was signed off with this engine. The top's sign-off of that layout failed one
check:

::

    FAIL  electrical   7 of 13 items passed, 54 s
            fail slew/func/SS: 4 pins over; worst _22172_/A 0.3932 ns (at most 0.32), _22164_/A 0.3841 ns (at most 0.32)

``_22172_`` and ``_22164_`` are inverters at x = 39 and 44 um in the channel under u_engine_1, each driven by a BUFx3
at about (194, 252) um beside the engine's east corner, on nets ``net3712`` and ``net3702`` of about 190 um: the nets of
the release run's shorts, which now go round the closed GCells. The repair before routing works on global route
estimates. Placement, size, structure, crossings, design, parasitics, slack, corners, grid, equiv, exceptions, clocks,
constrained, macros, sdc, bench, coverage, rtl, power and gatesim had passed when the sign-off was stopped; the rest
were not run on that layout. The ECO now runs ``repair_design`` on the extracted wires at the flow's margins before it
repairs hold. A dry run of the first round found 37 nets over the margin and inserted 40 buffers.

fse_top 16: the ECO with the slew repair
----------------------------------------

Both ECO rounds were run again on fse_top 15's route with the slew repair (commit 7b94ccd). The first round padded the
same 25 groups, inserted 40 buffers on 37 nets and repaired hold to +5.2 ps (setup +21.4 ps), and took up 44 routed
nets. Its detailed route then went 1,587, 47, 24, 13, 13, 5, and stayed at 2 from the 22nd pass to the 64th, so the
round stopped with its own error and no second round, sign-off or flat timing was run:

::

    violation type: Short
        srcs: obstruction:  obstruction:  net:net7827
        bbox = (201.2110, 148.4800) - (201.2400, 148.5120) on Layer M6
    violation type: Short
        srcs: obstruction:  obstruction:  net:net7827
        bbox = (201.2400, 148.4800) - (201.2590, 148.5120) on Layer M6

This is the M6 landing of a via on the M5 track at x = 201.228 um, inside the halo blockage west of u_engine_2 and the
blockage that now carries its edge to the GCell boundary at 201.21 um. In the halo ring, M5 and M7 are open and M6 is
blocked, so a route cannot change between M5 and M7 there, but the global router does not count vias and puts such
changes there; the detailed router moved two of them in fse_top 15's base route and none in this ECO. The M6
blockages cover the halo so that the power grid's M6 straps stop where the engine's abstract used to stop them; for
routing they need to cover only the outlines. As a study, a copy of ``grt_prepare.tcl`` cut them back to the outlines
after the grid was built, on fse_top 15's placed and clock-tree database. Its global route had no overflow at 60
passes, 32 carried edges instead of 34, and 254 M6 guides in the halo ring, where M6 is now open, against 94 in
fse_top 15, where those guides lie under the blockage. Its hold repair took 88 s (293 buffers) against 759 s. Its
detailed route (47 min at 8 threads) went 7,033, 806, 606, 31, 3, 3, then stayed at 1 from the 7th pass to the 48th:

::

    violation type: Metal Spacing
        srcs: obstruction:  net:net4481
        bbox = (202.2830, 173.8880) - (202.3200, 173.9200) on Layer M6

an M6 wire end too close to the cut-back blockage at u_engine_2's west edge (x = 202.32 um). The change is not in the
flow; the edge of the outline blockage on M6 needs the same care as the others.
