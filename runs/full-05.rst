full-05: the one-pass netlist with clock gate copies, to global routing
======================================================================

The flow of 004da54 (the one-pass ABC script of synth-03 and the clock gate
copies of cts-05) from an empty build folder, at the default thread count
(8), beside full-04's detailed route and ECO. It stopped after global
routing for this session: its detailed route needs about 40 GB, and full-04's
route, ECO and sign-off held the machine's memory in turn.

Commits after 004da54 change no stage input up to global routing except
flow/synth.tcl (4e3935c: the per-unit report's count), which leaves the
netlist as it was, so ``make`` at the head reruns synthesis and takes every
later stage up to global routing as up to date.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 317 s
     - 75,597 cells, the netlist byte-identical to synth-03's
   * - floorplan, scan
     - 170 s, 15 s
     - 6,576 end cells and 1,880 taps
   * - global placement
     - 1,051 s
     - placed cell area 14,450 um2 of 38,950 um2 free; WNS +13.6 ps on ideal clocks
   * - placement
     - 158 s
     - WNS +13.5 ps, hold -0.5 ps, on ideal clocks; design area 34,122 um2
   * - clock tree and repair
     - 1,276 s
     - 11 of 70 gates cut into 59 copies; WNS -0.5 ps, hold +11.3 ps, 111 hold
       buffers; port registers 22.3 ps (SS) and 20.4 ps (FF) from the mean;
       spread 24.5 ps at SS; SLVT 10.0%; checks passed
   * - global route and repair
     - 977 s
     - overflow 0 after six extra iterations; WNS -60.5 ps before repair and
       -12.3 ps after (TNS -16 ps, 3 endpoints); hold +8.0 ps; design area
       35,753 um2

Every figure above equals synth-03's and cts-05's trial t8 (4 threads) to
the last digit printed, so the placement did not depend on the thread count
here.

The worst paths after global routing run from
``u_migration_in.read_pointer[0]_reg`` to ``u_step_control.drop_count``.
full-03 had -52.1 ps of setup and -43.6 ps of hold at the same point of the
flow.
Next: the detailed route and the ECO of this database, then sign-off.
