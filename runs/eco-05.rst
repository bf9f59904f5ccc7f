eco-05: hold by L to R swaps on full-07's route, through sign-off
=================================================================

The routed repair of eco-04 did not reach its end. This run made hold
delay without new wires instead, by L to R swaps in the ECO's metal-free
round (0a036f4), on full-07's routed database, and took the result through
the finish stage, the views and ``make signoff``.

What ran
--------

In eco-04's worktree and build folder, checked out at 0a036f4, whose stage
inputs up to the route equal full-07's (1dbb1a9), so that every stage up to
the route was up to date: ``make finish THREADS=8 ROUTE_THREADS=12``, then
``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record
SIGNOFF_CORES=14``. The commit did not move during the run. This is not a
run from an empty build folder: the stages up to the route are full-07's.

ECO
---

From the stage's log (5_2_eco.log):

.. code-block:: text

   setup -27.3 ps, hold -6.3 ps, 5 slew, capacitance or fanout violations
   setup round 1: 91 L to SL swaps
   setup round 2: 4 L to SL swaps
   setup 2.2 ps, hold -6.3 ps, 5 slew, capacitance or fanout violations
   hold round 1: 0 SL to L swaps
   R hold round 1: 23 L to R swaps
   setup 2.2 ps, hold -2.4 ps, 5 slew, capacitance or fanout violations
   R hold round 2: 1 L to R swaps
   R hold round 3: 0 L to R swaps
   slew round: 1 L to SL swaps
   metal-free round: 120 threshold-voltage swaps, no cell moved or connected anew, every net routed
   After the ECO, extracted parasitics: worst slack max 2.21, min -2.38; tns min -3.63

The final netlist holds 24 R cells: 12 AO21x1, 9 HB4xp67, one each of
NOR2x1, INVx1 and BUFx10. The stage took 1,067 s, the finish stage 352 s
and the views 938 s.

The endpoints left short of hold have no cell between their two registers,
so the round has nothing to swap, for example:

.. code-block:: text

   lanes[0].u_lane.u_kick_y.u_force_rows.digits[3].high_reg/QN (SDFHx1_ASAP7_75t_L)
     -> lanes[0].u_lane.u_kick_y.partial_carry[23]_reg/SI        -2.4 ps at FF
        launch clock 270.4 ps, capture clock 318.3 ps
   lanes[0].u_lane.accept_record[117]_reg/QN
     -> lanes[0].u_lane.u_energy_term.u_rows_y.digits[4].middle_reg/SI

On full-07's global-route database (global-route parasitics) the scan
inputs that missed hold after routing read +10.1 to +13.7 ps of hold slack
at FF, for example partial_carry[23] of lane 0's y kick +11.6 ps and
partial_carry[39] of lane 1's x kick +12.1 ps: the route took 12 to 18 ps
off them. Of the 4,919 scan inputs fed straight from another register,
2,802 hang on another clock net than their launching register, and the
global route stage's hold margin of 8 ps left them without a cell.

Views
-----

The views stage read every view back: the LEF, the Liberty models of SS,
TT and FF, and the netlist with SPEF and SDC in both modes, each slack equal
to the database's within 0.001 ps (func: setup +2.212 ps at SS, hold -2.383
ps at FF).

Shift-mode figures in the views
-------------------------------

The views stage gives shift-mode hold at FF as +10.153 ps, while sign-off
gave the same figure in both modes in full-07. A session at this run's
final database with the shift constraints reads the hold slack at
``lanes[0].u_lane.u_kick_y.partial_carry[23]_reg/SI`` as INF, with no path
found. That register's clock comes through
``lanes[0].u_lane.u_kick_y.u_product_gate.u_icg`` (an ICGx1 whose SE the
shift constraints hold at 1), and OpenSTA passes no rising edge through a
clock gate whose enable is held at 1, so the flow's shift-mode figures leave
the registers behind clock gates untimed. Sign-off times them. The flow's
shift-mode slacks are therefore no closure figure; the functional mode's
are.

Sign-off
--------

From build/signoff/full.log (the pending list still held full-07's two
rows, so the two misses read as open):

.. code-block:: text

   SIGNOFF OPEN neptunite_int (not signed off): 26 passed; open: slack, electrical
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.002383 ns, lanes[0].u_lane.u_kick_y.u_force_rows.digits[3].high_reg/QN to
                lanes[0].u_lane.u_kick_y.partial_carry[23]_reg/SI; 2 of 25750 endpoints miss, by 0.003633 ns in all
           fail hold/shift/FF: the same
           pass setup/func/SS: 0.002808 ns; hold/func/SS: 0.004293 ns; hold/func/TT: 0.002585 ns
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 4 pins over; worst lanes[0].u_lane.u_head_gate.u_icg_clone_8/SE 0.3513 ns (at most 0.32)
           fail slew/func/TT: 4 pins over; worst 0.352 ns
           fail slew/func/FF: 5 pins over; worst 0.3595 ns
           (shift the same)
   PASS  lvs 7 of 7, drc 3 of 3, routing 6 of 6, grid 7 of 7, clocks 16 of 16, gatesim 18 of 18,
         equiv 6 of 6, mutants 2 of 2, coverage 3 of 3, power 4 of 4
   PASS  ir           drop/VDD 1.5396 % (10.8 mV), drop/VSS 1.2693 % (8.88 mV)
   figures: setup_slack_ns=0.002808 hold_slack_ns=-0.002383 power_mw=83.74 cell_area_um2=13319

   views PASS, scan_shift PASS, reset_x PASS, check_floorplan PASS, check_targets PASS

Against full-07's sign-off: hold at FF went from -6.3 ps over 25 endpoints
to -2.4 ps over 2, hold at TT from -0.13 ps to +2.6 ps, and setup stayed at
+2.8 ps. The R cells passed LVS, DRC, the grid and gate-level simulation.
The slew misses are unchanged, since the round moves no wire.

What stays open and why
-----------------------

- Hold: the two endpoints left are scan inputs wired straight to another
  register's output, with 10 to 14 ps of hold slack on the global route
  stage's estimate, which the route took away. A cell on such a path
  before routing would give the ECO something to swap.
- Slew: the net already missed the limit on the global route stage's own
  estimate (332.7 ps at u_icg_clone_8/SE), and repair_design left it, so
  it has to be split before routing.

grt-03 puts both fixes into the global route stage. They change the
route, so they wait for a run from an empty build folder.

The acceptance reports of this run (runs/acceptance-eco-05.txt) show no
failing lane stage: lane_timing.tcl leaves scan inputs out, and both hold
misses are scan inputs.
