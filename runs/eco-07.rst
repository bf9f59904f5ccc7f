eco-07: ATOM_COUNT ECO, scan hop repaired and the route in rounds
=================================================================

The fifth route attempt of release 1.1's ECO and the first sign-off of an
ECO database in full. It started from full-09's 1.0 database in the build
folder that eco-06 used, where every 1.0 stage read "up to date" from its
content stamps. Flow files: 19acfce and later commits of this session,
named below where they matter.

Equivalence of attempt 4
------------------------

eco-06's fourth attempt was taken through the finish stage and the stream
by hand, past its failed marker check, and judged by sign-off's logic group
(``signoff run signoff/neptunite_int_eco.toml --only
size,equiv,rtl,structure,crossings,frozen``):

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       7 of 7 items passed
   FAIL  equiv        5 of 6 items passed
         fail registers: 3 of 11971 registers' next states differ from the synthesised
         netlist: lanes[1].u_lane.force_ready_q_reg, lanes[1].u_prefetcher.queue_count[1]_reg,
         lanes[1].u_prefetcher.queue_count[2]_reg
   FAIL  rtl          5 of 6 items passed (the same three registers against the RTL)

The patch had put ``status_atom_count[3]_reg`` after
``lanes[1].u_prefetcher.queue_count[1]_reg`` in its chain, and moved the
input of the hop's first cell, 1.0's hold buffer ``hold21171``, to the new
flop's QN. That buffer drives two logic gates (``_127923_`` B and
``_090511_`` A) as well as the next hold buffer of the chain, so the
queue count's own logic read the new flop. The scan shift check passed on
that database, since it shifts only. From 19acfce the patch leaves a QN net
only through a buffer whose every load, through further buffers, is a scan
input or a ``scan_out`` port; ``status_atom_count[3]`` and ``[4]`` now
follow ``lanes[1].u_prefetcher.data_valid_reg``.

