Neptunite-INT specification
===========================

Neptunite-INT is the integration and cell-list update engine of a molecular
dynamics accelerator. The accelerator carries 64 engines, one per spatial home
box. In each time step an engine streams the atoms of its current cell buckets
through fixed-point leapfrog lanes, writes each atom into the next step's
buckets or sends it to a neighbouring box, and sums the kinetic energy that the
thermostat needs for the next step.

The engine is one flat ASAP7 macro, ``neptunite_int``, on a 941 ps core clock
(1.0625 GHz at SS, 0.63 V, 100 C). It holds about 50,000 standard cells and
eight ``fakeram7_256x256`` SRAMs. The measured cell count is set at the first
synthesis. The ports, the register map, the record format and the ordering
rules at shared resources are fixed in the *Neptunite-INT interface*, which is
the contract that verification works from. This note gives the design behind
it, with its floorplan, clocking and budgets.

Function
--------

A step starts when the global energy sum arrives. The engine swaps its two
buffers, computes the step's thermostat scale and then integrates the atoms of
the current buffer one by one:

- the velocity is kicked by the thermostat scale and by the force coefficient
  of the atom type times the force
- the position drifts by the new velocity, and a wrap of the periodic box moves
  the image count
- the new cell index decides where the atom goes, into a slot of the next buffer
  or out on the migration link if it has left the home box

Atoms arriving from neighbouring engines are stored in the next buffer as they
come. When both lanes have finished and the last emigrant has left, the engine
sends its energy partial. The router adds the partials of all 64 engines and
returns the sum, which starts the next step.

The record format, the kick, drift, image and energy formulas and the
thermostat formula are given in the *Neptunite-INT interface*, sections "Atom
record" and "Arithmetic". The lanes are bit-exact against the reference model in
``model/``. Products round to nearest with ties to even and then saturate.

The ports fall into the groups below. Their widths and functions are in the
*Neptunite-INT interface*, section "Ports". The pin counts are for two lanes.

.. list-table::
   :header-rows: 1

   * - Interface
     - Prefix
     - Edge
     - Pins
     - Budget outside
   * - force in
     - ``force_``
     - west
     - 148
     - 425 ps
   * - position out (two lanes and the arrival channel)
     - ``pos_``
     - west
     - 390
     - 425 ps
   * - migration in
     - ``mig_in_``
     - east
     - 216
     - 515 ps
   * - migration out
     - ``mig_out_``
     - east
     - 216
     - 515 ps
   * - energy
     - ``energy_``
     - south
     - 130
     - 515 ps
   * - configuration ring
     - ``cfg_in_``, ``cfg_out_``
     - south
     - 18
     - 4 ns on ``cfg_clk``
   * - clocks and resets
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - south
     - 4
     - asynchronous resets
   * - scan
     - ``scan_``
     - south
     - 19
     - 4 ns in shift

Step sequence
-------------

The order of events at a step boundary is fixed in the *Neptunite-INT
interface*, section "Step sequence". The step control follows it with one state
per phase.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Ends when
   * - load
     - after a core reset, store the arrivals of the initial load in buffer B,
       send a zero partial and run configuration transfers until the working
       copy is loaded
     - ``energy_sum`` arrives
   * - boundary
     - complete the configuration transfer in flight, store the queued arrivals
       of the step, send the step-end beat, swap the buffers, clear the counters
       of the new next buffer, run the thermostat and load the scale
     - the scale is in all replicas
   * - integrate
     - both lanes take force beats, and arrivals are stored as they come
     - both lanes have drained and the last emigrant has left
   * - transfer window
     - send the partial, then run configuration transfers back to back
     - ``energy_sum`` arrives

The thermostat needs only ``energy_sum`` and the working copy. It can therefore
run beside the arrival drain and the swap once the transfer in flight has
finished. ``force_ready`` rises only when the swap is done and the new scale has
been loaded into all replicas.

Pipeline
--------

Each lane takes one atom per cycle. The cycles are counted from the cycle in
which the force beat is accepted at the port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - accept
     - force beat and the queued record are registered
   * - 1
     - K1
     - Booth partial products of ``s*v`` and ``k*F`` for x, y and z, reduced to
       carry-save form
   * - 2
     - K2
     - sum of the two products, carry-propagate add
   * - 3
     - K3
     - round to nearest even at 2^-15, saturate to 24 bits
   * - 4
     - D
     - 33-bit drift add, wrap and image count update
   * - 5
     - C
     - cell index, home-box check and bank
   * - 6
     - S
     - slot claim, bank grant or migration-out grant, record to write staging
   * - 7
     - out
     - position beat registered at the port, SRAM write

