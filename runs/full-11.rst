full-11: port register arrival mended in the closure stage
==========================================================

Run full-10's final database missed the specification's bound on the port
registers' clock arrival (section Clock tree: within 30 ps of the mean
register arrival): lane 1's eight ``accept_force_x`` registers arrived
38.4 ps after the mean at SS and 39.8 ps at FF, below the closure stage's
leaf buffer ``closure_clock_3``. This run keeps full-10's stages up to the
flow's ECO, whose inputs did not change, and runs the closure stage again
with the mend, a second closure pass, the finish and view stages and
sign-off. Every command ran with ``THREADS=8 ROUTE_THREADS=12`` in the
build folder of full-10.

The check before the mend
-------------------------

7f1f742 adds the bound to the targets check (item ``port register
arrival``) and to the closure stage's report step, for ``clk`` and
``cfg_clk`` at SS and FF. ``make check_targets`` on full-10's final
database (signed off at dbe49fc) failed on it:

.. code-block:: text

     clk at SS: 1100 port registers, furthest 38.4 ps from the mean (lanes[1].u_lane.accept_force_x[10]_reg/CLK), 8 over 30 ps
     clk at FF: 1100 port registers, furthest 39.8 ps from the mean (lanes[1].u_lane.accept_force_x[10]_reg/CLK), 8 over 30 ps
     cfg_clk at SS: 595 port registers, furthest 6.2 ps from the mean (u_config_ring.shadow_mass[12][8]_reg/CLK), 0 over 30 ps
     cfg_clk at FF: 595 port registers, furthest 5.8 ps from the mean (u_config_ring.shadow_mass[12][8]_reg/CLK), 0 over 30 ps
   FAIL       port register arrival          clk at FF: 39.8 ps (lanes[1].u_lane.accept_force_x[10]_reg/CLK); 16 over 30 ps at SS or FF, limit 30 ps
   targets check: FAILED, 1 items missed, 0 items not judged

