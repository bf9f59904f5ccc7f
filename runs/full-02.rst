full-02: second pass to GDS, with no global-route overflow
==========================================================

``make cts`` and then ``make signoff SIGNOFF_FLAGS=--record``, eight
threads (twelve in detailed routing and the ECO), in a checkout of its own
that started empty. The first stages ran at 14eed15, the clock tree at
2b8dcb8 and the rest at ad66605. Synthesis, floorplan, scan and placement
have the same inputs at all three commits, so ``make`` at ad66605 finds them
up to date. The netlist is the one that keeps the atom store apart until
ABC has mapped it (ce9e32d), and the clock tree is that of cts-04 with the
port register trim below.

.. code-block:: text

   1_synth: done in 479 s              82,371 cells, 32,610 um2 with the SRAMs
   2_floorplan: done in 199 s          die 321.246 x 200.880 um, utilization 51.9%
   2_1_scan: done in 21 s
   3_1_global_place: done in 1320 s    worst slack -73.6 ps (ideal clocks)
   3_place: done in 196 s              worst slack -1.0 ps, SLVT 5.0%, 34,329 um2
   4_cts: done in 1666 s               -25.3 / -208 ps setup, -8.2 ps hold
   5_1_global_route: done in 1704 s    overflow 0, -39.3 / -190 ps setup, -0.6 ps hold

Clock tree
----------

The first run of the stage failed its own check: six port registers of the
migration-in queue lay 30.8 ps from the SS mean, against 30. The balance
moves whole leaves and aims at SS, and the late registers shared a branch
whose every leaf within reach arrived as late.

.. code-block:: text

   balance round 6: branches up to 33.3 ps and port registers up to 42.7 ps from the mean, 58 moved, 93 delayed, 99 left
   clock clk corner ss: 10730 sinks, mean 457.6 ps, from 425.3 to 493.1 ps
     port registers: 1097, furthest 30.8 ps from the mean (u_migration_in.port_record[0]_reg/CLK), 6 over 30 ps
   CLOCK TREE CHECKS FAILED

