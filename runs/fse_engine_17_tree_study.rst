fse_engine 17: clock gates at a planned arrival and leaf groups aligned, judged at global route
===============================================================================================

This study continued fse_engine 16 from the same placed database of the committed flow, at 3 threads, through the clock
tree and global route only. It tried two things that fse_engine 16 had named: aligning the leaf groups after
legalization rather than before it, and clocking every clock gate at one planned arrival in the middle of the tree
instead of at its root. No attempt was routed in detail or signed off. The figures come from the unchanged
``measure_tree.tcl`` (SS with the engine's derates, the port's driving cell included). The scripts of this study then
lay in ``flow/fse_engine/tree_study``; ``measure_tree.tcl``, ``align.tcl`` and ``gate_level.tcl`` now lie in
``flow/fse_engine``, where the flow runs the last two.

``align.tcl`` measures each leaf group (a clock net that drives flop or bank clock pins) after the legalization of the
tree, pads every group more than 10 ps early with BUFx2 ahead of its leaf buffer, then tries each leaf buffer at every
LVT size from BUFx2 to BUFx24 and keeps the size that ends its group nearest the target, with the banks 20 ps ahead of
the flops. Only new and resized cells are legalized. ``gate_level.tcl`` clocks every gate at 240 ps after the port, or
earlier by as much as its branch is longer than the 90th percentile branch, by BUFx2 stages at its clock pin, and moves
late gates up to an earlier net of the register tree. The run kept here, fse_engine 17, was built by
``tree_study/level_config.mk``, which lay in the tree until commit e8f2f5b; the engine's own flow now builds this tree.

.. list-table:: At global route, SS with derates
   :header-rows: 1

   * - Tree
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
   * - gates at the root (fse_engine 16's best), aligned after legalization
     - 47.1
     - 96.7
     - 369.1
     - 3,258
     - -22.3
     - +8.7 / -1.5
   * - gates at 240 ps, aligned to the latest group
     - 36.0
     - 87.6
     - 413.6
     - 4,064
     - -9.5
     - +2.3 / +5.1
   * - fse_engine 17: gates at 240 ps, aligned to the 90th percentile group
     - 52.3
     - 97.8
     - 389.7
     - 2,653
     - +0.2
     - +1.9 / +5.0
   * - the same, aligned again on the global routes
     - 48.2
     - 93.2
     - 388.8
     - 2,833
     - -2.3
     - +3.8 / +4.9

fse_engine 17 is the first tree of the study that is better than the committed one in spread, insertion and setup at
once, with the gates at one depth band (six or seven buffers from the port for 201 of the 210 gates) and no failing
setup endpoint at global route. Its hold at SS is 3.7 ps less than the committed tree's. The gate clock pins arrive at
196 to 296 ps, and its sinks at 337 to 390 ps late (banks 337 to 346, flops 351 to 390).

The alignment halves the late spread at the clock tree stage (67.6 to 34.4 ps on the tree of fse_engine 16) but leaves
groups about 10 ps off, because a BUFx2 pad adds 18 to 25 ps while a leaf resize within the slew limit moves its group
only 5 to 12 ps, because a pad takes a large leaf input off the parent net so that its siblings come earlier, and
because legalizing and rerouting the changed cells moves groups by up to 15 ps again. Global routing then adds about
10 ps of spread, and a second alignment on the global routes gained 4 ps and cost setup at scan-enable pins.

The goal of about 60 ps from early minimum to late maximum is not reached. In every run the earliest early arrival is
a bank, whose late and early arrivals lie 44 to 52 ps apart (about 0.14 of its arrival with the banks' 10% derates),
so with the banks 20 ps ahead of the flops the spread is at least 20 ps plus 0.14 of the bank arrival, which is 60 ps
only at a bank arrival near 285 ps with every flop exactly on target. Gates clocked early for their long branches
lose setup at their enables, whose paths start at ``rst_n`` and ``scan_en`` with input delays that follow the mean
arrival, so the alignment's target trades the latest groups against those enables.

Tool behaviour met: resizing a cell on global-route parasitics and then inserting a buffer stopped with EST-0104
until a placement estimate was made first, and ``insert_buffer`` appends a number to the name given with
``-buffer_name``. One incremental global route of the variant with its own padding rule stopped on congestion
(GRT-0116) and was run again with ``-allow_congestion``.

Not run: detailed routing, extraction, sign-off and flat timing of any of these trees, corners other than SS and FF,
and planned gate arrivals other than 240 ps. The next steps are fse_engine 17's tree through detailed routing and
sign-off, with the long gated branches (the write queue's and the lanes' expiry gates) shortened so that those gates
can be clocked at the planned arrival, the free flops' 7 to 9 BUFx2 pads a leaf traded for a shorter insertion, and a
decision whether the bank lead of 20 ps stays. The study's scripts repeat some small procs of
``flow/scripts/cts_balance.tcl`` and of one another, left as run.

This tree, with one fix, was later routed and signed off at the engine level (fse_engine 18, built by
``tree_study/level_config.mk``).