The unstalled latency is 7 cycles against the bound of 9. We keep the two spare
cycles for the stall skid and for a register stage that placement may ask for.

Throughput is one atom per lane per cycle. A conflict-free step of 640 atoms at
10 per cell gives each lane 320 atoms. The last force beat is then accepted in
cycle 319 and its position beat is registered in cycle 326, which makes the step
327 cycles long from the first accepted force beat to the last position beat,
inclusive. The target is 330. The workload run reports this figure as
``step_cycles`` and the largest unstalled latency as ``latency_max``.

A lane stalls on a lost bank claim, on a lost or uncredited migration-out claim
and on ``pos_ready``. Because ``pos_ready`` arrives late in the cycle, it is
registered before use. The stall is a registered signal, replicated per stage
group, and a skid register holds the beat that arrives while the registered
stall catches up.

Atom store and buffers
----------------------

The atoms live in eight ``fakeram7_256x256`` macros, each behind an
``atom_sram`` wrapper with a read latency of one cycle. Buffer A and buffer B
have four banks each. For a whole step one buffer is current and only read, and
the other is next and only written. ``cur_sel`` flips at the swap, and no bank is
read and written in the same step.

- A word holds one 212-bit record. The unused upper bits are written as zero.
- The home box has 64 cells of 16 slots. Cell ``c`` lives in bank ``c mod 4``,
  and one bank holds 16 cells in its 256 words.
- The occupancy counters (0 to 16, five bits) sit in flops, one set of 64 for
  each buffer. The sets swap with the buffers, and the set that becomes next is
  cleared in the swap cycle. The prefetchers read the current set and the slot
  allocator the next set.

After a core reset buffer A is current and buffer B is next, both empty. The
initial load arrives on ``mig_in_`` and is stored in buffer B, which becomes
current at the first ``energy_sum``.

Lanes and prefetch
------------------

``LANES`` is the sizing parameter. We build and verify two lanes. Lane ``l``
takes the cells with ``c mod LANES = l`` in ascending order and the slots of
each cell in ascending order, which is also the order of its force beats. With
two lanes, lane 0 reads only banks 0 and 2 and lane 1 only banks 1 and 3. Their
reads cannot collide and no read arbiter is needed. Three lanes would share
banks and need a read arbiter that gives each bank one read per cycle, which is
not built.

A prefetcher per lane walks its cells in the current buffer, skips empty cells
by their counters and reads one record per cycle into a short record queue. At
the same time it looks up the 16-bit force coefficient and the 12-bit mass of
the type in the working copy. A force beat is accepted only when its record is
waiting and the step's scale is loaded. Neither the SRAM read nor the thermostat
is then on the latency path. The queue must cover the read latency and the
alternation between the two banks of the lane, to keep ``force_ready`` high
across cell and bank changes.

The scale and the coefficient feed all multipliers of both lanes. We replicate
the scale per lane and per component and the coefficient per component, and
each copy drives one multiplier. Lane stage registers sit behind clock gates,
which brings the stall to one gate enable per stage group rather than to each
flop. The enable of a gate is the stage advance or the synchronous reset, to let
a stalled stage still reset, and its test enable is ``scan_en``. After routing
no lane register may drive more than 32 sink pins.

Each accepted force beat gives exactly one position beat on the same lane, in
order. A resident atom reports its new cell and slot, an emigrant its cell in
the new box with the emigrant flag, and an atom that found its cell full the
dropped flag. The force pipelines therefore know what each cell holds.

Slot allocator and write crossbar
---------------------------------

Three claimants reach the next buffer in each cycle. They are lane 0 and lane 1
at stage S and the head of the migration-in queue. A bank takes one write per
cycle. A round-robin pointer per bank decides between the claimants of that
bank, and the loser holds its record and retries in the next cycle while its
lane stalls. The pointer rules are in the *Neptunite-INT interface*, section
"Where requests meet".

Because a cell lives in one bank, at most one claim per cell is granted per
cycle. The counter of that cell is read and incremented in the grant cycle, and
consecutive claims on one cell receive consecutive slots. A claim on a full cell
is dropped. It writes nothing, flags its position beat, adds one to the drop
count and sets the sticky drop bit. Its energy still counts.

