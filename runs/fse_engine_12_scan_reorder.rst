fse_engine 12: scan chains reordered along the clock tree
=========================================================

``flow/scripts/scan_reorder.tcl`` runs in the clock-tree hook after the balancing step and before timing repair. Each
chain keeps its flops, its first net and its last flop, and its other flops are put in depth-first order of the clock
tree, nearest first, so that consecutive flops share a clock net. Only scan inputs move. Built by ``make engine-cts``
and ``make engine-route`` (global route) at 4 threads from the placed database of fse_engine 06.

::

    [INFO FLW-0945] scan_reorder: 8 runs, 6318 scan inputs moved, shifts between clock nets 5108 before and 1188 after
    [INFO RSZ-0046] Found 1149 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1135 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - fse_engine 09
     - fse_engine 12
   * - hold misses before repair
     - 4,666
     - 1,149
   * - hold buffers after global route
     - 6,620
     - 1,286
   * - hold-buffer share of cell area
     - 8.2%
     - 2.3%
   * - cells after global route
     - about 34,700
     - 30,754
   * - setup WNS at global route (ps)
     - +0.4
     - -0.3
   * - hold WNS after the tree (ps)
     - +5.0 (global route)
     - +4.2
   * - overflow
     - 0
     - 0, M2 at 41.6%

The area figures come from ``make area-checks LEVEL=engine`` on the globally routed database. The clock tree itself is
unchanged from fse_engine 09: free flops at 347 to 365 ps and gated ones at 342 to 366 ps late at SS, with 1,352 pad
buffers, so the insertion is still about 120 ps over the plan's 240 ps. Setup at global route misses by 0.3 ps before
the extracted parasitics of the routed layout.
