grt-03: a hold margin on direct register connections and a slew split, judged at global route
================================================================================================

eco-05 left two kinds of misses that no wire-free ECO can mend: hold at
scan inputs wired straight to another register's output (no cell on the
path to swap), and the slew of one scan enable net whose far pins already
missed the limit on the global route stage's own estimate. This run puts
both fixes into the global route stage and judges them there, against
full-07's global route stage (1dbb1a9).

What ran
--------

A worktree at 0a036f4 with the changes of the commit that adds this file
(flow/global_route.tcl, flow/split.tcl), and a build folder holding copies
of full-07's stage outputs up to the clock tree with their stamps, ran
``make global_route THREADS=8`` (2,558 s, against 1,918 s in full-07). Two
earlier attempts stopped: one when its script was edited during the run
(the interpreter reads the script as it goes), and one on RSZ-3006, when
the split took a net behind a clock gate for a data net (the database
escapes the brackets that the timer's names give plain, so the clock nets
were not recognised; fixed, and clock-carrying nets are now left out by
their clocks too).

The changes
-----------

- Hold margin: each register data pin driven straight by another
  register's output, with the two registers on different clock nets, has
  its capture clock pin given 10 ps more hold uncertainty for the stage's
  hold repair only, as the input-port registers already had 20 ps. On
  full-07's global route database the scan inputs that missed after
  routing had +10.1 to +13.7 ps here and lost 12 to 18 ps in the route.
  Clock gates are left out, since their enables bind setup.
- Slew split: after the last repair_design, each net with a pin over the
  slew limit on the estimate, clock nets apart, has the loads beyond half
  of its furthest load's distance moved onto a buffer (BUFx6f) placed
  where the wire before it and the longest after it are about equal.

Results
-------

From the stage's log and 5_1_global_route_timing.txt:

.. code-block:: text

   direct hold margin: 2795 capture clock pins get 10 ps more hold uncertainty for the repair (2345 direct connections on one clock net left out)
   [INFO RSZ-0046] Found 2542 endpoints with hold violations.     (full-07: 1580)
   [INFO RSZ-0032] Inserted 2502 hold buffers.                     (full-07: 136)
   slew split: net net11386, 5 of 53 loads (furthest 113.6 um) to grt_split_1 at (189.5, 115.8), wires before and after it up to 60.2 um
   slew splits: 1 nets

   figure (global route parasitics)   full-07     grt-03
   worst setup slack (ps)             -21.77      -21.88
   setup TNS (ps)                     -264.55     -490.59
   worst hold slack (ps)              -4.71       -4.71
   hold TNS (ps)                      -7.65       -7.65
   slew violators, data nets          2           0
   slew violators, clock nets         22          22
   design area (um2)                  35,909      36,004
   global route overflow              0           0

The clock nets' slew figures are estimates of nets that the tree routes
with their own rules; full-07's routed clocks passed sign-off's clock
check. Both scan inputs that missed in eco-05 now have a hold buffer of
their own (``hold22039`` into ``lanes[0].u_lane.u_kick_y.partial_carry[23]_reg/SI``
and ``hold22500`` into ``u_energy_term.u_rows_y.digits[4].middle_reg/SI``),
which the ECO can swap to R if the route takes their slack again.

Setup TNS at this stage rose by 226 ps with the same worst slack. A later
session loaded each stage database (full-07's and this run's) with its
written guides (``read_guides``, then ``estimate_parasitics
-global_routing``) and listed every setup endpoint below zero at SS:

.. code-block:: text

   figure (guides read back)          full-07     grt-03
   worst setup slack (ps)             -20.76      -20.76
   setup TNS (ps)                     -51.13      -51.13
   failing endpoints                  8           8, the same (lane 0's squares_sum)
   force_valid[0] to lanes[0].u_prefetcher.queue_count[2]_reg/D (ps)
                                      +263.8      +170.8, through hold22068 (HB4, 95 ps)

On the read-back guides the two netlists time alike, so the rise is in
the stage session's own parasitics, which were not read further. The one
path that the new netlist makes markedly slower is from ``force_valid[0]``,
where the repair put an HB4 before the input buffer, so every load of the
port carries it. With placement estimates it is the only new failing
endpoint (-29.2 ps, against 19 endpoints and -264.8 ps TNS in both
netlists). full-07's ECO took setup TNS from -277 ps to 0 with 95 swaps,
and the route decides. The guard that stops the stage when no register feeds
another across clock nets was seen to fail on a bad input: a session on
full-07's clock tree database ran the stage's block for the margin with
``all_registers`` made to return nothing, and stopped with "no register
feeds another directly across clock nets, so the direct hold margin has
nothing to act on"; with the real ``all_registers`` the same block found
3,398 capture clock pins there (before the stage's own repairs).

Not run here: detailed routing and everything after it. The changes alter
the route, so they are judged in full by the next run from an empty build
folder.