Emigrants claim the migration-out port at stage S instead of a slot. The two
lanes take it in round-robin order, and a grant also needs a credit. A lane that
loses or finds no credit stalls.

Write staging registers hold each granted record with its bank and address. A
3-to-1 write mux per bank, placed in the pin channel of that bank, drives the
macro of the next buffer. The same channel holds the A/B read mux of the bank.

Migration links
---------------

Both links are credit based and carry one record per beat, with the rules in the
*Neptunite-INT interface*, section "Migration links". The migration-in queue
sits in the east strip next to its pins. Its head claims a bank like a lane, and
each stored or dropped arrival is reported on the arrival channel, which is
channel ``LANES`` of the position interface.

Each migration beat carries a step-parity bit. An arrival of the current step is
stored at once. An arrival of the next step, sent by an engine that has already
received ``energy_sum``, is held at the head of the queue until this engine
swaps its buffers. The system must deliver all migration beats of a step before
any engine receives the ``energy_sum`` of that step. Next-step beats then always
queue behind current ones, and holding the head cannot block a current beat. One
bit is enough, because no engine can start a step before all engines have sent
their partials for the previous one.

The lane channels do not show when the arrivals of a step are complete. After
the last arrival of each step, and after the last atom of the initial load, the
arrival channel therefore carries one step-end beat. The force pipelines offer
the forces of the next step only after it, because until then the cell contents
are not final.

Energy and thermostat
---------------------

Each lane squares the top 16 bits of the three kicked velocity components, adds
them and multiplies by the 12-bit mass of the type. A 64-bit accumulator sums
the terms of both lanes over the step, emigrants and dropped atoms included. One
term is below 2^44 and a buffer holds at most 1,024 atoms. A partial therefore
stays below 2^54 and cannot wrap. The energy path runs beside the drift and cell
stages and adds no latency to the position beat.

At the boundary the thermostat computes the next scale from the global sum
``K``, the target ``K0`` and the coupling ``c``, with the formula in the
*Neptunite-INT interface*, section "Arithmetic". The result must be correctly
rounded, which floating point cannot promise, and we use an exact integer
method. With

- ``N = 2^16*K + c*(K0 - K)``, which is positive for any ``K > 0`` because
  ``c < 2^16``
- ``D = 2^16*K``
- ``t = floor(2^32*N / D)``, with remainder ``r``
- ``u = isqrt(t)``, which equals ``floor(2*s_exact)``

the scale is:

- 65535 when ``t >= 131071^2``, since the exact value then rounds to 65536 or
  more
- ``u/2`` when ``u`` is even
- ``(u+1)/2`` when ``u`` is odd, except on an exact tie (``u*u = t`` and
  ``r = 0``), where it is whichever of ``(u-1)/2`` and ``(u+1)/2`` is even

``K = 0`` and a disabled thermostat give ``S_INIT``. We checked the method
against an independent computation in exact rationals, including exact ties
and their neighbours.

Below saturation ``t`` fits in 34 bits and ``u`` in 17. An iterative
shift-and-subtract divider and square root need about 34 and 17 iterations at
one bit per cycle, which fits the cycle bound of the thermostat with room for
the saturation compare and the result register. A wide unit is not worth its
area, because the thermostat runs once per step.

Configuration ring
------------------

The configuration ring is an 8-bit daisy chain on ``cfg_clk`` (100 MHz),
asynchronous to ``clk``. Packets are addressed by hop count, and an engine needs
no address before it is configured. The packet format and the register map are
in the *Neptunite-INT interface*, sections "Configuration ring" and "Registers".
Each engine registers the incoming byte and forwards it one cycle later.

The ring side keeps a shadow copy of the setup registers and of the type table
and takes each write at ring speed. The host does not wait on the core. The core
keeps a working copy, which the lanes and the thermostat read.

.. list-table::
   :header-rows: 1

   * - Setting
     - Used by
     - Takes effect
   * - ``BOX_ID``
     - cell stage (home-box check)
     - the step after the transfer that loads it
   * - ``COEF``, ``MASS``
     - prefetcher lookup, energy term
     - the step after the transfer that loads it
   * - ``S_INIT``, ``K0``, ``COUPLING``, thermostat enable
     - thermostat
     - the scale computed at the next ``energy_sum``
   * - ``COMMIT``
     - transfer (sets the shadow-valid flag)
     - the next transfer
   * - ``CLEAR``
     - drop count and sticky bit
     - the next transfer

