Muphrid-FSE interface
=====================

Muphrid-FSE takes a levelized gate program over a 128-bit valid/ready instruction link, evaluates every gate for one
good machine and 63 faulty machines in each of four engines, and returns fault records over a 64-bit valid/ready result
link. This manual gives what is seen at the ports of ``fse_top`` and ``fse_engine``, and the rules that the registers
behind them keep. There is one clock (``clk``) and one synchronous reset (``rst_n``, active low). All times are counted
in cycles of ``clk``, and a transfer on a valid/ready port happens in a cycle where both are high at the rising edge that
ends it.

Widths and numbering
--------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Engines
     - 4, numbered 0 to 3
   * - Lanes per engine
     - 64 (``LANES``); lane 0 is the good machine, lanes 1 to 63 hold faults
   * - Value banks per engine
     - 8 banks of 256 words of 64 bits
   * - Net address
     - 11 bits: bank in bits 10:8, row in bits 7:0
   * - Fault list
     - 4,096 entries of 39 bits, in two banks of 2,048 (even and odd index)
   * - Gate index
     - 16 bits, counted per pattern
   * - Pattern number
     - 18 bits
   * - Pattern count ``P``
     - 16 bits; 0 stands for 65,536

Packets
-------

Each word accepted on the instruction link is one packet. The opcode is in bits 127:124. Bits that a format does not
use are ignored and should be zero.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
   * - 0
     - NOP
     - none
   * - 1
     - GATE
     - slot 0 in bits 53:0, slot 1 in bits 107:54
   * - 2
     - BEGIN
     - pattern number in bits 17:0
   * - 3
     - END
     - none
   * - 4
     - CONFIG
     - ``P`` in bits 15:0, fault count in bits 28:16, start in bit 29
   * - 5
     - LIST_WRITE
     - entry 2m in bits 38:0, entry 2m+1 in bits 77:39, pair index m in bits 88:78
   * - 6
     - LIST_READ
     - fault index in bits 11:0
   * - 7 to 15
     - unknown
     - an error

A gate slot has these fields, with bit numbers inside the slot.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 53
     - valid
   * - 52
     - observe
   * - 51:44
     - truth table
   * - 43:33
     - operand a (net address)
   * - 32:22
     - operand b
   * - 21:11
     - operand c
   * - 10:0
     - destination

The gate's output in each lane is bit ``4a + 2b + c`` of the truth table, where a, b and c are that lane's operand
values. Constants and pattern inputs are gates whose truth table is all zeros or all ones. A gate with fewer than three
inputs repeats one of its operands. A constant gate may read any row, including one never written, and its result is
still defined.

Gate index
~~~~~~~~~~

The gate index is not carried in the packet. Each engine counts GATE packets from the last BEGIN, so slot s of the k-th
GATE packet after a BEGIN (k from 0) has index 2k + s. An invalid slot still takes its index. A fault site names a gate
by this index.

Fault-list entry
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - gate index of the fault site
   * - 17:16
     - pin: 0 operand a, 1 operand b, 2 operand c, 3 output
   * - 18
     - polarity (the stuck-at value)
   * - 20:19
     - status: 0 pending, 1 active, 2 detected, 3 undetected
   * - 38:21
     - first detecting pattern (0 unless detected)

The slice never writes the status active. The scanner takes an entry whose status is pending or active, so an entry
that a LIST_WRITE marked active, or one that a reset left in a lane, is simulated by the next campaign.

Result records
--------------

Every word on the result link, and on an engine's record port, is one record. The kind is in bits 63:62.

.. list-table::
   :header-rows: 1

   * - Kind
     - Record
     - Fields
   * - 0
     - fault
     - new entry in bits 38:0, fault index in bits 50:39, lane in bits 56:51, engine in bits 58:57
   * - 1
     - list entry
     - entry in bits 38:0, fault index in bits 50:39
   * - 2
     - error
     - packet number in bits 31:0, opcode in bits 35:32, cause in bits 39:36

Bits not named are zero. An engine sends fault records with the engine field zero, and the top fills it in. The packet
number counts accepted packets from 0 after each reset and wraps at 2\ :sup:`32`.

