fse_engine 07: clock tree with the stock builder
================================================

The clock tree was tried once on the placed engine of fse_engine 06, beyond the placement
that CI builds, with the hooks in flow/scripts: clock wires estimated on M5, the bank clock pins
held off the tree and hung on a leaf of the register tree afterwards, the constraints read again
with ``::clock_tree_built`` set, and timing repair. The stage failed in hold repair.

::

    [INFO CTS-0011]  Clock net "clk" for macros has 210 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 791 sinks.
    [INFO RSZ-0046] Found 4524 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6104 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The builder treats the 210 clock gates as macros and gives them a tree of their own, and it does
not balance the gated branches against the free registers. Timed after the tree and before any
repair, the free registers' clock arrived up to 358 ps after the root, the gated ones from
159 ps, and a bank that hangs 35 um from its leaf buffer at 411 ps:

::

    Clock core_clk
      357.9 source latency u_ports.packet_valid$_SDFF_PN0_/CLK ^
     -158.7 target latency u_write_queue.g_entry[0].u_gate.u_cell/CLK ^
      227.2 setup skew
      168.7         network latency u_bank_control.g_bank[3].data_q[21]$_DFF_P_/CLK
              411.1 network latency g_bank[4].u_bank.u_ram/clk
              242.4 skew

.. list-table::
   :header-rows: 1

   * - Endpoints failing hold before repair
     - Fast corner
     - Slow corner
   * - scan flop SI
     - 1,272
     - 491
   * - scan flop D
     - 47
     - 68
   * - bank wd_in
     - 512
     - 490
   * - bank addr_in, ce_in, we_in
     - 70
     - 0

Setup WNS was -147.8 ps and hold WNS -103.1 ps before repair. The failed stage had also hung five
banks on the gated clocks of the bank data registers and two on the clock-gate tree, because
each pin's nearest leaf was chosen among all clock buffers. The hook now takes only leaves that reach the clk port through buffers alone.
``-balance_levels`` changed none of the figures.

The clock tree is open. The gated branches must be balanced against the register tree, each bank
wants its own leaf buffer, and the insertion must come down to the plan's 240 ps before hold
repair can succeed.
