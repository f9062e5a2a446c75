fse_top 04: placed top with the engine's placed database
========================================================

This run takes the top from synthesis through detailed placement with ``make top-place top-report top-picture``,
against views of the engine's own placed database (189.216 x 97.47 um). All figures are at placement with an ideal
clock, and every arc of the engine and of the fault-list banks rests on an abstract or a typical-only model, so they
are estimates.

Floorplan
---------

The outline follows from the engine by ``flow/fse_top/outline.tcl``: a bounding box of 392.592 x 428.040 um with a
notch of 190.296 x 208.020 um, 12 um channels between the facing engines of each arm, and 12 um strips along both inner
edges of the notch.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
   * - ``u_engine_0``
     - 1.104, 329.400
     - R0
   * - ``u_engine_1``
     - 1.104, 219.930
     - MX
   * - ``u_engine_2``
     - 202.320, 110.550
     - R0
   * - ``u_engine_3``
     - 202.320, 1.080
     - MX
   * - even fault-list bank
     - 262.296, 232.064
     - R180
   * - odd fault-list bank
     - 294.626, 232.064
     - MX

The synthesized top has 14,149 cells, and 14,619 after placement (2,357 um\ :sup:`2`, 3,864 scan flops, 4.1% SLVT),
plus 7,940 taps and endcaps. That is 4.9% of the 47,915 um\ :sup:`2` that the L leaves outside the macros: the arms are
set by the engines, and the elbow that they leave is far larger than the logic needs. The placer packs the logic at its
target density of 0.54 around the notch's inner corner. The four top chains hold 966 flops each.

.. image:: fse_top_placed.png
   :width: 400

Timing
------

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 33.23
   core_clk period_min = 904.27 fmax = 1105.86

.. list-table::
   :header-rows: 1

   * - Interface
     - Worst setup slack (ps)
     - Endpoint
   * - broadcast, west arm
     - 315.7
     - ``u_engine_0/bcast_data[23]``
   * - broadcast, south arm
     - 503.5
     - ``u_engine_3/bcast_data[96]``
   * - load sideband
     - 490.8
     - ``u_engine_3/load_valid``
   * - record credit
     - 466.2
     - ``u_engine_2/rec_ready``
   * - records into the top
     - 413.8
     - ``gen_receive[2].data_q[6]``
   * - link check
     - 343.4
     - ``u_link_in.packet_number[31]``
   * - record merge
     - 127.5
     - ``u_result.read_index[0]``
   * - campaign status
     - 102.0
     - ``status_error``
   * - scan out
     - 33.2
     - ``scan_out[2]``

The worst path leaves engine 0's ``scan_out[2]`` 328 ps after the clock and crosses the elbow to the outer east edge
against the 375 ps output budget. The broadcast to the far arm is not critical, because each arm has its own copy of the
broadcast registers. The west arm's copy arrives latest at the engines (515 ps at ``u_engine_0/bcast_data[23]``,
through an INVx1 that drives 327 ps of wire), which meets the engine's Liberty by 316 ps but lies beyond its 375 ps
port budget. Hold before the tree is -0.51 ps at ``u_link_in.port_data[100]``.

A trial global route finds no overflow, with 5.94% of the tracks used and 286,949 um of wire.

Unchecked
---------

Clock tree, routing, DRC, LVS and IR drop were not run. Hold and the clock budget need the tree. The scanner was not
held in the banks' pin channel, and most of its cells sit at the corner with the rest of the top.
