Neptunite-INT design review
===========================

Each case below was found by working through the design on paper, before any
RTL was written, and each row names the test or run where it is checked (bench
runs by their ``+test`` name).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - high
     - Both lanes produce an emigrant in the same cycle, or an emigrant finds no
       migration-out credit. Nothing stalls, so one record is lost or leaves
       after the partial and lands a step late.
     - The migration-out port is claimed at stage S, round-robin between the
       lanes and only with a credit, and the loser stalls. The partial waits
       until the last emigrant has left.
     - ``migration``
   * - R2
     - high
     - After the swap, records are prefetched and force beats accepted while the
       thermostat is still running, so the first atoms of the step are kicked
       with the old scale (up to about 95 per lane).
     - ``force_ready`` stays low until the new scale is in every replica. The
       gap is reported as ``boundary_cycles``.
     - ``boundary``
   * - R3
     - high
     - Two ring writes to one engine during a step. The first waits at the
       crossing for the whole step and the second finds the holding register
       busy on a ring that cannot stall.
     - A shadow copy in the ring domain takes each write at ring speed. The
       working copy is loaded from it in one transfer, and reads come from a
       ring-side status copy.
     - ``ring``
   * - R4
     - high
     - At the second swap the buffer that becomes next still has the counts of
       the load. Claims start at the old fill and about 250 of 640 atoms are
       dropped.
     - The counter set that becomes next is cleared in the swap cycle.
     - ``workload`` and ``boundary`` (three steps or more, checked each step)
   * - R5
     - high
     - A 17th atom claims a full cell and is reported as a normal beat with
       slot 0. The force pipelines then pair every later beat of the lane with
       the wrong atom.
     - Position beats carry a dropped flag on lane and arrival channels. The
       drop is counted and sets a sticky bit, and its energy still counts.
     - ``full_cell`` (17th claim from a lane and from migration-in)
   * - R6
     - high
     - With a toggle handshake, a ring reset alone after an odd number of writes
       makes the core see a request and load cleared values. A core reset alone
       replays the last write.
     - Four-phase level handshake, idle on both sides at reset. Each reset is
       synchronized into the other domain, and a side ignores the handshake
       while its peer is in reset.
     - ``ring_reset``
   * - R7
     - high
     - A core reset alone clears the migration-out credit count while the router
       still holds its own, so the next emigrant waits forever. On migration-in
       the engine returns credits on top of those still out and the queue
       overflows.
     - Each migration link has a link-up output that is low during core reset,
       and the router holds its credit count at zero while it is low. After it
       rises the engine returns its credits and counts incoming ones from zero.
     - ``core_reset`` (beats in flight both ways, a beat in the first cycle after
       link-up)
   * - R8
     - high
     - Reset arrives while an out stage holds a beat against a low
       ``pos_ready``. The clock gate of the stage is closed, the reset is not
       loaded and ``pos_valid`` stays high. At power-up the gate enable is
       unknown, and so are the outputs after reset.
     - Each gate enable is the stage advance or the synchronous reset, and each
       test enable is ``scan_en``.
     - ``core_reset`` (``pos_ready`` held low), the four-state reset check
       (Icarus), the scan shift simulation
   * - R9
     - high
     - ``rst_n`` falls in a cycle where a force beat is offered and ready. The
       handshake completes on the edge that clears stage 0, and the beat gets
       no position beat.
     - Handshake outputs are qualified by a run flag that falls before the logic
       resets. Its synchronizer is kept out of the scan chains.
     - ``core_reset`` (force beat, credits and ``energy_partial_valid`` at the
       reset edge)
   * - R10
     - medium
     - A clock pin at x = 100 um on the south edge reaches the north-east port
       registers over about 390 um of trunk, and the port registers at three
       edges cannot stay within 30 ps of the mean arrival.
     - The clock pin moves near the middle of the die (to the foot of channel L,
       then to the middle of the lane region by F1),
       and the tree is balanced for the port registers. An early branch for
       them was rejected, because it would break the 30 ps bound.
     - The clock tree report, and the clock and port skew items of
       ``signoff``
   * - R11
     - medium
     - The fixed column widths add to 303 um, while a first synthesis of
       6,600 um2 gives a 298 um outline. The macros have no halos.
     - Each region is derived from the outline, with 2 um halos on the non-pin
       sides of the macros. The floorplan closes from about 4,600 um2 of cells
       up.
     - The floorplan script on the first synthesis, and the floorplan check in
       CI on the placed design
   * - S1
     - high
     - A migrant of the next step reaches an engine that has not yet swapped. It
       is stored in the old step and integrated twice.
     - A step-parity bit on migration beats. Next-step arrivals wait at the
       queue head until the swap, and the system delivers all beats of a step
       before any engine receives its ``energy_sum``.
     - ``migration``, ``boundary``
   * - S2
     - high
     - The force pipelines cannot tell when the arrivals of a step are
       complete, and forces reach the wrong atoms.
     - A step-end beat on the arrival channel after the last arrival of each
       step and of the load.
     - ``boundary``, ``workload``
   * - S3
     - high
     - After a ring reset alone, the next boundary overwrites the configuration
       of the core with reset values.
     - A shadow-valid flag, cleared by ring reset and by any shadow write and
       set by ``COMMIT``. The working copy loads only while it is set.
     - ``ring_reset``, ``ring``
   * - S4
     - medium
     - An asynchronous reset assertion changes handshake outputs inside the
       setup window of the neighbours.
     - ``rst_n`` is synchronized on both edges. Outputs drop on one clock edge
       and the logic resets on the next.
     - ``core_reset`` (outputs change only on clock edges), and the constraints,
       which time ``rst_n`` into its synchronizer only
   * - S5
     - high
     - The configuration load at the boundary races with the prefetch and the
       thermostat, and one step runs with mixed values.
     - Transfers run only from the lanes' drain until ``energy_sum``. The one in
       flight completes before the thermostat and prefetch start.
     - ``boundary``, ``ring``
   * - F1
     - high
     - Global route of the first floorplan (run grt-01) overflowed over the
       macro columns. The lanes sat at the west edge, so their reads and writes
       of group R and the migration records crossed both columns, where only
       M6 and the middle band run east-west (about 2,550 nets at the cut
       between the groups).
     - The lanes sit between group L and group R, with a 12 um strip for the
       force and position port registers west of group L. A column is crossed
       by the port traffic and its own channel's buses only. The clock pin
       moves to the middle of the lane region.
     - Global route of the run on the new floorplan, and the clock pin item of
       the floorplan check