.. list-table::
   :header-rows: 1

   * - Cause
     - Error
     - What the slice does with the packet
   * - 1
     - unknown opcode
     - broadcast as NOP
   * - 2
     - bank conflict (see below)
     - broadcast unchanged; the values that the colliding packets write are undefined
   * - 3
     - LIST_WRITE during a campaign
     - broadcast as NOP
   * - 4
     - LIST_READ during a campaign
     - broadcast as NOP
   * - 5
     - CONFIG during a campaign, with or without start
     - broadcast as NOP

Each error packet sets ``status_error`` and sends exactly one error record. A packet has at most one cause, since only
GATE packets can collide.

Campaign
--------

A campaign starts with a CONFIG packet whose start bit is set, accepted while no campaign runs. CONFIG outside a
campaign sets ``P`` and the fault count in every case. The compiler then sends pattern after pattern, each as BEGIN, the
GATE packets of the levelized netlist and END, numbering the patterns 0 to P-1 and repeating them in that order until
``status_done`` rises. Every pattern has the same gates in the same order.

The top's scanner walks the fault list once, from index 0 to the fault count minus one (at most 4,095), and skips
entries whose status is detected or undetected. Each remaining fault is loaded into a free lane of some engine over the
load sideband, in index order. Which engine and lane take a fault is free. A lane is loaded again at the earliest in the
cycle after its record has been sent. A lane runs its fault until it is dropped, and then sends one
fault record. The top writes the record's entry into the list, forwards the record on the result link with the engine
number, and frees the lane.

The campaign ends when the scanner has passed the fault count, no fault waits to be loaded, no load or fault record is
in flight, and every lane is free. ``status_busy`` then falls and ``status_done`` rises in the same cycle. A fault count
of 0 ends the campaign a few cycles after CONFIG. A packet accepted in cycle t is handled as during a campaign exactly
when ``status_busy`` is high in cycle t+2.

First detecting pattern
~~~~~~~~~~~~~~~~~~~~~~~

The record of a fault gives the lowest pattern number that detects it, or undetected if none of the P patterns does.
This does not depend on when the fault was loaded. A lane that goes live at pattern s sees patterns s to P-1 and then 0
to s-1. A detection at a pattern below s, or any detection when s is 0, is the lowest and drops the lane at once. A
detection at s or above is kept, the lane stays live, and it is dropped either by a detection after the wrap or at the
end of its P patterns, with the kept pattern. Long campaigns therefore keep some lanes busy longer, in exchange for a
fault list that is the same in every run of the same campaign.

Lane rules
----------

Each lane from 1 to 63 has a site register (gate, pin, polarity), a fault index, a remaining count, a kept pattern and
the flags armed, live, clean, pending, wrapped and hit. A lane is free when it is neither armed, live nor pending. The
engine's pipeline is described in the plan. Site registers are compared with the gate index when a packet passes E1,
and all changes of the live flag happen when a packet passes E4, in packet order.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - load into lane l
     - site, fault index written; armed set. If l is clean and the load's gate index is at or above the index of the
       next slot that E1 compares, the first packet of any opcode that passes E1 after the load carries a go-live
       mark for l.
   * - BEGIN passes E1
     - the BEGIN takes the set of armed lanes with it
   * - BEGIN q passes E4
     - the current pattern becomes q. Lanes in the carried set that are still armed go live. Live lanes get wrapped set
       if q is 0. Every lane that is not live afterwards is clean.
   * - go-live mark passes E4
     - if l is still armed and clean, it goes live, and is forced and compared in that same packet
   * - going live
     - armed cleared, clean cleared, count set to ``P``, hit cleared, wrapped set if the current pattern is 0
   * - detection at E4 in a live lane
     - if wrapped: live cleared, pending set, status detected at the current pattern. Otherwise, if hit is clear: hit
       set and the current pattern kept.
   * - END passes E4
     - every live lane with a count of 1 drops: live cleared, pending set, status detected at the kept pattern if hit
       is set, else undetected. Other live lanes count down by 1.
   * - record sent
     - pending cleared; the lane is free

A lane is forced and compared only while live. Forcing pin 0, 1 or 2 replaces that operand's value in the lane by the
polarity. Forcing the output replaces the result in the lane by the polarity, both for the write to the bank and for the
compare. A detection is a live lane whose result, after forcing, differs from lane 0's in a valid slot with observe set.

