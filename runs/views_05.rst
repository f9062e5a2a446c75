views 05: hand-off views of release run 04
==========================================

``make views`` ran in the clean checkout of release run 04 (commit 0eff864) after its ``make signoff``, on the final
layouts, sign-off runs and flat reports of that run, at the makefile's default thread count, beside the top's
``signoff run --release``, and took 11 min 4 s. It wrote every view of both levels, the LEF and pin checks passed, and
every read session passed ``check_setup``.

::

    views_note: fse_engine signed off, written build/views/fse_engine/NOTE
    views_note: fse_top signed off, written build/views/fse_top/NOTE
    views_check_lef: fse_engine PASS
    views_check_lef: fse_top PASS
    read_views: fse_top netlist, SS func, 18563 instances, 0 without a timing model
    worst slack max 51.4
    worst slack min 10.8
    read_views: fse_top netlist, FF func, 18563 instances, 0 without a timing model
    worst slack max 233.1
    worst slack min 9.9
    read_views: PASS fse_top as a block, SS, neighbours at 414.1 ps
    read_views: PASS fse_top as a block, TT, neighbours at 320.0 ps
    read_views: PASS fse_top as a block, FF, neighbours at 266.7 ps

The top's netlist on the views gives the sign-off's setup and hold within about 2 ps (+53.1 ps and +9.9 ps in the
sign-off run). The mean register arrival after ``clk`` at which a parent must place the top's neighbours is 414.1,
320.0 and 266.7 ps at SS, TT and FF, against 438.2, 336.3 and 278.3 ps in views 04 of release 1.0. Both NOTEs say that
the layouts are signed off.
