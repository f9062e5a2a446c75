Verification
============

The slice is verified against the interface manual at three levels: a reference model and its generated cases, two
self-checking testbenches written from the manual, and two Murphi models of the protocols (see the protocol models
document). The project's own scripts cover what the sign-off command does not measure.

Reference model and cases
-------------------------

``model/fse_model.py`` is a serial stuck-at fault simulator that gives each fault's lowest detecting pattern, and
models the bank rule per edge and the link's error records. ``model/fse_stream.py`` generates levelized netlists and
compiles them under the bank rule and the six-packet spacing, with row reuse. ``model/gen_cases.py`` writes the 13
cases in ``tests/cases`` from fixed seeds, and ``make cases-check`` fails if they differ from the committed files.
``make test-model`` runs the model's self-test (37 checks).

Testbenches
-----------

Both benches run in Verilator through ``signoff run --only design,bench,coverage,mutants``. Each bench has the runs
listed in the level's design file, and two more, ``reset_sweep`` and ``reset_random``, which each level's sign-off
configuration declares as an extra bench. The top's own list is at the limit of twelve runs, and the engine keeps the
same split. Sign-off runs an extra bench for coverage and mutants only, so these two runs are not part of the bench
check, of gate-level simulation or of a release.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Covers
   * - ``fse_engine_tb``
     - workload, toggle, random_credit, directed, reset, end_count, three case runs, and the extra runs reset_sweep and
       reset_random
     - every generated case with the bench as fault manager, rec_ready toggling and random, review findings R1 to R4
       and S2 on all 63 lanes, go-live marks on every packet position, loads two to four bubbles ahead of their packet,
       and the reset cases below
   * - ``fse_top_tb``
     - workload, directed, backpressure, fault_counts, stall, reset, last_gate, end_count, lane_reuse, three case runs,
       and the extra runs reset_sweep and reset_random
     - every generated case, review findings R1, R6, R8 to R10, R13, S1, S2 and S4 to S6, LIST_READ of the whole list after
       each campaign, END marks on lanes loaded just before END (P = 2), lanes dropped and reloaded within one pattern,
       fault records and error records sharing a slow result link, faults that stay in their lanes for more than
       4,096 cycles after the scanner has passed the fault count, and the reset cases below

The top bench holds ``instr_ready`` high except around a reset, while link records wait behind a stalled result
link, and for at most 16 cycles in a campaign while a fault record takes its turn at the result FIFO. It fails any
fault record that leaves after ``status_done``. In the ``stall`` run, 20 faults that the first pattern detects are
simulated while each pattern also gives error records and the compiler repeats its patterns until ``status_done``,
once with two unknown opcodes per pattern and ``result_ready`` high one cycle in three, and once with a bank conflict
per pattern and ``result_ready`` high one cycle in five. Every fault record and ``status_done`` must come within 2,000
cycles of the CONFIG start. In the bench check of the commit that added these campaigns, ``status_done`` came 143 and
183 cycles after it. On the RTL of release 1.0 the two campaigns stop after 8 and 10 fault records, and the run
fails.

Figures of the last runs: the top's workload run gives 1.000 instructions per cycle (also on short patterns), 419.1 lane
evaluations per cycle and a lane occupancy of 0.947. Line and branch coverage is 100% at both levels, by the design's
own runs alone. The fixed mutant draw catches 30 of 30 and 19 of 20 control mutants at the engine, and 30 of 30 and 19
of 20 at the top, where one more control mutant is proved equivalent. The draw with seed 2 catches 28 of 30 and 20 of 20
at the engine, and 26 of 30 and 20 of 20 at the top. The extra runs catch no mutant that the
design's own runs miss. The design's own runs took 3.4 s together in the engine's last bench check. The runs of the
top's last bench check took 33.0 s when repeated one after another on one core, beside a layout run. In the last
coverage checks the two extra runs took 0.2 s and 2.6 s.

Reset
-----

Each level has one clock and one synchronous reset, ``rst_n``, which the interface manual (Reset) requires to be low for
at least 8 cycles at the top and 4 at an engine. Every reset in both benches lasts exactly that long. This includes the
reset at time 0, whose first edge comes half a period in, before the bench's first cycle. With one reset, a reset alone
and all resets together are the same case, and with one clock no transfer crosses between clocks. The sweeps below
start the reset instead in each cycle of a transfer's way through the pipeline.