(The figure's count was then reworded to name each clock and corner.)

Where the buffer takes its clock
--------------------------------

On full-10's final database and extraction, the buffer's input on the
level-2 net ``clknet_2_1_0_lanes[1].u_lane.accept_clk`` arrives at
479.7 ps (SS) and 258.2 ps (FF) with 97.7 ps of slew. The level-1 net
above it, ``clknet_1_0_0``, has a load 5 um from the buffer
(``clock_delay_309/A``) at 421.5 ps and 225.1 ps with 92.7 ps of slew:
58 ps earlier at SS and 33 ps earlier at FF. 1ce7e53 lets a closure clock
buffer that drives port registers take its input from whichever net of
the branch brings them nearest the mean. The closure stage (3,932 s)
chose the level-1 net:

.. code-block:: text

   clock pin slew: net clknet_2_1_0_lanes[1].u_lane.accept_clk drives 8 port registers; leaf buffer clkbuf_leaf_9_lanes\[1\].u_lane.accept_clk, 25.5 um away, takes 41.5 ps at SS and 24.2 ps at FF
     tap clknet_1_0_0_lanes\[1\].u_lane.accept_clk at clock_delay_309/A (5.5 um): port registers -20.6 ps at SS, -0.6 ps at FF
     tap clknet_2_1_0_lanes\[1\].u_lane.accept_clk at clkbuf_leaf_7_lanes[1].u_lane.accept_clk/A (2.5 um): port registers +33.7 ps at SS, +36.1 ps at FF
     tap clock_split_24_net at lanes[1].u_lane.accept_force_x[5]_reg/CLK (1.7 um): port registers +46.9 ps at SS, +37.4 ps at FF
     tap clknet_3_0__leaf_lanes\[1\].u_lane.accept_clk at lanes[1].u_lane.accept_force_y[0]_reg/CLK (3.1 um): port registers +53.6 ps at SS, +44.4 ps at FF
     tap chosen: clknet_1_0_0_lanes\[1\].u_lane.accept_clk, port registers up to 20.6 ps from the mean

The estimate read 33.7 and 36.1 ps for the old tap, against 38.4 and 39.8
measured on full-10, so it runs about 4 ps early. The other two clock
buffers drive no port register and stay on their nets. The stage added
19 cells (3 clock buffers, 32 L to SL swaps as before, 15 delay cells, one
slew split) and routed 95 nets in four rounds against the held rest.

.. code-block:: text

   setup, worst of SS and FF (ps) met      5.6
   hold, worst of SS and FF (ps)  missed   -5.5
   slew, load and fanout limits   met      0 pins
   port register offset (ps)      met      clk at SS: 23.1 ps (pos_y[16]_reg/CLK); over 30 ps: none, limit 30

On the final database (after the second pass, below) the eight registers
lie 10.5 to 10.9 ps before the mean at SS and 8.3 to 8.8 ps after it at
FF, about 10 ps later than the estimate; most of that is the rerouted
level-1 net (below). The furthest port register is ``pos_y[16]_reg`` at
23.1 ps, as after the route stage.

The hold miss
-------------

Four ``lanes[1].u_lane.accept_record`` registers missed hold at FF by up
to 5.5 ps (from ``lanes[1].u_prefetcher.entries[528]_reg``, capture clock
at 338.3 ps). The closure reroutes every net that gains a pin as a whole,
and the level-1 net is one. Its loads arrive later after the reroute, on
the closure's own extraction:

.. list-table::
   :header-rows: 1

   * - Pin
     - full-10 final (SS / FF, slew)
     - closure stage (SS / FF, slew)
   * - ``clkbuf_2_1_0_lanes[1].u_lane.accept_clk/A``
     - 413.2 / 218.2 ps, 76.5 ps
     - 420.1 / 224.3 ps, 93.7 ps
   * - ``clock_delay_309/A``
     - 421.5 / 225.1 ps, 92.7 ps
     - 425.1 / 228.4 ps, 104.3 ps
   * - ``clock_delay_235/A``
     - 417.8 / 222.2 ps, 85.2 ps
     - 426.4 / 229.7 ps, 107.0 ps

So the branch below it came 6 to 8 ps later at FF. The closure's hold pass
had timed the level-1 net without its wires and could not see it.

Second closure pass
-------------------

The new stage ``5_4_closure`` (flow/backend.mk, ``closure_2``) runs the
closure's sessions once more on the closure's routed database and its
extraction, in ``closure-2/``. The finish stage reads its result.

The second pass (2,586 s) found no port path to swap and no clock pin
over the slew bound, and mended hold at the routed arrivals:

.. code-block:: text

   Before the closure ECO, func mode
   setup 5.6 ps, hold -5.5 ps, 0 slew, capacitance or fanout violations
   hold delay cells, pass 1: 7 inserted, 0 endpoints left
   hold delay cells, pass 2: 5 inserted, 0 endpoints left
   closure ECO: 12 new cells, 45 changed nets, 26 of them with wires over a new cell
   ECO rounds: no new marker between nets after round 2; 45 nets routed

The 12 HB1xp67 cells sit at the four ``accept_record`` registers (two
each), ``u_write_crossbar.staged_record[595]_reg`` (two),
``claim_record[6]_reg`` and ``bank_read_address[13]_reg/SI``. Three
clock leaf nets had M1 or M2 wires over a new cell and were routed again
with the rest (``clknet_2_3__leaf_lanes[0].u_lane.head_clk_clone_1``,
``clknet_leaf_16_lanes[1].u_lane.accept_clk``, ``clock_split_157_net``).
The report on the pass's own extraction:

.. code-block:: text

   router markers                 met      0
   signals in reserved metal      met      0 in 33 M7 bands, 0 on M8 or M9
   antenna                        not run  no layer of the technology LEF has an antenna rule
   setup, worst of SS and FF (ps) met      5.6
   hold, worst of SS and FF (ps)  met      0.6
   slew, load and fanout limits   met      0 pins
   port register offset (ps)      met      clk at SS: 23.1 ps (pos_y[16]_reg/CLK); over 30 ps: none, limit 30
   checks: 6 met, 0 missed, 1 not run

The whole-die check of the first pass's route left ten markers of single
nets, which its rounds do not mend: the two M1 spacing markers beside
``closure_clock_3`` that full-10 also had, and eight on M4 (end-of-line
keep-out and spacing) at a 45 nm M4 jog of ``clknet_2_1_0`` between a V45
and a V34 at (14.51 to 14.55, 87.76 um), which the route's second round
drew. The second pass added none.

Finish and views
----------------

The finish stage at 4d5af1f (376 s) read setup +5.62 ps and hold
+0.55 ps on its extraction. The views stage then failed its own
read-back:

.. code-block:: text

   FAIL       func_ss parasitics             438 drivers unannotated, 0 of them with loads, 8 partially annotated
   PASS       func_ss setup                  5.618 ps from the views, 5.618 ps from the database (1 ps allowed)
   PASS       func_ss hold                   8.008 ps from the views, 8.008 ps from the database (1 ps allowed)

The view session warned 72 times that a SPEF node such as
``closure_hold_1124669:10`` names no pin. Each closure session numbers
its new names afresh, and the second pass gave its 12 delay cells' output
nets the names of the first pass's 12 delay cells (``closure_hold_124659``
is an HB4xp67 of the first pass and a net of the second). A reader then
takes the node for a pin of the instance and drops it. The sign-off run
started at 4d5af1f was stopped in its drc step. a6c7863 renames such a net
in the finish stage (suffix ``_net``, 12 nets here) before the database,
netlist and parasitics are written.