A load that lands after a BEGIN passed E1, and whose lane is not clean or whose gate index is behind E1, goes live at
the next BEGIN. The top loads only free lanes.

A load lands at a clock edge. The packet in E1 in the cycle before that edge is compared against the old site
registers, and the load's gate index is compared with the gate count after that packet. A BEGIN that passes E4 in the
cycle before the edge sees the lane as it was before the load, so a load that lands in that cycle waits for the next
BEGIN.

Bank rule and write timing
--------------------------

Every accepted packet is broadcast to the four engines, whatever its opcode, so that the top and the engines count
packets alike. A cycle without a packet is a bubble, and bubbles are not counted.

Each packet n has one bank edge, the SRAM clock edge at which its reads are made. At that edge the engine also makes the
writes of packet n-3: the destinations of its valid slots. The six reads of packet n are the three operands of each
valid slot, and reads of one row share the access. A GATE packet breaks the bank rule when its two valid slots write
one bank, or when at its own edge its reads need two rows of one bank or a bank that packet n-3 writes. The error is
charged to that packet, so only GATE packets can break the rule. The three packets after a reset have no writes at
their edges.

A result is therefore written exactly at the bank edge of the reads of packet n+3, however many bubbles lie between
them, and never earlier. Packets n+1 and n+2 read the old contents of the destination row, and packet n+4 and later read
the new value. The compiler spaces a gate and its readers at least six packets apart. It may give a row to the
destination of packet i once the last reader of the old net is packet i+2 or earlier.

Engine ports
------------

