fse_engine 08: clock gates balanced by script
=============================================

The tree builder now runs without its insertion-delay balancing (``-no_insertion_delay``), with
BUFx12f and BUFx16f buffers under a BUFx24 root, and with R and SL cells barred while it picks
its dummy loads. It hangs all 210 clock gates on leaves of one tree with the 791 free flops.
flow/scripts/cts_balance.tcl then balances the tree in the POST_CTS_TCL hook, ahead of timing
repair. The stage was run once from the placed database of fse_engine 06 and failed in hold
repair.

Scratch trials on the same database, timed with placement parasitics and clock wires on M5,
showed where the stock tree of fse_engine 07 lost its time. The builder had put five BUFx24
delay buffers (about 130 ps) ahead of the register tree to match its estimate for the gates,
and report_clock_skew had compared flop clock pins with the gates' CLK pins. The gated flops
themselves arrived 30 to 40 ps before the free ones, not 200 ps.

.. list-table:: Clock arrival at SS (late) after the builder, before any balancing
   :header-rows: 1

   * - Builder settings
     - Free flops (ps)
     - Gated flops (ps)
     - Gate CLK pins (ps)
   * - stock buffers, insertion delay on
     - 342.7 to 401.5
     - 315.1 to 371.7
     - 180.7 to 277.8
   * - BUFx12f/BUFx16f, BUFx24 root
     - 334.1 to 394.4
     - 300.1 to 356.0
     - 172.0 to 265.6
   * - the same, ``-no_insertion_delay``
     - 179.6 to 225.3
     - 268.8 to 357.5
     - 179.8 to 203.8

Without the insertion delay the free flops come at 180 to 200 ps, and each gate adds its own
branch behind it: 87 to 110 ps for the gates of 16 to 64 flops, 140 to 166 ps for the gates of
152, 189 and 384 flops. The script groups the sinks (each gate with its flops, each leaf buffer
with its free flops, each bank) and then works in three steps.

1. The latest gates move up to an inner tree net within 30 um whose arrival suits their branch,
   at most four to a net. Moving every gate, or eight to a net within 50 um, loaded the inner
   nets so much that the free flops came 60 to 160 ps later and the end result was worse.
2. Each bank clock pin gets a BUFx4f leaf of its own, hung on an inner net.
3. Every group that ends early gets one BUFx2 ahead of its entry pin a pass, up to ten passes,
   until it is within 70% of its last step of the latest group. A leaf buffer that also drives
   gates is padded at its flops instead, so that the gates do not move with it.

::

    [INFO FLW-0965] cts_balance: 44 gates moved up the tree
    [INFO FLW-0962] cts_balance: pass 1, 283 groups padded towards 359.1 ps
    [INFO FLW-0962] cts_balance: pass 10, 0 groups padded towards 359.1 ps
    [INFO FLW-0960] cts_balance: free  sinks late 346.5 to 364.8 ps, early 173.4 to 190.9 ps
    [INFO FLW-0960] cts_balance: gated sinks late 341.7 to 366.4 ps, early 171.1 to 189.1 ps
    [INFO FLW-0960] cts_balance: bank  sinks late 349.3 to 362.5 ps, early 177.2 to 187.9 ps
    [INFO FLW-0963] cts_balance: 1360 pad buffers

The skew among all sinks came down to 24.7 ps at SS and 19.8 ps at FF, but the insertion rose to
366 ps, set by the gates that could not move. Setup repair then met timing (WNS from -145.3 to
+0.5 ps, all of it at clock-gate enables, which now see the gate's early clock). Hold repair did
not finish:

::

    [INFO RSZ-0046] Found 5557 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6370 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Hold WNS went from -40.2 to -21.3 ps, stuck at the bank write data pins. A hold report of a
scratch copy at the fast corner found 3,781 scan SI pins under 5 ps of slack, 315 flop D pins
and about 600 bank inputs. The scan paths are short, and their launch and capture branches part
near the root, so that with the 5% derates on some 200 ps of unshared latency at FF each needs
20 to 40 ps. One of them, from the write queue to a bank data register, had its launch clock at
167.1 ps (early) and its capture clock at 217.5 ps (late), with only 4.5 ps of
reconvergence credit.

The next run clocks each bank 20 ps before the flops, lowers HOLD_SLACK_MARGIN from 10 to 5 ps
and repairs setup and hold in two calls.
