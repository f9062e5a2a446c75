fse_engine 04: placed engine
============================

This placement was rebuilt from a clean build directory by ``make engine-check`` with the same
figures. Synthesis, floorplan, placement and both checks took 6.2 minutes at 8 threads, and
``make engine-early`` 42 seconds more.

Floor plan
----------

The eight banks stand flush with the north edge of the core in four pairs, bank 2k in MY and
bank 2k+1 in R0, so that each pair's pin edges face across a 13.7 um channel and the backs of
neighbouring pairs abut. The channels hold the bank pin registers and the write queue, the
operand registers form a band under the banks, and the lane file fills the south half (see
``fse_engine_placed.png``). Every port is on M5 on the south edge, with clk 0.01 um from the
centre, and the M5 supply straps keep 0.38 um clear of the bank edges.

::

    utilization 0.570 (cells 4772 um2, macros 5618 um2, core 18237 um2)
    clock port 0.01 um from the centre of the south edge
    scan: 7105 scan flops, chains of 888, 888, 888, 888, 888, 888, 888, 889
    check_floorplan: pass
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    placed timing: setup wns 46.3 ps, tns 0.0 ps, hold wns -12.1 ps
    check_placed: pass

The placed design has 26,551 cells and 2,383 taps. 15.3% of the cells are SLVT. The 8 scan
chains run through 9,251 um of wire between flops.

Stages that set the clock
-------------------------

The worst placed path of each stage, at the slow corner, from ``make engine-paths``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst path
     - Arrival (ps)
     - Slack (ps)
   * - E1
     - u_ports.packet_valid to u_bank_control.g_bank[6].row_q[0]
     - 745.5
     - +114.2
   * - E3 (estimate)
     - g_bank[0] rd_out to u_operands.e4_operand[180]
     - 434.7
     - +450.5
   * - E4, write select
     - u_pipeline.e4_valid to u_bank_control.g_bank[0].data_q[25]
     - 834.0
     - +46.3
   * - E4, evaluation
     - u_operands.e4_operand[320] to u_record.group_pending[5]
     - 709.3
     - +177.5

The bank read takes 239.8 ps with its derate and the 8:1 select adds less than 200 ps, so E3
has the most margin. E1 crosses the partition in twelve cells from the packet valid register,
and its last buffer drives 23.9 fF of wire up the channel of bank 6 (97 ps with the wire). The
write select of E4 sets the clock: e4_valid drives six loads with a 214.9 ps slew, and two
placement buffers (fanout 15 and 18) and ten more cells, one of them a buffer, follow before
the data register. No path
needs an RTL change at placement. The worst hold, -12.1 ps, is at the write data pins of the
banks at the fast corner, which need 50 ps of hold and get their buffers after the clock tree.

Congestion
----------

A global route of the placed database, outside the flow, found no overflow. Usage was 38.5% on
M2, 30.6% on M3, 32.0% on M4, 5.6% on M5 and 24.1% on M6, with 324,685 um of wire.

Early sign-off
--------------

``signoff run signoff/fse_engine.toml --early`` on this database passed lock, placement (taps),
exceptions, constrained and sdc in both modes, with the verdict SIGNOFF PARTIAL. It noted that
the design's flow SDC (constraints/fse_engine.sdc, with scan_en free) is not the main mode's
file, which sources it and holds scan_en at 0.
