Neptunite-INT integration notes
===============================

``neptunite_int`` is one flat ASAP7 block of 321.246 x 200.880 um. It holds
eight ``fakeram7_256x256`` SRAMs and runs on two asynchronous clocks, the
941 ps core clock ``clk`` and the 10 ns ring clock ``cfg_clk``. These notes
give what the chip integrator needs to place, connect and time it. The
functions and cycle rules of the ports are in the *Neptunite-INT
interface*, and the derivation of the budgets in the *Neptunite-INT
specification*.

The views below are those of run full-08, which ran every stage of commit
5090201 from an empty build folder, its detailed route to the end with 0
router markers. Its sign-off passed every check of the design: setup
+3.0 ps at SS, hold +0.001 ps at FF, no pin over the 320 ps slew limit,
DRC, LVS, routing, clocks, the grid and IR drop. Its verdict was SIGNOFF
FAIL on two stale pending rows of the earlier run eco-05 alone. With them
removed, ``make signoff`` at 482d546 on full-08's stages ended in SIGNOFF
PASS, and 482d546 is release 1.0. The final netlist holds 18 R cells from the ECO's hold
swaps, besides the L and SL cells. Figures below that name full-07 or
eco-05 come from those runs (full-07's route at 1dbb1a9, and eco-05's ECO
at 0a036f4 on it) and were not measured again on full-08.

The status hold (767176d) changed the RTL after release 1.0. A transfer
that a core reset interrupts now leaves the ring's status copy with the
whole status from before the reset. Its layout is run full-11, whose views
(full-10's stages to the route at 6cc7130 and the flow's ECO at 5077eeb,
the closure stage at 1ce7e53, its second pass at 4d5af1f, finish and views
at a6c7863) are the hand-off of this RTL. Sign-off at a6c7863 passed every
check: setup +3.42 ps at SS, hold +0.55 ps at FF, no pin over the 320 ps
slew limit, DRC, LVS, routing, clocks, the grid and IR drop
(runs/full-11.rst). Every port register of ``clk`` and ``cfg_clk`` lies
within the specification's 30 ps of the mean register arrival at SS and
FF; the furthest is ``pos_y[16]_reg``, 23.1 ps after the mean ``clk``
arrival at SS, and the port budgets below count from that mean.
The figures below are release 1.0's unless they name full-11, and those
that follow the placement (chain lengths, clock arrivals, timing) differ on
full-11's views; read them from the views themselves.

The outline, the pins, the supply straps and the M7 bands are made by the
floorplan stage, and no later stage moves them. In full-07 the floorplan has
a 12 um strip at the west edge and another at the east edge, so the lane
region between the two macro groups is 114.1 um wide.

Pins
----

We read every pin from the abstract of run full-07 (1dbb1a9). There are
1,141 signal pins, none of them on the north edge, each a 0.24 x 0.024 um
stub running into the die along its layer. Positions are pin centres in um
from the lower-left corner of the die (y on the west and east edges, x on
the south edge). Every figure in the three tables equals the one that
these notes gave for run full-03, so the pins have not moved since.

The west edge carries the force and position ports on M4, 538 pins at 0.336
and 0.384 um (0.369 um on average). Lane 0 takes the north part, the arrival
channel the middle and lane 1 the south part. Inside a channel the buses
follow the table from north to south, and the lowest bit of each channel
lies furthest north. Bit counts are per channel.

================  ====  ==================  ==================  ================
Bus               Bits  Lane 0              Arrival channel     Lane 1
================  ====  ==================  ==================  ================
``force_valid``   1     199.596                                 76.236
``force_ready``   1     199.260                                 75.900
``force_x``       24    190.380 to 198.876                      67.020 to 75.516
``force_y``       24    181.500 to 189.996                      58.140 to 66.636
``force_z``       24    172.668 to 181.164                      49.260 to 57.756
``pos_valid``     1     172.284             124.284             48.924
``pos_ready``     1     171.900             123.900             48.540
``pos_x``         32    160.092 to 171.564  112.092 to 123.516  36.732 to 48.156
``pos_y``         32    148.284 to 159.708  100.236 to 111.708  24.924 to 36.348
``pos_z``         32    136.476 to 147.900  88.428 to 99.900    13.068 to 24.540
``pos_type``      4     134.988 to 136.092  86.940 to 88.044    11.628 to 12.732
``pos_id``        16    129.084 to 134.604  81.036 to 86.604    5.676 to 11.244
``pos_cell``      6     126.828 to 128.700  78.828 to 80.700    3.468 to 5.340
``pos_slot``      4     125.388 to 126.492  77.340 to 78.444    1.980 to 3.132
``pos_dropped``   1     125.004             77.004              1.644
``pos_emigrant``  1     124.620                                 1.260
``pos_step_end``  1                         76.620
================  ====  ==================  ==================  ================