The shadow carries a valid flag. A write to a setup or type register clears it
and a write to ``COMMIT`` sets it. Software writes a complete set and then
commits it. A transfer loads the working copy only while the flag is set. This
keeps a half-written set out of the core, and after a ring reset alone it keeps
the reset values of the shadow from overwriting a running core.

A transfer is a four-phase request and acknowledge. The core raises the request.
The ring side sees it through a two-flop synchronizer, takes a snapshot of the
shadow, the flag and the pending clear into a hold register, captures the core
status and raises the acknowledge. The core sees the acknowledge through a
second synchronizer, loads the working copy from the hold register if the flag
was set, and drops the request. Both lines then return to idle.

The hold register is stable from the snapshot until the next request. The core
drives its status through registers that load only while neither its request
nor its reset hold-off is up. They are therefore stable from the rise of a
request until the core has seen the acknowledge, and, when a core reset drops
the request, until the ring's echo of that reset has come back. The ring can
copy them at any ``cfg_clk`` edge at which it sees the request, and a core reset
that interrupts a transfer leaves the copy with the whole status from before
the reset. Both buses cross without synchronizers, their paths are bounded by
one ``clk`` period, and each has settled before the qualifying control is
seen.

Each crossing of the request or the acknowledge takes two to three periods of
the receiving clock. One transfer takes about 45 to 65 ns, or 48 to 70 ``clk``
cycles. This is an estimate until the RTL measures it.

Transfers run back to back from the lanes' drain until ``energy_sum``, and
during the load until the working copy is loaded. No transfer starts after the
cycle in which ``energy_sum`` is taken, and the one in flight completes before
the thermostat and the prefetch of the next step start. Its snapshot can come up
to three ``cfg_clk`` periods and two ``clk`` cycles after ``energy_sum``, and a
set committed before the snapshot applies to the next step. A transfer starts
only once the previous one has returned to idle, up to three ``cfg_clk`` periods
and three ``clk`` cycles after its done, so a shorter window holds no transfer.
Every step thus uses one set of values, for the thermostat at its start and for
the lanes throughout. The wait for a transfer in flight adds up to one transfer
to the boundary gap, on top of the thermostat and the arrival drain. No target
bounds this gap, and the workload run reports it as ``boundary_cycles``.

Status reads are answered from a ring-side copy that each transfer refreshes.
Besides ``STATUS``, ``DROP_COUNT``, ``STEP`` and ``SCALE`` the copy holds
``ATOM_COUNT``, the number of lane position beats of the last step whose partial
was sent. A buffer holds at most 1,024 atoms, so the count takes 11 bits. The
step control keeps a running count of the beats that leave the lanes' accept
stages, zero to two per cycle. When the partial is sent it copies the running
count into ``ATOM_COUNT`` and restarts it from zero. No beat can leave an accept
stage in that cycle, because the partial waits for idle lanes with empty record
queues, and a lane offers ready only while a record is queued. The read rules
are in the *Neptunite-INT interface*, section "Registers".

``ATOM_COUNT`` was added after the RTL freeze, as a change request of release
1.1, and is made as a functional ECO on the routed layout of release 1.0. We
therefore keep the RTL change small: three 11-bit registers (the running count,
the taken count and its ring-side copy), the adder and one term of the read
multiplexer, with no clock gate and no top-level port added. The count is taken
from the lane's registered accept, the ``go_accept`` and ``accept_valid`` flops,
and never from ``pos_ready``, ``force_valid`` or the accept term itself. The
reason is that ``pos_ready[1]`` into the enable of lane 1's port clock gate was
the worst setup path of the 1.0 route stage (*Neptunite-INT integration notes*,
section "Clocks and port budgets"), and the ECO must not add a load to it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 941 ps in ``func``, 10 ns in ``shift``
     - lanes, store, allocator, thermostat, migration, energy
   * - ``cfg_clk``
     - 10 ns in both modes
     - configuration ring and shadow

