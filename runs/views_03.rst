views 03: hand-off views of the signed-off layouts
==================================================

``make views VIEWS_TOP_SIGNOFF=build/signoff/fse_top_14 VIEWS_THREADS=4`` ran on the final layouts of fse_top 14 and
fse_engine 14, with their sign-off runs and the flat reports of flat 04, and took 8 minutes. The pin tables of the
integration notes still matched both LEFs, and every read session passed ``check_setup``.

::

    views_note: fse_engine signed off, written build/views/fse_engine/NOTE
    views_note: fse_top signed off, written build/views/fse_top/NOTE
    read_views: fse_top netlist, SS func, 19128 instances, 0 without a timing model
    worst slack max 24.4
    worst slack min 12.2
    read_views: fse_top netlist, FF func, 19128 instances, 0 without a timing model
    worst slack max 211.5
    worst slack min 7.4
    read_views: PASS fse_top as a block, SS, neighbours at 438.2 ps
    read_views: PASS fse_top as a block, TT, neighbours at 336.3 ps
    read_views: PASS fse_top as a block, FF, neighbours at 278.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - views 02 (fse_top 11)
     - views 03 (fse_top 14)
   * - top netlist on the engine's views, setup SS / hold FF (ps)
     - +25.5 / -1.7
     - +24.4 / +7.4
   * - mean register arrival after ``clk``, SS / TT / FF (ps)
     - 436.1 / 334.9 / 277.3
     - 438.2 / 336.3 / 278.3
   * - NOTE beside the top's views
     - not signed off
     - signed off

The views now come from layouts that pass their whole sign-off. They have not been through a release check, since no
``make signoff`` of this commit has run in one piece.
