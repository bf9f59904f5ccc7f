cts-05: clock gate copies near their registers, on the one-pass netlist
=====================================================================

full-03's worst setup path after routing (-28.2 ps at SS) ended at the
enable of lane 1's head gate. The gate drove 214 registers over 120 by
46 um, so the tree below it was three levels deep, with delay cells for the
balance inside the branch, and its clock pin arrived 324 ps before the
registers of the path's launch. The enable therefore had the period less
that insertion delay and the gate's 50 ps setup time.

These trials cut such gates into copies, each placed in the middle of a
group of its registers, so that each copy's branch is shallow. They ran the
clock tree and global routing stages on the placed database of synth-03
(the one-pass ABC script, placement of af29968's flow at 4 threads), from a
scratch checkout of 8741721 with the stage script changed, at 4 threads,
beside full-04's detailed route. The comparison is the same placement's tree
with the tree cells kept out of repair (synth-03, "What moved the tree"),
and full-03.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates cut, copies
     - Hold endpoints before repair
     - Hold buffers
     - WNS after the tree (ps)
     - Tree check
   * - synth-03, tree cells kept out of repair (no copies)
     - none
     - 9,135
     - 1,152
     - -17.6
     - passed
   * - t6: every gate over 48 registers, copies ICGx1
     - 54 of 70, 334
     - 7,562
     - 7,037
     - +10.0
     - failed, a port register 55.3 ps from the mean at SS
   * - t7: as t6, gates and copies ICGx4
     - 54 of 70, 334
     - 7,385
     - stopped during hold repair
     - not reached
     - not reached
   * - t8: gates whose enable has under 350 ps of slack on ideal clocks, ICGx4
     - 11 of 70, 59
     - 9,149
     - 111
     - -0.5
     - passed

What each trial showed
----------------------

- t6 met setup after the tree, but its 334 new branches left the balance
  coarse: paths from one copy's registers to another's were 30 to 40 ps
  apart at FF (for example ``current_counts[235]_reg`` at 211 ps and
  ``u_slot_allocator.next_counts[233]_reg`` at 254 ps), and nearly every scan
  input between such registers took a hold buffer of its own: about 6,000
  of the 7,037 lead to an SI pin. The copies were ICGx1, the RTL's gate, whose
  output slew reached 104 ps at SS on 8 fF; the migration-out port
  registers behind one copy came out 55.3 ps from the mean at SS and
  24.2 ps at FF after repair, and the stage's check failed.
- t7 made every cut gate and copy an ICGx4. It found as many hold endpoints
  as t6 (7,385), so the hold cost came from the number of branches and not
  from the gate's drive; it was stopped in hold repair.
- t8 cuts only the gates whose enable is short of slack. On ideal clocks at
  placement the enables of 11 gates have under 350 ps (from 132.7 ps at lane
  1's port gate to 348.6 ps at the energy pair gate; the head gates 209.5
  and 219.4 ps), against the 324 ps that full-03's head gate lost after
  routing. They became 59 copies.

t8, the tree
------------

.. code-block:: text

   clock gates cut: 11 of 70, copies added: 59
   balance round 6: branches up to 24.9 ps and port registers up to 29.3 ps from the mean
   port register trim 4: port registers up to 23.6 ps from the mean at SS or FF, 0 moved
   worst slack max -159.86   (before repair)
   worst slack min -81.90
   [INFO RSZ-0046] Found 9149 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 111 hold buffers.
   worst slack max -0.50
   worst slack min 11.28
   clock clk corner ss: 10730 sinks, mean 496.3 ps, from 457.5 to 528.5 ps
     port registers: 1100, furthest 22.3 ps from the mean (pos_y[53]_reg/CLK), 0 over 30 ps
   clock clk corner ff: 10730 sinks, mean 292.0 ps, from 260.3 to 317.7 ps
     port registers: 1100, furthest 20.4 ps from the mean (pos_y[53]_reg/CLK), 0 over 30 ps
   clock clk corner ss: 5th to 95th percentile 484.9 to 509.4 ps, spread 24.5 ps
   clock clk corner ff: 5th to 95th percentile 275.2 to 306.7 ps, spread 31.5 ps
   worst clock pin slew, both corners: 49.1 ps (pos_x[23]_reg/CLK)

After the tree the worst endpoint is ``lanes[0].u_lane.accept_record[158]_reg``
(-0.5 ps); a head gate copy's enable has 6.5 ps and a port gate copy's
10.5 ps.

t8, global route
----------------

.. code-block:: text

   Total          6673313       1599253           23.96%             0 /  0 /  0
   M2              717948        328195           45.71%             0 /  0 /  0
   worst slack max -60.47     (before repair)
   worst slack min -22.39
   [INFO RSZ-0032] Inserted 79 hold buffers.
   Design area 35753 um^2 56% utilization.
   worst slack max -12.28
   tns max -16.22
   worst slack min 8.01

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - full-03
     - t8
   * - extra iterations to no overflow
     - 5
     - 6
   * - M2 demand
     - 338,458
     - 328,195
   * - setup before and after repair (ps)
     - -78.5, -52.1
     - -60.5, -12.3
   * - hold after repair (ps)
     - -43.6 (RSZ-0064 on a scan input)
     - +8.0
   * - violating endpoints after repair
     - not counted
     - 3, all ``u_step_control.drop_count`` from ``u_migration_in.read_pointer[0]_reg``

The one-pass ABC script and t8's gate copies are taken into the flow
(flow/synth.abc, flow/synth.tcl and flow/cts.tcl). Not tried: the copies on
the committed netlist of full-03 alone, so the two changes' shares of the
gain are not separated; a threshold other than 350 ps; and the detailed
route of this database.
