flat 03 and 04: flat timing after the top's clock pads and hold buffers
=======================================================================

``make flat-timing`` read the final netlists and sign-off SPEF of the top and of the engine of fse_engine 14 on all
four instances, one corner and mode a session, as in flat 02. Flat 03 timed the top of fse_top 13 (second ECO round
at a 4 ps hold margin), flat 04 that of fse_top 14 (second round at 10 ps), which is what the flow now builds.

::

    corner mode     setup WNS ps    setup TNS ps   hold WNS ps     hold TNS ps
    SS     func              5.6             0.0          18.0             0.0
    SS     shift          6943.1             0.0          18.0             0.0
    FF     func            205.9             0.0           0.5             0.0
    FF     shift          7143.4             0.0           0.5             0.0

    SS     skew across both levels             32355       0.0      84.4       84.4
    FF     skew across both levels             32355       0.0      46.9       46.9
    flat_report: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - flat 02
     - flat 03
     - flat 04
   * - setup, SS func (ps)
     - +4.1
     - +5.3
     - +5.6
   * - hold, FF (ps)
     - -1.7 at bank 1 ``wd_in[14]``
     - -2.6 at bank 1 ``wd_in[29]``
     - +0.5, inside an engine, as in its own sign-off
   * - skew across both levels, SS / FF (ps)
     - 111.1 / 73.9
     - 84.3 / 46.8
     - 84.4 / 46.9
   * - top's earliest sink, late, SS (ps)
     - 459.9
     - 486.7
     - 486.7
   * - insertion, latest sink, SS / FF (ps)
     - 571.0 / 344.4
     - 571.0 / 338.9
     - 571.0 / 338.9
   * - least port hold of any engine position, FF (ps)
     - 17.8
     - 7.1
     - 7.1

The skew now rests on the engines' latest sinks (three flops of the lane file at 571.0 ps, 16 ps after the rest) and
the top's earliest (487 ps). The least port hold is at u_engine_3's outputs (+7.1 ps at FF, +27.1 in flat 02), from ``rec_data[17]`` to the record
merge's ``gen_receive[3].data_q[17]``. That register's leaf buffer got two of the ECO's pads, and its clock arrives at
321.8 ps at FF; the first pad, placed beside the leaf at the end of the tree's wire, takes 63 ps there from the
driver's output, more than the round had timed. A separate session of ``make flat-timing``'s setup with
``report_checks -through`` the engine's outputs gave this path. Every engine position keeps at least 116 ps of setup at SS. The worst setup path runs from the ``result_ready``
port to the result FIFO's read index inside the top, and the worst hold is the engine's own +0.5 ps at FF (u_engine_0,
bank 7's data input).
