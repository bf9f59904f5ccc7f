Neptunite-INT interface
=======================

This note gives what is seen at the ports and registers of ``neptunite_int``,
fully enough to verify the block from. Widths are given for the planned two
lanes (``LANES = 2``). Channel ``l`` of a per-lane bus occupies bits
``[W*l + W-1 : W*l]``, and the arrival channel of the position interface is
channel ``LANES``.

Atom record
-----------

Every atom is carried and stored as one 212-bit record. In the SRAM word,
bits 255:212 are written as zero.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Format
   * - position x, y, z
     - 31:0, 63:32, 95:64
     - unsigned fraction of the periodic system, 2^-32 units
   * - velocity x, y, z
     - 119:96, 143:120, 167:144
     - two's complement, 2^-32 of the system per step
   * - type
     - 171:168
     - index into the type table
   * - image count x, y, z
     - 179:172, 187:180, 195:188
     - two's complement, wraps modulo 256
   * - ID
     - 211:196
     - opaque, carried unchanged

The top two bits of each coordinate give the home box and the next two give the
cell inside it:

- box ``{x[31:30], y[31:30], z[31:30]}`` (6 bits, compared with ``BOX_ID``)
- cell ``{x[29:28], y[29:28], z[29:28]}`` (6 bits, 64 cells of 16 slots)
- bank ``z[29:28]``, that is cell mod 4, and word address ``{cell[5:2], slot[3:0]}``

Arithmetic
----------

The lanes are bit-exact against the reference model (``model/``). With ``s`` the
step's thermostat scale and ``k`` the coefficient of the atom's type, both
unsigned 16-bit values in Q1.15, and ``v`` and ``F`` one signed 24-bit component
of velocity and force:

- kick: ``v' = sat24(rne((s*v + k*F) / 2^15))``, where ``rne`` rounds the exact
  quotient to the nearest integer, ties to even, and ``sat24`` clamps to
  -2^23 .. 2^23-1
- drift: ``p' = (p + v') mod 2^32`` with ``v'`` sign-extended
- image: plus one (mod 256) when ``v' >= 0`` and ``p + v' >= 2^32``, minus one when
  ``v' < 0`` and ``p + v' < 0``
- emigrant: the box of ``p'`` differs from ``BOX_ID``
- energy term: ``m * (hx^2 + hy^2 + hz^2)``, with ``h = v'[23:8]`` signed and ``m``
  the 12-bit mass of the type; the step's partial is the sum of the terms of
  every atom that a lane integrated in the step, emigrants and dropped atoms
  included, modulo 2^64

The thermostat computes the next step's scale from the global sum ``K``
(``energy_sum``), the target ``K0`` and the coupling ``c`` (Q0.16):

``s = rne(2^15 * sqrt(1 + (c / 2^16) * (K0/K - 1)))``, clamped to 0 .. 65535.