The timing of attempt 4 (flow/eco_timing.tcl, flow's extraction), with the
delay cells in front of the 22 core flops' D pins that eco-06 added after
attempt 3:

.. code-block:: text

   worst setup slack 1.23 ps, worst hold slack 0.12 ps
   Touched endpoints: 843, the worst for hold claim_record[291]_reg/SI +5.43 ps
   touched endpoints under 2 ps of hold: 0

Route in rounds
---------------

eco-06 showed that the held-wire route ends at 0 markers while the
whole-die check of its splice finds corner spacing between routed wires
and held ones. A -box check of attempt 4's held session
around one of them found only markers of the routed net alone there, not
the corner spacing that the splice shows. A -box check can leave out
markers of nets that leave the box, so this points to, but does not prove,
a router and checker that do not see a held wire's corner.

The route stage (flow/eco_route.tcl, scripts/eco_route_round.py) now runs
in rounds. Round 0 routes every changed net as before. The whole-die check
of each splice is compared with the check of the patched database; every
new marker between two nets or with a cell names a routed net, which the
next round routes again with all else held, and a guard rectangle is added
to the held net in that marker: it fills the gap between the two tracks
and reaches 20 nm (the corner spacing of M2 and M3) beyond the marker along
them, so the router keeps its spacing to that line end. A route that is
not clean after 8 iterations adds the held nets in its markers to the
round. A marker of one net alone is listed but not mended: the same
checker gives 754 such markers on the patched database, which carries
1.0's wires, and 1.0 passed sign-off's routing and DRC checks, so sign-off
judges those.

``make eco_route THREADS=8 ROUTE_THREADS=12`` at e42267a's flow files
(their content is that of the stage run, which started before the commit)
ran the patch stage again (153 s: 800 changed nets, 437 of them over a new
cell, 37 clock leaf nets) and the route stage in 4,516 s:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router
     - Whole-die check
     - New markers (between nets)
   * - patched
     - none
     - none
     - 843 markers, the reference
     - none
   * - 0
     - 800, then 801 with ``_025881_``
     - 7 markers after 8 iterations (390 s), then 0 (420 s)
     - 1,045
     - 202 (158: corner spacing 42 on M2, 115 on M3; one end-of-line keepout)
   * - 1
     - 120, then 129 and 130 with 10 held nets named by the router; 156 guards
     - 17, then 1, then 0 (476 s)
     - 952
     - 109 (68: corner spacing 20 on M2, 46 on M3; two end-of-line keepouts)
   * - 2
     - 63, then 69 with 6 held nets named by the router; 205 guards
     - 6, then 0 (335 s)
     - 918
     - 75 (35: corner spacing 11 on M2, 24 on M3)

815 nets were routed in all: the 800 changed nets and 15 held nets that the
router named. The stage's last line says 817, because it counts the lines
of its list, where ``_062900_`` and ``_052990_``, named in rounds 1 and 2,
stand twice. The markers between nets fell by about half a round (158, 68,
35), since each reroute can meet a held line end that no guard marks yet.
The three rounds, the stage's budget, ran out with 35, which
reports/eco_route_markers.txt of the ECO lists, and check_eco_route fails
on them. The markers of one net alone stayed at 40 to 44 a round.

Finish and timing
-----------------

``make eco_build`` ran the finish stage (216 s) and the ECO's timing
report (flow/eco_timing.tcl, the flow's extraction), which failed on the
block's worst hold:

.. code-block:: text

   Clock arrival of the siblings on the 18 leaves with new registers:
   2.6 to 8.4 ps later at SS, 0.9 to 4.7 ps later at FF
   Touched endpoints: 826, the ten worst for hold (ps)
   claim_record[291]_reg/SI                    4.60    711.41
   claim_record[260]_reg/SI                    7.62    709.32
   claim_record[263]_reg/SI                    8.40    611.24
   claim_record[261]_reg/SI                    9.35    702.97
   claim_record[268]_reg/SI                   10.22    602.54
   claim_record[307]_reg/SI                   10.25    698.35
   _129584_/SI                                10.32    705.39
   lanes[1].u_lane.go_accept_reg/SI           11.61    653.44
   lanes[1].u_lane.u_energy_term.u_rows_z.digits[0].middle_reg/SI  12.10  703.49
   claim_record[297]_reg/SI                   12.36    597.63
   touched endpoints under 2 ps of hold: 0
   worst setup slack 0.37 ps, worst hold slack -0.11 ps

Every endpoint that the ECO touches keeps more than 2 ps of hold at FF.
The block's worst hold endpoint, which the ECO does not touch, went from
0.00 to -0.11 ps, and setup from +3.04 to +0.37 ps. The views were not
built, since they follow the timing report. The flow's own report at SS
also shows 24 clock-gate SE pins over the 320 ps slew limit (1.0's showed
none), below.

The picture (runs/eco-07.png, by ``make eco_picture``, scripts/eco_picture.py)
shows the final ECO database with the 278 ECO cells in red, in a band of
the core between the two macro groups, from the die's middle down to its
lower left.

Sign-off
--------

The closing ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record``
ran at e42267a from 05:51 UTC. It started on the build folder of this run:
every 1.0 stage and the ECO's patch and route stages read up to date from
their content stamps, the 1.0 views were built (590 s; full-09 had not
built them), and ``eco_build`` failed at the ECO's timing report as above.
The ECO's sign-off run:

.. code-block:: text

   PASS  lock, size, structure, bench, design, crossings, equiv, coverage,
         frozen, gatesim, mutants, placement, lvs, grid, rtl, parasitics,
         corners, macros, clocks, exceptions, constrained, sdc, goals (23)
   ERROR power, ir      power.workload "test=workload" names no bench run: the
                        patched design.json names each run with its case file
   FAIL  electrical     slew over 0.32 ns at 24 pins in both modes at SS, TT
                        and FF, worst u_write_crossbar.staging[2].u_staging_gate.
                        u_icg_clone_8/SE 0.411 ns at FF; port_buffers: cfg_in_frame
                        meets logic with no buffer
   FAIL  slack          hold at FF -0.111 ps, lanes[1].u_prefetcher.entries[292]_reg/QN
                        to lanes[1].u_lane.accept_carry[80]_reg/D, 3 of 25,816
                        endpoints, -0.248 ps in all, in func and shift
   OPEN  drc            M2.S.6 2, M3.S.6 8 in 139 of 693 windows
   OPEN  routing        corner spacing 11 on M2, 24 on M3
   figures: cells_added=278 cells_removed=0 cells_resized=0 cells_moved=0
            nets_rerouted=804 setup_slack_ns=0.000374 hold_slack_ns=-0.000111
            wire_length_um=9.2021e+05 synth_cells=75761
   SIGNOFF FAIL neptunite_int-eco (not signed off): 23 passed; failed: power,
   ir, slack, electrical; open: routing, drc

So the scan hop repair holds (equiv, rtl and gatesim passed), and the
route rounds took sign-off's corner spacing from 119 (eco-06 attempt 3) to
35 and the deck's from 46 to 10 in the same windows. Three misses are new:

- The 24 slew pins are the SE pins of the write crossbar's clock gates on
  net11411, which the new flops ``u_step_control.beat_count[2]``, ``[3]``
  and ``[10]`` joined through their anchors' scan enable. That net has 95
  loads and 306 um of wire in 1.0, where its worst pin had 0.312 ns
  against 0.32; with three loads more and its route redone it has 328 um
  and 0.411 ns. The patch chose anchors by clock headroom only.
- ``cfg_in_frame``: the patch reads the port's net itself for the ring's
  frame input, where 1.0 has only the port buffer.
- The hold miss is 1.0's worst endpoint (+0.001 ps at sign-off), with no
  ECO net on its path; the ECO moved it by 0.11 ps, through the siblings'
  clock or the new wires' coupling, which was not traced.

The power and IR drop checks did not run: the ECO configuration named the
workload as 1.0's does, and its bench runs carry their case files. The name
was corrected after the closing run (``test=workload,case=workload.txt``)
and ``signoff run signoff/neptunite_int_eco.toml --only power,ir`` ran on
the same database, beside the closing run's 1.0 half:

.. code-block:: text

   PASS  power        4 of 4 items passed: 83.37 mW on the run
                      test=workload,case=workload.txt, mode func, corner TT
   PASS  ir           2 of 2 items passed: VDD 1.548 % (10.8 mV), VSS 1.278 % (8.95 mV)
   SIGNOFF PARTIAL neptunite_int-eco (--only power,ir)

The 1.0 half of the same run, on 1.0's database, ended in SIGNOFF PASS
(28 passed), and its 17 recorded figures equal the committed ones. The
verdict lines of both halves and the own checks are in
runs/eco-07-signoff.txt. ``make signoff`` as a whole failed: 3 of 11 steps
(eco_build, signoff_runs, check_eco_route). ``runs/signoff.csv`` holds the
ECO's 16 figures of the closing run and its power (83.374 mW) from
``--only power --record`` after the workload's correction; its hold figure
is the failing -0.000111 ns.

The own checks of the closing run: scan_shift_eco SCAN PASS (chains 3, 4,
5 and 8 at 1,357, 1,343, 1,342 and 1,210 flops, 2,778 cycles), reset_x_eco
RESETX PASS, check_targets_eco passed, check_eco_route failed (35 new
markers between nets, the route's own count of the same corners).
