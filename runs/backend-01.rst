backend-01: the stages after routing, tried on a stand-in
=========================================================

Detailed routing of this block takes over an hour, so we ran the stages
around it on a stand-in first, to find script faults in minutes. The trial
clock-tree database of the earlier floorplan went through the global route
stage (a test copy that allows congestion, three threads, 14 minutes). Its
output then stood in for the routed database: a wrapper replaced
``detailed_route`` and the extraction, and wrote placement-estimated
parasitics where the SPEF goes. The route stage's checks and reports, the
ECO in both of its paths, the finish stage, the stream and all five views
ran on it. No timing, marker or wire figure of this run is a result, and
none is given here.

Faults found
------------

**Clock nets lost their parasitics.** The clock tree stage names each net
it adds after the buffer that drives it (``clock_delay_13`` drives the net
``clock_delay_13``, likewise ``sram_clock_N``). A SPEF writes the inner
nodes of a net as ``name:n``, and OpenSTA reads that as pin ``n`` of the
instance called ``name`` whenever one exists, so every reader dropped those
nodes:

.. code-block:: text

   [WARNING STA-1652] .../5_route.spef line 1852000, pin clock_delay_13:1 not found.
   [WARNING STA-1652] .../5_route.spef line 1852009, pin clock_delay_14:0 not found.

This hits 36 clock nets, among them the taps of all eight SRAM clock pins,
and sign-off reads its own extraction the same way. The global route stage
now gives every net that shares its name with an instance the suffix
``_net``. On the same database the SPEF then read without a warning.

**Fill stopped on the implant.** With only the LVT fillers the filler
placer stopped with ``[ERROR DPL-0050] No fillers found for SLVTN``. It
matches each gap to the Vt implant of its neighbours, so the list keeps the
fillers of both flavours.

**The ECO stopped in setup repair.** On a net that ``repair_design`` had
buffered in the same round, ``repair_timing`` read the stale global route
and stopped the stage:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_migration_in.read_pointer\[1\]_reg/QN' and net '_011769_' at grid (283005, 94335): found route to 1 pins, expected 2

Setup is now repaired by sizing, Vt swap and pin swap only
(``-skip_buffering -skip_gate_cloning -skip_buffer_removal``), and hold
repair inserts the buffers. A round that still fails passes the routed
database on unchanged and writes the reason into
``5_2_eco_checks.txt``, so a failed ECO no longer stops the finish and the
views.

**Stages stopped on misses that sign-off judges.** The route stage exited
on any router marker, port register offset, lane fanout or Vt share, and
the ECO on signal metal in the M7 bands. Only unrouted nets stop them now.
Every other check is a line in ``5_route_checks.txt`` or
``5_2_eco_checks.txt``, marked met, missed or not run.

We also made the stream check stricter. It used to look for V1, V4 and V6
shapes, which the power grid alone provides. It now lists every via that
the DEF's routing names and fails on any that did not come through. On a
two-net DEF with ``VIA12`` and ``VIA23``, the stream without the technology
LEF reported both as missing, and with it reported none.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - SPEF read (route, ECO, finish, views)
     - 632 STA-1652 warnings, 36 clock nets incomplete
     - none
   * - finish, fill
     - stopped with DPL-0050 (LVT fillers only)
     - ran, no row left with a gap
   * - ECO, repair round
     - stopped with RSZ-0074
     - repair, legalisation and the stubbed route ran through
   * - route, a miss other than unrouted nets
     - stage failed, finish and views not run
     - written as missed, stage passed
   * - stream, a via lost from the DEF
     - not seen
     - named, stream not written

The antenna check writes "not run". No layer of the kit's technology LEF
has an antenna rule, and the library has no diode, so the global route
stage does not call ``repair_antennas``.

What went unchecked
-------------------

- Detailed routing itself, the router's marker count and report, and the
  incremental route of the ECO were stubbed. The route now runs on M2 to M7
  and reaches the M1 pins by vias, as global routing plans it, and that was
  not exercised either.
- Extraction with OpenRCX never ran, since the stand-in has no wires. The
  net renaming was checked with estimated parasitics.
- The ECO's retry after DRT-1231 (every signal wire removed, a fresh global
  route, a second detailed route) ran only with the stubbed router. Whether
  a second ``detailed_route`` in the same session works after the first has
  stopped is not known.
- The stand-in came from the earlier floorplan, so the overflow check of the
  global route stage was bypassed in the test copy.
