full-01: first pass to GDS on the floorplan with the lanes between the groups
============================================================================

``make`` at 4be6dcb, eight threads, in a checkout of its own. The RTL is that
of a90eed9, so synthesis was taken over from place-04 with its stamp. The
floorplan is the one of F1 in the design review: a 12 um strip for the force
and position port registers, group L, the lanes, group R and the migration
strip, with the clock pin in the middle of the lane region.

.. code-block:: text

   die 321.246 x 200.880 um, core 319.086 x 198.720 um, utilization 52.0%
   west strip 12.00 um, group 90.50 um, lane region 96.09 um, middle band 30.72 um
   2_floorplan: done in 207 s
   3_1_global_place: done in 1440 s
   3_place: done in 199 s
   SLVT cells: 4360 of 82701 (5.3%)
   worst slack max 3.59
   4_cts: done in 1123 s

The first attempt stopped in detailed placement: 313 taps that ``tapcell``
put next to the end caps of the lane rows lay inside the halo blockages of
group R, and the placer rejected them (DPL-0004). The floorplan now removes
such taps (e2df9fa). Two more attempts stopped in the clock tree stage's
placement check (DPL-0011), because the global padding reached from the end
caps into the A macros of group L. The SRAMs and the end caps now take no
padding (4be6dcb).

Placement and clock tree
------------------------

Placed with ideal clocks, setup met by 3.6 ps. The paths that decide it are
those of place-04: the arrival queue's read pointer into the drop count and
into the arrival channel's ``pos_z`` register.