The east edge carries the migration links on M4, 432 pins at 0.432 and
0.480 um (0.460 um on average). On each link the handshake bits run
outwards from the middle of the edge in the order valid, credit, link-up
and parity, and the record follows them.

==========================================  ====  ==================
Pins, from north to south                   Bits  Position
==========================================  ====  ==================
``mig_out_data``, bit 211 furthest north    212   102.492 to 199.548
``mig_out_valid`` to ``mig_out_parity``     4     100.668 to 102.060
``mig_in_valid`` to ``mig_in_parity``       4     100.188 to 98.844
``mig_in_data``, bit 0 furthest north       212   98.364 to 1.308
==========================================  ====  ==================

The south edge carries the ring, the energy ports, the clocks, the resets
and the scan ports on M5, 171 pins from x 104.748 eastwards. The ring and
energy pins lie at 0.336 and 0.384 um (0.342 um on average), in the order
of the table from west to east, and bit 0 of every bus lies furthest west.

============================================  ====  ==================
Pins, from west to east                       Bits  Position
============================================  ====  ==================
``cfg_in_frame``, ``cfg_in_data``             9     104.748 to 107.484
``cfg_rst_n``, ``cfg_clk``                    2     107.820, 108.156
``cfg_out_frame``, ``cfg_out_data``           9     108.540 to 111.276
``scan_in[8]``, ``scan_out[8]``               2     111.612, 111.948
``energy_sum_valid``, ``energy_sum``          65    112.284 to 134.220
``energy_partial_valid``, ``energy_partial``  65    134.556 to 156.444
``scan_en``, ``rst_n``, ``clk``               3     157.644, 159.612, 161.628
``scan_in[7:0]``                              8     169.500 to 305.580
``scan_out[7:0]``                             8     179.196 to 315.324
============================================  ====  ==================

The core scan pins alternate. The ``scan_out`` pin of a chain lies 9.70 to
9.74 um east of its ``scan_in`` pin, and the chains repeat every 19.44 um.

Clocks and port budgets
-----------------------

``clk`` has a period of 941 ps in ``func`` and 10 ns in ``shift``, and
``cfg_clk`` 10 ns in both. Both modes use 28 ps of setup uncertainty, 8 ps
of hold uncertainty and a 5% derate each way (10% on the SRAM). Each input
is driven by a ``BUFx4_ASAP7_75t_L`` and each output sees 10 fF.
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``.

Hold is signed off under those transitions. Every input, ``clk`` and ``cfg_clk``
included, switches with the slew that a ``BUFx4_ASAP7_75t_L`` gives into the
pin's load, and the clocks reach the registers through the tree from there. The
hand-off views are written from the same constraints with ``set_driving_cell``
removed, because ``write_timing_model`` counts a clock port's driving cell into
every arc. Their sessions therefore see ideal transitions at the ports, and on
full-08's database they printed hold of -2.7, -1.9 and -3.8 ps at SS, TT and FF.
Hold is therefore met only under these transitions. A top level that drives a
clock or an input with any other edge, and a faster one in particular, must time
the block from the netlist and SPEF with its own transitions.

A budget is the delay allowed outside the block, counted from the mean clock
arrival at the block's registers, so the insertion delay cancels. Every port
has 0 ps outside as its minimum, and hold is checked against it.