Each domain has an active-low reset input (``rst_n``, ``cfg_rst_n``) and a reset
synchronizer of its own, kept out of the scan chains. We synchronize the reset
on both edges, assertion as well as release. An asynchronous assertion would
change the handshake outputs at an arbitrary time inside the setup window of
the neighbours. On the first edge after the synchronized reset asserts, the run
flag falls and the handshake outputs go low, and from then on the inputs of
those handshakes are ignored. The logic resets on the next edge. On release the
logic leaves reset first and the run flag rises one edge later. The cycle rules
are in the *Neptunite-INT interface*, section "Resets". In the constraints
``rst_n`` and ``cfg_rst_n`` are timed into their synchronizers only, because
nothing else reads them.

The other flops reset synchronously, because the ASAP7 scan flops have no reset
pin. Datapath registers need no reset. Valid bits and control do.

A reset of one domain alone works as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Design
   * - core alone
     - The step is abandoned, and the counters, the step number and the working
       copy clear. Both link-up outputs fall and the router clears its credits.
       The ring runs on and keeps the shadow. After release the core returns its
       credits, sends a zero partial for the new load and starts a transfer,
       which reloads the working copy if the shadow is valid.
   * - ring alone
     - The shadow, the flag, the pending clear and the status copy clear, and
       the ring forwards nothing. The core runs on with its working copy. Later
       transfers see the flag clear and change nothing until software commits a
       new set.
   * - during a transfer
     - Each domain's reset is synchronized into the other through a two-flop
       synchronizer. A side ignores the handshake while its peer is in reset,
       and both sides reset to idle. A reset of either side alone can therefore
       neither repeat nor invent a transfer.

No port accepts or sends a beat while the logic behind it is in reset. While the
core is in reset, ring transfers to it wait.

Scan
----

We use full scan with two modes, ``func`` and ``shift``. In shift both clocks
run at 10 ns and ``scan_en`` is held at 1. Eight chains hold the core flops and
shift on ``clk``, and one chain holds the ring flops and shifts on ``cfg_clk``.
The chains are stitched by location after global placement. The reset
synchronizers and the crossing synchronizers are left off the chains. Clock
gates pass the clock while ``scan_en`` is high. A shift simulation checks each
chain.

Size
----

The statement's estimate of about 50,000 cells assumed lanes of about 17,000
cells. Synthesis of the frozen RTL gives 75,597 cells with the flow's one-pass
ABC script, and the closed netlist of run full-08 holds 100,889 cells besides
fill. A lane is about 20,600 cells of its own logic and registers, and a
further 2,000 sit in its prefetcher. The shared units hold about 30,000, and
29,600 cells are added by the flow after synthesis (clock tree, port, repair
and hold buffers, ties, taps and end caps). One lane with its prefetcher
would come near the statement's estimate, but a step of 640 atoms in about
330 cycles needs two. The corrected estimate is therefore about 100,000
placed cells with two lanes, of which 75,600 come from synthesis.

The table counts the final database of run full-08 (5090201), from
``make unit_cells`` (scripts/unit_cells.tcl). Synthesis flattens the design
before mapping, so most logic cells carry no unit in their names. A flop goes
to the unit of its clock gate, to the ring when it runs on ``cfg_clk``, and
otherwise by its name. A logic cell goes to the unit whose registers, macro
inputs and output ports it feeds, walking back through logic. A cell that
feeds several units is counted as shared, unless a single unit feeds it.

.. list-table::
   :header-rows: 1

   * - Row
     - Cells
     - Area (um2)
   * - each lane (``lanes[n].u_lane``)
     - 20,633 and 20,630
     - 3,096 and 3,094
   * - each prefetcher (``lanes[n].u_prefetcher``)
     - 2,040
     - 431
   * - configuration ring
     - 5,004
     - 800
   * - thermostat
     - 3,633
     - 405
   * - write crossbar
     - 3,011
     - 495
   * - migration in
     - 2,835
     - 612
   * - slot allocator
     - 2,461
     - 415
   * - energy accumulator
     - 2,384
     - 293
   * - atom store (multiplexers around the SRAMs)
     - 1,845
     - 174
   * - step control
     - 1,751
     - 351
   * - migration out
     - 884
     - 131
   * - reset synchronizers
     - 13
     - 2
   * - shared between units
     - 2,080
     - 185
   * - SRAM macros
     - 8
     - 22,344
   * - hold buffers
     - 11,809
     - 1,205
   * - end caps and taps
     - 8,456
     - 247
   * - repair buffers
     - 5,247
     - 569
   * - clock tree
     - 2,659
     - 627
   * - port buffers
     - 1,110
     - 81
   * - ties
     - 356
     - 16