.. list-table::
   :header-rows: 1

   * - Case
     - Top
     - Engine
   * - reset with idle lanes and a quiet link
     - ``reset``, and between the cases of a case run
     - between the cases of a case run
   * - reset in mid-traffic
     - ``reset``: random packets, then a campaign with packets flowing and records stalled
     - ``reset``: random packets and loads, then a campaign with records held back by rec_ready
   * - access in the first cycle after the reset
     - a packet held valid from the first cycle with ``rst_n`` high must be taken by R+8 and carry packet number 0
       (``reset``, ``reset_sweep``, ``reset_random``)
     - a CONFIG and a load in the first cycle with ``rst_n`` high must be taken (``reset``, ``reset_sweep``,
       ``reset_random``)
   * - reset in each cycle of a transfer
     - ``reset_sweep``: 0 to 11 cycles after a GATE, a LIST_READ and an unknown opcode, with the result link flowing
       and then stalled, and 8 cycles before to 7 after the first fault record of a burst reaches the result link
     - ``reset_sweep``: 0 to 13, 20, 40 and 60 cycles after the END at which 62 lanes drop
   * - every lane live at the reset
     - ``reset``: a campaign 300 cycles in, then 600 faults on the outputs of observed constants, which every pattern
       detects, so that each record must give pattern 0, and the same after each reset of ``reset_sweep``
     - ``reset``: a campaign two rounds of its stream in, then 300 such faults, and the same after each reset of
       ``reset_sweep``
   * - random start state
     - ``reset_random``: every flop and memory random at time 0 (``+verilator+rand+reset+2``), then six resets at
       random cycles of a running campaign, each followed by CONFIG start on the list that it left
     - the same, with the faults not yet reported loaded again
   * - ports closed in reset
     - ``instr_ready`` and ``result_valid`` low from the third cycle of every reset, ``instr_ready`` high from R+8
     - ``rec_valid`` low from the first reset edge, and a load and an END offered in the last cycle of each reset in
       ``reset_sweep`` ignored

After every reset the benches expect what the interface manual (Reset) lists. The top bench fails a record of a
packet accepted before the reset, an error record for a bank conflict that only a write from before the reset could
cause, and a fault record before the next CONFIG start. It takes either value for an entry whose record had not left
before the reset, and holds the LIST_READ of the whole list after the restarted campaign against its final list. The
top's ``reset_sweep`` offers its packets from the third cycle of the reset, when ``instr_ready`` has fallen, so that
the packets in flight at the reset are only its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Resets
     - Simulated time
     - Result
   * - top, ``reset_sweep +seed=11``
     - 24 after the probe packets, 16 around the first fault record
     - 13 us
     - pass
   * - top, ``reset_random +seed=12``, random start
     - 6, and the one from the random start
     - 11 us
     - pass
   * - engine, ``reset_sweep +seed=7``
     - 17
     - 7 us
     - pass
   * - engine, ``reset_random +seed=8``, random start
     - 6, and the one from the random start
     - 4 us
     - pass

The reset runs were seen to fail on these spoiled copies of the RTL, made outside the repository.

.. list-table::
   :header-rows: 1

   * - Spoiled copy
     - Runs that fail
     - Failure
   * - bank-rule history of ``fse_link_in`` kept through reset
     - top ``reset_sweep``
     - error record of a bank conflict where the unknown opcode's record, number 1, was expected
   * - pending flags of ``fse_engine_record`` kept through reset
     - top ``reset``, ``reset_sweep`` and ``reset_random``
     - fault records from before the reset, which come before any CONFIG start or before P END packets
   * - result FIFO of ``fse_record_merge`` without reset
     - top ``reset`` and ``reset_random``
     - a fault record after a reset and before any CONFIG start, and records from the random start with no packet
       waiting for them
   * - flags of lane 10 of ``fse_lane`` without reset, in every engine
     - ``reset`` at both levels, engine ``reset_sweep``, top ``reset_random``
     - records of faults that every pattern detects, giving pattern 1 or 3 where pattern 0 was expected
   * - load register of ``fse_engine_ports`` taking loads in reset
     - engine ``reset`` and ``reset_sweep``
     - record from a lane that holds no fault
   * - armed flag of ``fse_lane`` without reset
     - engine ``reset_random``
     - a record with a wrong first detecting pattern from the random start

Workload figures
----------------

The plan's 512 lane evaluations per cycle are two gate slots at each of 256 lanes (four engines of 64, the good
machines included) in every cycle. The top's workload run counts, for each GATE packet accepted in the pattern phases
of the ``workload`` and ``workload_short`` cases, its valid slots times the four good machines and the busy fault
lanes. It takes the busy fault lanes as the campaign's faults not yet reported, at most 252, so faults waiting in the
fault manager's queue count as busy. The figure is then a product of four factors, each printed by the run:

