Muphrid-FSE plan
================

Muphrid-FSE is one slice of a stuck-at fault simulation accelerator for ISO 26262 campaigns on full-scan gate
netlists. A levelizing compiler streams 128-bit instructions to the slice over a valid/ready link, each with two
three-input gates. The slice evaluates every gate for one good machine and 63 faulty machines, packed into 64-bit words,
in each of four engines, and returns fault records over a 64-bit valid/ready link. At one instruction per cycle that is
512 gate-lane evaluations per cycle. The chip holds eight slices, one per LPDDR5X-8533 x16 channel.

The design is built in ASAP7 at a clock of 1.0667 GHz (937.5 ps). It has one top level, ``fse_top``, and four
placements of one hardened partition, ``fse_engine`` (instances ``u_engine_0`` to ``u_engine_3``). The ports, packet
and record formats and the rules seen at them are in the interface manual. This plan gives the structure, the
floorplan, the clocking and the budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Cells (estimate)
     - SRAMs
     - Macro
   * - fse_engine
     - 4
     - 20,000 each
     - 8 value banks
     - fakeram_256x64, 16.72 x 42.0 um, 218 ps read
   * - fse_top
     - 1
     - 13,000
     - 2 fault-list banks
     - fakeram7_2048x39, 20.33 x 166.6 um

That is about 33,000 unique cells and 93,000 as placed, with 34 SRAMs. The lane count ``LANES`` is 64. The only other
width with a matching macro is 32 (fakeram7_256x32), kept in reserve in case the engine came out far above its
estimate. Both SRAM models have a single typical timing view, so every figure that rests on them is an estimate, and
sign-off derates them by 10%.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - fse_link_in
     - instruction input register, opcode and campaign checks, bank-rule check over three packets of history, error
       records, packet number
   * - fse_broadcast
     - broadcast registers, one copy for each arm of the floorplan, driving ``bcast_*``
   * - fse_fault_manager
     - two ``fse_list_ram`` banks (even and odd fault index), list scanner with a prefetch queue, free-lane map
       (4 x 64 bits), lane-load sideband ``load_*`` with one copy of its last register for each arm, list updates,
       LIST_WRITE and LIST_READ, campaign end
   * - fse_record_merge
     - receive FIFO per engine behind the credit port, round-robin merge, result FIFO, result link
   * - fse_status
     - campaign counters and the registered ``status_*`` outputs
   * - fse_reset
     - registered ``rst_n``, pipelined to each engine

Every accepted packet is broadcast to the engines, whatever its opcode, so that the top and the engines count packets
alike. A record waits in its engine as a pending flag on its lane, so a burst of records or a stalled result link never
holds the instruction link. The result FIFO keeps six places for the link's own records (LIST_READ responses and error
records). Fault records and link records take turns at the FIFO: once a link record has entered after the last fault
record, a waiting fault record holds back new link records until it has entered, so a steady stream of error packets
cannot keep fault records out, and the end of a campaign waits only for fault records. ``instr_ready`` falls only around
reset, when link records pile up behind a stalled result link, and while a fault record has its turn.

Engine
------

The engine pipeline advances in every cycle, and a cycle without a packet is a bubble.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E0
     - input registers at the port edge
   * - E1
     - decode, per-bank address, enable and write select, gate index against the 63 lane site registers
   * - E2
     - bank access at the SRAM clock edge
   * - E3
     - 218 ps read, 8:1 bank select into 384 operand flops
   * - E4
     - operand forcing, truth table per lane, output forcing, observe compare against lane 0, lane updates, result
       into the bank write registers
   * - E5
     - bank write edge

A result is written five edges after its packet enters E0 and can be read from the sixth, which meets the compiler's
spacing of six packets with no bypass. With no bubbles the writes of packet i share the bank edge with the reads of
packet i+3. Because the link can leave bubbles, writes are keyed to packets and not to cycles: a result waits in a write
queue three packets deep, aligned by packet, and is written exactly at the bank edge of packet i+3. It is never written
earlier, because the compiler may give its row to a net that packet i+1 or i+2 still reads.

Each lane from 1 to 63 has a site register, its fault index, a pattern count, a kept pattern and six flags. Site
registers are compared at E1, while forcing, detection and every change of the live flag happen at E4 in packet order.
The lane rules are in the interface manual.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC clock
     - Period
     - Case analysis
   * - func
     - core_clk on clk
     - 937.5 ps
     - scan_en = 0
   * - shift
     - scan_clk on clk
     - 10 ns
     - scan_en = 1

