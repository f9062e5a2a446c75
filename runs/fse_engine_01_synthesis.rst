fse_engine 01: first synthesis of the engine
============================================

The engine was synthesised by Yosys through ``read_slang`` for the slow corner, with the LVT,
RVT and SLVT libraries (LVT first, so that flops are LVT), no adder map, and DFFHQx4 kept out of
the mapping because it has no scan twin. The run set the outline of the partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, value banks aside
     - 26,703
   * - Buffers
     - 1,793
   * - Logic cells, buffers aside
     - 24,910
   * - Flops (DFFHQNx1)
     - 7,105
   * - Clock gates (ICGx1)
     - 210
   * - SLVT cells
     - 5,230 (19.6%)
   * - Cell area
     - 4,231.7 um2
   * - Bank area (LEF, eight banks of 16.72 x 42.0 um)
     - 5,617.9 um2

The cell count is above the planned estimate of 20,000. The lane file holds most of the flops
(kept pattern, site gate, expiry and fault index of 63 lanes make 3,906 of them).

At 54% of cells and banks the core needs 18,240 um2. Rows are 0.27 um and the banks' M4 pins
sit on a 0.048 um track pitch, so the core's north edge, where the banks stand flush, is kept on
a multiple of 2.16 um. A core of 358 rows (96.66 um, from 0.54 to 97.2 um) and 3,494 sites
(188.676 um) gives 18,237 um2 and 54.0%. The die adds 0.27 um on the west, east and north sides
(fse_engine 03) and 0.54 um on the south side, where the ports are, and is
189.216 x 97.47 um, an aspect of 1.94.