Logic that one unit computes and another registers is counted with the
registering unit. About 1,280 cells of each lane are fed only by its
prefetcher, and 1,018 of the energy accumulator's only by the lanes. The
hierarchical mapping that synthesis writes for its per-unit report
(``synth_units.txt``) gives the thermostat 2,108 cells and the energy
accumulator 1,468, against 3,633 and 2,384 here. That copy is mapped with
Yosys's default carry chains and ABC script. Mapped again with the flow's
parallel-prefix carry, the two read 2,536 and 1,897, and with the flow's
ABC script as well (which buffers and upsizes) 3,635 and 2,575, so the
difference is the flow's mapping and not the flattening. In full-07, 8,172
of its 10,877 hold buffers led to a scan input, a count not repeated on
full-08.

Floorplan
---------

The outline is a rectangle of width 1.6 times its height at 52% starting
utilization. With ``A`` the cell area and 22,344 um2 for the eight macros
(33.25 x 84 um each), the width is ``W = sqrt(1.6 * (A + 22,344) / 0.52)`` and
the height ``H = W / 1.6``. The outline was fixed at RTL freeze at
321.246 x 200.880 um (52.0% with the 34,228 um2 of the frozen netlist and its
macros), and later netlists keep it. The floorplan script derives each region
from the outline.

The macros keep their R0 and MY orientations, because their 523 signal pins lie
on one M4 edge. The columns run from west to east:

- West strip, 12 um. The force and position port registers, next to their
  pins.
- Group L. A shared pin channel of about 20 um has the A macro of a bank in MY on
  its west side and the B macro of the same bank in R0 on its east side, and
  both face the channel. Bank 0 is north and bank 1 south.
- Lane region. Lane 0 sits in the north half and lane 1 in the south half, with
  the slot allocator and the write staging in the middle band. The step
  control, thermostat, energy accumulator and ring logic sit in a strip along
  the south edge, under their pins. This region takes the width that the
  other columns leave.
- Group R. The same arrangement for bank 2 (north) and bank 3 (south).
- East strip, 12 um. The migration-in queue and the migration-out staging, next
  to their pins. It was 30 um up to run full-02, where it held 556 um2 of cells
  in 5,961 um2 while the lane region held 8,764 um2 in 19,090 um2 and most of
  the router's markers, so it gave 18 um to the lanes in run full-03.

North macros are flush with the north core edge and south macros with the south
edge. The macros have 2 um halos on their non-pin sides. Lane 0 reads banks 0
and 2, both north, and lane 1 reads banks 1 and 3, both south, so each lane
reaches one channel on each side without crossing a macro column.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - At 8,000 um2
     - At 4,600 um2
   * - width ``W``
     - from the cell area
     - 305.6 um
     - 287.9 um
   * - height ``H``
     - ``W / 1.6``
     - 191.0 um
     - 180.0 um
   * - macro group
     - 2 x 33.25 + 20 + 2 x 2 (outer halos)
     - 90.5 um
     - 90.5 um
   * - lane region
     - ``W`` - 12 - 2 x 90.5 - 12
     - 100.6 um
     - 82.9 um
   * - middle band
     - ``H - 2 * 84``
     - 23.0 um
     - 12.0 um

In the frozen outline (``W`` = 321.246 um, core 319.086 um wide) the lane
region is 114.1 um and the middle band 30.7 um. The estimate of about
8,000 um2 of cells gives a die of about 306 x 191 um. We
take 12 um as the narrowest band that still holds the allocator and the
east-west buses. The floorplan therefore closes for any cell area from about
4,600 um2 up.

The first floorplan had the lanes at the west edge, and both macro columns
between them and group R and the migration strip. Its global route overflowed
over the columns, where only M6 and the middle band run east-west: about 2,550
nets crossed the cut between the groups. With the lanes between the groups,
group L is crossed by the force and position traffic (about 530 signals) and by
its own channel's read and write buses (about 850), and group R by its
channel's buses and the two migration records (about 1,300). Over a macro M6
offers about 1,300 tracks in its 84 um height before the power straps take
their share, and the band adds M2, M4 and M6. This cut is the first
congestion check at global route. In the channels the vertical layers are M3,
M5 and the two thirds of M7 that are not reserved.