Sign-off
--------

``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` at a6c7863, 16:26 to 18:06 UTC: finish (464 s,
12 nets renamed, setup +5.62 ps and hold +0.55 ps on its extraction),
views (every read-back passed, 0 drivers partially annotated), then the
sign-off run and the own checks (runs/full-11-signoff.txt):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1337 s
   PASS  slack        36 of 36 items passed, 1266 s
   PASS  clocks       16 of 16 items passed, 2179 s
   PASS  ir           2 of 2 items passed, 2880 s
   PASS  routing      6 of 6 items passed, 3621 s
   SIGNOFF PASS neptunite_int: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed: scan_shift (9 chains, 2,758 cycles), reset_x
(1,020 core cycles), check_floorplan and check_targets, whose new item
reads ``PASS port register arrival clk at SS: 23.1 ps (pos_y[16]_reg/CLK);
over 30 ps: none``.

.. list-table::
   :header-rows: 1

   * - Item
     - full-10 (sign-off at dbe49fc)
     - full-11 (sign-off at a6c7863)
   * - Port register furthest from the mean, ``clk``
     - 38.4 ps at SS, 39.8 ps at FF (``lanes[1].u_lane.accept_force_x[10]_reg``)
     - 23.1 ps at SS, 21.7 ps at FF (``pos_y[16]_reg``); sign-off 23.1, 22.4 and 21.7 ps at SS, TT and FF
   * - Port register furthest from the mean, ``cfg_clk``
     - 6.2 ps at SS
     - 6.2 ps at SS
   * - Setup at SS, sign-off
     - +3.25 ps
     - +3.42 ps, ``mig_in_data[147]`` to ``u_migration_in.port_record[147]_reg/D``
   * - Hold at FF, sign-off
     - +0.44 ps
     - +0.55 ps, ``lanes[1].u_lane.drift_record[82]_reg`` to ``claim_record[287]_reg/SI``
   * - Clock pin slew at TT, sign-off
     - 56.9 ps
     - 56.9 ps, ``lanes[1].u_lane.accept_force_y[0]_reg/CLK``
   * - Slew at SS, worst pin
     - 0.3198 ns at ``_083506_/A``
     - 0.3198 ns at ``_083506_/A`` (bar 0.32)
   * - Static IR drop
     - 1.49% on VDD, 1.36% on VSS
     - 1.50% on VDD (10.5 mV), 1.40% on VSS (9.78 mV)
   * - Power at TT
     - 84.6 mW
     - 84.6 mW
   * - Cells added after the flow's ECO
     - 18 (closure)
     - 31 (19 closure, 12 second pass)

What failed or went unchecked
-----------------------------

- The cause in the clock tree stays: its trim can still leave port
  registers on a net whose clock pin slew the closure stage must repair.
  A change of the trim (no port register on a net whose load pins read
  over 62 ps at SS, and a tree check of the port registers' clock pin
  slew) was tried from full-10's placed database in a build folder of its
  own, at 4 and at 8 threads with the same result: port registers 17.4 ps
  (SS) and 25.9 ps (FF) from the mean, worst port register clock pin slew
  57.5 ps at SS (110.1 ps in full-10's tree), the tree's checks passed;
  global route 3,478 s, setup -42.0 ps and hold -12.4 ps, no overflow.
  It is not on main: it changes the layout from the tree on, and the
  stages after it and sign-off need about 8 hours.
- The closure's candidate estimate reads the tap net's arrival before the
  closure reroutes it; here it came out about 10 ps early at both
  corners. The report step's check, and now the second pass, judge the
  routed result.
- The closure stage's report check was seen to fail only through the
  targets check, which uses the same procedures on full-10's final
  database; the closure's own failure path was not run on a bad database.
- The first pass's route left ten markers of single nets in the whole-die
  check (above); sign-off's routing (6 of 6) and DRC (3 of 3) passed.
  The DRC deck ran on its sample of 139 of the die's 693 windows.
- The route stage's own port register check (flow/backend_checks.tcl)
  still judges ``clk`` alone; changing it reruns the tree stage.
- The targets check's stage report still reads the SDC before the
  parasitics (hold -6.68 ps in lane 0's accept stage, a report item).
