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

Both benches run in Verilator through ``signoff run --only design,bench,coverage,mutants``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Covers
   * - ``fse_engine_tb``
     - workload, toggle, random_credit, directed, reset, end_count, three case runs
     - every generated case with the bench as fault manager, rec_ready toggling and random, review findings R1 to R4
       and S2 on all 63 lanes, reset at minimum length from random traffic, go-live marks on every packet position,
       loads two to four bubbles ahead of their packet
   * - ``fse_top_tb``
     - workload, directed, backpressure, fault_counts, stall, reset, last_gate, end_count, lane_reuse, three case runs
     - every generated case, review findings R1, R6, R8 to R10, R13, S1, S2 and S4 to S6, LIST_READ of the whole list after
       each campaign, reset at minimum length, first access after reset, END marks on lanes loaded just before END
       (P = 2), lanes dropped and reloaded within one pattern

Figures of the last runs: the top's workload run gives 1.000 instructions per cycle (also on short patterns), 419.1
lane evaluations per cycle and a lane occupancy of 0.947. Line and branch coverage is 100% at both levels. The fixed
mutant draw catches 30 of 30 and 19 of 20 control mutants at the engine, and 30 of 30 and 18 of 20 at the top. The draw
with seed 2 catches 28 of 30 and 20 of 20 at the engine, and 26 of 30 and 20 of 20 at the top. All runs of a bench take
3.7 s together at the engine and 18.6 s at the top.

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
     - changes only which engine takes a fault, which the manual leaves free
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
       against the top's 2.0%. It stands in for the top's IR check at the engines, which lumps each engine's
       current at one node at its centre
   * - ``make clock-slew``
     - clock-path slew at every tree pin, needed only if an SDC limits it (none does)
   * - ``make engine-check``
     - the placed engine and the flow's settings held to the floorplan and scan targets
   * - ``make model``
     - the Murphi models, outside CI

On the final layouts of fse_engine 14 and fse_top 06, ``make scan-sim`` passed on all 36 chains (7,105 engine flops
in 8 chains of at most 889, and 32,284 flops in the whole slice), ``make xcheck`` passed at both levels, ``make
area-checks`` passed at both levels, ``make clock-slew`` had no limit to measure, and ``make ir-cells`` and ``make
flat-timing`` failed with the figures in the sign-off pending list (flat 01).

Each script was seen to fail once on a spoiled copy of its input. ``make ir-cells`` fails on a missing sign-off folder and on a limit of 1.0%.
For the ``scan_en`` assertion, ``make scan-sim
SCAN_PLUSARGS=+scan_en_delay=5`` changes ``scan_en`` 5 ns after an edge instead of 0.1 ns, and both levels fail with
``SCAN FAIL 2 clock edges too soon after a change of scan_en``.
