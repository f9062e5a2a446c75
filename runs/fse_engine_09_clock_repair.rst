fse_engine 09: balanced tree with timing repair
===============================================

This run differs from fse_engine 08 in three settings. Each bank is clocked 20 ps before the
flops, HOLD_SLACK_MARGIN is 5 ps instead of 10, and setup and hold are repaired in two calls of
``repair_timing``. It was built by ``make engine-cts`` from the placed database and went on
through global routing with ``make engine-route``.

::

    [INFO FLW-0960] cts_balance: free  sinks late 346.5 to 364.7 ps, early 173.4 to 190.9 ps
    [INFO FLW-0960] cts_balance: gated sinks late 341.7 to 366.4 ps, early 171.1 to 189.1 ps
    [INFO FLW-0960] cts_balance: bank  sinks late 330.5 to 343.8 ps, early 168.0 to 178.6 ps
    [INFO FLW-0963] cts_balance: 1352 pad buffers
    [INFO RSZ-0046] Found 4666 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6199 hold buffers.

The arrivals are those of the balancing script, with placement parasitics and clock wires on
M5. Late is the slow corner with the late derate, early the fast corner with the early derate.

.. list-table:: Repair after the tree and at global route
   :header-rows: 1

   * - Figure
     - Before repair
     - After the tree stage
     - After global route
   * - Setup WNS (ps)
     - -145.3
     - -0.2
     - +0.4
   * - Hold WNS (ps)
     - -29.5
     - +1.4
     - +5.0
   * - Hold buffers
     - 0
     - 6,199
     - 6,620
   * - Hold buffer area
     - 0
     - 451.9 um2 (7.8%)
     - 482.6 um2 (8.2%)
   * - SLVT cells
     - 15.3%
     - 11.5%
     - 11.5%

Global routing had no overflow on any layer, with M2 at 40.9% of its resource and M5 at 8.4%.
The setup misses before each repair were all clock-gate enables: ENA pins, whose gates now see
an early clock, and SE pins, which the flow times at the functional period because ``scan_en``
is free in its constraints. Sign-off times those only in shift mode, at 10 ns.

Hold buffers end at 8.2% of the cell area, just over the budget of 8%. All of them are
BUFx2_ASAP7_75t_R. Freeing the HB delay cells between the setup and hold calls had no effect,
since the resizer fixes its list of buffers at its first call, so that step was taken out of
the hook again.

The insertion of about 365 ps at SS is 125 ps over the plan's 240 ps for the engine, and it is
set by the branches of the larger clock gates. Hanging those gates higher in the tree would need
buffers of their own between the inner nets and the gates, since loading the inner nets directly
slowed the free flops (fse_engine 08).

Detailed routing of this database is slow at 8 threads. The first pass took 15 minutes and left
16,349 violations, most of them end-of-line keep-outs and shorts on M2, and the second left
2,859 after another 18 minutes.

::

    [INFO DRT-0199]   Number of violations = 16349.
    [INFO DRT-0199]   Number of violations = 2859.
