eco-02: the metal-free round with its own swaps, on full-06's finished route
============================================================================

full-06's ECO (runs/full-06.rst) showed that ``repair_timing`` stops on a
routed database read with SPEF, and that inside an incremental global route
its threshold-voltage swaps take the detailed wires off the swapped cells'
nets. ``replace_cell`` alone keeps the wires. The round now makes its own
setup swaps: every L cell on the worst path to each endpoint short of 2 ps
goes to SL (clock-tree drivers apart), up to six rounds, with the route's
parasitics read again after each. Hold and slew rounds are as in eco-01,
and the round still fails if a net has lost its wires.

Trial
-----

The stage script of this commit ran in a folder of its own on full-06's
routed database and the route stage's SPEF (4 threads, ``ECO_ROUTE``
empty), beside full-06's views stage. From its log and checks:

.. code-block:: text

   setup -21.5 ps, hold -9.9 ps, 32 slew, capacitance or fanout violations
   setup round 1: 90 L to SL swaps
   setup 5.1 ps, hold -9.9 ps, 32 slew, capacitance or fanout violations
   hold round 1: 1 SL to L swaps
   hold round 2: 0 SL to L swaps
   slew round: 5 L to SL swaps
   metal-free round: 96 threshold-voltage swaps, no cell moved or connected anew, every net routed
   setup 5.1 ps, hold -9.9 ps, 10 slew, capacitance or fanout violations

   (checks on the stage's own extraction)
   router markers                 met      0
   signals in reserved metal      met      0 in 33 M7 bands, 0 on M8 or M9
   antenna                        not run  no layer of the technology LEF has an antenna rule
   setup, worst of SS and FF (ps) met      5.1
   hold, worst of SS and FF (ps)  missed   -9.9
   slew, load and fanout limits   missed   10 pins

Setup went from -21.5 ps (23 endpoints) to +5.1 ps with 96 swaps and no
wire moved, and the limit misses from 32 to 10 pins. The hold misses, input
ports into port registers at FF, have no SL cell on their paths, so the round
cannot mend them; they need a delay cell and so the routed repair, or more
hold margin on those inputs before routing.

Not run: the finish, views and sign-off stages on this database. full-06's
sign-off ran on the route database unchanged, at b5e3240, before this change.
