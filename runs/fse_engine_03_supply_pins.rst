fse_engine 03: supply pins on M1 and M2
=======================================

With the ports fixed, the floorplan check failed on the supply pins, which must lie on M6 only,
where the top joins them with its M7 straps.

::

    FAIL ports: VDD pins on M6 M2 M1, expected M6 only
    FAIL ports: VSS pins on M6 M2 M1, expected M6 only

The core then filled the die from west to east. Every followpin rail that reached the die edge
(at x = 0 and x = 188.658 um, for example the rows below bank 0 at y = 52.64 and 53.18 um)
became a pin of its net on M1 and M2. The rows in the pin channels also ran up to the north die
edge, so their last rail lay half outside the die.

The core is now inset by 0.27 um (five sites) from the west, east and north die edges, and the
banks stand flush with the core. The die grew to 189.216 x 97.47 um, and the core area and its
54.0% stayed the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - fse_engine 03
     - fse_engine 04
   * - Supply pin layers
     - M1, M2, M6
     - M6
   * - Setup WNS at placement
     - +73.3 ps
     - +46.3 ps
   * - Hold WNS at placement
     - -12.3 ps
     - -12.1 ps

The setup figures of the two runs differ by 27 ps although the netlist is the same. The worst
path moved from a lane's kept-pattern clock gate enable to the write select of the bank data
registers, and the global placement of the third run went through a routability pass that the
second did not need.
