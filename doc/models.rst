Protocol models
===============

Two Murphi models in ``model/murphi`` check the protocols that the slice depends on. ``lane.m`` holds the lane
protocol between ``fse_fault_manager`` and one engine, and ``bank.m`` holds the engine's bank pipeline with its write
queue. Each is built at the smallest size at which requests collide. ``make model`` turns each model into a checker
with rumur (v2025.02.02), compiles it with ``cc -O2 -mcx16`` and runs it on two threads. A run fails when a property
fails, when a cover point is never reached, when the checker stops without its summary, or when it runs longer than
300 s. The target is not part of CI.

Lane model
----------

One step of the model is one clock cycle. In every step the checker chooses whether the next packet of the stream or a
bubble passes E1, which live lanes see a detection at E4, whether the sideband carries a load to this engine and into
which free lane, and whether the record merge takes the head of the receive FIFO. All other behaviour is fixed by the
rules of the interface manual and the engine section of the plan.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Content
   * - Stream
     - BEGIN, two GATE packets and END for each of patterns 0 and 1, repeated until ``status_done``, with bubbles
       anywhere between packets. Every GATE packet has an observed slot, and a fault's site is in one of them.
   * - Engine pipeline
     - Packets at E1 to E4. A BEGIN carries the armed set taken at E1, a GATE carries its go-live marks, and E1 keeps
       the count of GATE packets since the last BEGIN.
   * - Lanes
     - Fault index, site, count, kept pattern, the flags armed, live, clean, pending, wrapped and hit, and the status
       and pattern of the record.
   * - Record port
     - ``rec_ready`` leads ``rec_valid`` by two cycles, and a pending lane sends one record a cycle, lowest lane first.
   * - Fault manager
     - Fault list with a pending flag per entry in two banks by index parity, scanner with one read in flight, a
       prefetch queue of two faults, free-lane map, and a sideband of two registers (the top's and the engine's).
   * - Record merge
     - Receive FIFO and list update (before any scanner read of the same bank). The map frees a lane in the cycle its
       record arrives, so that the lane is loaded again as early as the interface manual allows.

A load reaches the lane registers at the end of the cycle in which it sits in the engine's load register. The packet
at E1 in that cycle is compared against the old site registers, and the go-live test uses the gate count after that
packet.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Fault lanes
     - 2
   * - Faults
     - 3, with fault counts 0 to 3 and every subset of entries already detected
   * - Start
     - after reset, or after an earlier campaign that left any gate count and either lane not clean
   * - Sites
     - first or second GATE packet, in every combination over the faults
   * - Patterns ``P``
     - 2
   * - GATE packets per pattern
     - 2
   * - Prefetch queue
     - 2
   * - Receive FIFO
     - 2 places (see below)

Detections are chosen freely, so the model keeps ghost state for each load: the patterns that detected the fault, the
patterns that it ran in full (site forced and END reached while live), and whether it has gone live.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Property
   * - Ownership
     - A load lands only in a free lane. No fault is in two lanes, and no fault leaves the prefetch queue twice. The
       top takes a record only for a lane that its map holds busy.
   * - Data
     - A record with status detected gives a pattern that detected the fault, and every lower pattern was run in full
       without a detection. A record with status undetected needs every pattern run in full without a detection.
       Each fault with an index below the count that was pending gets exactly one record, and a skipped entry gets
       none.
   * - Order
     - A lane goes live at most once for each load. A live lane is never forced by a GATE compared at E1 before its
       load. A lane that goes live at a mark holds no values forced earlier in that pattern. END counts only a pattern
       whose site the lane forced. The receive FIFO and the prefetch queue never overflow.
   * - Deadlock
     - From every reachable state a state with ``status_done`` can be reached while the stream keeps running (rumur
       liveness). ``status_done`` rises only when every lane is free, no go-live mark waits, and every fault below the
       count is out of the pending state.

The cover points are a BEGIN that carries a lane which has dropped since E1, a load that reaches that lane in the
cycle in which the BEGIN is at E4, a go-live mark on the last GATE, a detection after the wrap in a lane with a kept
pattern, an END that reports a kept pattern above 0, a load that lands in a lane which ran the current pattern, a full
receive FIFO, and both lanes pending at once.

Bank model
----------

