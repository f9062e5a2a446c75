views 04: hand-off views of release run 02
==========================================

``make views`` ran in the clean checkout of release run 02 (commit 3cdf222) after its ``make signoff``, on the final
layouts, sign-off runs and flat reports of that run, at the makefile's default thread count, and took 12 min 37 s. It
wrote every view of both levels, the LEF and pin checks passed, and every read session passed ``check_setup``.

::

    views_note: fse_engine signed off, written build/views/fse_engine/NOTE
    views_note: fse_top signed off, written build/views/fse_top/NOTE
    views_check_lef: fse_engine PASS
    views_check_lef: fse_top PASS
    read_views: fse_top netlist, SS func, 19128 instances, 0 without a timing model
    worst slack max 24.4
    worst slack min 12.2
    read_views: fse_top netlist, FF func, 19128 instances, 0 without a timing model
    worst slack max 211.5
    worst slack min 7.4
    read_views: PASS fse_top as a block, SS, neighbours at 438.2 ps
    read_views: PASS fse_top as a block, TT, neighbours at 336.3 ps
    read_views: PASS fse_top as a block, FF, neighbours at 278.3 ps

The six Liberty views are equal byte for byte to those of views 03, which were written from fse_engine 14 and
fse_top 14, and the mean register arrival after ``clk`` is again 438.2, 336.3 and 278.3 ps at SS, TT and FF. Both
NOTEs say that the layouts are signed off.
