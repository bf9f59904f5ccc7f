cts-04: the tree balanced by measurement
========================================

We read the tree of cts-03 and of the builder alone on the old placed
database, tried builder settings on the tree alone, and then changed the
stage. The whole stage ran once on the placed database of the new floorplan
(lanes between the macro groups), from a copy of the scripts, with four
threads.

Where the spread came from
--------------------------

Arrivals were measured with placement parasitics and clock wires on M5, as
in the stage. On the database of cts-03 the 10,730 register arrivals at SS
run from 319.2 to 471.3 ps, and the 5th to 95th percentile from 349.8 to
422.0 ps (72.2 ps). Most of it comes from the balance between branches.

- The builder puts the 70 clock gates on a tree of their own, in clusters of
  up to four gates 168 um across, and the 801 free registers on another. It
  balances the two with its own delay estimate. The free tree hangs behind a
  chain of eight BUFx16f delay buffers of 20 ps each, and the gate inputs
  arrive anywhere from 142 to 345 ps. The gated subtrees take 47 to 175 ps
  from the gate output to their registers, so the branch means came out from
  346 to 427 ps.
- Wide gated nets of fewer than 200 registers are not clustered, and the
  obstruction-aware legalizer stacked their leaf buffers in one column. Leaf
  nets were 110 to 160 um wide, with up to 70 ps of wire delay and 243 ps of
  slew at the far registers. Inside such a branch the registers spread by 30
  to 80 ps.
- One level-2 net of the free tree was 195 um wide with 16 loads, and its
  farthest leaf buffer switched 156 ps after the net's driver.
- The number of levels was not a cause by itself, since paths of 7 to 15
  cells arrive within the same range.

Trials on the tree alone
------------------------

Each trial built the tree on the old placed database and measured it before
any repair. Builder settings moved the gated branches against each other in
both directions, and none came near the aim. Turning the obstruction-aware
legalizer off and limiting the fanout mended most of the slew, but not the
balance.

.. list-table::
   :header-rows: 1

   * - Tree, old placed database
     - 5th to 95th at SS (ps)
     - min to max at SS (ps)
     - clock pins over 60 ps at SS
   * - builder, settings of cts-03
     - 74.9
     - 319.4 to 464.3
     - 630
   * - automatic sink clustering
     - 82.8
     - 299.6 to 496.8
     - 555
   * - clusters of 10 within 25 um, gate clusters of 2 within 40 um
     - 159.1
     - 330.5 to 526.3
     - 560
   * - fanout limit 8
     - 92.7
     - 365.3 to 538.6
     - 510
   * - fanout limit 10, clusters of 10 within 30 um
     - 128.7
     - 335.5 to 511.1
     - 495
   * - no obstruction-aware legalizer
     - 89.8
     - 330.3 to 485.5
     - 110
   * - same, fanout limit 10
     - 105.6
     - 349.4 to 561.0
     - 77
   * - same, buffers moved to their loads, wide nets split
     - 126.3
     - 362.0 to 592.9
     - 0
   * - same, with the measured balance
     - 37.0
     - 368.1 to 513.8
     - 8 (the SRAM nets)

The last row still had BUFx6f on the SRAM clock pins and no chained delay
cells. Its port registers lay within 29.8 ps of the mean at SS and 20.0 ps at
FF.

Fix
---

- The builder runs without its obstruction-aware legalizer and with a fanout
  limit of 10, which is lifted again before repair.
- Every tree buffer that another buffer drives moves to the middle of its
  loads, and every buffer net with four loads or more that is wider than
  50 um is split, the far half getting a copy of the buffer.
- The balance now measures every branch, not only the port registers. In up
  to six rounds each gated branch is brought to the register mean by moving
  its gate input to another free tree net within 100 um, directly or behind
  one or two HB delay cells. Branches within 8 ps then have their leaves
  balanced inside the branch. Buffers and gates never tap a leaf net.
- The SRAM clock buffers are tapped after the balance. They are BUFx16f,
  because the two 25 fF clock pins gave 92 ps of slew behind a BUFx6f.
- The stage reports the 5th and 95th percentile and the worst clock pin slew,
  and fails when the SS percentiles lie more than 60 ps apart.

Whole stage on the new floorplan
--------------------------------

