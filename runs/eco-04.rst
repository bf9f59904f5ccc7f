eco-04: the targeted routed repair on full-07's route, stopped
==============================================================

full-07's sign-off (runs/full-07.rst) failed on hold at FF (25 endpoints,
-6.3 ps) and on slew (the scan enable of lane 0's head gate copies). This
run tried the ECO's routed repair with edits aimed at those misses only, on
full-07's routed database.

What ran
--------

A worktree at fb7a68a with a build folder that held copies of full-07's
stage outputs up to the route, with their stamps (every stage up to the
route was up to date), ran ``make finish THREADS=8 ROUTE_THREADS=12``. The
ECO's metal-free round did as in full-07 (setup -27.3 to +2.2 ps, 96
swaps, hold still -6.3 ps). The routed repair then made these edits,
judged on the route's parasitics with the new nets unannotated:

.. code-block:: text

   slew split: net net11386, 5 of 53 loads (furthest 113.6 um) to eco_split_1 at (189.5, 115.8), wires before and after it up to 60.2 um
   hold delay cells, pass 1: 25 endpoints short of 4.0 ps at FF, 0 left for lack of setup slack
   hold delay cells, pass 2: 0 endpoints short of 4.0 ps at FF, 0 left for lack of setup slack
   setup 2.2 ps, hold 0.0 ps, 0 slew, capacitance or fanout violations
   Total cells: 26, max displacement 0.7 u (legalisation of the new cells, the rest locked)
   nets touched by the ECO: 52, wires removed: 26

The detailed router then ran on the whole die:

.. code-block:: text

   iteration 0: 1,129 markers, 40 min 21 s, peak 45,150 MB
   iteration 1: 1,033 markers, about 38 min
   iteration 2: [ERROR DRT-1231] Pin lanes\[0\].u_lane.old_position\[50\]_reg/D does not have access point
                net lanes[0].u_lane.sum_carry[50] cleared, route started again from iteration 0
   iteration 0 (again): 1,494 markers at 30%, 13 min in, 43,918 MB

The stage was stopped there, after 6,660 s; the machine had 1.5 GB of its
48 GB free at the peak.

Findings
--------

- With routed nets present the router runs its first three iterations in
  its incremental mode: it keeps every routed net and routes only those
  without wires, but each iteration still visits the whole die (about 40
  minutes each here, as in full-04).
- 26 rerouted nets gave 1,129 markers after iteration 0, and full-04's 545
  nets gave 1,277. The count does not follow the number of rerouted nets,
  so most markers lie between wires that the incremental iterations may
  not move. Their types and places were not written (the DRC report is
  written at the router's end) and are not known.
- The stop on DRT-1231 at a pin next to a changed cell, and the restart
  from iteration 0 that it forces, are as in full-04.

The routed repair does not reach its end inside a session on this design.
It is off by default again (0a036f4), and hold is made metal-free instead,
by L to R swaps, which keep every wire (an R cell has its L twin's outline,
pins and obstructions in the platform's LEF). On full-07's metal-free
database, one swap of the hold buffer in front of the worst scan input
(hold16023, HB4xp67 L to R) took that endpoint from -6.3 to +3.6 ps at FF;
the worst endpoint left was then -2.6 ps.

Not run here: extraction, the finish stage and sign-off (the stage did not
end).
