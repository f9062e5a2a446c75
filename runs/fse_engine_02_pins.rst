fse_engine 02: ports moved by the stock pin placer
==================================================

The first placement of the synthesised engine met timing at placement, but the floorplan check
failed on the ports.

::

    FAIL ports: bcast_data[0] is PLACED, not fixed
    FAIL ports: bcast_data[0] at 111.072 97.116 is not on the south edge
    clock port 74.35 um from the centre of the south edge
    FAIL ports: 252 more
    check_floorplan: 257 failures

The pin script had placed every port on the south edge during the floorplan (``PPL-0070`` lines
in the floorplan log show clk at 94.33 um and bcast_valid at 1.98 um). ``FOOTPRINT_TCL`` is a
floorplan variable, which the flow erases for the placement stage, so io_placement.tcl ran
``place_pins`` on the placed database. With the pins in status PLACED, ``place_pins`` assigned all
252 of them again by wire length, which put clk 74 um off the centre and bcast_data[0] on the
north edge.

The pin script now calls ``place_pin`` without ``-placed_status``, which leaves the pins FIRM.
``place_pins`` then reports no pin to place and keeps them.

.. list-table::
   :header-rows: 1

   * - Figure
     - fse_engine 02
     - fse_engine 03
   * - Ports left movable (PLACED)
     - 252
     - 0
   * - clk from the centre of the south edge
     - 74.35 um
     - 0.01 um
   * - Failures of the floorplan check
     - 257
     - 2
   * - Setup WNS at placement
     - +58.3 ps
     - +73.3 ps
