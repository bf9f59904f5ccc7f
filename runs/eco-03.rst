eco-03: the metal-free round and the finish fix through part of sign-off, on full-06's route
=========================================================================================

full-06's sign-off (runs/full-06.rst) ran at b5e3240, before the ECO's own
threshold-voltage swaps (911e2c6) and the finish stage's supply fix
(abcacba). This run put both through the sign-off checks that they touch,
on full-06's routed database, before full-07 was routed.

What ran
--------

In full-06's worktree and build folder, checked out at 2743110 (whose stage
inputs up to the route equal full-06's, so that every stage up to the route
was up to date): ``make finish THREADS=8`` redid the ECO (927 s) and the
finish stage (408 s). Then, from the project's root::

   signoff run signoff/neptunite_int.toml --only slack,electrical,grid,ir,parasitics,clocks -j 6 --out build/signoff/planA

It ran beside full-07's synthesis, placement and tree stages, and ended in
SIGNOFF PARTIAL after 43 minutes. signoff/pending then still held full-06's
two rows, so the misses read as open.

Results
-------

From the ECO's checks (5_2_eco_checks.txt) and the sign-off log:

.. code-block:: text

   router markers                 met      0
   setup, worst of SS and FF (ps) met      5.1
   hold, worst of SS and FF (ps)  missed   -9.9
   slew, load and fanout limits   missed   10 pins

   PASS  grid         7 of 7 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 10 pins over; worst lanes[0].u_lane.u_head_gate.u_icg_clone_8/SE 0.368 ns (at most 0.32)
           fail slew/func/TT: 5 pins over; worst lanes[0].u_lane.u_head_gate.u_icg_clone_8/SE 0.3691 ns
           fail slew/func/FF: 5 pins over; worst lanes[0].u_lane.u_head_gate.u_icg_clone_8/SE 0.3771 ns
           (shift the same)
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.008501 ns, mig_in_data[179] to u_migration_in.port_record[179]_reg/D; 28 of 25750 endpoints miss
           fail hold/shift/FF: the same
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed (worst 10.8 mV on VDD, 8.9 mV on VSS; 1.54%)
   figures: setup_slack_ns=0.005065 hold_slack_ns=-0.008501

Sign-off's setup at SS is +5.1 ps (full-06: -21.5 ps), as the stage's own
extraction said; hold at TT is +0.6 ps and at SS +2.9 ps. The grid and IR
drop pass with the tree cells tied. What stays open: hold at FF at the input
ports (the metal-free round has no cell to swap there) and slew on 10 pins
at SS, 5 at TT and FF, the worst the scan enable of lane 0's head gate
copies.

Cause of the slew misses
------------------------

On the placement estimate of full-06's global route database the scan
enable net of those copies (54 pins over 127 x 36 um, one BUFx24) reads
243.5 ps at ``u_icg_clone_8/SE``, ``place8709/A`` (an INVx1 over 89 um)
304 ps and ``_114903_/B`` (a register output with 16 loads) 282 ps. The
finished route gave 1.51, 1.29 and 1.21 times those figures. The global
route stage's repair aimed at the limit itself, so it left them. full-07
repairs 35% under the slew limit (208 ps; 579 pins of that database were
over it) and gives the capture clock pins of the input ports 20 ps more hold
uncertainty for the hold repair (2fb7866).

Not run here: DRC, LVS, routing and the function and logic groups (the
round moves no wire and changes only threshold-voltage twins).