The clock tree of this run is the one of cts-03, not cts-04 (which came
later and ran on this run's placed database):

.. code-block:: text

   clock clk corner ss: 10730 sinks, mean 386.6 ps, from 320.9 to 443.9 ps
     port registers: 1101, furthest 20.6 ps from the mean (pos_z[24]_reg/CLK), 0 over 30 ps
   clock clk corner ff: 10730 sinks, mean 237.8 ps, from 190.6 to 279.7 ps
   [INFO RSZ-0032] Inserted 4963 hold buffers.
   worst slack max -13.88
   tns max -59.45
   worst slack min 11.34

The worst setup endpoint is the enable of ``lanes[0].u_lane.u_port.u_port_gate``
from ``pos_ready[0]`` (-13.9 ps), then stage D of lane 1 (``kicked`` to
``drift_record``, -13.8 ps).

Global route
------------

Global routing overflowed in its first pass, almost as much as grt-01 on the
old floorplan:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1084040        386298           35.64%             5 /  0 / 2003
   M4             1117531        350969           31.41%             5 /  0 / 14622
   M6             1048689        430407           41.04%             2 /  0 / 175
   Total          6731740       1680586           24.97%            12 /  5 / 16828

Every overflowed edge is horizontal and lies over a macro next to the lanes:
x = 60 to 100 um (the B macros of group L) and x = 200 to 240 um (the A
macros of group R), mostly at y = 0 to 40 and 120 to 160 um. The stage with
50 extra iterations had not converged after 40 minutes.

The loads of the SRAM read words show why. Synthesis merges the A/B read
multiplexer of each bank with the lane's choice between its two banks, so the
first gate on a read word is an AND2 or AO21 cell that the placer puts in the
lane region (x = 104 to 151 um for banks 2 and 3). Both the A and the B read
words of every bank then cross the macro between the channel and the lanes,
424 nets a bank instead of 212.

First pass through the overflow
-------------------------------

To reach a sign-off verdict in this session, the pass went on with
``ROUTE_OVERFLOW=allow`` (4e3ffa5, on a branch from 4be6dcb): five extra
iterations with the overflow kept, detailed routing stopped after eight
iterations, and no ECO. Its figures show what is open, not what the design
can reach.

Five extra iterations brought the overflow from 16,828 to 371 edges, so the
router can detour most of it. The stage with 50 iterations had been slowed by
the router's own answer to leftover overflow, which takes the non-default
rule off one clock net at a time and starts its iterations again, for each
of the 155 clock nets that have one. The first pass takes the rules off
before routing.

.. code-block:: text

   M2             1084040        392233           36.18%             2 /  0 / 46
   M4             1117531        343051           30.70%             2 /  0 / 217
   M6             1048689        428557           40.87%             2 /  0 / 107
   M7              714357         12854            1.80%             0 /  1 /  1
   Total          6731740       1756484           26.09%             6 /  1 / 371
   worst slack max -47.19
   tns max -270.51
   worst slack min 8.03

After repair at global route, the worst setup endpoints are the two port
clock gates (``pos_ready`` into ``u_port_gate``, -47.2 and -21.4 ps) and
stage D of lane 1 (``old_position`` to ``drift_record``, -29.3 ps).

Detailed routing first stopped at once on the west and east pins: the
floorplan had drawn every pin 0.024 um wide and 0.24 um deep, which is upright
on the horizontal M4, and the router found no access point on any of the 970
(DRT-0074). The pass redraws them along M4 before routing, and the floorplan
now draws them so (a7bc0d5). At eight iterations the router would not have
finished within the session, so the pass stops it after its first iteration
and keeps its markers.

Detailed route
--------------

The first iteration routed every net in 53 minutes on eight threads (29 GB)
and left 29,927 markers, as the pass expected over a global route that kept
its overflow:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29927.
   10000 violation type: Lef58EolKeepOut
    8616 violation type: Recheck
    4141 violation type: Short
    2613 violation type: Metal Spacing
    2319 violation type: Lef58SpacingEndOfLine
   Total wire length = 1021040 um.

The stage's own checks, with the parasitics that OpenRCX extracted:

.. code-block:: text

   router markers                 missed   29927
   signals in reserved metal      missed   63 in 33 M7 bands, 0 on M8 or M9
   antenna                        not run  no layer of the technology LEF has an antenna rule
   setup at ss (ps)               missed   -53.7
   hold at ff (ps)                missed   -15.3
   slew, load and fanout limits   missed   95 pins
   port register offset (ps)      missed   35.3, limit 30
   lane register fanout           met      17 (lanes\[0\].u_lane.accept_force_y\[22\]_reg), limit 32
   SLVT share                     met      4.9%, limit 35%

The worst setup paths are stage D of lane 1 (``old_position[33]`` to
``drift_record``, -53.7 ps, TNS -1.23 ns), the same logic that decided slack
at placement. The 63 wire shapes in M7 bands have not been looked at yet.
The bands are routing obstructions, so the router should count each of them
among its markers. The ECO stage passed the routed database on unchanged, as
the pass asks.

Sign-off and own checks
-----------------------

``signoff run signoff/neptunite_int.toml -j 8`` ran on the GDS and database
of this pass, beside the views, and the own checks ran beside it as separate
``make`` targets. The steps of ``make signoff`` were run that way to fit the
session, in a checkout whose stages up to the clock tree had been carried over
with their stamps.

.. code-block:: text

   PASS  design       14 of 14 items passed, 96 s
   FAIL  structure    6 of 7 items passed, 114 s
   PASS  bench        13 of 13 items passed, 155 s
   OPEN  gatesim      16 of 18 items passed, 596 s
           fail synth/test=ring: ... step 5: energy_partial 0000000000000000, expected e09acdb429a8d804
   OPEN  lvs          6 of 7 items passed, 1088 s
           fail shorts: 1549 shorts: VDD to VSS to _000044_ to _000060_, ...
   OPEN  electrical   7 of 13 items passed, 1947 s
           fail slew/func/SS: 92 pins over; worst place8176/A 0.4219 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 1951 s
           fail setup/func/SS: -0.053709 ns (at least 0), lanes[1].u_lane.old_position[33]_reg/QN to lanes[1].u_lane.drift_record[61]_reg/D
           fail hold/func/FF: -0.013404 ns (at least 0), u_migration_in.u_port.skid_data[105]_reg/QN to lanes[1]...high_reg/SI
   OPEN  drc          3 of 18 items passed, 2467 s
           note: 59968 markers lie in 18 rules that stock blocks break too, and are not judged

Structure, antenna, placement, equivalence, grid, crossings, macros, rtl,
parasitics, corners and power failed only on a pending row that had nothing
left under it, so signoff/pending no longer lists them. The gate-level ring
run fails on the synthesized netlist as well as the final one, so the fault
lies before layout. It is not found yet. The SDC checks then passed every
item but their stale pending rows, and the clocks check met the port-register
bound but found the clock-pin slew at TT at 202.8 ps against 60 (211 of
11,938 pins), from the tree of cts-03 that this pass used. IR drop passed every
item but its stale pending row. Routing and the record had not reported when
this record was written.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - floorplan (``make check_floorplan``)
     - passed
   * - four-state reset (``make reset_x``)
     - passed
   * - scan shift (``make scan_shift``)
     - passed, nine chains (eight of 1,339 or 1,340 flops, one of 1,199)
   * - targets (``make check_targets``)
     - failed: 7 nets with wires in the reserved M7 bands. SLVT 4.9%, lane
       register fanout 17, pins on their edges.

The routed layout (M1 to M6 shown):

.. image:: full-01.png