.. code-block:: text

   tree nets split: 206
   balance round 1: branches up to 112.1 ps and port registers up to 113.5 ps from the mean, 46 moved, 113 delayed, 10 left
   balance round 6: branches up to 16.2 ps and port registers up to 27.9 ps from the mean, 30 moved, 49 delayed, 84 left
   worst slack max -112.83
   tns max -3314.59
   worst slack min -70.39
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 9088 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8156 hold buffers.
   worst slack max -31.24
   tns max -35.23
   worst slack min 11.17
   clock clk corner ss: 10730 sinks, mean 438.1 ps, from 405.9 to 465.2 ps
     port registers: 1101, furthest 18.4 ps from the mean (lanes[0].u_lane.accept_force_x[21]_reg/CLK), 0 over 30 ps
   clock clk corner ff: 10730 sinks, mean 256.9 ps, from 230.5 to 285.7 ps
     port registers: 1101, furthest 28.2 ps from the mean (lanes[1].u_lane.accept_force_y[17]_reg/CLK), 0 over 30 ps
   clock clk corner ss: 5th to 95th percentile 427.1 to 450.4 ps, spread 23.4 ps
   clock clk corner ff: 5th to 95th percentile 241.8 to 272.5 ps, spread 30.7 ps
   worst clock pin slew, both corners: 48.3 ps (lanes[0].u_lane.round_carry[143]_reg/CLK)
   clock tree checks passed

The tree holds 245 delay cells of the balance, 206 split copies and 48 delay
buffers of the builder. The SRAM clock pins arrive 37.4 to 77.3 ps ahead of
the register mean at FF. Setup repair started from 230 failing endpoints.
The stage took 20 minutes 50 seconds and 2.2 GB.

The figures of cts-03 come from the old floorplan, so the table compares
the tree more than the timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-03, old floorplan
     - cts-04, new floorplan
   * - register arrivals at SS, min to max (ps)
     - 319.2 to 471.3
     - 405.9 to 465.2
   * - 5th to 95th percentile at SS (ps)
     - 349.8 to 422.0 (72.2)
     - 427.1 to 450.4 (23.4)
   * - 5th to 95th percentile at FF (ps)
     - 214.7 to 258.9 (44.2)
     - 241.8 to 272.5 (30.7)
   * - port registers from the mean, SS / FF (ps)
     - 18.1 / 18.3
     - 18.4 / 28.2
   * - SRAM clocks ahead of the mean at FF (ps)
     - 48 to 59
     - 37.4 to 77.3
   * - worst clock pin slew (ps)
     - 243
     - 48.3
   * - setup WNS / TNS at SS after repair (ps)
     - -31.3 / -429
     - -31.2 / -35
   * - hold WNS at FF after repair (ps)
     - +10.8
     - +11.2
   * - hold buffers
     - 7,560
     - 8,156
   * - area with SRAM (um2)
     - 35,403
     - 35,665
   * - SLVT share
     - 5.2%
     - 4.7%
   * - run time
     - 45 min, five threads
     - 21 min, four threads

What failed or went unchecked
-----------------------------

- The first balance let two leaf buffers take their inputs from each other's
  nets in one round. The loops cut 184 registers off the clock (10,546 of
  10,730 were timed). Buffers and gates now tap only nets that drive
  buffers, and no register was lost afterwards.
- The first two runs on the new floorplan stopped in check_placement
  (DPL-0033, padding) after hold repair, on the A macros of banks 0 and 1.
  Taking the SRAMs out of the padding was not enough, because the locked end
  caps abut them and carry the global padding themselves. The end caps take
  no padding now.
- Setup repair left one endpoint, the enable of
  ``lanes[0].u_lane.u_port.u_port_gate.u_icg``, at -31.2 ps. A gate at the
  root of a deep subtree must be clocked early to balance its registers, so
  its enable path loses that time. The balance does not weigh the gating
  check.
- Hold repair did not shrink. The last endpoint it mended was a scan input,
  as nearly all were in cts-03, but we did not count this run's endpoints by
  pin. We expect the 5% derates on the clock paths below their common point,
  with the 12 ps margin, to outweigh the skew there, and moving gate inputs
  onto many nets of the free tree makes those paths part earlier. This is not
  measured. We did not run the stage of cts-03 on the new floorplan, so its
  7,560 buffers are no like-for-like figure.
- The FF percentiles lie 30.7 ps apart against 23.4 at SS, and a port
  register sits 28.2 ps from the mean at FF, close to the limit of 30. The
  balance aims at SS, and the delay cells scale differently from the
  buffers between corners.
- Slew was judged at SS and FF only. The sign-off limit of 60 ps holds at the
  typical corner, which the stage does not load. Routed clock nets were not
  judged.