Pin density is low. The west edge carries 538 signal pins on 191 um, one per
0.36 um or about seven M4 tracks. The east edge carries 432 on the same length
and the south edge 171, which lie under the lane region and, for the core scan
chains, east of the clock pin.

Clock tree
----------

The clock pin sits on the south edge in the middle of the lane region, near the
middle of the die. The trunk runs north through the lane region to the middle
band and branches from there. Port budgets count from the mean clock arrival at the registers, and the
insertion delay cancels. The port registers at the west, east and south edges
must each arrive within 30 ps of that mean. We balance the tree to meet this
bound and give the port registers no early branch, which would break it. The
SRAM clock pins are tapped early, to meet their 50 ps input hold without strings
of hold buffers.

A clock gate's enable must arrive before the gate's clock pin, which is early
by the tree below the gate. The tree stage therefore cuts each gate whose
enable has under 350 ps of slack on ideal clocks at placement, and that drives
more than 48 registers, into copies on the same clock, enable and test
enable, each in the middle of at most 48 of its registers. On the one-pass
netlist's placement in cts-05 this cut 11 of the 70 gates (the two head
gates, the port gates of both lanes and the two of migration in, the three
staging gates, the step control's sum gate and the energy accumulator's pair
gate) into 59 copies. The RTL's gates are
ICGx1; a gate that is cut, and its copies, are ICGx4.

Power grid and layers
---------------------

Signals use M1 to M7. The block reserves one third of the M7 tracks across the
block for the inter-engine links of the top level, as evenly spaced routing
blockage bands, and the LEF abstract leaves those bands open. M7 is vertical
with a 64 nm pitch. At a width of 306 um about 1,590 of its 4,770 tracks are
reserved.

M8 and M9 carry the power mesh, and its M9 straps are the supply pins of the
block. The M1 and M2 rails and the M5 and M6 straps join the mesh through via
stacks that avoid the reserved M7 bands. The M4 supply pins of each SRAM are
strapped over the macro.

Static IR drop must stay under 3% of the supply on each rail, which is 21 mV at
0.7 V. The budget covers the drop from the M9 pins inward, and the chip grid
above them has a share of its own. The power that feeds the analysis carries at
least 2.5 mW for each SRAM, as if each were accessed in every cycle, which is
20 mW for the eight.

Timing budget
-------------

Setup and hold are checked in both modes at SS and FF, with 28 ps of setup
uncertainty, 8 ps of hold uncertainty and 5% OCV. The budgets below are for
setup at SS (0.63 V, 100 C).

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - register to register on ``clk``
     - about 865 ps
     - 941 - 28 = 913 ps, less 5% OCV
   * - force and position ports
     - 488 ps inside
     - 941 - 425 - 28
   * - migration and energy ports
     - 398 ps inside
     - 941 - 515 - 28
   * - ring ports
     - about 6 ns inside
     - 10 ns - 4 ns
   * - SRAM clock to output
     - 240 ps (estimate)
     - 218 ps from a typical-only model, derated 10%

The force and position ports are registered at the pin. The migration and
energy ports leave 398 ps, and their registers sit next to their pins in the
east and south strips. An SRAM read then has about 625 ps for the A/B mux and
about 150 um of wire to the record queue of the lane. Figures that rest on the
SRAM model are estimates, because the model has only a typical view.

A BUFx4 (LVT) drives each input and each output sees 10 fF, a receiver with
about 50 um of wire. In shift mode both clocks run at 10 ns and each port has a
4 ns budget. Flops and clock buffers are LVT, and SLVT is limited to 35% of the
cells.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - By design
     - Measured
   * - latency, accepted force beat to position beat
     - at most 9 cycles
     - 7 cycles
     - by the workload run (``latency_max``)
   * - conflict-free step of 640 atoms
     - at most 330 cycles
     - 327 cycles
     - by the workload run (``step_cycles``)
   * - boundary gap, ``energy_sum`` to first force beat
     - none
     - transfer wait, thermostat and scale load
     - by the workload run (``boundary_cycles``)
   * - standard cells
     - about 50,000
     - two lanes of about 17,000 each and the shared units
     - set at the first synthesis
   * - die
     - 1.6 to 1 at 52% utilization
     - about 306 x 191 um at 8,000 um2 of cells
     - set at the first synthesis