.. code-block:: text

   lane evaluations per cycle = 512 x instructions per cycle x GATE share x slot fill x lane fill

.. list-table::
   :header-rows: 1

   * - Factor
     - Counts from the run
     - Value
   * - instructions per cycle
     - 39,205 packets in 39,205 cycles
     - 1.0000
   * - GATE share
     - 37,819 GATE packets, 590 BEGIN and END packets, 796 NOP packets
     - 0.9646
   * - slot fill
     - 67,743 valid slots in 75,638
     - 0.8956
   * - lane fill
     - (4 + 252 x 0.9466) / 256
     - 0.9475

This gives 512 x 1.0000 x 0.9646 x 0.8956 x 0.9475 = 419.1. The largest loss is the 7,895 empty slots. A slot stays
empty where the compiler has no further gate whose inputs were written six or more packets earlier and whose reads and
write keep the bank rule. It fills 266 of 288 slots a pattern in ``workload`` and 158 of 194 in ``workload_short``.
BEGIN, END and the NOP packets that the compiler puts where no gate fits take 3.5% of the packets. The lane fill counts
the good machines in every slot and 238.5 busy fault lanes out of 252 on average over the valid slots (0.9466). The
printed lane occupancy of 0.947 is the same average taken over cycles. By this count, lanes fall idle only at the end of
each campaign, once fewer than 252 of its faults are left without a record.

Known weaknesses
----------------

These survivors are listed as found, with the reason where one is known.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Mutant
     - Status
   * - engine and top, fixed draw
     - reset term of the clock-gate enables of the E2 and E4 data registers and of the site-gate register
     - no port can see them: the registers behind those gates are written before every use, and their valid or live
       flags reset separately
   * - engine, fixed draw
     - the reset of lane 10's flags lost
     - was caught only through the random traffic of the ``reset`` run, and survived once the first reset of every run
       was cut to exactly the minimum length. Now caught by the ``reset`` run, which resets with every lane live and
       then runs a campaign that every pattern detects.
   * - engine, seed 2
     - bit 6 of bank 6's row address stuck at 0
     - was a real gap; now caught by the directed run, which writes opposite values to rows r and r XOR 2\ :sup:`k` of
       every bank for each row bit k and reads them back through observed gates
   * - engine, seed 2
     - test pin of the E2 clock gate inverted, which keeps the gate open, and the reset term of the site-gate enable
     - not proved, but no port can see them. The E2 data registers feed only E3, which takes them at the edge after a
       packet enters E2, so writing them at every edge changes nothing. The site register is written by every load
       before its lane compares it.
   * - top, seed 2
     - reset terms of the E3 and lane-file E2 gate enables
     - not proved, but no port can see them. The registers behind those gates are read only under stage or lane flags
       that reset, and every packet writes them before its flag is set.
   * - top, seed 2
     - the fault manager's round-robin update inverted
     - changes only which engine takes a fault, which the manual leaves free. A test could fail on it only by holding
       the slice to an assignment of faults to engines that the manual does not give.
   * - top, seed 2
     - a go-live mark lost when a bubble follows the load
     - the lane waits for the next BEGIN and gives the same record later. The manual sets no bound on when the top
       loads a fault, so the top bench cannot fail on the delay. The engine bench's directed run now presents loads
       two to four bubbles ahead of their packets and holds each record to a deadline, which catches this mutant at
       the engine (tried on a copy of the RTL with the mutant in one lane and in every lane).
   * - top, seed 2
     - clean-flag logic inverted in one lane
     - was a gap, now caught by the ``lane_reuse`` run. Lanes that drop a fault in the first GATE packet are loaded
       again in the same pattern with faults on unused operands of buffers, which are detected only if the lane goes
       live before the next BEGIN.
   * - top, seed 2
     - count_one inverted in go_live & count_one in one lane
     - was a gap, now caught by the ``lane_reuse`` run. With P = 2 every lane takes its first fault in a gap before
       END, and the top bench fails an undetected record that leaves before P END packets have been accepted since
       CONFIG start.
   * - top, outside the draw
     - the fault manager's pair advance taken while no read is needed (``scan_need == 2'b00`` in place of ``!=``)
     - caught by the ``fault_counts`` run. The scanner then waits a cycle after each pair, and once past the fault
       count its 12-bit pair count runs on until it comes round to pair 0 and reads the list again. The run's
       ``single_walk`` campaign keeps six faults in their lanes for all 64 patterns (``status_done`` 5,145 cycles
       after CONFIG start), so they are loaded a second time and ``status_done`` does not come within the run's
       limit. The slower scan alone fails no run. With the change on a copy of the RTL, ``status_done`` came 1,327
       and 2,052 cycles later in the ``count_4096`` and ``last_only`` campaigns, and the manual sets no bound on when
       the top loads a fault.