The stage now ends the balance with a trim of single port registers: each
one more than 20 ps from the mean at either corner moves to the net of its
own branch within 40 um that brings it nearest the mean at both. Limited to
leaf nets, the trim found no better net (30.8 ps left, checked on the failed
stage's database). Any net of the branch may take a register, since a
register drives no clock, and two rounds then moved 216 registers.

.. code-block:: text

   port register trim 1: port registers up to 30.8 ps from the mean at SS or FF, 135 moved
   port register trim 2: port registers up to 28.6 ps from the mean at SS or FF, 81 moved
   port registers: 1097, furthest 18.8 ps from the mean (u_migration_out.valid_q_reg/CLK), 0 over 30 ps   (SS)
   port registers: 1097, furthest 21.9 ps from the mean (lanes[0].u_lane.accept_force_x[19]_reg/CLK), 0 over 30 ps   (FF)
   clock clk corner ss: 5th to 95th percentile 443.1 to 473.1 ps, spread 30.0 ps
   worst clock pin slew, both corners: 65.0 ps (u_migration_in.port_record[71]_reg/CLK)
   [INFO RSZ-0032] Inserted 360 hold buffers.

Hold repair at this stage needed 360 buffers, against 8,156 in cts-04 on
the old netlist. We have not found out why, and did not count the
endpoints by pin.

Global route
------------

The first pass on the stage's database overflowed 1,073 edges at the flat
layer adjustment of 0.25 (M4 651, M2 324, M6 98). The report put the edges
over the macros, where M6 is the only horizontal layer, and at their pin
edges, where routes that M6 could not take fell to M4 and M2. Trials on a
copy of that database, first pass only:

.. list-table::
   :header-rows: 1

   * - Adjustment
     - M2
     - M4
     - M6
     - Total
   * - 0.25 on M2 to M7
     - 324
     - 651
     - 98
     - 1,073
   * - same, M6 at 0.10
     - 32
     - 106
     - 6
     - 144

With M6 at 0.10 and the stage's 50 extra iterations allowed, three
iterations removed the rest. The stage now sets M6 to 0.10, and in the run
the global route, both incremental routes of repair and the M7 band check
passed:

.. code-block:: text

   Total          7040788       1548713           22.00%             0 /  0 /  0
   M7 capacity against M6: 0.679
   worst slack max -39.27
   tns max -189.86
   worst slack min -0.56

The worst path is stage D of lane 1, a ripple of MAJ cells through the
drift add, from ``old_position[34]`` to ``drift_record[185]``. Its launch
clock arrives at 515.5 ps and its capture clock at 437.3 ps, so the path
loses 78 ps to skew between two registers of one lane, and misses by 39.
The balance estimated the clock wires on M5 and placed the registers of the
lanes within 425 to 493 ps at SS. The router put them on M4 to M7, and
at global route this launch register lies 22 ps beyond that range.

Detailed route
--------------

The first try ran the router to its own end, with twelve threads. The
first iteration took 50 minutes, peaked at 37.3 GB and left 28,418
markers, nearly all of them on M2:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    304      0    242      0     62      0      1      0
   EOL                  0      0   1831      0    194      0    142      0      7      0      4      0      0
   Metal Spacing      368      0    626      0   1292      0    431      0     93      0     15      0      0
   Recheck             12      0   4377      0   2654      0    749      0    182      0     45      0      2
   Short                0      3   2428     61    450     15    361     39     88     13    151      4      1
   eolKeepOut           0      0   9846      0    725      0    555      0     27      0     18      0      0

The second iteration had brought them to 16,355 after 70% of the die and
45 minutes. At that pace the route would not have ended within the session,
and a stopped router writes nothing, so we stopped it and started the stage
again with ``DETAIL_ITERATIONS=0``, which ends the router after its first
iteration and lets the ECO pass the database on unchanged. The second try
repeated the first iteration exactly (28,418 markers) and took 64 minutes
in all, with extraction and reports.

.. code-block:: text

   router markers                 missed   28418
   signals in reserved metal      met      0 in 33 M7 bands, 0 on M8 or M9
   antenna                        not run  no layer of the technology LEF has an antenna rule
   setup at ss (ps)               missed   -32.0
   hold at ff (ps)                missed   -5.9
   slew, load and fanout limits   missed   212 pins
   port register offset (ps)      missed   33.0, limit 30
   lane register fanout           met      18 (lanes\[0\].u_lane.u_energy_term.u_mass_rows.digits\[3\].high_reg), limit 32
   SLVT share                     met      5.1%, limit 35%

The worst setup paths after extraction are stage D of lane 1 again
(``kicked[29]`` to ``drift_record[185]``, -32.0 ps), the write select of
bank 0 into both of its SRAMs (-24.9 ps) and the prefetcher's read pointer
of lane 0 into the accept registers (-18.0 ps). The port register offset is
the route stage's own estimate. With routed clock wires the register mean
moved from 457 to 421 ps at SS, and four port registers lie 30 to 33 ps
from the FF mean.

The markers point at M2. The global router counted M2 at 0.25, the same as
the other layers, and gave it 36% of its capacity, the most of any layer,
while the end of line keep-outs show that the cells' M2 pin access leaves
less room than that. The next pass should count M2 lower in global routing
and judge the change by the first iteration's markers.

Sign-off
--------

``make signoff`` built the views and then ran the sign-off command (six
jobs, with ``--record``) beside the own checks. The checkout of this run
does not lie beside the folder of the locked limits, so ``lock`` was not
compared in it (N/A). CI compares it on every landing.

.. code-block:: text

   check_floorplan  PASS   scan chains 8 x 1339/1340 on clk, 1 x 1199 on cfg_clk, 0 synchronizers chained
   reset_x          PASS   RESETX PASS: 1020 core cycles sampled
   scan_shift       PASS   SCAN PASS: 9 chains shifted 2744 cycles
   check_targets    PASS   m7 reservation: 33 bands, 197 nets on M7, 0 nets in a band

   PASS  gatesim      18 of 18 items passed, 769 s
   OPEN  lvs          6 of 7 items passed, 1841 s
         fail shorts: 1701 shorts: VDD to VSS to _001219_ to _001647_, ...
   OPEN  electrical   7 of 13 items passed, 2407 s
         fail slew/func/SS: 126 pins over; worst _145225_/A 0.409 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 2411 s
         fail setup/func/SS: -0.032033 ns, lanes[1].u_lane.kicked[29]_reg/QN to lanes[1].u_lane.drift_record[185]_reg/D; 43 of 25698 endpoints miss, by 0.477 ns in all
         fail hold/func/FF: -0.011603 ns, mig_in_data[176] to u_migration_in.port_record[176]_reg/D; 31 of 25691 endpoints miss
   PASS  ir           2 of 2 items passed, 2462 s
   OPEN  drc          3 of 14 items passed, 3462 s
         (11 rules, M4.S.2 124, V4.S.1-2-3 68, M4.AUX.3 66, M4.S.1 40 and others, on 139 of 693 windows)
   OPEN  clocks       14 of 16 items passed, 3550 s
         fail slew/func/TT: 69.122 ps (at most 60), u_migration_in.port_record[71]_reg/CLK; 23 of 11938 pins over

Size, structure, design, bench, coverage, equivalence, crossings,
placement, grid, power, macros, rtl, mutants, parasitics, corners,
exceptions, constrained and sdc passed every item. The port skew items of
the clocks check passed, so the port registers lie within the
specification's 30 ps at sign-off, although the route stage's own estimate
put four of them 30 to 33 ps from the FF mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-01
     - full-02
   * - global route overflow
     - 371 kept
     - 0
   * - router markers after the first iteration
     - 29,927
     - 28,418
   * - setup at SS (sign-off)
     - -53.7 ps, 104 endpoints
     - -32.0 ps, 43 endpoints
   * - hold (sign-off)
     - -15.3 ps at SS, -13.4 ps at FF
     - -3.8 ps at SS, -11.6 ps at FF
   * - clock-pin slew at TT
     - 202.8 ps, 211 pins
     - 69.1 ps, 23 pins
   * - LVS shorts
     - 1,549
     - 1,701
   * - DRC rules broken
     - 15
     - 11
   * - signal shapes in the M7 bands
     - 63
     - 0
   * - gate-level simulation
     - 16 of 18
     - 18 of 18

What failed or went unchecked
-----------------------------

- The router was stopped after its first iteration, so LVS, DRC and the
  slew limits judge an unfinished route, and the ECO stage did not run.
- The hold misses at FF are migration-in inputs into their port registers.
  Hold repair at global route used the estimated wires and left them.
- The clock-pin slew misses were not traced. The worst pin is a
  migration-in port register, and whether the trim's moves onto upper tree
  nets cause them is open.
- Routing opened 33 of its 37 items on the unfinished route (2,641 shorts,
  9,720 M2 end of line keep-outs and others), with no open net and no wire
  above M7. Levels and faults had nothing to judge, and goals passed.
- The run ended in SIGNOFF FAIL, from the record check alone: its pending
  row stood while the run's ``--record`` wrote runs/signoff.csv. The file
  is committed with this record, and the row is removed.

.. code-block:: text

   SIGNOFF FAIL neptunite_int (not signed off): 21 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   make signoff: 1 of 6 steps failed
