fse_engine 11: delay cells for hold repair
==========================================

fse_engine 09 ended with 6,620 hold buffers, all BUFx2_ASAP7_75t_R, at 8.2% of the cell area. The platform's
HB1xp67 to HB4xp67 delay cells are barred by its ``*xp*`` rule. This run frees them in the clock-tree hook before the
resizer's first call, since it fixes its buffer list then, and repeats ``make engine-cts`` from the placed database of
fse_engine 06 at 4 threads.

::

    [INFO RSZ-0046] Found 4666 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4384 hold buffers.

The resizer took HB4xp67 for every hold buffer. There are 30% fewer, but each has 1.4 times a BUFx2's area, so the
hold-buffer area barely moved. The count shows that most misses need a few picoseconds, which one buffer of any kind
covers. A separate session listed the hold misses of fse_engine 09 with its hold buffers taken out:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Misses
     - Sum of the misses (ps)
   * - scan input (SI)
     - 3,656
     - 32,824
   * - value bank input
     - 529
     - 11,244
   * - data input (D)
     - 377
     - 1,582

The shift paths set the count. The chains are stitched by location at placement, before the tree exists, so
neighbours in a chain sit on different leaves of the tree and the 5% derates act on most of each clock path. That is
the cause that fse_engine 12 removes. The delay cells stay free, since the bank inputs need 20 ps each.
