# Neptunite-INT

Neptunite-INT is the leapfrog integration and cell-list update engine of a
molecular dynamics accelerator. Each time step it streams the atoms of one home
box out of its current cell buckets through two fixed-point lanes (kick, drift,
periodic wrap, new cell index), writes every atom into the next step's buckets
or sends it to a neighbouring box, and sums the kinetic energy for the
thermostat. It is one flat ASAP7 macro, `neptunite_int`, on a 941 ps core clock
(1.0625 GHz at SS, 0.63 V, 100 C), with eight `fakeram7_256x256` SRAMs as two
buffers of four banks.

![Routed layout](runs/full-11.png)

The final block of run full-11 (runs/full-11.rst: full-10's stages to the
flow's ECO, the closure stage at 1ce7e53 and its second pass at 4d5af1f):
the port register strip at the west edge, macro group L, the lanes, macro
group R and the migration strip at the east edge.

The documents in `doc/` hold the Neptunite-INT specification, the
Neptunite-INT interface (ports, registers and the ordering rules that
verification works from) and the design review of the plan.

## Status

The design at a6c7863 is signed off. `make signoff THREADS=8
ROUTE_THREADS=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record` on run full-11's
stages gave SIGNOFF PASS (28 checks passed, runs/full-11-signoff.txt), and
the own checks (scan_shift, reset_x, check_floorplan, check_targets)
passed. signoff/pending is empty: every bound of the specification in the
table below is met, the port registers' clock arrival included (furthest
`pos_y[16]_reg`, 23.1 ps from the mean `clk` arrival at SS, against
30 ps). The clock tree's trim can still leave port registers on a net
whose clock pin slew the closure stage repairs; a mend of the trim was
tried but is not on main, because it changes the layout from the tree on
(runs/full-11.rst).

Release 1.0 (482d546) was signed off, but its ring could copy the core's
status while a core reset changed it, so a read after a core reset that
interrupted a configuration transfer could return values that never
existed. The status hold (767176d) mends that in the RTL: the core drives
its status through registers that hold from the rise of a transfer request
until the ring has answered it or has seen the core go down. The bench run
`status_reset` fails on the 1.0 RTL (22 of 72 core resets read the reset
values) and passes on this one.

The RTL change needed a new layout. Run full-10 (runs/full-10.rst) built
the stages to the detailed route from an empty build folder (767176d, with
the clock tree fixes b6819ad and 6cc7130; 0 router markers) and the flow's
ECO (5077eeb); its closure left lane 1's eight `accept_force_x` port
registers 38.4 ps after the mean. Run full-11 (runs/full-11.rst) keeps
full-10's stages to the flow's ECO and runs the closure stage (1ce7e53),
its second pass (4d5af1f) and the finish stage (a6c7863) again. The
closure stage mends what the ECO leaves on the routed database: 32 L to SL
swaps on port paths, 3 leaf buffers for register clock pins over the slew
bound (the one that drives the eight port registers takes its clock from
the level-1 net above, which brings them within 11 ps of the mean), one
slew split and 15 delay cells, with 95 nets routed against the held rest
of the route. The second pass times that route and adds 12 delay cells for
the hold that the rerouted level-1 net took away (45 nets routed). The
finish stage's extraction reads setup +5.62 ps and hold +0.55 ps, and
sign-off reads +3.42 ps at SS and +0.55 ps at FF.

Release 1.1, the `ATOM_COUNT` register (0x44) made as a gate-level ECO on
the routed 1.0 database, is deferred and not signed off (runs/eco-07.rst:
SIGNOFF FAIL on corner spacing of the held-wire route, a scan-enable slew,
an unbuffered port net and 0.11 ps of hold). Its patches, scripts and
configuration stay in `eco/`, `flow/eco.mk`, `flow/eco_patch.tcl`,
`flow/eco_patch_map.tcl`, `flow/eco_timing.tcl`, `scripts/eco_sources.sh`
and `scripts/eco_picture.py`, outside the build and CI, and run at
f0b6aae, whose build starts from the 1.0 RTL. Its held-wire route
(`flow/eco_route.tcl` and the `scripts/eco_*.py` that it calls) now also
serves the closure stage. The documents describe `ATOM_COUNT` as release
1.1's; this RTL reads 0 at 0x44.