The value is correctly rounded, ties to even. When ``K = 0`` or the thermostat
is disabled, ``s = S_INIT``. The argument of the square root is never negative,
because ``c < 2^16``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - 
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``force_valid``
     - in
     - LANES
     - clk
     - force beat offered, per lane
   * - ``force_ready``
     - out
     - LANES
     - clk
     - force beat accepted when valid and ready
   * - ``force_x``, ``force_y``, ``force_z``
     - in
     - 24*LANES
     - clk
     - force components, two's complement
   * - ``pos_valid``
     - out
     - LANES+1
     - clk
     - position beat offered, per lane and on the arrival channel
   * - ``pos_ready``
     - in
     - LANES+1
     - clk
     - position beat taken when valid and ready
   * - ``pos_x``, ``pos_y``, ``pos_z``
     - out
     - 32*(LANES+1)
     - clk
     - new position
   * - ``pos_type``
     - out
     - 4*(LANES+1)
     - clk
     - atom type
   * - ``pos_id``
     - out
     - 16*(LANES+1)
     - clk
     - atom ID
   * - ``pos_cell``
     - out
     - 6*(LANES+1)
     - clk
     - new cell index (inside the new box for an emigrant)
   * - ``pos_slot``
     - out
     - 4*(LANES+1)
     - clk
     - new slot; zero for an emigrant or a dropped atom
   * - ``pos_emigrant``
     - out
     - LANES
     - clk
     - the atom left the home box (lane channels only)
   * - ``pos_dropped``
     - out
     - LANES+1
     - clk
     - the atom found its cell full and was not stored
   * - ``pos_step_end``
     - out
     - 1
     - clk
     - qualifies an arrival-channel beat that carries no atom and closes the
       arrivals of a step
   * - ``mig_in_valid``
     - in
     - 1
     - clk
     - arrival beat
   * - ``mig_in_data``
     - in
     - 212
     - clk
     - arriving atom record
   * - ``mig_in_parity``
     - in
     - 1
     - clk
     - parity of the step in which the sender integrated the atom
   * - ``mig_in_credit``
     - out
     - 1
     - clk
     - one queue entry freed, one credit per cycle
   * - ``mig_in_link_up``
     - out
     - 1
     - clk
     - low while the core is in reset
   * - ``mig_out_valid``
     - out
     - 1
     - clk
     - emigrant beat
   * - ``mig_out_data``
     - out
     - 212
     - clk
     - emigrant record
   * - ``mig_out_parity``
     - out
     - 1
     - clk
     - parity of the current step
   * - ``mig_out_credit``
     - in
     - 1
     - clk
     - one credit returned by the router, one per cycle
   * - ``mig_out_link_up``
     - out
     - 1
     - clk
     - low while the core is in reset
   * - ``energy_partial``
     - out
     - 64
     - clk
     - the step's kinetic-energy partial sum
   * - ``energy_partial_valid``
     - out
     - 1
     - clk
     - one-cycle pulse
   * - ``energy_sum``
     - in
     - 64
     - clk
     - global sum of every engine's partial
   * - ``energy_sum_valid``
     - in
     - 1
     - clk
     - one-cycle pulse; ends the step for the whole machine
   * - ``cfg_in_data``
     - in
     - 8
     - cfg_clk
     - ring byte from the previous engine
   * - ``cfg_in_frame``
     - in
     - 1
     - cfg_clk
     - high on every byte of a packet
   * - ``cfg_out_data``
     - out
     - 8
     - cfg_clk
     - ring byte to the next engine
   * - ``cfg_out_frame``
     - out
     - 1
     - cfg_clk
     - frame marker to the next engine
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - 
     - chains 0 to 7 on ``clk``, chain 8 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 9
     - 
     - chain outputs

Force and position channels
---------------------------

Each lane integrates the atoms of the cells ``c`` with ``c mod LANES = l``, in
ascending cell order and, inside a cell, in ascending slot order. This is the
order of the lane's force beats. The engine pairs the k-th force beat of a step
on lane ``l`` with the k-th atom of that order. ``force_ready`` is high only
while the lane's next record has been read and the step's scale is loaded.

A position beat transfers on a rising edge of ``clk`` with ``pos_valid`` and
``pos_ready`` both high. While ``pos_valid`` is high and ``pos_ready`` is low, the
beat's fields hold. Every accepted force beat gives exactly one position beat
on the same lane, in order.

- A resident atom reports its new cell and slot.
- An emigrant reports ``pos_emigrant``, its cell inside the new box and slot 0.
- An atom whose cell already holds 16 atoms reports ``pos_dropped`` and slot 0.

Without stalls, a position beat is offered 7 cycles after its force beat was
accepted, against a bound of 9. A beat accepted on edge ``t`` has its position
beat first valid after edge ``t + 7``.

The arrival channel carries one beat for each stored or dropped immigrant, with
the same fields (``pos_emigrant`` does not exist on it). After the last
arrival of a step, and after the last atom of the initial load, it carries one
beat with ``pos_step_end`` high and the other fields zero. The force pipelines
must not offer the next step's forces before that beat, because until then the
cell contents are not final.

Migration links
---------------

Both links are credit based and carry one record per beat.

- ``mig_in_link_up`` and ``mig_out_link_up`` are low while the core is in reset.
  The router holds its credit count for a link at zero while that link is down.