=====================================  ===========  ======  ======
Ports                                  Clock        func    shift
=====================================  ===========  ======  ======
``force_*``, ``pos_*``                 ``clk``      425 ps  4 ns
``mig_*``, ``energy_*``                ``clk``      515 ps  4 ns
``scan_in[7:0]``, ``scan_out[7:0]``    ``clk``      425 ps  4 ns
``cfg_in_*``, ``cfg_out_*``            ``cfg_clk``  4 ns    4 ns
``scan_in[8]``, ``scan_out[8]``        ``cfg_clk``  4 ns    4 ns
=====================================  ===========  ======  ======

The sign-off configuration times the scan ports in ``func`` with the same
0 and 0.425 ns, and lists them as inserted at layout and held by
``scan_en = 0``. Paths between the clocks are bounded by one core period
(941 ps in ``func``, 10 ns in ``shift``) and have no hold check.

The table below gives the flow's figures: the arrivals of run full-07
(1dbb1a9), the slack of run eco-05 (0a036f4). The arrivals come from the route stage, which times SS and FF with its own
extraction. Its mean is taken over every register clock pin of the clock,
and the offset is that of the port register furthest from this mean. The
ECO only swapped threshold voltages, and every path that the route and ECO
reports share has the same clock network delay in both, so these arrivals
hold for eco-05's final database. The slack comes from eco-05's views
stage, which timed that final database.

================================================================  =======  =======
Figure (ps)                                                       SS       FF
================================================================  =======  =======
mean ``clk`` arrival at its 10,730 registers                      464.2    276.5
furthest of 1,100 ``clk`` port registers from the mean            26.9     24.2
mean ``cfg_clk`` arrival at its 1,208 registers                   145.6    89.9
furthest of 595 ``cfg_clk`` port registers from the mean          7.0      5.3
worst setup slack in ``func``                                     +2.2     +173.9
worst hold slack in ``func``                                      +4.3     -2.4
================================================================  =======  =======

The specification asks for each port register within 30 ps of the mean,
which full-07 meets at both corners. The furthest is ``pos_x[13]_reg`` at
SS and at FF. Taken alone, each lane spreads its register arrivals at SS
over 42.1 ps (lane 0, 3,172 registers) and 49.9 ps (lane 1, 2,959
registers) from the 5th to the 95th percentile.

Before the ECO the route stage had setup -27.3 ps at SS, on a path from the
input ``pos_ready[1]`` to the enable of lane 1's port clock gate
(``lanes[1].u_lane.u_port.u_port_gate.u_icg_clone_2``). In eco-05 the
ECO's metal-free round swapped 95 cells from L to SL for setup, 24 from L
to R for hold and one for slew, which brought setup to +2.2 ps and hold at
FF from -6.3 to -2.4 ps. The finish stage reports the same slack. The five
pins over the 320 ps slew limit are the ``SE`` pins of
``lanes[0].u_lane.u_head_gate.u_icg_clone_4`` to ``u_icg_clone_8``, at
323.0 to 359.5 ps.

A session at eco-05's final database in ``func``, with the SPEF read for
SS and FF, gave the port figures below. The ECO stage's timing report
shows the same worst paths.