Uncertainty is 28 ps for setup and 8 ps for hold in both modes. Setup is closed at SS (0.63 V, 100 C) and hold at SS
and FF, with 5% derates early and late on cells and nets and 10% on the SRAMs. Port drivers are BUFx4_ASAP7_75t_L. LVT is
the main flavour, SLVT is kept under 35% of cells, and flops and clock buffers are LVT. Every flop is a scan flop with at
most a synchronous reset. Clock gates are the ICG cell behind ``fse_clock_gate``, with the test enable on ``scan_en`` and
the level's reset ORed into the enable, so that a synchronous reset reaches gated registers. ``scan_en`` goes
unregistered to the scan flops and the gates. It is left free in the flow's SDC so that shift paths get hold repair,
while sign-off holds it by case analysis in each mode. There is one clock domain and no synchronizer.

Clock budget
~~~~~~~~~~~~

The budget counts from the ``clk`` pin of the top, at SS and at FF with derates, from the earliest early arrival to
the latest late arrival of each segment. The top's own tree branches from the engines' trunks at the notch's inner
corner, which is as late as the floorplan allows, because both trunks leave the top's logic there.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - Limit
     - Release run 04, SS
     - Release run 04, FF
   * - top tree to each engine ``clk`` pin
     - 220 ps, all four within 15 ps
     -
     - 172 to 200 ps, late arrivals within 2 ps
     - 106 to 123 ps, late arrivals within 1 ps
   * - engine pin to engine sinks (flops and SRAM clock pins)
     - 355 ps at SS, 222 ps at FF
     -
     - 240 to 355 ps
     - 146 to 222 ps
   * - top tree to top sinks (flops and SRAM clock pins)
     - inside the engines' window, at most 100 ps before their latest sink
     -
     - 392 to 540 ps
     - 243 to 332 ps
   * - insertion, every sink
     - 580 ps
     - 595 ps
     - 541 ps
     - 337 ps
   * - skew across both levels
     - 100 ps
     - 100 ps
     - 83 ps
     - 56 ps