All ports are on the south edge. Every input except ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` is registered at the
port, and every output except ``scan_out`` comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk
     - in
     - 1
     - clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low
   * - bcast_valid, bcast_data
     - in
     - 1, 128
     - one packet in each cycle with bcast_valid high
   * - load_valid, load_lane, load_fault, load_gate, load_pin, load_polarity
     - in
     - 1, 6, 12, 16, 2, 1
     - loads a fault into a free lane (1 to 63) in each cycle with load_valid high
   * - rec_valid, rec_data
     - out
     - 1, 64
     - one fault record in each cycle with rec_valid high
   * - rec_ready
     - in
     - 1
     - credit for one record
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 8, 8
     - scan

The record port is a credit port. The engine may raise rec_valid in cycle t only if rec_ready was high in cycle t-2,
and each such cycle is a transfer, whatever the top does in cycle t. A pending lane sends one record a cycle, lowest lane
first.

.. list-table::
   :header-rows: 1

   * - Engine latency, no bubbles
     - Cycles
   * - packet on bcast in cycle t to its bank edge (reads)
     - the edge that ends cycle t+2
   * - packet on bcast in cycle t to its bank write
     - the edge that ends cycle t+5; a packet on bcast in cycle t+4 or later reads the new value
   * - drop of a lane at E4 (packet on bcast in cycle t) to rec_valid
     - cycle t+6 at the earliest
   * - CONFIG on bcast to the new ``P``
     - taken when the CONFIG passes E1

After a reset every lane is clean, ``P`` is 0 (65,536) and the current pattern is 0. Unknown opcodes act as NOP in the
engine and still count as packets. A load into lane 0 is ignored.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk
     - in
     - 1
     - clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low
   * - instr_valid, instr_ready, instr_data
     - in, out, in
     - 1, 1, 128
     - instruction link
   * - result_valid, result_ready, result_data
     - out, in, out
     - 1, 1, 64
     - result link
   * - status_busy
     - out
     - 1
     - a campaign runs
   * - status_done
     - out
     - 1
     - the last campaign has ended; cleared by CONFIG start and reset
   * - status_error
     - out
     - 1
     - an error packet has been seen; cleared by reset only
   * - status_detected, status_undetected
     - out
     - 13, 13
     - fault records of the campaign with each status, counted as the top writes each entry, before the record
       leaves; cleared by CONFIG start and reset
   * - status_pattern
     - out
     - 18
     - pattern number of the last BEGIN accepted
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 36, 36
     - scan; bits 8e+i are chain i of engine e, bits 32 to 35 the top's own chains

All top outputs come from registers. Once ``result_valid`` is high it stays high, with ``result_data`` unchanged, until
the record is taken.

Instruction link flow
~~~~~~~~~~~~~~~~~~~~~

``instr_ready`` and ``result_valid`` are low from the third cycle with ``rst_n`` low, since ``rst_n`` is registered at
the port. If R is the first cycle with ``rst_n`` high again, ``instr_ready`` may be low in cycles R to R+7 and is high
from R+8. Otherwise it falls only when a LIST_READ or an error packet cannot be given a place in the result FIFO,
because the FIFO is full or because a waiting fault record has the next place. Fault records alone never hold the
instruction link, since the result FIFO keeps six places for link records. With ``result_ready`` high, no reset and no
error packet, the slice accepts one packet in every cycle.

Latencies
~~~~~~~~~

Cycle t is the cycle of the transfer, with empty FIFOs and no other record competing.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - packet accepted
     - the packet at every engine's ``bcast`` port
     - t+3
   * - record on an engine's ``rec_valid``
     - ``result_valid`` with it
     - t+5
   * - LIST_READ or error packet accepted
     - its record on ``result_valid``
     - t+7
   * - BEGIN or error packet accepted
     - ``status_pattern`` or ``status_error`` updated
     - t+3
   * - CONFIG start
     - ``status_busy`` high
     - t+3
   * - CONFIG start with a fault count of 0
     - ``status_done`` high
     - t+4

A fault count above 4,096 is taken as 4,096. ``status_done`` rises only once every fault record of the campaign has
left on the result link. Error records of packets accepted during the campaign may leave after it. CONFIG without start,
outside a campaign, sets ``P`` and the fault count for the next start.

Order of results
~~~~~~~~~~~~~~~~

List-entry and error records leave in the order of their packets. Fault records may come before, between or after them,
in an order that is free. Records of one engine leave in the order that the engine sent them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - value bank edge
     - reads of packet n, writes of packet n-3
     - as the bank rule; a conflict is an error, and the colliding values are undefined
   * - fault-list bank
     - record write and scanner read
     - the write goes first and the scanner waits; no fault is skipped or read twice
   * - fault-list bank
     - LIST_WRITE or LIST_READ and a campaign
     - cannot meet: list packets during a campaign are errors, and a campaign ends only with no fault record in flight
   * - fault-list entry
     - LIST_WRITE then LIST_READ of one index
     - the read returns the written entry (packet order)
   * - fault-list entry
     - scanner read and the record write of the same fault
     - cannot meet: a fault's record follows its load, which follows its read
   * - lane
     - load and BEGIN or END in flight
     - as the lane rules: a load after BEGIN passed E1 waits for the next BEGIN unless the go-live rule applies
   * - record port
     - records of several engines in one cycle
     - all are taken; the order on the result link is free
   * - result FIFO
     - fault record and LIST_READ or error record
     - all are kept, and the two kinds take turns: once a link record has entered the FIFO after the last fault
       record, a waiting fault record holds back new link records until it has entered
   * - load sideband
     - loads to several engines
     - one load a cycle in all

Reset
-----

``rst_n`` must be held low for at least 8 cycles at the top and at least 4 cycles at an engine. At its end every lane
is free, every pipeline, write queue and FIFO is empty, the bank rule's history and the packet number are cleared, and
the status outputs are zero. No port takes a transfer while the logic behind it is in reset: ``instr_ready`` and
``result_valid`` are low, and an engine ignores ``bcast_valid`` and ``load_valid`` while ``rst_n`` is low. An engine's
``rec_valid`` is low from the first edge at which ``rst_n`` is low, and a record in the first cycle of a reset is
dropped by the top, whose receive side is in reset in the same cycle. An engine takes a packet or load presented in the
first cycle in which ``rst_n`` is high.

The fault list keeps its contents, so a campaign cut by a reset can be run again from the same list. Packets accepted in
the first two cycles of a reset are lost. Every LIST_WRITE accepted before them has landed, as has the entry of every
fault record that has left on the result link. An entry whose record had not left holds its old or its new value.

Scan
----

With ``scan_en`` high every flip-flop is on a chain and shifts on each clock edge. ``scan_en`` is not registered, and
the clock gates pass the clock while it is high. Chains are stitched in the layout, so in the RTL ``scan_out`` is
driven low.
