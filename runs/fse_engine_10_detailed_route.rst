fse_engine 10: detailed routing, stopped in its third pass
==========================================================

Detailed routing of the globally routed engine of fse_engine 09 was started with ``make engine-route`` at 8 threads.
It was stopped at 90% of its third pass (the router's second optimization iteration) when the session that ran it
ended, so no routed database was written. The figures are the router's own lines.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations at its end
     - Elapsed
   * - initial route
     - 11,859
     - about 9 min
   * - optimization 1
     - 2,859
     - 25 min
   * - optimization 2 (stopped at 90%)
     - 1,973
     - 17 min so far

::

    [INFO DRT-0199]   Number of violations = 2859.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    EOL                  0    182      0     27      0     29      0      0      0
    Metal Spacing       18     76      0    393      0     71      0     11      0
    Short                0    123      3    105      2     42      0      2      0
    eolKeepOut           0    837      0     97      0    168      0      3      0
    Total wire length = 297054 um.

Most markers are end-of-line and spacing markers on M2 and M3, where global routing had used 40.9% of M2. The falling
count shows the router converging, but at about 20 minutes a pass it needs more passes than the session had left. The
6,620 hold buffers and 1,352 clock pad buffers of fse_engine 09 add about 8,000 cells to the 26,700 of the placement,
mostly in the lane file. Bringing the insertion delay down toward the 240 ps budget, which also shortens the unshared
clock paths that set the hold misses at FF, is the fix that the next run takes first; the run is then repeated from
global routing.
