fse_engine 05: both checks on a spoiled database
================================================

A scratch copy of the fse_engine 04 database was spoiled by hand and left out of the
repository: banks 2 and 3 were moved 10 um south, bank 2 was turned from MY to R0, and the clk
pin was moved to x = 20 um. A copy of constraints/fse_engine.sdc had ``load_*`` misspelt as
``lode_*``. In a second step the VDD pin of one scan flop was disconnected. Both checks failed.

flow/scripts/check_floorplan.tcl on the spoiled copy (exit status 1)::

    FAIL banks: g_bank\[2\].u_bank.u_ram is R0, expected MY
    FAIL banks: g_bank\[2\].u_bank.u_ram top at 87.200, north core edge at 97.200
    FAIL banks: g_bank\[3\].u_bank.u_ram top at 87.200, north core edge at 97.200
    FAIL banks: g_bank\[2\].u_bank.u_ram and g_bank\[3\].u_bank.u_ram do not face across a channel
    FAIL banks: g_bank\[2\].u_bank.u_ram overlaps g_bank\[3\].u_bank.u_ram
    FAIL keep-out: place3308 within the halo of g_bank\[2\].u_bank.u_ram
    FAIL ports: clk is 74.59 um from the centre, more than 3.0
    check_floorplan: 2608 failures

flow/scripts/check_placed.tcl on the spoiled copy with the misspelt constraints (exit status 1)::

    FAIL sdc: [WARNING STA-0366] port 'lode_*' not found.
    FAIL check_setup: Warning: There are 38 input ports missing set_input_delay.
    [WARNING DPL-0005] Overlap check failed (452).
    [ERROR DPL-0033] detailed placement checks failed.
    FAIL check_placement: DPL-0033
    check_placed: 80 failures

``check_power_grid`` passed the disconnected flop (``[INFO PSM-0040] All shapes on net VDD are
connected``), since it only follows what is on the net. check_placed.tcl therefore also holds
every supply pin of every instance to a net. On the spoiled copy that check failed, and on the
database of fse_engine 04 it found seven buffers from repair_design without supplies
(fse_engine 06)::

    FAIL supply: wire4138/VDD is on no net
    FAIL supply: wire4138/VSS is on no net
    FAIL supply: 9 more
    check_placed: 14 failures