One step is one clock edge. A packet or a bubble enters E0 at every edge. A packet takes its bank edge as it leaves E1,
where it makes its read and the write of packet n-3 is made. Its result leaves E4 into the write queue, which is three
packets deep, aligned by packet and filled with three empty entries at reset. Each packet has at most one read and at
most one write, each to any row of two banks of two rows, and the stream keeps the bank rule (the read of packet n is
not in the bank that packet n-3 writes). One write in the run carries the value 1 and every other write 0, which
catches a write made at any wrong edge because the pipeline does not depend on the data.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Property
   * - Data
     - A read of packet m returns the value of the latest write of a packet n with n <= m-4 to that row, so packets
       n+1 and n+2 read the old value.
   * - Order
     - The write made at the bank edge of packet m is the one of packet m-3.
   * - Ownership
     - No bank gets a read and a write at one edge. One queue entry is written at each edge, so two writes cannot
       meet.
   * - Queue
     - The write queue never overflows and is never empty at a bank edge.

The cover points are a bank edge after a run of bubbles with the queue full, a read and a write at one edge, a read
of a row that packet m-1 or m-2 changes (with and without bubbles), and a read of a row that packet m-4 changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - bank.m
     - 184,000
     - 3,552,000
     - 6 s
     - no error, every cover hit
   * - lane.m
     - 2,553,904
     - 8,893,004
     - 99 s
     - no error, every cover hit, liveness proved

Neither model found a counterexample to a rule as the interface manual states it. The BEGIN that still carries a
lane which went live at a mark and dropped (design review, row S2) is reached, and the test of the armed flag at E4
keeps it from going live again. With the earliest reload, the next load of that lane can reach it in the very cycle in
which the BEGIN is at E4, and the rule holds only because the BEGIN sees the armed flag as it was before that load.

Each property was seen to fail on a copy of the model with one rule broken. The copies are not kept. The number of
states before the first failure varies from run to run on two threads.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Broken rule
     - First failure
     - States
   * - BEGIN makes live every lane of its set that is not live
     - lane goes live twice for one load
     - 197,677
   * - BEGIN makes live every armed lane, carried or not
     - live lane forced by a compare made before its load
     - 41,870
   * - every detection drops the lane at once
     - record does not give the lowest detecting pattern
     - 143,085
   * - BEGIN 0 does not set wrapped
     - record does not give the lowest detecting pattern
     - 923,500
   * - go-live mark without the clean test, at the load and at E4
     - lane goes live over values forced earlier in the pattern
     - 864,888
   * - go-live mark for a gate index one behind E1
     - END counts a pattern the lane was not live for
     - 148,832
   * - load into a lane that the map holds busy
     - load into a lane that is not free
     - 26,732
   * - BEGIN at E4 sees a load of the same cycle
     - live lane forced by a compare made before its load
     - 398,303
   * - prefetch queue keeps its head after a load
     - fault loaded twice (with that check removed, a fault in two lanes)
     - 1,947
   * - scanner reads without room in the queue
     - prefetch queue overflow
     - 2,624
   * - ``rec_ready`` from the FIFO count alone
     - receive FIFO overflow
     - 555,566
   * - ``rec_ready`` counts only the credit of the last cycle
     - receive FIFO overflow
     - 1,090,176
   * - done with a list read in flight
     - done with work left
     - 138
   * - BEGIN makes no lane live
     - liveness of campaign end
     - 2,344,500
   * - result written as it leaves E4, keyed to cycles
     - read does not return the latest write of packet m-4 or older
     - 941
   * - packet without a write leaves no queue entry
     - write queue empty at a bank edge (with that check relaxed, a read and a write in one bank)
     - 4,528
   * - bank edge skips an empty entry
     - write queue overflow
     - 170

Decisions and findings
----------------------

The models take these points as follows.

* The gate index of the load is compared with the count after the packet that is at E1 in the cycle the load reaches
  the lane, and that packet is compared against the old site.
* Reset leaves every lane clean.
* The top raises ``rec_ready`` in cycle t only if the receive FIFO occupancy plus the number of cycles among t-1 and
  t-2 with ``rec_ready`` high is below the FIFO depth.
* The scanner has passed the count only when no list read is in flight. Without this, done rises with a fault still
  on its way to the prefetch queue.
* A record write always goes first, and the scanner waits only when its read is in the same list bank.
* A BEGIN at E4 tests the armed flags as they were before any load of the same cycle. A BEGIN that sees such a load
  makes it live over GATE packets that were compared before it.