- After ``mig_in_link_up`` rises, the engine returns 4 credits on
  ``mig_in_credit``, one per cycle. It returns one more each time an entry
  leaves its 4-record queue. The router sends a beat only while holding a credit.
- After ``mig_out_link_up`` rises, the engine counts credits from zero. A credit
  pulse on an edge can be used from the next cycle. The engine sends a beat only
  while holding a credit, at most one beat per cycle. At most 15 credits may be
  outstanding.
- ``mig_in_valid`` and ``mig_out_credit`` are ignored while the matching link is
  down, and ``energy_sum_valid`` while the core is in reset.

Every migration beat carries the parity of the step in which its sender
integrated it (0 for the initial load). An arrival whose parity equals the
parity of the engine's current step is stored in the next buffer at once. One
with the other parity was sent by an engine that has already started the next
step, so it waits at the head of the queue until this engine has swapped its
buffers. The system must deliver every migration beat of a step before any
engine receives that step's ``energy_sum``. Beats of the next step then always
queue behind the beats of the current step, and holding the head cannot block a
current beat.

While ``pos_ready`` of the arrival channel is low, the queue does not drain, so
no credit is returned beyond the four after link-up. The engine samples
``pos_ready`` through a register, so an arrival granted in the cycle in which it
falls still completes and returns its credit up to two cycles later.

Step sequence
-------------

After a core reset the engine is in step 0, the load. Buffer A is current and
buffer B is next, and both are empty.

1. Step 0. The router loads the atoms through ``mig_in_`` with parity 0, each
   reported on the arrival channel. The engine sends ``energy_partial = 0`` at
   once and runs configuration transfers back to back until the working copy
   has been loaded.
2. ``energy_sum`` ends the step. The engine waits until the configuration
   transfer in flight has loaded the working copy (or found the shadow invalid),
   stores every queued arrival of the step, places the step-end beat in the
   arrival channel's port register, swaps the buffers without waiting for that
   beat to be taken and clears the occupancy counters of the
   buffer that becomes next. The step number advances.
3. The thermostat then computes the step's scale from ``energy_sum`` with the
   working copy's ``K0``, ``c``, ``S_INIT`` and enable, in at most 100 cycles.
   ``force_ready`` stays low until the scale is loaded into every lane. Every
   partial of the load is zero, so step 1 runs at ``S_INIT``.
4. The lanes integrate the current buffer into the next. Arrivals of the step
   are stored as they come.
5. When both lanes have integrated every atom of the current buffer, their
   position beats have all been taken and the last emigrant has left
   ``mig_out_``, the engine sends the step's partial on
   ``energy_partial``. From this point until the next ``energy_sum`` it runs
   configuration transfers back to back, and then continues at 2.

The partial of a step is sent only after the engine has received the previous
``energy_sum``. An ``energy_sum_valid`` that arrives before the engine sent its
partial for the current step is a protocol error and is ignored.

Configuration ring
------------------

The ring is an 8-bit daisy chain on ``cfg_clk``. Each engine registers the
incoming byte and frame marker and forwards them one cycle later. A packet is
four bytes with ``cfg_in_frame`` high on each. Back-to-back packets keep the
marker high, and the byte position restarts every four bytes. A packet cut
short by a low marker writes nothing. Its bytes are forwarded with the usual
changes.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Content
   * - 0
     - 7
     - done: set by the target
   * -
     - 6:0
     - hop count
   * - 1
     - 7
     - 1 for a read, 0 for a write
   * -
     - 6:0
     - register address
   * - 2
     - 7:0
     - data bits 15:8
   * - 3
     - 7:0
     - data bits 7:0

A packet with the done bit low and a non-zero hop count is forwarded with the
hop count decremented. With a zero hop count the engine is the target. It
forwards the header with the done bit set, writes the register for a write, and
for a read replaces bytes 2 and 3 with the register's value. Packets with the
done bit set are forwarded unchanged. An engine in ring reset forwards
nothing (``cfg_out_frame`` and ``cfg_out_data`` low) and takes no write. After
``cfg_rst_n`` rises the ring takes bytes from the fifth rising edge of
``cfg_clk``. A frame marker that was already high on the fourth edge is ignored,
and not forwarded, until it falls.

