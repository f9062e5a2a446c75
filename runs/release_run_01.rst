Release run 01: make signoff from a clean checkout of a3d7ae7, stopped
=====================================================================

``make signoff`` was started at 22:34 UTC in a fresh clone of commit a3d7ae7, with an empty build folder, at the
default thread counts (8 for the engine, 4 for the top), while other runs shared the machine. It was meant to be the
run of release 1.0. It built both levels to GDS, signed off the engine, and was stopped at 03:08 after its top sign-off
step had restarted the top from synthesis. No release was declared.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Result
   * - engine, synthesis to GDS and swap ECO
     - 22:34
     - 00:31
     - detailed route 1 h 41 min at 8 threads, 0 violations
   * - top views, synthesis to GDS and swap ECO
     - 00:32
     - 02:47
     - detailed route 0 violations; ECO: worst setup +21.9 ps, worst hold -1.7 ps
   * - ``make engine-signoff``
     - 02:47
     - 03:00
     - ran the engine's final steps again, then SIGNOFF PASS, 27 passed
   * - ``make top-signoff``
     - 03:00
     - 03:08
     - rebuilt the engine views, then ``clean_all`` of the top; stopped

The engine came out with the figures of fse_engine 14 in every one of its 83 sign-off figures but the simulator's run
time (setup +3.3 ps at SS, hold +0.5 ps at FF), and the top's detailed route went through the same violation counts as
fse_top 11 (7,045, 915, 649, 64, then 0) to the same ECO slacks. ``signoff run signoff/fse_engine.toml --release`` on
the clone's engine layout gave SIGNOFF PASS (28 passed, 14 minutes), with the same input hashes as the run above. The
top was not signed off in this run, and the flat timing and the other project checks did not run on its layouts.

The cause was in the makefiles. ``engine-signoff`` depended on the phony ``engine-final``, whose recipe copies the
routed engine and runs the ECO and final report again. The rewritten ``6_final.odb`` was newer than the top's engine
views, so ``top-signoff`` rebuilt the views, and the views' stamp cleans the top. Since commit ea2ef20 the sign-off,
clock, picture and report targets of both levels depend on the final layout file, which is built only when missing, and
``make -n engine-signoff`` and ``make -n top-signoff`` on a built tree print only the ``signoff run`` lines.

Both levels took 4 h 13 min to GDS in this run, 2 h 13 min of it for the top at 4 threads. The top's ECO with new
cells, added since a3d7ae7, adds two more passes of the detailed router over the whole top (45 minutes each at 8
threads on a shared machine). ``make signoff`` therefore now builds the top at 8 threads and its ECO at 12, since the
engine is finished by then and the router gave the same result at 4 threads here as at 12 in fse_top 11. That is
expected to bring a whole run near 5 hours; it has not been run.