* With no bubbles, the result that leaves E4 at an edge is written at that same edge, so the queue holds results from
  the edge at which they leave E4.

The models also showed the following, and the manual was left as it is.

* The clean test when the load lands is not needed, since the test at E4 is enough. A lane that ran pattern p and is
  reloaded while BEGIN p+1 is between E1 and E4 is not clean at the load, so it waits for the BEGIN after that,
  although BEGIN p+1 makes it clean before its first GATE. With the mark taken on the gate index alone the model
  still passes (2,230,964 states), and such a lane goes live in pattern p+1.
* Because the map marks a lane busy when its load is sent, every lane free already implies that no load is in flight.
  The model passes with that term taken out of the done condition.
* Writing the head of the write queue at an idle edge before the bank edge of packet n+3 changes no read, because
  packets n+1 and n+2 have already read. Only the check that the write comes at the edge of packet n+3 fails. The
  engine keeps the manual's rule.

Directed tests
--------------

The models found no counterexample, so these tests come from the cover points. Each should be added to the engine
bench. Cycles are counted at E1, with one packet per cycle unless bubbles are named.

.. list-table::
   :header-rows: 1
   :widths: 20 48 32

   * - Test
     - Sequence
     - Expected
   * - mark_last_gate_drop
     - Fault count 1, site in the second GATE packet of pattern 0, lane clean. BEGIN 0, GATE 0, GATE 1, END and
       BEGIN 1 back to back, with the load reaching the lane in the cycle GATE 0 is at E1 and a detection at GATE 1.
     - One record, detected at pattern 0, sent after GATE 1 passes E4. The lane is not live in pattern 1 and takes the
       next load.
   * - reload_behind_begin
     - Two faults with sites in the first GATE packet. Fault 0 is detected at GATE 0 of pattern 0, and its lane is
       reloaded with fault 1 so that the load reaches the lane in the cycle BEGIN 1 is at E1.
     - Fault 1 goes live at the next BEGIN 0, not within pattern 1, and its record gives its lowest detecting pattern.
   * - wrap_after_kept
     - Fault count 1, loaded so that it goes live at a mark in pattern 1. Detection in pattern 1 and again at GATE 0
       of pattern 0 after the wrap.
     - One record, detected at pattern 0, sent after that GATE passes E4.
   * - kept_at_end
     - As wrap_after_kept, with no detection after the wrap.
     - One record at the END of pattern 0, detected at pattern 1.
   * - reload_at_begin_e4
     - Fault count 2, both sites in the first GATE packet, both lanes clean. Fault 0 reaches lane 1 while BEGIN 0 is
       between E1 and E4, so it goes live at a mark on GATE 0. BEGIN 0, GATE 0, GATE 1, END and BEGIN 1 back to back
       with a detection at GATE 0, so that BEGIN 1 is at E1 in the cycle GATE 0 is at E4. ``rec_ready`` is high, and
       fault 1 is sent to lane 1 with ``load_valid`` in the cycle after ``rec_valid``, so that it reaches the lane in
       the cycle BEGIN 1 is at E4.
     - Fault 1 does not go live at BEGIN 1 and is not forced in pattern 1. It goes live at the next BEGIN 0, and its
       record gives its lowest detecting pattern.
   * - two_drops_one_end
     - Both lanes live with no detection until the END of their last pattern, ``rec_ready`` toggling every cycle.
     - Two records, lane 1 first, each sent two cycles after a cycle with ``rec_ready`` high, none lost or repeated.

What the models leave out
-------------------------

* The receive FIFO holds three records in the top, but a campaign of three faults sends only three records, so no
  credit rule could overflow three places. The model keeps the credit rule and gives the FIFO two places.
* With three faults the scanner has read the whole list before the first record is written, so the model never sees
  the scanner wait for a record write.
* The model holds one engine. The others appear only as sideband cycles not given to it and as cycles in which the
  record merge takes nothing.
* The lane model marks GATE packets alone, since its stream has no NOP.
* Lane values, the result link, the result FIFO, LIST_WRITE, LIST_READ, CONFIG, error packets and reset are not
  modelled. The status active is treated as pending.
* The bank model has one read and one write per packet and does not model the bank-rule check of ``fse_link_in``.
  The second gate slot shares its packet's queue entry, so it adds no new order of writes.