Registers
---------

Every register is 16 bits wide. Unused bits read as zero, writes to read-only
or unused addresses are ignored, and reads of unused addresses return zero.
Registers 0x00 to 0x2F form the shadow copy in the ring domain. Every write is
taken at ring speed.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``BOX_ID``
     - rw
     - 0
     - bits 5:0, home box ``{bx, by, bz}``
   * - 0x01
     - ``S_INIT``
     - rw
     - 0
     - scale for step 1 and for a disabled thermostat, Q1.15
   * - 0x02 to 0x05
     - ``K0_0`` to ``K0_3``
     - rw
     - 0
     - target energy, 0x02 holds bits 15:0
   * - 0x06
     - ``COUPLING``
     - rw
     - 0
     - ``c``, Q0.16
   * - 0x07
     - ``CONTROL``
     - rw
     - 0
     - bit 0 thermostat enable
   * - 0x08
     - ``COMMIT``
     - rw
     - 0
     - a write sets the shadow-valid flag; reads return it in bit 0
   * - 0x09
     - ``CLEAR``
     - rw
     - 0
     - writing bit 0 as 1 asks to clear the drop status at the next transfer,
       and writing it as 0 has no effect. Reads return the pending request in
       bit 0
   * - 0x10 + t
     - ``COEF[t]``
     - rw
     - 0
     - force coefficient ``k`` of type t, Q1.15
   * - 0x20 + t
     - ``MASS[t]``
     - rw
     - 0
     - bits 11:0, mass of type t
   * - 0x40
     - ``STATUS``
     - ro
     - 0
     - bit 0 shadow valid (live), bit 1 working copy loaded, bit 2 drop sticky,
       bit 3 core running
   * - 0x41
     - ``DROP_COUNT``
     - ro
     - 0
     - dropped atoms since the last clear, saturating at 65535
   * - 0x42
     - ``STEP``
     - ro
     - 0
     - step number, bits 15:0
   * - 0x43
     - ``SCALE``
     - ro
     - 0
     - scale of the step whose partial was sent last
   * - 0x44
     - ``ATOM_COUNT``
     - ro
     - 0
     - bits 10:0, lane position beats of the last step whose partial was sent
       (release 1.1, made as an ECO and not yet released; this RTL reads 0)

A write to any of 0x00 to 0x07 or 0x10 to 0x2F clears the shadow-valid flag, and
a write to ``COMMIT`` sets it, so software writes a complete set and then
commits it. A ring reset clears the shadow and the flag.

Bits 1 to 3 of ``STATUS`` and registers 0x41 to 0x44 are a ring-side copy that
each configuration transfer refreshes. Between transfers they keep their last
value. Transfers run only after a partial, so ``STEP``, ``SCALE`` and
``ATOM_COUNT`` describe the last step whose partial was sent, and a read during
step N returns step N-1. ``SCALE`` reads 0 in the load. In the load bit 1 reads
0 from the first transfer on, because the transfer that loads the working copy
captures the status before it loads it, and no other transfer follows in the
load. While the core is in reset no transfer starts, and the copy keeps the
values of the last transfer, so bit 3 can read 1.

``ATOM_COUNT`` is the number of lane position beats of a step, 0 to 1,024. This
equals the step's accepted force beats, one for every atom of its current
buffer, emigrants and dropped atoms included. Beats on the arrival channel do
not count. The count is taken when the engine sends the step's
``energy_partial`` and is held until the next partial, so a read after the
partial of step N returns step N and a read during step N returns step N-1. It
reads 0 after the load's zero partial and after a core reset, once a transfer of
the load has refreshed the copy. A ring reset alone clears the copy until the
next transfer. Note that a step whose current buffer is empty needs no force
beat, so its partial of zero, and an ``ATOM_COUNT`` of 0, follow the previous
``energy_sum`` without any further input.

Configuration transfer
----------------------