- Setup is met at both corners. The closest port at SS in full-07 was the
  input ``mig_in_data[93]``, which reaches
  ``u_migration_in.port_record[93]_reg`` with +2.2 ps; the closest output
  was ``mig_out_data[15]`` with +38.5 ps (eco-05's sign-off: +36.7 ps).
- Hold is met at every input and output at SS and FF with 0 ps outside.
  The closest inputs are ``force_valid[1]`` (+0.2 ps into
  ``lanes[1].u_lane.accept_valid_reg``), ``force_x[17]`` (+0.9 ps) and
  ``force_x[14]`` (+1.5 ps; -2.6 ps in full-07, before the R swaps), and
  every other input meets hold by at least 18.2 ps. The outputs meet hold
  by at least 51.1 ps (``cfg_out_data[7]``).
- At FF 2 endpoints inside the block miss hold, both scan inputs fed
  straight from another register; no miss starts at an input or ends at
  an output.

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the ring. Both are active low
and asynchronous, and each is sampled by a synchronizer of its own on its
own clock, for assertion as well as release. The constraints time each
reset into its synchronizer only, with a bound of one period of its clock
and no hold check. The clock must run during a reset, because the logic
resets synchronously.

``rst_n`` must stay low for at least four ``clk`` cycles and ``cfg_rst_n``
for four ``cfg_clk`` cycles. On the first edge after the synchronized reset
asserts, the handshake outputs of the domain go low and its handshake
inputs are ignored, and the logic resets on the next edge. After
``cfg_rst_n`` rises the ring takes bytes from the fifth rising edge of
``cfg_clk``. The cycle rules are in the *Neptunite-INT interface*, section
"Resets". Either domain can be reset alone.

=================  ===========================================================
Reset              Effect
=================  ===========================================================
core alone         The step is abandoned, and the buffers, the step number and
                   the working copy clear. The link-up outputs fall, so the
                   router clears its credits. The ring keeps its shadow. After
                   release the core returns 4 credits, sends a zero partial
                   and reloads the working copy if the shadow is valid.
ring alone         The shadow, its valid flag and the status copy clear, and
                   the ring forwards nothing to the engines after it. The core
                   runs on with its working copy until a new set is committed.
during a transfer  Each side ignores the handshake while its peer is in reset,
                   so a transfer is neither repeated nor invented.
=================  ===========================================================

In full-07's sign-off (1dbb1a9) gate-level simulation passed 18 of 18
items on the synthesized and on the final netlist, the ``core_reset`` and
``ring_reset`` tests among them.

The four-state reset check of the same run passed (RESETX PASS, 1,020 core
cycles sampled).

Configuration ring
------------------

The ring is an 8-bit daisy chain on ``cfg_clk``, in which ``cfg_out_*`` of
one engine drives ``cfg_in_*`` of the next, with 4 ns outside in both
modes. Each engine registers the byte and the frame marker and forwards
them one cycle later. Packets are four bytes, addressed by hop count, so an
engine needs no address before it is configured. The ring reaches the core
only through a four-phase transfer handshake. The packet format and the
registers are in the *Neptunite-INT interface*, sections "Configuration
ring" and "Registers".

Release 1.1 adds the read-only register ``ATOM_COUNT`` at 0x44, the number
of lane position beats of the last step whose ``energy_partial`` was sent
(0 to 1,024 in bits 10:0). System bring-up reads it from every engine to
check atom conservation and the load of each home box. It is in the
ring-side status copy beside ``DROP_COUNT``, ``STEP`` and ``SCALE``, so a
read after the partial of step N returns step N once the next transfer has
run, and a read during step N returns step N-1. In release 1.0 and in the
current RTL, which adds the status hold to release 1.0, the address reads 0.
Release 1.1 is deferred. No port changes.

Scan
----

The block has full scan with nine chains, all shifted by ``scan_en``.
Chains 0 to 7 hold the core flops and shift on ``clk``, and chain 8 holds
the ring flops and shifts on ``cfg_clk``. Clock gates pass the clock while
``scan_en`` is high. The chains are stitched by location after global
placement. The core flops are cut into eight strips of equal count from
west to east, and each chain runs north through the west half of its strip
and back through the east half, so both of its ends lie at the south edge.
The ring chain winds over four columns. The lengths therefore change with
every placement and must be taken from the build. Run full-07 (1dbb1a9)
chained 11,918 scan flops into the lengths below and kept 20 synchronizer
flops off the chains.

=========  ===========  =====  ============
Chain      Clock        Flops  Output
=========  ===========  =====  ============
0 to 6     ``clk``      1,340  true
7          ``clk``      1,339  inverted
8          ``cfg_clk``  1,199  inverted
=========  ===========  =====  ============

The scan flop has only an inverting output, so a chain of odd length
returns the complement of what was shifted in. To shift, hold ``scan_en``
at 1 and run both clocks at 10 ns under the ``shift`` constraints. Drive
``scan_in[7:0]`` between rising edges of ``clk`` and ``scan_in[8]`` between
rising edges of ``cfg_clk``. A bit reaches ``scan_out`` after as many rising
edges as its chain has flops.

``make scan_shift`` traces every chain of the final database and shifts
random bits through the routed netlist, with both resets held high. Only
shift is checked, and no capture pattern has been run.

In full-07's sign-off (1dbb1a9) it ended in SCAN PASS, nine chains shifted
for 2,744 cycles.

Release 1.1 puts each of its 33 new flops after a flop of the same leaf
clock net in that flop's chain, leaving that flop's QN net only through a
buffer that feeds scan inputs alone. In run eco-07 chains 3, 4, 5 and 8
grew by 17, 3, 2 and 11 flops to 1,357, 1,343, 1,342 and 1,210, and
``make scan_shift_eco`` ended in SCAN PASS, nine chains shifted for 2,778
cycles (eco-06's third attempt: 1,355, 1,345, 1,342 and 1,210).

Power
-----

The supply pins are the M9 straps of the power mesh, each 1.6 um wide and
running from y 1.071 to 199.809. A VSS and a VDD strap 1.6 um apart form a
pair, and the pairs repeat every 19.456 um, two periods of the M7 bands,
each in the middle of a gap between bands. The last VSS strap has no VDD
strap beside it.

=====  ======  ==================  =========
Net    Straps  Left edges (x)      Pitch
=====  ======  ==================  =========
VSS    17      7.408 to 318.704    19.456 um
VDD    16      10.608 to 302.448   19.456 um
=====  ======  ==================  =========

These figures are from the abstract of run full-07 (1dbb1a9), and they are
the same as in full-03. The views stage of full-07 found the supply pins of
the abstract to be exactly the M9 straps of the grid. The M8 straps run
east to west in 10 pairs at the same pitch, and the abstract carries them as
obstructions, not pins. Below them lie M1 and M2 rails, M5 and M6 straps
every 5.4 um and 0.544 um M7 straps under the M9 straps, so no power shape
enters a reserved band. Signals use M2 to M7 only.

The specification allows a static IR drop of 3% of the supply on each rail,
from the M9 pins inward.

Sign-off of run full-07 (1dbb1a9) analyzed it statically, with an ideal
supply on every M9 pin shape (16 for VDD, 17 for VSS) and 83.7 mW from the
workload test in ``func``.

=====  ========  =====  ================================================
Rail   Drop      Limit  Worst point
=====  ========  =====  ================================================
VDD    1.540 %   3 %    10.8 mV at ``clkbuf_0_lanes[1].u_lane.u_kick_z.product_clk`` (67.23, 73.17)
VSS    1.269 %   3 %    8.88 mV at ``delaybuf_88_clk`` (49.086, 76.68)
=====  ========  =====  ================================================

Any such figure is an estimate. The SRAM power is only its Liberty figure
with 2.5 mW per macro added, and the analysis assumes that the chip grid
feeds every M9 strap.

Reserved M7 bands
-----------------

One third of the M7 tracks (pitch 0.064 um) across the block belongs to the
top level, for the links between engines. The floorplan makes them
full-height routing obstructions of the block, which keep its signals out.
In run full-07 (1dbb1a9) it reserved 1,683 of 5,020 tracks (33.5%).

=====  ====================  ====================  ==================
Bands  Width                 Pitch                 Span (x)
=====  ====================  ====================  ==================
33     3.264 um, 51 tracks   9.728 um, 152 tracks  3.312 to 317.872
=====  ====================  ====================  ==================

The abstract drops these obstructions, so the bands are open to the top
level. Outside them it blocks M7 only where the block has metal, its M7
power straps and its own M7 wires. In run full-07 (1dbb1a9) the route stage
found no signal shape in the bands and none on M8 or M9, the views stage
found no M7 obstruction of the abstract reaching into a band, and we found
the same for all 353 M7 obstructions of the abstract against the 33 bands
of the final DEF.

SRAM model
----------

The platform gives ``fakeram7_256x256`` a typical view only (0.7 V, 25 C),
with a flat clock to output of 218 ps and flat setup and hold of 50 ps. The
flow reads this one view at SS and at FF, and the views stage reads it for
all three timing models. To cover the missing corners both modes derate the
SRAM's cell delays by 10% each way, against 5% for the standard cells, so a
read counts as about 240 ps in setup checks.

Every path that touches an SRAM is therefore an estimate, at sign-off and in
the timing models, as sign-off notes in its slack check. The power and IR
figures are estimates for the same reason.

Hand-off views
--------------

``make views`` (the ``7_views`` stage) empties ``build/neptunite_int/views/``
and fills it from the final database, its parasitics and its layout. The
same stage then reads the views back, and it fails if any check fails.
Every file below was made by run full-08 (5090201).

===============================  ==================================================
File                             Content
===============================  ==================================================
``neptunite_int.v``              netlist without taps, end caps and fill, a copy of
                                 the finish stage's netlist
``neptunite_int_physical.v``     netlist with the taps, end caps and fill and their
                                 supply connections
``neptunite_int.spef``           parasitics, a copy of the finish stage's extraction
``neptunite_int.gds``            layout, a copy of the finish stage's GDS
``neptunite_int.lef``            abstract with pins, straps and obstructions
``neptunite_int_func.sdc``       constraints of the ``func`` mode
``neptunite_int_shift.sdc``      constraints of the ``shift`` mode
``neptunite_int_ss.lib``,        timing models at SS, TT and FF, ``func`` mode
``neptunite_int_tt.lib``,
``neptunite_int_ff.lib``
===============================  ==================================================

The two SDC files are written from a session set up as the finish stage's
final report. Their port delays are given against a reference pin, the
clock pin of a register that stands for the mean arrival of its clock in
that mode.

The read-back checks the abstract against the netlist and the final DEF
(1,141 pins, each on its edge and layer, the size of the die, and VDD and
VSS on M9 only), the three timing models for their pins, arcs and supply
pins, and the timing of the views. For the last, a plain STA session reads
``neptunite_int.v``, the SDC of the mode and ``neptunite_int.spef`` at SS and
at FF, and its worst slack must equal the database's within 1 ps. In
``func`` the database's slack must also match the finish report. Every
check of full-08 passed, with these lines among them:

.. code-block:: text

   PASS       func_ss setup                  3.042 ps from the views, 3.042 ps from the database (1 ps allowed)
   PASS       func_ss hold                   5.874 ps from the views, 5.874 ps from the database (1 ps allowed)
   PASS       func_ff setup                  175.717 ps from the views, 175.717 ps from the database (1 ps allowed)
   PASS       func_ff hold                   0.001 ps from the views, 0.001 ps from the database (1 ps allowed)
   PASS       shift_ss setup                 5256.776 ps from the views, 5256.776 ps from the database (1 ps allowed)
   PASS       shift_ss hold                  32.488 ps from the views, 32.488 ps from the database (1 ps allowed)
   PASS       shift_ff setup                 5575.928 ps from the views, 5575.928 ps from the database (1 ps allowed)
   PASS       shift_ff hold                  10.655 ps from the views, 10.655 ps from the database (1 ps allowed)

- The timing models cover ``func`` only. For ``shift`` the integrator
  times the netlist with ``neptunite_int_shift.sdc``. OpenSTA passes no
  clock edge through a clock gate whose enable is held at 1, as the shift
  constraints hold ``SE``, so in OpenSTA the registers behind clock gates
  are untimed in ``shift`` and the shift figures above leave them out
  (eco-05: the hold slack at ``lanes[0].u_lane.u_kick_y.partial_carry[23]_reg/SI``
  reads INF in ``shift`` and -2.4 ps in ``func``). Sign-off times them. Every port has an arc
  in the models except ``scan_en``, which ``func`` holds at 0.
- The read-back checks the timing models for their pins, arcs and supply
  pins only. Their delays are not compared with the netlist.
- The platform has no layout of the SRAM, so each SRAM is an empty cell in
  the GDS. Sign-off treats it as a black box.
- The platform's extraction rules hold one corner, so one SPEF serves every
  corner. In full-07, eco-05 and full-08 it leaves 466 drivers unannotated, none of which has
  a load.
- The abstract carries no antenna figures. No layer of the technology LEF
  has an antenna rule, so the route stage of full-07 checked none.
- The timing models are written without the input driving cell and with no
  clock source latency. The sessions of full-08 that wrote them printed
  slack of their own, which differs from the flow's. Their largest
  clock-pin slew was taken with the clock port driven ideally, so it is no
  measure of the 60 ps limit at TT.

  ======  ==========  =========  ===================
  Corner  Setup (ps)  Hold (ps)  Clock-pin slew (ps)
  ======  ==========  =========  ===================
  SS      +8.36       -2.68      54.3
  TT      +123.55     -1.87      42.4
  FF      +174.67     -3.79      38.5
  ======  ==========  =========  ===================
