# Neptunite-INT

Neptunite-INT is the leapfrog integration and cell-list update engine of a
molecular dynamics accelerator. Each time step it streams the atoms of one home
box out of its current cell buckets through two fixed-point lanes (kick, drift,
periodic wrap, new cell index), writes every atom into the next step's buckets
or sends it to a neighbouring box, and sums the kinetic energy for the
thermostat. It is one flat ASAP7 macro, `neptunite_int`, on a 941 ps core clock
(1.0625 GHz at SS, 0.63 V, 100 C), with eight `fakeram7_256x256` SRAMs as two
buffers of four banks.

![Routed layout](runs/full-01.png)

The routed block of run full-01: the port register strip at the west edge,
macro group L, the lanes, macro group R and the migration strip at the east
edge.

The documents in `doc/` hold the Neptunite-INT specification, the
Neptunite-INT interface (ports, registers and the ordering rules that
verification works from) and the design review of the plan.

## Status

The design is **not signed off**. Run full-01 took the full-size design
once from synthesis to GDS on the floorplan with the lanes between the macro
groups (runs/full-01.rst). Its global route overflowed over the macro
columns, where only M6 runs east and west, because synthesis had merged each
bank's A/B read multiplexer into the lanes' bank select and so doubled the
read nets across every column. To reach a sign-off verdict in one session,
the pass kept the overflow (371 edges after five iterations), stopped
detailed routing after its first iteration with 29,927 markers, passed the
routed database through the ECO stage unchanged, and ran the sign-off command
on that layout. The steps of `make signoff` ran as separate commands, side by
side, to fit the session. The own checks gave: floorplan check, four-state
reset run and the scan shift through all nine chains passed, and the targets
check missed the M7 reservation (7 nets with wires in a band). The sign-off run
(`signoff run`, every group, both modes, every corner) passed design, size,
bench, coverage and mutants. Structure, antenna, placement, equivalence, grid,
crossings, macros, rtl, parasitics, corners, power and the SDC checks passed
every item but one pending row that had nothing left under it. Gate-level
simulation (the ring run, on both netlists), LVS (1,549 shorts), DRC (15
rules), slack, the electrical limits and the clock-pin slew failed, with the
figures below. IR drop passed every item but its stale pending row. Routing
and the record had not reported when these results were written, so this README gives no verdict line for the run.
Every miss stands in `signoff/pending` with its figure.

Synthesis now maps the atom store as a module of its own, which keeps each
read multiplexer beside its macros and cuts the first-pass overflow of global
route from 16,828 to 2,588 edges on the same floorplan (a trial outside
`make`). The clock tree stage now balances every branch by measurement
(cts-04: register arrivals within 23.4 ps between the 5th and 95th
percentile, against 72 ps before). Neither has yet run through routing. The
next pass starts from there.

LANES is 2. A lane is about 23,500 cells after synthesis and the rest of the
engine about 35,000, so one lane would come nearer the planned 50,000 cells,
but the specification's step of 640 atoms in 330 cycles needs two lanes.

## RTL freeze

The RTL is frozen at the RTL of a90eed9, declared at 9e546fa. The frozen
outline is 321.246 x 200.880 um (width 1.599 times the height, 52.0% starting
utilization), and the floorplan check in CI holds the placed design to it.
After freeze an RTL change needs a reason from a report, a review or a failing
test.

## Targets and measured results

| Target (the specification's) | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup at SS, 941 ps, 28 ps uncertainty, 5% OCV | 0 ps | -53.7 ps WNS, -1.23 ns TNS, routed, extracted (one router iteration over kept overflow) | 54b7dae, run full-01 |
| Hold at FF, 8 ps uncertainty | 0 ps | -15.3 ps, routed, extracted | 54b7dae, run full-01 |
| Step of 640 atoms, 10 per cell (`bench_step_cycles`) | 330 cycles | 328 cycles | ce9e32d, CI trial (`signoff --only bench`) |
| Latency without stalls (`bench_latency_max`) | 9 cycles | 7 cycles | ce9e32d, CI trial |
| Gap from `energy_sum` to the first force beat | none (thermostat 100) | 97 cycles | ce9e32d, CI trial |
| Mutants caught (sign-off) | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | ce9e32d, CI trial |
| Coverage, lines and branches | 90% | 99.9%, 99.3% | ce9e32d, CI trial |
| Synthesized cells | 150,000 (1.5 x 100,000) | 82,301 | a90eed9, run place-04 |
| Outline | width 1.6 x height at 52% | 321.246 x 200.880 um, ratio 1.599, 52.0%, frozen | a90eed9, run place-04 |
| SLVT share of cells | 35% | 4.9% after routing | 54b7dae, run full-01 |
| Lane register fanout after routing | 32 sink pins | 17 | 54b7dae, run full-01 (route stage check) |
| Port registers within 30 ps of the mean clock arrival | 30 ps | 20.6 ps after the tree; routed, met in the sign-off clocks check (35.3 ps by the route stage's own estimate) | 4be6dcb and 54b7dae, run full-01 |
| Clock-pin slew at TT | 60 ps | 202.8 ps, 211 of 11,938 pins over (tree of cts-03) | 54b7dae, run full-01, `signoff run` |
| Global route overflow | none | 16,828 in the first pass; 371 kept after five iterations | 4be6dcb and 54b7dae, run full-01 |
| DRC after detailed routing | clean | 29,927 router markers after one iteration | 54b7dae, run full-01 |
| Signal wires in the reserved M7 bands | none | 63 shapes | 54b7dae, run full-01 |
| Gate-level simulation (sign-off) | every bench run | 16 of 18 items, `test=ring` fails on both netlists | 54b7dae, run full-01, `signoff run` |
| LVS | clean | 1,549 shorts | 54b7dae, run full-01, `signoff run` |
| Static IR drop per rail | 3% | within the limit: the sign-off ir check passed every item but its stale pending row | 54b7dae, run full-01, `signoff run` |
| Sign-off verdict | SIGNOFF PASS | no verdict line yet (see Status) | 54b7dae, run full-01, `signoff run` |

Figures before detailed routing rest on estimated parasitics, and every timing
figure rests on the typical-only SRAM model, so they are estimates.

## Building

```
make            # synthesis to the hand-off views in build/neptunite_int/
make -j2 ci     # the checks that CI runs (the test command)
make signoff    # everything to the views, then the sign-off run and the own checks
```

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes, not their dates. `make ROUTE_OVERFLOW=allow`
lets a first pass through global-route overflow reach the views, with the
overflow and the router's markers kept as misses.

## Test

The test command, which `.ci/run` calls, is:

```
make -j2 ci
```

It runs the reference model's tests, `signoff run signoff/neptunite_int.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement
(which fails on an unconstrained endpoint, an SDC warning, an illegal macro or
an unconnected supply), `signoff run --early` on the globally placed database,
and the floorplan check. From a clean checkout at ce9e32d it took 41 minutes
(2,440 s) on this 15-core machine, with synthesis 9 minutes and global
placement 24, over the aim of 20.

## Tools

The project needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's
sign-off. Only a `signoff run` that ends in SIGNOFF PASS signs the design off.
