full-04: full-03's global route, routed to the router's end
===========================================================

full-03 stopped its detailed router after the second iteration with 3,402
markers. This run took full-03's stage outputs up to global routing
unchanged (commit f4cf95d, copied with their stamps into a new build folder)
and ran detailed routing without a cap, then the ECO, the final stage, the
views and sign-off. Every stage input up to the route equals f4cf95d's. The
ECO stage first stopped (below), so the run's commit is cdaaba2 on the branch
full-04: f4cf95d with the ECO script of 1f39207.

Detailed route
--------------

12 router threads, beside the trials of cts-05 and the first stages of
full-05.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24443.   (iteration 0, 37 min)
   [INFO DRT-0199]   Number of violations = 3402.    (iteration 1, 52 min)
   [INFO DRT-0199]   Number of violations = 2055.    (iteration 2, 21 min)
   [INFO DRT-0199]   Number of violations = 69.      (iteration 3, 11 min)
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 22:46:18, elapsed time = 02:03:37, memory = 35248.55 (MB), peak = 40160.29 (MB)

The router ended clean after seven iterations and 2 hours 4 minutes. The
route stage's checks, with its own extraction:

.. code-block:: text

   router markers                 met      0
   signals in reserved metal      met      0 in 33 M7 bands, 0 on M8 or M9
   setup at ss (ps)               missed   -30.2
   hold at ff (ps)                missed   -37.1
   slew, load and fanout limits   missed   33 pins
   port register offset (ps)      missed   36.6, limit 30
   lane register fanout           met      17 (lanes\[0\].u_lane.accept_record\[139\]_reg), limit 32
   SLVT share                     met      5.3%, limit 35%
   lane 0 at SS: 3172 registers, 433.8 to 517.6 ps, 5th to 95th percentile 446.8 to 498.1 ps, spread 51.2 ps
   lane 1 at SS: 2959 registers, 421.5 to 498.5 ps, 5th to 95th percentile 430.2 to 480.7 ps, spread 50.5 ps

The hold item is the worse of SS and FF. Setup and hold are within 2 ps of
the capped route's (-28.2 and -36.9 ps), so the last iterations moved few
wires on timing paths.

ECO
---

The first ECO, at f4cf95d's script, repaired on the route's parasitics and
then stopped:

.. code-block:: text

   setup -30.2 ps, hold -37.1 ps, 33 slew, capacitance or fanout violations
   [INFO RSZ-0094] Found 74 endpoints with setup violations.
   [INFO RSZ-0046] Found 376 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 439 hold buffers.
   nets touched by the ECO: 990, wires removed: 545
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
   ECO failed, the routed database goes on unchanged: DRT-0509

No committed run had reached the ECO's detailed route before: full-03's
capped route passed the stage by. The layer options went (1f39207), and the
stage ran again at cdaaba2 (branch full-04 at the time: f4cf95d with the ECO
script of 1f39207). It repaired as before and then routed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1277.      (iteration 0, 41 min)
   [INFO DRT-0199]   Number of violations = 502.       (iteration 1, 37 min)
   [ERROR DRT-1231] Pin claim_record\[211\]_reg/SI does not have access point
   ECO route stopped with DRT-1231 at claim_record\[211\]_reg/SI, its net net21043 is routed again

The router swept the whole die in each iteration, about as long as the full
route's, although 545 nets had lost their wires. In its third iteration it
stopped on a scan input whose neighbour had changed. The stage's new
handling (7dc5f4e) found the pin in the log, cleared its net and started the
route again, from iteration 0. That would have taken the sign-off past the
session, so the ECO was stopped there, after 80 minutes, and sign-off ran on
the routed database without an ECO: at 8ca3acb (branch full-04), which is
f4cf95d, whose ECO stage stops at DRT-0509 and passes the database on, with
signoff/pending set for the finished route. Open for the ECO: a route that
does not sweep the die for a few hundred nets, and a restart after DRT-1231
that keeps what the router had done.

Sign-off
--------

The sign-off at 8ca3acb started at 09:14 and was cut off by the end of that
session, before it gave a verdict; the build folder, with the routed
database, did not survive into the next session. full-04 therefore has no
sign-off result. Its figures above are the route stage's own checks, not
sign-off's. The next full run (full-06) starts from an empty build folder.
