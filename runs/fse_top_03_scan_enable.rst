fse_top 03: scan_en in the flow's constraints
=============================================

The first placement of the top RTL, against views of an earlier placed database of the engine built from a
preliminary netlist, missed the period by 192.6 ps.

Cause
-----

The flow's SDC leaves ``scan_en`` free, so that shift paths get hold repair, and it was therefore timed in one cycle of
``core_clk``. Every failing path started at ``scan_en``: its input delay of 375 ps, a buffer tree to 3,864 top flops
and four engines, and a setup of 360.6 ps at each engine's ``scan_en`` pin, which fans out inside the engine.

.. code-block:: text

   375.0  375.0 v input external delay
     2.4  377.4 v scan_en (in)
    ...
    89.7  741.4 v u_engine_2/scan_en (fse_engine)
  -360.6  548.9   library setup time
          -192.6   slack (VIOLATED)

Sign-off never times these paths, because each mode holds ``scan_en`` by case analysis.

Fix
---

When no mode is set, ``constraints/fse_top.sdc`` gives paths from ``scan_en`` a setup multicycle of 10 and a hold
multicycle of 9. ``scan_en`` only changes while the tester shifts at 10 ns, so setup is checked over ten cycles, and hold
stays at the launch edge, where repair still sees it. The mode files set ``scan_enable`` before they source the file, so
the exception never reaches sign-off.

In the same step the engine views were rewritten as record 02 describes.

.. list-table::
   :header-rows: 1

   * - Placed top, flow SDC, SS
     - Before
     - After
   * - WNS
     - -192.55 ps
     - -3.84 ps
   * - TNS
     - -85,051.5 ps
     - -3.84 ps
   * - worst endpoint
     - ``u_engine_2/scan_en``
     - ``scan_out[8]``, from engine 1 across the elbow

Open
----

The engine's own flow times ``scan_en`` in one cycle too, against the same 360 ps of fan-out.