![ECO cells](runs/eco-07.png)

Release 1.1's database (run eco-07, e42267a) with its 278 ECO cells in red.

## Release 1.0

Release 1.0 is commit 482d546. It holds the frozen RTL of a90eed9, the
flow that made full-08, and signoff/pending empty; `make` at that commit
rebuilds every view of it, and `make signoff` at it gave SIGNOFF PASS
(runs/full-08.rst). Its figures are those of the table below, whose last
column gives full-11's from the sign-off run at a6c7863 unless it names
another commit or run.

LANES is 2. A lane is about 20,600 cells in the closed netlist and the
shared units about 30,000 (the Neptunite-INT specification, section Size), so one
lane would come nearer the planned 50,000 cells, but the specification's
step of 640 atoms in 330 cycles needs two lanes.

## RTL freeze

The RTL was frozen at the RTL of a90eed9, declared at 9e546fa. The frozen
outline is 321.246 x 200.880 um (width 1.599 times the height, 52.0% starting
utilization), and the floorplan check in CI holds the placed design to it.
After freeze an RTL change needs a reason from a report, a review or a failing
test. The one change since, the status hold (767176d), has the failing bench
run `status_reset` as its reason.

## Targets and measured results

| Target (the specification's) | Limit | Release 1.0 (measured) | Commit, run | full-11, this RTL (sign-off at a6c7863) |
|---|---|---|---|---|
| Setup at SS, 941 ps, 28 ps uncertainty, 5% OCV | 0 ps | +3.0 ps (passed at every corner and mode), lanes[1] energy term | 5090201, run full-08, `make signoff` | +3.42 ps at SS (mig_in_data[147] to u_migration_in.port_record[147]_reg/D), slack 36 of 36 in both modes at SS, TT and FF; +5.62 ps on the flow's extraction |
| Hold at FF, 8 ps uncertainty | 0 ps | +0.001 ps (lanes[1].u_lane.accept_carry[80]_reg/D), with a `BUFx4_ASAP7_75t_L` driving every input and clock; TT +3.1 ps and SS +5.9 ps | 5090201, run full-08, `make signoff` | +0.55 ps at FF (lanes[1].u_lane.drift_record[82]_reg to claim_record[287]_reg/SI), the same on the flow's extraction; TT +7.8 ps and SS +8.0 ps |
| Step of 640 atoms, 10 per cell (`bench_step_cycles`) | 330 cycles | 328 cycles | 5090201, run full-08, `make signoff` | 328 cycles (bench 14 of 14) |
| Latency without stalls (`bench_latency_max`) | 9 cycles | 7 cycles over 2,325 unstalled beats (`bench_latency_beats`); gate-level runs on the synthesized and final netlists passed | 5090201, run full-08, `make signoff` | 7 cycles over 2,325 unstalled beats; gatesim 20 of 20 |
| Gap from `energy_sum` to the first force beat | none (thermostat 100) | 97 cycles | 5090201, run full-08, `make signoff` | 97 cycles |
| Mutants caught (sign-off) | 85% of 30, 70% of 20 | 30 of 30 and 19 of 20; the survivor is argued in tests/README.rst | 5090201, run full-08, `make signoff` | 30 of 30 and 19 of 20 (mutants 2 of 2) |
| Coverage, lines and branches | 90% | 99.9% of lines, 99.3% of branches | 5090201, run full-08, `make signoff` | 99.9% of lines, 99.3% of branches |
| Synthesized cells | 150,000 (1.5 x 100,000) | 75,589 by sign-off's count (75,597 by the flow's) | 5090201, run full-08, `make signoff` | 75,739 by sign-off's count |
| Outline | width 1.6 x height at 52% | 321.246 x 200.880 um, ratio 1.599, 52.0%, frozen (`die_area_um2` 64,532, goal passed) | 5090201, run full-08, `make signoff` | the frozen outline, 321.246 x 200.880 um (`die_area_um2` 64,532, goal passed); placement 4 of 4 |
| SLVT share of cells | 35% | 9.8% after routing | 5090201, run full-08 (route stage check) | 9.8% in the final database (9,166 of 93,108 cells, targets check) |
| Lane register fanout after routing | 32 sink pins | 18 (route stage check and runs/acceptance-full-08.txt) | 5090201, run full-08 | 18 (targets check, lanes[0].u_lane.accept_force_x[22]_reg) |
| Port registers within 30 ps of the mean clock arrival | 30 ps | 26.6 ps after routing (route stage check); sign-off 26.6 ps at SS against 47.05 ps, clocks 16 of 16 | 5090201, run full-08, `make signoff` | 23.1 ps at SS, 21.7 ps at FF (pos_y[16]_reg; targets check and both closure passes); cfg_clk 6.2 ps; sign-off 23.1 ps at SS against its bar of 47.05 ps (clocks 16 of 16). full-10 (dbe49fc) missed it at 38.4 ps |
| Clock-pin slew at TT | 60 ps | within the bar (clocks 16 of 16 passed) | 5090201, run full-08, `make signoff` | 56.9 ps at lanes[1].u_lane.accept_force_y[0]_reg/CLK (clocks 16 of 16) |
| Global route overflow | none | 0 | 5090201, run full-08 | 0 (6cc7130) |
| DRC after detailed routing | clean | 0 router markers; the sign-off deck passed (3 of 3) | 5090201, run full-08, `make signoff` | 0 router markers (6cc7130); neither closure pass left a new marker between nets; sign-off DRC passed, 3 of 3, in 139 of 693 windows |
| Signal wires in the reserved M7 bands | none | 0 in 33 bands (route stage check and targets check) | 5090201, run full-08, `make signoff` | 0 in 33 bands (targets check) |
| Gate-level simulation (sign-off) | every bench run | 18 of 18 items | 5090201, run full-08, `make signoff` | 20 of 20 items |
| LVS | clean | passed, 7 of 7 (metal and vias traced to the cells' pins; the kit has no device deck) | 5090201, run full-08, `make signoff` | passed, 7 of 7 |
| Slew at 0.32 ns | none over | 0 pins at every corner (worst 0.312 ns at SS, u_write_crossbar.staging[2].u_staging_gate.u_icg_clone_8/SE) | 5090201, run full-08, `make signoff` | 0 pins at every corner (worst 0.3198 ns at SS, _083506_/A) |
| Supply pins tied | every cell | every pin (grid check 7 of 7) | 5090201, run full-08, `make signoff` | every pin (grid 7 of 7) |
| Static IR drop per rail | 3% | 1.54% on VDD (10.8 mV), 1.27% on VSS (8.89 mV), 83.8 mW | 5090201, run full-08, `make signoff` | 1.50% on VDD (10.5 mV), 1.40% on VSS (9.78 mV), 84.6 mW |
| Hand-off views read back | within 1 ps of the flow | func and shift setup and hold at SS and FF equal to 0.001 ps | 5090201, run full-08 (views stage) | the six read-back checks passed (views stage at a6c7863): func setup +5.618 ps at SS, hold +0.551 ps at FF |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed (runs/full-08-release-signoff.txt); at 5090201 the same checks failed only on two stale pending rows | 482d546 on full-08's stages, `make signoff` | SIGNOFF PASS, 28 passed, and the own checks passed (runs/full-11-signoff.txt) |

### Release 1.1 (deferred ECO) beside release 1.0

Release 1.0's figures are those of the table above (run full-08, and
full-09 for the rebuilt database). Release 1.1's come from run eco-07: the
closing `make signoff` at e42267a on the ECO database of that run, and the
ECO's own timing report (flow's extraction).