The reset tests leave these cases open.

.. list-table::
   :header-rows: 1

   * - Case
     - Reason
   * - ``reset_sweep`` and ``reset_random`` in the bench check, gate-level simulation and a release
     - they are an extra bench, since the top's own list holds twelve runs
   * - the value of a bank row whose write was cut by a reset
     - the interface manual gives none, so only the bank-rule history is checked
   * - rec_ready in the first cycle after a reset
     - no lane can be pending so soon, so whether the engine takes that credit is not visible
   * - a random start state in the design's own runs
     - only the two ``reset_random`` runs start from one in RTL simulation, while gate-level simulation starts every
       design run from three random states and from all ones on the netlists

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``make xcheck``
     - four-state Icarus run of both levels, on the RTL and on the synthesized netlists: no control output unknown
       after reset
   * - ``make scan-sim``
     - scan shift through every chain of both levels, the engines' netlists inside the top's, then one capture edge
       with an assertion that every clock edge comes at least ten core clock periods (9.375 ns) after a change of
       ``scan_en``, the condition under which the top's flow times ``scan_en`` as a ten-cycle path
   * - ``make flat-timing``
     - flat timing across both levels with each level's SPEF, setup and hold at SS and FF in both modes, clock insertion
       and skew, and the clock budget table
   * - ``make area-checks``
     - hold-buffer area, SLVT share and utilization of a level's final layout
   * - ``make ir-cells``
     - static IR drop at the top's own cells and fault-list banks, from the node voltages of the top's sign-off run,
       against the top's 2.0%, with the worst places and the nearest engine node named. The top's IR check draws each
       engine's current at one node on its M6 pins (fse_top 08), and ir-cells reads the top's own share apart from
       those nodes
   * - ``make clock-slew``
     - clock-path slew at every tree pin, needed only if an SDC limits it (none does)
   * - ``make engine-check``
     - the placed engine and the flow's settings held to the floorplan and scan targets
   * - ``make model``
     - the Murphi models, outside CI

On the final layouts of fse_engine 14 and fse_top 06, ``make scan-sim`` passed on all 36 chains (7,105 engine flops
in 8 chains of at most 889, and 32,284 flops in the whole slice), ``make xcheck`` passed at both levels, ``make
area-checks`` passed at both levels, ``make clock-slew`` had no limit to measure, and ``make ir-cells`` and ``make
flat-timing`` failed with the figures in the sign-off pending list (flat 01). On the final layouts of fse_engine 14 and
fse_top 11, ``make area-checks LEVEL=top``, ``make clock-slew`` and ``make ir-cells`` (0.64% VDD, 0.79% VSS) passed, and
``make flat-timing`` failed on the skew at SS and the top's one hold endpoint at FF (flat 02). On the final layouts of
fse_engine 14 and fse_top 14, after the top's ECO with new cells, ``make flat-timing`` passed (flat 04), and ``make
area-checks LEVEL=top``, ``make ir-cells``, ``make clock-slew``, ``make scan-sim`` and ``make xcheck`` passed. In
release run 04, on the final layouts of release 1.1, every one of them passed at both levels, ``make xcheck`` on the
RTL and on both synthesized netlists, and ``make clock-slew`` again with no limit to measure.

Each script was seen to fail once on a spoiled copy of its input. ``make ir-cells`` fails on a missing sign-off folder and on a limit of 1.0%.
``flat_report.py`` fails on a session whose engine port slacks are missing (``lacks the port slacks of some engine``).
``scripts/xcheck.py`` with an empty ``--engine-netlist`` and ``--top-netlist build/none.v`` prints ``no netlist given``
and ``no netlist at 'build/none.v'`` on the netlist rows and ends with ``xcheck: FAIL`` and exit status 1, and ``make
xcheck`` without the synthesis results fails in the same way with exit status 2.
For the ``scan_en`` assertion, ``make scan-sim
SCAN_PLUSARGS=+scan_en_delay=5`` changes ``scan_en`` 5 ns after an edge instead of 0.1 ns, and both levels fail with
``SCAN FAIL 2 clock edges too soon after a change of scan_en``.
