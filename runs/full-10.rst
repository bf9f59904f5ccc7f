full-10: a new layout for the status hold
==========================================

The status hold (767176d) changes the RTL, so the 1.0 database no longer
matches it and every stage runs again. The build folder of the earlier
sessions was gone, so the run started from an empty one: ``make finish
THREADS=8 ROUTE_THREADS=12`` from 16:29 UTC. The clock tree stage failed its
own port register check twice, and the run went on from the placed database
after each fix (b6819ad, 6cc7130). The stages before the tree are those of
767176d, and no later commit changes their inputs.

Stages to the clock tree
------------------------

Synthesis 379 s, floorplan 264 s, scan 21 s, global placement 1,283 s and
placement 187 s. The machine carried a bench run, a mutant run and an early
sign-off run beside synthesis and placement, which were not timed apart.
Synthesis names the new registers ``status_*_reg``, and ``step_parity_reg``
and ``lanes[0].u_lane.run_reg`` no longer reach the ring. The early sign-off
on the globally placed database passed (lock, placement, exceptions,
constrained, sdc).

Clock tree
----------

The first tree failed its own check:

.. code-block:: text

   port register trim 3: port registers up to 30.9 ps from the mean at SS or FF, 37 moved
   port register trim 4: port registers up to 51.1 ps from the mean at SS or FF, 37 moved
   port register trim 6: port registers up to 38.7 ps from the mean at SS or FF, 4 moved
   driver copies for registers on loaded tree nets: 4
     port registers: 1100, furthest 59.6 ps from the mean (lanes[1].u_lane.accept_force_z[8]_reg/CLK), 67 over 30 ps
   a port register of clk lies 59.6 ps from the mean arrival

The trim kept its last round, not its best, and had loaded one leaf of lane
1's accept stage over 24 registers. The driver copies, which came after the
trim, split that leaf into four nets (``clock_copy_1`` to ``_4``, 15 to 20
registers) up to 60 ps late at FF, with no trim left to correct them. The
fix (b6819ad) runs the copies first, keeps every trim move within the
copies' limits (8 registers on a net with other loads, 24 on a leaf),
measures after the last round and undoes the moves since the best round
when a round comes out worse.

The second tree stopped at 38.5 ps (SS). 17 port registers of lane 1's accept
stage shared ``clknet_leaf_37`` at the west edge, 37 ps late at SS and 30 at
FF. The one net within 80 um that would have brought them near the mean
already held 8 registers beside other loads. Run by hand on that database, a
140 um search radius put 22 registers on one distant net (66.4 ps, undone).
The fix (6cc7130) moves such a leaf as a whole first: its buffer takes the
input that the balance's tap search finds. By hand on the same database,
with the tree cells freed of their dont_touch mark, the trim went 38.5, 37.2,
24.2 ps, and the tree ended at 16.9 ps (SS) and 24.2 ps (FF).

The third tree passed its checks (1,692 s):

.. code-block:: text

   port register trim 1: port registers up to 50.1 ps from the mean at SS or FF, 11 moved
   port register trim 2: port registers up to 41.8 ps from the mean at SS or FF, 63 moved
   port register trim 3: port registers up to 26.0 ps from the mean at SS or FF, 8 moved
   port register trim 4: port registers up to 25.7 ps from the mean at SS or FF, 0 moved
     port registers: 1100, furthest 17.4 ps from the mean (lanes[1].u_lane.accept_force_z[23]_reg/CLK), 0 over 30 ps
     port registers: 1100, furthest 25.6 ps from the mean (lanes[1].u_lane.accept_force_y[0]_reg/CLK), 0 over 30 ps
   worst clock pin slew, both corners: 110.1 ps (lanes[1].u_lane.accept_force_x[16]_reg/CLK)
   worst slack max 2.39, worst slack min 0.75 (placement parasitics)

The worst clock pin slew is higher than in earlier trees (48 to 65 ps). All 8
pins over 60 ps lie on one upper net of lane 1's accept branch,
``clknet_2_1_0``, 19 loads over 109 x 49 um, which the trim's moves had
stretched. A session with the TT libraries on the same database read
no clock pin over 60 ps (worst 25.3 ps). Sign-off's clock check at TT
decides it.

Global route
------------

5,467 s, no overflow (M2 46.3% of its capacity, M4 32.5%, M6 30.2%):

.. code-block:: text

   port hold margin: 1066 capture clock pins get 20 ps more hold uncertainty for the repair
   direct hold margin: 3183 capture clock pins get 10 ps more hold uncertainty for the repair
   [INFO RSZ-0032] Inserted 1447 hold buffers.
   slew splits: 3 nets
   worst slack max -48.87, tns max -911.50, worst slack min -15.33, tns min -26.13
   clkbuf_0_lanes[1].u_lane.slot_clk/A   320.00  373.00  -53.00 (VIOLATED)
   Design area 36104 um^2 57% utilization.

Setup is 27 ps and hold 10.6 ps worse than full-08's global route (-21.9
and -4.7). The slew miss is on the input of the root buffer below lane 1's
slot gate: the clock gate drives a long wire to it, and no repair touches a
tree net.
