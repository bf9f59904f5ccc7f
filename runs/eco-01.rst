eco-01: the ECO's metal-free round, tried on a clock tree database
===================================================================

The ECO's detailed route swept the whole die in each iteration on full-04's
finished route (about 40 minutes each, runs/full-04.rst), so a buffer or a
resized cell costs more than an hour of routing. In the platform's LEF an L
cell and its SL twin of the same function and size differ only in the
threshold-voltage layer; outline, pins and obstructions are the same (read
by comparing the 212 macros of the two LEFs with the suffix removed: every
difference is the ``LVTN``/``SLVTN`` and ``LVTP``/``SLVTP`` layer). A swap
between them keeps every wire, so the ECO now starts with a round that needs
no routing:

- setup: ``repair_timing -setup -sequence vt_swap`` (L to SL), margin 2 ps;
- hold: on the paths short of hold, SL cells whose output keeps 40 ps of
  setup slack go back to L, up to three rounds, a round undone if it makes a
  negative worst setup slack worse;
- slew: the driver of a pin over its slew limit goes to SL;
- clock-tree drivers keep their threshold voltage.

The round ends with a check that no cell was added, removed or moved, that
every changed cell is the threshold-voltage twin of what it was, and that
no net changed its pins; a miss of that check passes the routed database on
unchanged with the reason. Buffering, resizing and the incremental route
follow only with ``ECO_ROUTE=1``; without it the misses left after the round
stand.

Trial
-----

No routed database existed when the round was written, so it ran on full-06's
clock tree database (4_cts.odb, the stage inputs of fc0eb86), with the
parasitics that ``estimate_parasitics -placement`` wrote as SPEF standing in
for the route's, at 4 threads. The figures are on those estimates, so they
show the round working, not what it gains on a route. From the stage's log:

.. code-block:: text

   setup -41.2 ps, hold -46.0 ps, 3 slew, capacitance or fanout violations
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
   [INFO RSZ-0051] Resized 252 instances: 0 up, 0 up match, 0 down, 252 VT
   after setup swaps:
   setup -35.6 ps, hold -46.0 ps, 3 slew, capacitance or fanout violations
   hold round 1: 28 SL to L swaps
   setup -35.6 ps, hold -46.0 ps, 3 slew, capacitance or fanout violations
   hold round 2: 0 SL to L swaps
   slew round: 0 L to SL swaps
   metal-free round: 280 threshold-voltage swaps, no cell moved or connected anew

Setup went from -41.2 to -35.6 ps. The hold rounds did not move the worst
hold slack: the worst short paths have no SL cell to give back (the port
and scan paths among them). The three limit misses are capacitance or
fanout, not slew, so the slew round found nothing. The extraction at the end
of the stage then failed, as it must on a database without wires. Reading
the parasitics again after the setup swaps gave the same worst slack as
before the reading.

Bad input
---------

A copy of the script that makes one ``BUFx2_ASAP7_75t_L`` a
``BUFx4_ASAP7_75t_L`` after the slew round, a change of size that moves pins,
was run on the same database. The check stopped the round:

.. code-block:: text

   bad input: place9835 made a BUFx4_ASAP7_75t_L
   metal-free round failed, the routed database goes on unchanged: the metal-free round made place9835 a BUFx4_ASAP7_75t_L, not a threshold-voltage twin of BUFx2_ASAP7_75t_L

Not tried: the round on a finished route, which full-06 is the first to
give; a hold miss that only a delay cell can mend stays open without
``ECO_ROUTE=1``.
