flat 01: flat timing across both levels
=======================================

``make flat-timing`` read the top's and the engine's final netlists and each level's extracted SPEF from their sign-off
runs (fse_top 06, fse_engine 14), with the engine's SPEF on each of the four instances, and timed the top's
constraints in each mode at SS and FF, one corner a session.

::

    corner mode     setup WNS ps    setup TNS ps   hold WNS ps     hold TNS ps
    SS     func           -345.6         -3985.8           3.2             0.0
    SS     shift          6959.0             0.0           3.2             0.0
    FF     func             -1.9            -3.4         -10.4          -101.9
    FF     shift          7157.3             0.0         -10.4          -101.9

The setup miss is the shared load sideband. ``load_fault`` and the other shared ``load_*`` bits leave the fault manager
through one INVx4 to all four engines, 100 fF of wire with 1.42 ns of slew at the far engines, where the engine's
input hold buffer (HB4xp67) then takes 555 ps. The engine's view has scalar input constraints, so the top's own timing
saw none of this and its repair left the nets as they were. The hold miss is the west broadcast copy at FF: its
registers are clocked 64 ps before the engines' port registers there, because the delay line that matches the top's
tree to the engines at SS is made of small buffers that speed up more at FF than the engines' trees and wires.

.. list-table:: Clock budget, from the flat run (ps, with derates)
   :header-rows: 1

   * - Segment
     - Plan
     - SS
     - FF
   * - top tree to each engine ``clk`` pin
     - 220, within 15
     - 155 to 204, pins within 25
     - 98 to 131, pins within 18
   * - engine pin to engine sinks
     - 240, within 25
     - 247 to 379
     - 148 to 222
   * - top tree to top sinks
     - 460, within 40
     - 392 to 532
     - 227 to 323
   * - insertion, every sink
     - 500, limit 595
     - 392 to 571
     - 227 to 345
   * - skew across both levels
     - 80, limit 100
     - 111.6 (miss)
     - 82.6

The south arm's engine pins arrive 24 ps before the west arm's at SS, against the 4 ps that the flow's estimate gave.