The engine's budget is what its tree now gives in all four positions: 355 ps from its pin to its latest sink at SS and
222 ps at FF (fse_engine 18; 380 ps at SS with fse_engine 14's tree), with its port budgets counted from the mean
arrival at its own port registers, as the port table below gives them. The engine's sinks arrive 312.8 to 360.8 ps
late after its pin at SS in its own extracted timing with derates, a late spread of 48.0 ps. The measured columns come
from ``make flat-timing`` in release run 04, on the final layouts of release 1.1. Release 1.0's figures (flat 04,
fse_engine 14's tree) were 571 ps of insertion and 84 ps of skew at SS. The skew is the larger of the early and the
late spreads over every sink of both levels. The top's routed ECO pads every group of its sinks that lies more than 92
ps before the engines' latest sink, which it estimates from the engines' pins and the slow view's longest clock path.
Before it (flat 02) the top's earliest gated group arrived at 460 ps and the skew was 111 ps.

Partition budget in each position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's budget must hold in each of its four placed positions. ``make flat-timing`` writes, for every instance,
its ``clk`` pin arrival, the spread of its sinks and the worst slack through its input and output ports
(``engine_ports.csv`` beside the clock budget). Release run 04, functional mode, in ps with derates:

.. list-table::
   :header-rows: 1

   * - Instance
     - ``clk`` pin, SS / FF
     - Sinks from the pin, SS / FF
     - Setup, inputs / outputs, SS
     - Hold, inputs / outputs, worst of SS and FF
   * - u_engine_0
     - 173 to 200 / 107 to 123
     - 240 to 355 / 146 to 222
     - 140.1 / 121.8
     - 25.9 / 13.5
   * - u_engine_1
     - 173 to 200 / 107 to 123
     - 240 to 354 / 146 to 222
     - 174.6 / 138.9
     - 32.0 / 13.0
   * - u_engine_2
     - 173 to 199 / 107 to 122
     - 240 to 354 / 146 to 222
     - 136.4 / 242.0
     - 25.9 / 9.4
   * - u_engine_3
     - 172 to 199 / 106 to 122
     - 240 to 354 / 146 to 222
     - 135.7 / 241.0
     - 25.0 / 9.0

Every position meets the budget with at least 121 ps of setup at SS and 9 ps of hold at FF at its ports (flat 04,
with fse_engine 14: 116 ps and 7 ps). Shift mode gives the same hold and over 7 ns of setup.

Clock structure
~~~~~~~~~~~~~~~

Inside the engine the tree builder clocks the flops and the 210 clock gates with LVT buffers (BUFx24 at the root,
BUFx12f and BUFx16f below) and clock wires estimated on M5. The builder hangs every gate on a leaf, so the branches
behind the larger gates would end about 130 ps after the free flops. The clock-tree hook therefore clocks every gate
at a planned arrival of 240 ps after the port, six or seven buffers down the tree, and a gate whose branch is longer
than the 90th percentile branch earlier by the difference, so that every gated branch ends near the same time. Gates
that the builder left early get BUFx2 stages at their clock pin, and gates left late move up to an earlier net of the
tree within 30 um. The value banks are kept off the builder's tree and are hung on leaf buffers of their own, 20 ps
before the mean flop arrival, since their inputs need 50 ps of hold at every corner and have most of a cycle of setup
slack. A bank leaf is never hung on a gate's BUFx2 stages, which would make that gate late (fse_engine 18).

After the tree is legalized the hook aligns its leaf groups on one target, the 90th percentile of the flop groups'
arrivals, with the banks the bank lead ahead of it. Every group more than 10 ps early gets BUFx2 pads ahead of its leaf
buffer, and every leaf buffer then takes the LVT size that ends its group nearest the target. The target stays at the
90th percentile rather than the latest group, so that the mean arrival, which the port delays follow, does not rise
with a few late branches (fse_engine 17).

Before the alignment the hook reorders every scan chain along the tree. The chains are stitched by location at
placement, before the tree exists, so neighbours in a chain would sit on different leaves and the derates would act on
most of each shift path. In depth-first order of the tree, consecutive flops share a clock net, and hold repair needs
about a fifth of the buffers (fse_engine 12).

At the top the four engine ``clk`` pins and the two fault-list banks are kept off the builder's tree. Each arm gets a
trunk of its own from the notch's inner corner: BUFx12f buffers every 45 um up the strip beside the notch and along the
channel between the arm's two engines, to a last buffer between their facing ``clk`` pins. The two trunks are 210 um
long and are balanced to within 4 ps of each other at placement. The builder clocks the top's own flops and gates from
the corner. The hook moves the latest gates up to earlier inner nets, pads the earlier groups of flops with buffers
until every group arrives within a few picoseconds of the latest, and then adds a delay line ahead of their root until
the middle of their arrival window meets the middle of the engines' sinks, at the engine pin arrival plus the mean of
the shortest and longest clock paths of the engine's slow view. The delay line is made of the trunks' BUFx12f, so that
it scales with the trunks and the engines' trees from SS to FF, where a line of BUFx2 let the top's registers lead the
engines' by 64 ps (flat run 01). The clock port's net, the trunks and the delay line are routed at twice the spacing of
each layer, with the default width, since ASAP7 allows only the widths of its width tables. With default rules, the
west trunk, routed beside the elbow's signal wires, had 2.5 times the south trunk's capacitance and reached its engines
26 ps later (fse_top 06). The fault-list banks are hung on the top's tree like the value banks.

The balancing before routing works on placement estimates, and after routing the top's earliest groups arrived about
25 ps before the rest. The top's ECO on the routed database therefore pads, with BUFx2 stages at the group's highest
clock cell, every group of top sinks that lies more than 92 ps before the engines' latest sink, and then repairs hold
with new buffers. A net that the ECO splits is timed without its new wire, so the step runs a second time on the
extracted result of the first, to a hold margin of 10 ps (fse_top 12 to 14).

The lane-load sideband ``load_*`` leaves the fault manager from one copy of its last register for each arm, as the
broadcast does, so that no net runs from one register to all four engines. With a single copy, one INVx4 drove the
four engines' pins with 1.4 ns of slew (flat run 01). The copies keep the sideband's latency. After global placement
these copies and the broadcast copies are moved to the mouth of their arm's channel, so that their long wire is the
input from the elbow, which has the whole cycle inside the top.


Every port budget counts from the mean clock arrival at the level's own port registers, at each corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input arrival
     - Output required
   * - fse_top
     - instr_*, result_*
     - 0 to 375 ps
     - 375 ps
   * - fse_top
     - status_*
     -
     - 515 ps
   * - fse_top
     - scan ports, shift mode
     - 0 to 2.5 ns
     - 2.5 ns
   * - fse_engine
     - every port but clk
     - 40 to 375 ps
     - 40 to 375 ps
   * - fse_engine
     - every port but clk, shift mode
     - 40 ps to 2.5 ns
     - 40 ps to 2.5 ns

Because every engine input and output is registered at the port edge, one abstract serves the four positions. The top
closes its side of each engine port against the engine's Liberty view, and the flat run checks both. An engine input
leaves the top's broadcast register at the same mean arrival as the engine's port register, so the top has 375 ps for
clock-to-output and up to about 300 um of wire to the far arm, and the engine has 937.5 - 375 - 28 = 534.5 ps less its
setup time inside. The minimum of 40 ps covers the 8 ps of hold uncertainty and up to 32 ps of skew between a top
register and an engine register. It holds in shift mode too, since the wires and the registers behind the engine's
ports are the same in both modes and only the period changes.

Stage timing
~~~~~~~~~~~~

Three engine stages set the clock at SS with derates. Each must reach placed timing within 5% of the period (47 ps)
before the flow goes on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Path
     - Budget
   * - E1
     - input register to the bank address flops across the partition
     - one cycle, mostly wire
   * - E3
     - 218 ps read derated to 240 ps, 8:1 select and wire to the operand flops
     - 937.5 - 28 setup uncertainty, less the flop's setup
   * - E4
     - operand forcing, truth table, output forcing and write select back to the banks
     - one cycle

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR drop is held within 3% per rail, shared out as 1.0% for the engine and 2.0% for the top, since the drops
of the two levels add. For IR analysis each 256x64 SRAM draws 3 mW and each 2048x39 SRAM 4 mW, which is 24 mW of SRAM
power in each engine and 8 mW in the top.

Floorplan
---------

Engine
~~~~~~

The engine is a rectangle of aspect up to 2:1, sized from 54% utilization of cells and macros at the first synthesis.
The eight banks (8 x 702 = 5,618 um\ :sup:`2`) stand along the north edge in four mirrored pairs whose pin edges face
each other across a pin channel, so that their read-data pins are nearest the operand registers in the band below.
Lane registers and comparators lie between the port registers on the south edge and the operand band.

The first synthesis (run fse_engine 01) gave 4,231.7 um\ :sup:`2` of cells. With the banks that is 9,849.6
um\ :sup:`2`, so 54% utilization needs a core of 18,240 um\ :sup:`2`. The core's north edge, where the banks stand
flush, is kept on a multiple of 2.16 um so that the banks' M4 pins land on the 0.048 um track pitch of 0.27 um rows. A
core of 358 rows (96.66 um) by 188.676 um gives 18,237 um\ :sup:`2` and 54.0%. The die adds 0.27 um on the west, east
and north sides, so that no rail end becomes a pin, and 0.54 um on the south side, where the ports are. The die is
189.216 x 97.47 um, an aspect of 1.94. Banks 2k are mirrored (MY) and banks 2k+1 are in R0, with a 13.7 um pin channel
inside each pair, and neighbouring pairs stand back to back. All ports are on
the south long edge with ``clk`` at its centre. The engine routes on M1 to M6, with its power pins on M6, and the top
joins them with M7 straps. Engines are never turned by 90 degrees, because a FinFET block keeps its poly direction.
Of the four orientations left, R0 for the upper engine of an arm and MX for the lower one put both port edges on the
channel between them.

Top
~~~

The top outline is an L. Its bounding rectangle is about 400 x 420 um, with the south-west quarter, about
200 x 210 um, notched out for the memory controller and PHY. The clock enters at the inner corner of the notch, and the
links sit on its two inner edges within 40 um of the corner.

.. list-table::
   :header-rows: 1

   * - Quadrant
     - Content
   * - west arm (north-west)
     - engines 0 and 1, stacked, port edges facing across a 12 um channel that opens east into the elbow
   * - elbow (north-east)
     - top logic at the inner corner, the two fault-list SRAMs as a facing pair east of it (R180 and MX, address and
       clock pins at the south end) with the scanner in their pin channel, status registers toward the north edge
   * - south arm (south-east)
     - engines 2 and 3, stacked, port edges facing across a 12 um channel reached through a 12 um strip along the
       notch's east edge

Both arms' channels are about 105 um from the inner corner, so the two clock trunks are alike, while the broadcast
and sideband copies of each arm are placed by their own loads. Top signals route on M2 to
M7 and may cross the engines on M7. M8 and M9 carry power only. Plain channels between partitions are at most 12 um
wide.

Verification
------------

The interface manual and the reference model (a serial fault simulator with a test stream generator that obeys the
bank and spacing rules) come before the RTL. Two Murphi models check the lane protocol between the fault manager and one
engine, and the engine's bank pipeline with bubbles and the write queue. Each level has a self-checking testbench
written from the interface manual. The top's workload run prints ``FIGURE instructions_per_cycle``, which must be at
least 0.99, and ``FIGURE lane_evals_per_cycle``.
