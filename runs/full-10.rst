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

The slot gate's slew comes from the clock tree stage's long-net split.
``clkbuf_0`` under ``lanes[1].u_lane.u_slot_gate.u_icg`` (an ``ICGx1``) had a
net wider than 50 um, so the split moved it to the middle of its near half
and hung a copy on the gate's output for the far half, once per level. The
global route database shows the gate at (66.1, 70.5) driving four pins: the
root buffer at (8.0, 63.7), 58 um away, and ``clock_split_164`` and
``clock_split_18`` up to 49 um away. The stage's comment says that the
buffer after a clock gate stays beside the gate, and the split breaks that.
Skipping the split on a net whose buffer a clock gate feeds would keep it
there. That change was written and not run, and it is not committed,
because it changes every gated branch of the tree.

Detailed route
--------------

6,266 s, to 0 markers after five iterations (19,473 / 2,192 / 1,106 / 25 /
2 / 2 / 0 by the router's counts). The route stage's checks:

.. code-block:: text

   router markers                 met      0
   setup, worst of SS and FF (ps) missed   -30.0
   hold, worst of SS and FF (ps)  missed   -27.1
   slew, load and fanout limits   missed   10 pins
   port register offset (ps)      met      23.1, limit 30
   SLVT share                     met      9.7%, limit 35%

The worst hold path runs from ``force_x[18]`` into
``lanes[0].u_lane.accept_force_x[18]_reg``: the input delay counts from a
clock arrival of 229.0 ps at FF, and the register's clock arrives at
300.7 ps. Seven of the slew misses are scan-enable pins of the write
crossbar's staging gate clones (up to 340.5 ps); the others are
``_083506_/A`` (368.9 ps), ``lanes[0].u_lane.skid_record[102]_reg/SI`` and
``hold21948/Y``.

Flow ECO
--------

1,377 s. L to SL swaps met setup (+5.5 ps); 52 L to R swaps took hold from
-27.1 to -18.2 ps and then found no more cells to swap; two slew swaps left
6 pins over the limit. The routed repair is off, so the misses stand.

.. code-block:: text

   metal-free round: 177 threshold-voltage swaps, no cell moved or connected anew, every net routed
   setup 5.5 ps, hold -18.2 ps, 6 slew, capacitance or fanout violations

The finish stage was started at 22:25 UTC, and this record was written
before it ended. The views, the own checks and ``make signoff`` have not run
on this database, so full-10 has no sign-off verdict.

What failed or went unchecked
-----------------------------

- Hold at FF misses by 18.2 ps on the flow's extraction, and 6 pins miss
  the slew limit. Neither was traced past the report lines above.
- The clock tree fixes were judged on this run's tree alone.
- The full-08 figures in the README and the integration notes stay release
  1.0's, and none of them was measured on this layout.
