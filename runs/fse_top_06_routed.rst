fse_top 06: routed top on the routed engine's views, GDS and whole sign-off
===========================================================================

Built by ``make top-final TOP_ENGINE_STAGE=6_final`` at 8 threads, from synthesis, against views of the engine's
routed database (slow view 272 to 347 ps from ``clk`` to the sinks, without derates). The delay line ahead of the top's
own tree took five BUFx2 to bring the top's sinks to the engines' sinks at SS:

::

    [INFO FLW-0974] clock_delay: top sinks latest at 451.5 ps, engine sinks at 546.5 ps
    [INFO FLW-0975] clock_delay: 5 delay buffers, 5 new, top sinks latest at 544.6 ps
    [INFO RSZ-0032] Inserted 455 hold buffers.
    [INFO RSZ-0038] Inserted 297 buffers in 137 nets.
    [INFO FLW-0009] Clock core_clk slack 41.612

Global routing ended with no overflow and repair after it went through. Detailed routing took 34 minutes and 17.4 GB:
5,837, 805, 441, 24 and 0 violations. The ECO by flavour swaps gave 135 slow-slew drivers the SLVT flavour and found no
setup path within its margin.

::

    SIGNOFF FAIL fse_top (not signed off): 26 passed; failed: ir, slack, electrical

.. list-table:: Checks that failed
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slack, hold at SS, TT and FF
     - -15.5 ps at FF, 16 endpoints
     - paths from ``scan_in`` ports to the engines' ``scan_in`` and to the heads of the top's chains, which hold repair
       did not close and a swap cannot lengthen
   * - electrical, slew
     - 38 pins over 320 ps at SS, worst 440 ps
     - long nets around the engines; the ECO swaps drivers only
   * - electrical, port buffers
     - ``scan_out[35]``
     - driven by its chain's last flop
   * - ir
     - 3.81% on VDD, 4.16% on VSS
     - at the one node where the analysis lumps engine 1's current; ``make ir-cells`` reads 2.02% and 2.44% at the
       top's own cells, highest in the channel between the west engines, against 2.0%

Passed: setup (+38.0 ps at SS on the engine's views), routing (0 violations, 0 opens in 17,475 nets), DRC, LVS, the
grid, macros (the engine's LEF equals the one the layout was made with), levels (the engine's own run says PASS, 112,775
cells in all), clocks (latency 464 ps and skew 68 ps at SS over the top's own registers, port skew 21 ps), power
(274.7 mW on the workload at TT, 266.6 mW of it the macros' stated and measured figures), the benches, gate-level
benches on both netlists, coverage (100% of 465 lines and 176 branches) and mutants (30 of 30, 18 of 20).
``make area-checks LEVEL=top`` gives 1.80% hold-buffer area and 4.2% SLVT cells.