| Item | Release 1.0 | Release 1.1 (ECO) | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 23 passed; failed power, ir, slack, electrical; open routing, drc | 1.0: 482d546, full-08; 1.1: e42267a, eco-07 |
| Setup at SS | +3.04 ps (sign-off +3.0) | +0.37 ps by the flow and by sign-off | full-09; eco-07 |
| Hold at FF | 0.00 ps (sign-off +0.001 ps) | -0.11 ps at lanes[1].u_lane.accept_carry[80]_reg/D, 3 endpoints; every endpoint that the ECO touches above 2 ps (worst claim_record[291]_reg/SI +4.60) | full-09; eco-07 |
| Slew at 0.32 ns | 0 pins (worst 0.312 ns) | 24 clock-gate SE pins on net11411, worst 0.411 ns at FF | full-08; eco-07 |
| Port buffers | every port | `cfg_in_frame` meets patch logic unbuffered | full-08; eco-07 |
| cells_added / removed / resized / moved | not applicable | 278 / 0 / 0 / 0 (goals: at most 556 added, 0 moved; passed) | eco-07, sign-off `frozen` and `goals` |
| nets_rerouted | not applicable | 804 (sign-off's count); the route stage routed 815 nets, the 800 changed nets and 15 held nets that the router named | eco-07 |
| Router markers at its end | 0 | 0 in each round | full-09; eco-07 |
| Sign-off routing | passed | open: corner spacing 11 on M2, 24 on M3 (eco-06 attempt 3: 32 and 87) | full-08; eco-07 |
| Sign-off DRC | passed | open: M2.S.6 2, M3.S.6 8 in 139 of 693 windows (eco-06 attempt 3: 12 and 34) | full-08; eco-07 |
| Sign-off equiv, rtl, gatesim | passed | passed (equiv and rtl failed on eco-06 attempt 4, fixed in 19acfce) | full-08; eco-07 |
| Sign-off LVS, placement, grid, frozen | passed (frozen not applicable) | passed | full-08; eco-07 |
| Power and IR drop | 83.8 mW, 1.54% on VDD | not run in the closing run (workload misnamed); after the correction, `--only power,ir`: 83.37 mW, 1.55% on VDD, passed | full-08; eco-07 |
| Bench | 9 runs passed | 9 runs passed, `ATOM_COUNT` read in every step; all 9 fail on the 1.0 RTL | full-08; eco-07 |
| Coverage, mutants | 99.9% and 99.3%; 30 of 30, 19 of 20 | passed (sign-off `coverage` 3 of 3, `mutants` 2 of 2); no drawn mutant lies in the `ATOM_COUNT` logic | full-08; eco-07 |
| Clock arrival of the siblings on the 18 leaves with new flops | as built | 2.6 to 8.4 ps later at SS, 0.9 to 4.7 ps at FF | eco-07 |
| Scan chains | 9 chains, SCAN PASS | chains 3, 4, 5, 8 at 1,357, 1,343, 1,342, 1,210 flops, SCAN PASS | full-08; eco-07 |

Figures before detailed routing rest on estimated parasitics, and every timing
figure rests on the typical-only SRAM model, so they are estimates.

## Building

```
make            # synthesis to the hand-off views in build/neptunite_int/
make -j2 ci     # the checks that CI runs (the test command)
make signoff    # everything to the views, then the sign-off run and the own checks
```

Release 1.1's ECO is outside this build. At f0b6aae, `make eco_sources
eco_synth` builds its patched sources, `make eco_build` its gate-level
patch, held-wire route, finish, timing report and views on the 1.0 final
database, and `make signoff` runs both configurations. The ECO's route
holds every other net as fixed wiring and runs in rounds
(`ECO_ROUTE_ROUNDS`, 3; `ECO_ROUTE_BUDGET`, 2,400 s a route): each round
routes again the nets in the whole-die check's new markers between two
nets, with guards on the held line ends in them.

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes, not their dates. `make ROUTE_OVERFLOW=allow`
lets a first pass through global-route overflow reach the views, with the
overflow and the router's markers kept as misses, and
`make DETAIL_ITERATIONS=N` stops detailed routing after iteration N (0 is
the first; in full-03 the first two took 38 and 48 minutes) for a pass that
has to reach sign-off in one session. The flow's ECO stage then runs only if
the capped route ended clean. It makes threshold-voltage swaps only,
which keep every wire: L to SL on paths short of setup, SL to L and then L
to R on paths short of hold (flops, clock gates and the tree's drivers keep
LVT), and SL drivers for slew. R cells appear only from the ECO on
(flow/rvt.tcl). The closure stage (`make closure`, flow/closure.tcl) then
mends what the swaps leave, in the functional and then the shift mode: L to
SL swaps on port paths within 8 ps of setup, a leaf buffer for register
clock pins over 62 ps at SS, slew splits, and delay cells at hold endpoints
under 0.5 ps (5 ps on port paths). Only the new cells are placed, and the
nets that they change are routed with every other net held as fixed wiring,
in rounds until the whole-die check finds no new marker between nets
(`ECO_ROUTE_ROUNDS`, 5; `ECO_ROUTE_BUDGET`, 2,400 s a route). A leaf
buffer that drives port registers takes its clock from the net of their
branch that brings them nearest the mean arrival, and the stage fails when
a port register of `clk` or `cfg_clk` lies over 30 ps from the mean at SS
or FF. A second closure pass (`make closure_2`, stage 5_4_closure) runs the
same sessions on the closure's routed database and its extraction, and so
mends the hold that the closure's own reroutes shift. From the ECO
on, each session reads the SDC after the parasitics, so that the port
budgets count from the register that sign-off picks. `make ECO_ROUTE=1`
still lets the flow's ECO run its older routed repair, a whole-die
incremental route that did not end inside a session on this design
(runs/eco-04.rst). Detailed routing, the ECO and the closure stage take
`ROUTE_THREADS` (12), every other stage `THREADS` (8). `make signoff` builds the views, then runs the sign-off
command and the own checks side by side, each to its own verdict.
`runs/signoff.csv` is generated, by `make signoff SIGNOFF_FLAGS=--record`,
and the record check compares later runs with it.

## Test

The test command, which `.ci/run` calls, is:

```
make -j2 ci
```

It runs the reference model's tests, `signoff run signoff/neptunite_int.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement
(which fails on an unconstrained endpoint, an SDC warning, an illegal macro or
an unconnected supply), `signoff run --early` on the globally placed database,
and the floorplan check. `.ci/run` in a clean clone at
9b78b5e, with an empty HOME, passed in 16 minutes (950 s), and then also ran
release 1.1's function group, which CI no longer runs. The CI run on a clean
checkout of main at 5090201 passed in 23 minutes (1,360 s), at f0b6aae
in 12 minutes (701 s), and at 3e449b3 in 38 minutes (2,291 s). Global
placement is most of the time, and its length varies with the machine's
other work (451 s in full-09, 729 s in full-08, 1,283 s in full-10 beside
other runs), so the 20-minute aim is not met in every run. `.ci/run` in a
clean clone of 63ab840, with an empty HOME and no other run on the machine,
passed in 36 minutes (2,179 s): synthesis 461 s, floorplan 224 s and global
placement 1,243 s, beside the function checks (mutants ended at 429 s). The
CI run on a clean checkout of main at 7863750 passed in 36 minutes
(2,173 s).

## Tools

The project needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's
sign-off. Only a `signoff run` that ends in SIGNOFF PASS signs the design off.