A transfer is a four-phase request and acknowledge between the domains. The core
raises the request, the ring side takes a snapshot of the shadow and the flag,
captures the core's status and raises the acknowledge, the core loads its
working copy from the snapshot when the flag was set, and both lines return to
idle. A transfer with the flag clear leaves the working copy as it was and only
refreshes the status. A pending clear request travels with every transfer and is
cleared on the ring side once acknowledged.

Because the working copy is loaded only between the drain of the lanes and the
end of the transfer in flight at the next ``energy_sum``, every step uses one
set of values, for the thermostat at its start and for the lanes throughout.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lane 0, lane 1 and the arrival at the queue head claim one bank in the
       same cycle
     - One claim is granted per bank and cycle. Each bank keeps a round-robin
       pointer over lane 0, lane 1, arrival, which starts at lane 0 and moves to
       the claimant after the winner. A loser retries the next cycle and its
       lane stalls. The slot order between claimants of one cell is therefore
       set by timing, and the force pipelines take it from the position beats.
   * - Claims on one cell
     - At most one is granted per cycle, and consecutive grants of a cell get
       consecutive slots from 0.
   * - A claim on a cell that holds 16 atoms
     - Dropped: no write, ``pos_dropped`` on its beat, ``DROP_COUNT`` plus one and
       the drop sticky bit set. Its energy still counts.
   * - Emigrants on both lanes in one cycle
     - One is granted by a round-robin pointer over the lanes that starts at
       lane 0 and moves past the winner. A grant also needs a credit. A lane
       that loses or finds no credit stalls.
   * - ``mig_out_credit`` in the cycle an emigrant waits
     - The credit counts from the next cycle.
   * - Ring writes during a step
     - Taken into the shadow at once. The core sees them at the next transfer
       after the lanes drain, and only once committed.
   * - Ring read of a register being written in the same packet stream
     - Packets act in ring order, so a read after a write returns the new value.
   * - ``energy_sum`` before the engine's partial
     - Ignored (protocol error).
   * - Arrival of the next step's parity
     - Held at the queue head until the swap.

Resets
------

Each domain has its own active-low reset input. The engine samples ``rst_n``
through a two-flop synchronizer on ``clk``, for both edges, so the handshake
outputs change only on clock edges. On the first edge after the synchronized
reset asserts, ``force_ready``, ``pos_valid``, ``mig_in_credit``,
``mig_out_valid``, ``energy_partial_valid`` and both link-up outputs go low, and
from that edge the inputs of those handshakes are ignored. The core logic
resets on the following edge. ``rst_n`` must stay low for at least 4 cycles of a
running ``clk``. The ring domain does the same with ``cfg_rst_n`` and
``cfg_clk``. Its outputs are registered, so the ring forwards the byte that it
takes on the third edge and is idle from the fourth.

.. list-table::
   :header-rows: 1

   * - Reset
     - What happens
   * - Core alone
     - The step in progress is abandoned. Both buffers become empty, the step
       number returns to 0, the working copy is cleared, and the drop status is
       cleared. The link-up outputs fall, so the router clears its credits. The
       ring runs on and keeps its shadow. When the core leaves reset it returns
       4 credits, sends ``energy_partial = 0`` for the new load and loads the
       working copy from the shadow at once if the shadow is valid.
   * - Ring alone
     - The shadow, the flag, the pending clear and the status copy return to
       zero, and the ring forwards nothing. The core runs on with its working
       copy, and later transfers carry a clear flag, so they change nothing
       until software writes and commits a new set.
   * - Transfer in flight
     - A side ignores the handshake while its peer is in reset, and both sides
       reset to idle, so a reset of either side alone neither repeats nor invents
       a transfer. After a core reset interrupts a transfer, the status copy
       holds the status from before the reset.

Scan
----

``scan_en`` shifts all nine chains at once. Chains 0 to 7 hold the core's
flip-flops and shift on ``clk``, chain 8 holds the ring's and shifts on
``cfg_clk``. The reset synchronizers and the clock-crossing synchronizers are
not on any chain. Clock gates pass the clock while ``scan_en`` is high.

The scan flops of the kit have an inverting output, so a chain whose length
has an odd number of inverting stages returns the complement of what was
shifted in. The flow reports each chain's length and inversion.
