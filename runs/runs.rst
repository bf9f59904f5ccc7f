Runs
====

Each run below decided something in the flow. Setup is read at SS (0.63 V,
100 C) and hold at FF, with 5% OCV (10% on the SRAM) and the specification's
uncertainty. Before the clock tree every clock is ideal. For a run that
stops before global routing, Overflow is the global placement's density
overflow. Figures that use the SRAM's typical-only model are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`grid-01 <grid-01>`
     - stand-in netlist, flow uncommitted
     - floorplan, stand-in netlist
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`synth-01 <synth-01>`
     - RTL of e1862ee, flow uncommitted
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 32,611
   * - :doc:`gpl-01 <gpl-01>`
     - RTL of e1862ee, flow uncommitted
     - global placement, checks failed
     - -177.5
     - -1746
     - not run
     - 0.10
     - not run
     - not run
   * - :doc:`place-01 <place-01>`
     - RTL of e1862ee, flow uncommitted
     - detailed placement
     - -49.9
     - -1842
     - -0.4
     - 0.10
     - not run
     - 34,120
   * - :doc:`place-02 <place-02>`
     - RTL of e1862ee, flow uncommitted
     - detailed placement
     - -120.6
     - -2406
     - -0.7
     - 0.10
     - not run
     - 34,220
   * - :doc:`place-03 <place-03>`
     - RTL of e1862ee, flow uncommitted
     - detailed placement
     - -7.6
     - -15
     - -0.7
     - 0.10
     - not run
     - 34,222
   * - :doc:`place-04 <place-04>`
     - a90eed9
     - detailed placement
     - +1.8
     - 0
     - -0.4
     - 0.10
     - not run
     - 34,228
   * - :doc:`cts-01 <cts-01>`
     - place-01 database, flow uncommitted
     - clock tree, reports stopped
     - -1.9
     - -2
     - +12.0
     - not run
     - not run
     - 35,243
   * - :doc:`grt-01 <grt-01>`
     - cts-01 database, flow uncommitted
     - global route, overflow (GRT-0229)
     - not run
     - not run
     - not run
     - 6,544
     - not run
     - 35,243
   * - :doc:`cts-02 <cts-02>`
     - place-04 database, flow uncommitted
     - clock tree
     - -97.4
     - -6782
     - -46.2
     - not run
     - not run
     - 35,410
   * - :doc:`cts-03 <cts-03>`
     - place-04 database, flow uncommitted
     - clock tree
     - -31.3
     - -429
     - +10.8
     - not run
     - not run
     - 35,403
   * - :doc:`backend-01 <backend-01>`
     - trial clock-tree database, flow uncommitted
     - views, on a stand-in without detailed routing
     - not a result
     - not a result
     - not a result
     - not a result
     - not run
     - not a result
   * - :doc:`cts-04 <cts-04>`
     - place database of full-01 (4be6dcb), flow uncommitted
     - clock tree
     - -31.2
     - -35
     - +11.2
     - not run
     - not run
     - 35,665
   * - :doc:`full-01 <full-01>`
     - 4be6dcb
     - detailed placement
     - +3.6
     - 0
     - -0.5 (ideal clocks)
     - not run
     - not run
     - 34,273
   * - :doc:`full-01 <full-01>`
     - 4be6dcb
     - clock tree
     - -13.9
     - -59
     - +11.3
     - not run
     - not run
     - 35,386
   * - :doc:`full-01 <full-01>`
     - 4be6dcb
     - global route, 50 iterations, stopped
     - not run
     - not run
     - not run
     - 16,828 in the first pass
     - not run
     - 35,386
   * - :doc:`full-01 <full-01>`
     - 54b7dae (branch from 4be6dcb)
     - global route, overflow kept after 5 iterations
     - -47.2
     - -271
     - +8.0
     - 371
     - not run
     - 35,428
   * - :doc:`full-01 <full-01>`
     - 54b7dae (branch from 4be6dcb)
     - detailed route, one iteration, then GDS and views
     - -53.7
     - -1226
     - -15.3
     - 371 kept
     - 29,927 router markers
     - 35,428
   * - :doc:`full-02 <full-02>`
     - 14eed15
     - detailed placement
     - -1.0
     - -1
     - -0.5 (ideal clocks)
     - not run
     - not run
     - 34,329
   * - :doc:`full-02 <full-02>`
     - 14eed15
     - clock tree, port register check failed
     - -25.3
     - -208
     - -8.2
     - not run
     - not run
     - not recorded
   * - :doc:`full-02 <full-02>`
     - 2b8dcb8
     - clock tree with the port register trim
     - -25.3
     - -208
     - -8.2
     - not run
     - not run
     - 35,869
   * - :doc:`full-02 <full-02>`
     - ad66605
     - global route and repair
     - -39.3
     - -190
     - -0.6
     - 0
     - not run
     - 35,983
   * - :doc:`full-02 <full-02>`
     - ac82c79
     - detailed route, stopped after its first iteration, then GDS and views
     - -32.0
     - -477
     - -5.9
     - 0
     - 28,418 router markers
     - 35,983
   * - :doc:`grt-02 <grt-02>`
     - de29104, M2 adjustment 0.50
     - global route and repair of full-02's tree, first detailed iteration stopped at 60%
     - -45.3
     - -230
     - 8.0
     - 0
     - 10,186 router markers at 60%
     - not recorded
   * - :doc:`synth-02 <synth-02>`
     - b31f379, ABC step re-run from a checkpoint
     - synthesis trials, ideal clocks without wires
     - 134.9 to 239.8 (ideal)
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`synth-03 <synth-03>`
     - af29968, one-pass ABC script in a scratch checkout, 4 threads
     - clock tree, port register check failed
     - -46.4 (placed +13.5, ideal)
     - -332
     - 5.0
     - not run
     - not run
     - 35,588
   * - :doc:`full-03 <full-03>`
     - 16e07ec
     - placement (12 um east strip, density 0.50)
     - -0.8 (ideal clocks; -79.9 after global placement)
     - -1
     - -0.6
     - not run
     - not run
     - 34,347
   * - :doc:`full-03 <full-03>`
     - 16e07ec
     - clock tree, port register check failed (30.0 ps)
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - :doc:`full-03 <full-03>`
     - 5af28be
     - clock tree with buffer-net trim and driver copies
     - -12.8
     - -62
     - -37.3
     - not run
     - not run
     - 35,929
   * - :doc:`full-03 <full-03>`
     - 962c6d2
     - global route and repair
     - -52.1
     - -3,763
     - -69.7
     - 0
     - not run
     - 36,005
   * - :doc:`full-03 <full-03>`
     - 962c6d2
     - detailed route stopped after its second iteration, then GDS and views
     - -28.2
     - -504
     - -36.9
     - 0
     - 3,402 router markers (24,443 after the first iteration)
     - 36,005
   * - :doc:`full-03 <full-03>`
     - f4cf95d
     - make signoff on the capped route: SIGNOFF OPEN, 22 passed
     - -28.2
     - -502
     - -24.1 at FF, -36.9 at SS
     - 0
     - sign-off deck: 7 rules, 47 markers; LVS 127 shorts
     - 36,005
   * - :doc:`cts-05 <cts-05>`
     - placement of synth-03; tree and global route stages as committed with the record, 4 threads
     - clock tree, t8 (11 gates cut into 59 copies)
     - -0.5
     - not recorded
     - +11.3
     - not run
     - not run
     - 35,718
   * - :doc:`cts-05 <cts-05>`
     - placement of synth-03; tree and global route stages as committed with the record, 4 threads
     - global route and repair, t8
     - -12.3
     - -16
     - +8.0
     - 0
     - not run
     - 35,753
   * - :doc:`full-05 <full-05>`
     - 004da54
     - global route and repair (the one-pass netlist, 59 clock gate copies)
     - -12.3
     - -16
     - +8.0
     - 0
     - not run
     - 35,753
   * - :doc:`full-04 <full-04>`
     - f4cf95d (full-03's global route)
     - detailed route to the router's end (7 iterations, 2 h 4 min)
     - -30.2
     - not recorded
     - -37.1 (worse of SS and FF)
     - 0
     - 0 router markers
     - 36,005
   * - :doc:`full-04 <full-04>`
     - cdaaba2
     - ECO: 439 hold buffers, incremental route stopped by hand after two sweeps of the die (1,277 and 502 markers, then DRT-1231); sign-off cut off with the session
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
   * - :doc:`eco-01 <eco-01>`
     - 073acff (full-06's clock tree database, placement estimates)
     - ECO's metal-free round: 280 threshold-voltage swaps
     - -41.2 to -35.6
     - not recorded
     - -46.0 (estimates)
     - not run
     - not run
     - not recorded
   * - :doc:`full-06 <full-06>`
     - fc0eb86, empty build folder
     - global route and repair (equal to full-05)
     - -12.3
     - -16
     - +8.0
     - 0
     - not run
     - 35,753
   * - :doc:`full-06 <full-06>`
     - fc0eb86
     - detailed route to the router's end (7 iterations, 1 h 34 min)
     - -21.5
     - -131
     - -9.9 at FF (input ports into port registers)
     - 0
     - 0 router markers
     - 35,753
   * - :doc:`eco-02 <eco-02>`
     - 911e2c6 (full-06's route, stage script in a folder of its own)
     - ECO's metal-free round, own swaps: 96 threshold-voltage swaps, every net routed
     - +5.1
     - 0
     - -9.9
     - 0
     - 0 router markers
     - 35,753
   * - :doc:`full-06 <full-06>`
     - b5e3240
     - make signoff on the finished route, ECO passed by: SIGNOFF FAIL, 23 passed; failed grid, ir; open slack, electrical
     - -21.5
     - -131
     - -8.5 at FF
     - 0
     - sign-off DRC and LVS passed; routing 6 of 6
     - 35,753
   * - :doc:`eco-03 <eco-03>`
     - 2743110 (full-06's route, ECO and finish redone in its build folder)
     - ECO's metal-free round and the tied tree cells through sign-off's slack, electrical, grid, IR, parasitics and clocks checks: PARTIAL; grid, IR, clocks, parasitics passed; setup met; hold and 10 slew pins open
     - +5.1
     - 0
     - -8.5 at FF
     - 0
     - 0 router markers (not judged again)
     - 35,753
   * - :doc:`full-07 <full-07>`
     - 1dbb1a9
     - global route and repair (limit margins, port hold margin)
     - -21.8
     - -265
     - -4.7
     - 0
     - not run
     - 35,909
   * - :doc:`full-07 <full-07>`
     - 1dbb1a9, every stage and sign-off from an empty build folder
     - detailed route to its end, ECO's metal-free round, GDS, views, sign-off: SIGNOFF FAIL, slack (hold) and electrical (slew) failed, 26 passed
     - +2.8
     - 0
     - -6.3 at FF
     - 0
     - 0 router markers; sign-off DRC and LVS passed
     - 35,909
   * - :doc:`eco-04 <eco-04>`
     - fb7a68a (full-07's route, stages up to the route up to date)
     - ECO's routed repair, 25 delay cells and one slew split, 52 nets touched: detailed route stopped after 6,660 s (1,129 markers after iteration 0, DRT-1231 in iteration 2)
     - +2.2 (before the route)
     - 0
     - -6.3 at FF (before the route)
     - 0
     - 1,033 router markers when stopped
     - 35,909
   * - :doc:`eco-05 <eco-05>`
     - 0a036f4 (full-07's route, stages up to the route up to date)
     - ECO's metal-free round with L to R hold swaps, GDS, views, sign-off: SIGNOFF OPEN, 26 passed; open slack (hold, 2 endpoints) and electrical (slew)
     - +2.8
     - 0
     - -2.4 at FF
     - 0
     - 0 router markers; sign-off DRC and LVS passed
     - 35,909
   * - :doc:`grt-03 <grt-03>`
     - commit that adds grt-03 (full-07's stages up to the clock tree)
     - global route and repair with the direct hold margin and the slew split
     - -21.9
     - -491
     - -4.7
     - 0
     - not run
     - 36,004
   * - :doc:`full-08 <full-08>`
     - 5090201, every stage and sign-off from an empty build folder
     - detailed route to its end, ECO's metal-free round, GDS, views, sign-off: SIGNOFF FAIL, every check of the design passed, slack and electrical failed only on eco-05's pending rows, under which nothing failed
     - +3.0
     - 0
     - +0.001 at FF
     - 0
     - 0 router markers; sign-off DRC and LVS passed
     - 36,004
   * - :doc:`full-08 <full-08>`, release sign-off
     - 482d546 (full-08's stages, every one up to date), release 1.0
     - views read back, sign-off and own checks again with signoff/pending empty: SIGNOFF PASS, 28 passed, every own check passed
     - +3.0
     - 0
     - +0.001 at FF
     - 0
     - 0 router markers; sign-off DRC and LVS passed
     - 36,004
   * - :doc:`full-09 <full-09>`
     - 355e3c7 (release 1.0's stage inputs), every stage from an empty build folder
     - release 1.0 database rebuilt to the final stage for the 1.1 ECO; views and sign-off not run again
     - +3.04
     - 0
     - 0.00 at FF
     - 0
     - 0 router markers
     - 36,004
   * - :doc:`eco-06 <eco-06>`, attempt 3
     - 6ca7802 to 4078db7 on full-09's database
     - ATOM_COUNT ECO: 256 cells added, 0 moved, 912 nets routed with the rest held, finished by hand past its failed marker check; sign-off trial: frozen, placement, grid, LVS passed; routing and DRC failed on corner spacing
     - +1.93
     - 0
     - -12.97 at FF
     - not run
     - 0 router markers; sign-off routing 119 corner-spacing markers, DRC 46 in 139 windows
     - 36,036
   * - :doc:`eco-07 <eco-07>`
     - 19acfce to e42267a on full-09's database
     - ATOM_COUNT ECO: scan hop repaired (equiv passed), 278 cells added, 0 moved, route in three rounds with guards (815 nets), finish; closing make signoff: ECO SIGNOFF FAIL (slack, electrical; power and IR not run; routing and DRC open)
     - +0.37
     - 0
     - -0.11 at FF
     - not run
     - 0 router markers; sign-off routing 35 corner-spacing markers, DRC 10 in 139 windows
     - 36,038
   * - :doc:`full-10 <full-10>`
     - 767176d (status hold) from an empty build folder to the route, clock tree at b6819ad and 6cc7130; flow ECO at 5077eeb; closure ECO at 0104887; sign-off at dbe49fc
     - clock tree failed its port register check twice (59.6, 38.5 ps), passed at 6cc7130 (17.4 ps SS, 25.6 ps FF); detailed route to 0 markers; flow ECO (SDC after the parasitics); closure ECO (18 cells, 88 nets routed against held wires, no new marker between nets); sign-off at 9634aee failed drc (the closure stage wrote its database after extraction, which drops the router's patches); closure rerun at 0104887; sign-off at dbe49fc: SIGNOFF PASS (port register arrival 38.4 ps against the specification's 30 ps, pending)
     - +5.59 (flow extraction); +3.25 sign-off at SS
     - 0
     - +0.44 at FF (flow extraction and sign-off)
     - 0
     - 0 router markers; sign-off DRC passed (139 of 693 windows, and a second draw of 139 with --seed 2); routing passed
     - 36,106 (final)
   * - :doc:`full-11 <full-11>`
     - full-10's stages to the flow's ECO; closure at 1ce7e53; second closure pass at 4d5af1f; finish, views and sign-off at a6c7863
     - targets check fails on full-10's final database (port register 39.8 ps at FF); closure puts lane 1's port register buffer on the level-1 net (port registers within 23.1 ps) but hold -5.5 ps; second closure pass (12 delay cells, 45 nets): hold +0.6 ps; views read-back failed on net names shared with instances, renamed in finish; sign-off at a6c7863: SIGNOFF PASS, signoff/pending empty
     - +5.62 (flow extraction); +3.42 sign-off at SS
     - 0
     - +0.55 at FF (flow extraction and sign-off)
     - 0
     - 0 router markers; no new marker between nets; sign-off DRC passed (139 of 693 windows); routing passed
     - 36,107 (final)
