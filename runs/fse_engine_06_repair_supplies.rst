fse_engine 06: supplies of repair buffers
=========================================

The supply check added after fse_engine 05 failed on the database of
fse_engine 04: seven buffers that repair_design inserted on long wires (wire4133 to
wire4139) had VDD and VSS on no net. The grid's global connection runs when pdngen builds the
grid and again in the scan stitch after global placement, so cells added by repair_design in
the following step kept open supply pins, and ``check_power_grid`` did not see them.

A hook after repair_design (``POST_RESIZE_TCL``, flow/scripts/connect_supplies.tcl) now runs
``global_connect``. The flow was rerun from repair_design, and the placement and the timing are
those of fse_engine 04.

.. list-table::
   :header-rows: 1

   * - Figure
     - fse_engine 04
     - fse_engine 06
   * - Supply pins on no net
     - 14
     - 0
   * - Setup WNS at placement
     - +46.3 ps
     - +46.3 ps
   * - Hold WNS at placement
     - -12.1 ps
     - -12.1 ps