Release 1.1
-----------

The plan for the ``ATOM_COUNT`` register, the first change after release 1.0,
was worked through the same way against the interface and the 1.0 run
records before its RTL and scripts were written. It is made as an ECO on the
routed 1.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - E1
     - high
     - "Every position beat of the last step" reads three ways on
       ``full_cell``: the lane beats, zero because ``energy_sum`` ends the step
       before the reads, or more with arrival beats, which go on after the
       partial while transfers run, so the value taken depends on timing.
     - The count is the step's lane position beats (its accepted force beats),
       taken when the step's partial is sent and held until the next one, 11
       bits, zero after the load's partial and after a core reset. A ring reset
       alone zeroes the copy until the next transfer.
     - ``full_cell`` (a full box with a dropped atom, arrivals and emigrants,
       0x44 reads 1024, 1023, 1022), 0x44 read in every step of every run, and
       the assertion ``atom_count_stable`` in ``config_ring``
   * - E2
     - high
     - The RTL and the configuration edited in place change the synthesis
       stamp, so ``make`` rebuilds the 1.0 start from 1.1 RTL, and the
       configuration that signed 1.0 off is gone.
     - The 1.0 RTL, flow and configuration stay as released. RTL and test
       changes are patches in ``eco/`` applied to a copy under
       ``build/eco/src``, which is synthesized on its own. The ECO has its own
       configuration with the same limits and a ``[frozen]`` table.
     - The 1.0 stages read up to date by their content stamps in the ECO's runs
       (runs/eco-06.rst)
   * - E3
     - high
     - Copying the fan-in cones of the ring's read registers from a new
       synthesis replaces the read multiplexer over about 600 register bits,
       so hundreds of 1.0 cells are removed and their nets rerouted.
     - A gate-level patch ORs the register into the loads of the read value at
       ``read_low`` and ``cfg_out_data``, where 0x44 read zero in 1.0, and is
       proved by ``equiv`` against the synthesized 1.1 netlist.
     - Sign-off's ``frozen`` figures (cells removed, moved, nets rerouted) and
       ``equiv`` (runs/eco-07.rst: ``equiv`` failed on eco-06's fourth
       attempt, where a scan hop moved a 1.0 hold buffer that also drives
       logic, and is run again on eco-07's database)
   * - E4
     - high
     - Rebuilding the 1.0 database (about 4.5 h), an incremental route that
       swept the die at about 40 minutes and 45 GB an iteration without ending
       (eco-04), and sign-off (1 h) do not fit one working session.
     - The 1.0 stages are kept by content stamps and rebuilt in a session of
       their own when the build folder is lost. Only the changed nets are
       routed, with every other net held as fixed wiring, and each attempt
       gets a wall-clock budget.
     - The record of each attempt (runs/eco-06.rst, attempts 1 to 4;
       runs/eco-07.rst, the route in rounds of at most 40 minutes a route,
       three rounds a stage)
   * - E5
     - medium
     - A count tapped from the raw ``pos_ready`` loads the worst setup path of
       the 1.0 route stage. A new sink on a leaf net shifts its siblings, where
       the worst 1.0 hold endpoint has 0.001 ps, and a new unbuffered QN to SI
       hop lost 12 to 18 ps in routing in eco-05.
     - The count is taken from the lanes' registered accept. New registers go
       on free-running leaves whose siblings have at least 10 ps of setup and
       hold to spare, two at most on a leaf, after a sibling in its chain. Each
       new scan hop has a delay cell. Every endpoint that the ECO touches must
       keep 2 ps of hold at FF.
     - The ECO's timing report (sibling arrivals before and after, the ten
       worst touched endpoints at FF) in runs/eco-06.rst and runs/eco-07.rst
       (every touched endpoint above 2 ps; the block's worst hold -0.11 ps
       at an untouched endpoint, and setup +0.37 ps, with the flow's
       extraction)
