# Neptunite-INT

Neptunite-INT is the leapfrog integration and cell-list update engine of a
molecular dynamics accelerator. Each time step it streams the atoms of one home
box out of its current cell buckets through two fixed-point lanes (kick, drift,
periodic wrap, new cell index), writes every atom into the next step's buckets
or sends it to a neighbouring box, and sums the kinetic energy for the
thermostat. It is one flat ASAP7 macro, `neptunite_int`, on a 941 ps core clock
(1.0625 GHz at SS, 0.63 V, 100 C), with eight `fakeram7_256x256` SRAMs as two
buffers of four banks.

![Routed layout](runs/full-03.png)

The routed block of run full-03 (stage inputs of 962c6d2, router stopped
after its second iteration): the port register strip at the west edge,
macro group L, the lanes, macro group R and the migration strip at the east
edge.

The documents in `doc/` hold the Neptunite-INT specification, the
Neptunite-INT interface (ports, registers and the ordering rules that
verification works from) and the design review of the plan.

## Status

The design is **not signed off**. Run full-03 (runs/full-03.rst) is the
latest pass to GDS. It widened the lane region to 114 um by narrowing the
migration strip to 12 um, placed at a target density of 0.50, counted M2 at
half in global routing, kept registers off clock-gate and delay-cell nets in
the port register trim, and repaired the slew limits again after timing
repair. Global routing ended with no overflow. Detailed routing left 24,443
markers after its first iteration (full-02: 28,418) and 3,402 after its
second, where it was stopped (`DETAIL_ITERATIONS=1`) to leave time for
sign-off in the session. The route was converging, and the next one must
run to its end. The ECO passed the capped route on unchanged. The route
stage reads setup -28.2 ps at SS, at the enable of lane 1's head gate, and
hold -36.9 ps at SS and -24.1 ps at FF on scan inputs that repair left, and the largest
clock-pin slew at TT is under 45 ps (69.1 ps in full-02). The views stage
read every hand-off view back and found the flow's slack within 1 ps.
`make signoff` at f4cf95d, a commit whose stage inputs equal the run's,
ended in SIGNOFF OPEN with 22 checks passed and routing, DRC (7 rules, 47
markers), LVS (127 shorts), slack and the slew limits open, each on the
pending list; the clock checks passed, and the four own checks passed.
Commits after f4cf95d change the clock tree stage (1c43c54), so `make` at
the head rebuilds from the tree.

Run full-02 (runs/full-02.rst) took the design from an empty build folder
through `make signoff` with the router stopped after its first iteration.
Sign-off read setup -32.0 ps at SS and hold -11.6 ps at FF, passed 21
checks and left routing, DRC, LVS, slack, the electrical limits and the
clock-pin slew open.

Run full-01 (runs/full-01.rst) is the earlier pass, over kept global-route
overflow. The gate-level failure that it showed came from the bench, which
compared a partial past the last step of the ring case with an undefined
table entry. The bench now expects zero there.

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
| Setup at SS, 941 ps, 28 ps uncertainty, 5% OCV | 0 ps | -28.2 ps WNS, 56 of 25,698 endpoints, -0.502 ns in all (lane 1 head gate enable; router capped after its second iteration) | f4cf95d, run full-03, `make signoff` |
| Hold at FF, 8 ps uncertainty | 0 ps | -24.1 ps at FF, 95 endpoints; -36.9 ps at SS (2) and -28.0 ps at TT (3); all on scan inputs that hold repair left | f4cf95d, run full-03, `make signoff` |
| Step of 640 atoms, 10 per cell (`bench_step_cycles`) | 330 cycles | 328 cycles | f4cf95d, run full-03, `signoff run` bench |
| Latency without stalls (`bench_latency_max`) | 9 cycles | 7 cycles over 2,325 unstalled beats (`bench_latency_beats`), the same on both netlists | f4cf95d, run full-03 (RTL); a533c03's bench on full-02's netlists |
| Gap from `energy_sum` to the first force beat | none (thermostat 100) | 97 cycles | f4cf95d, run full-03 |
| Mutants caught (sign-off) | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 (103 survives, argued in tests/README.rst) | f4cf95d, run full-03 |
| Coverage, lines and branches | 90% | 99.85%, 99.34% | f4cf95d, run full-03 |
| Synthesized cells | 150,000 (1.5 x 100,000) | 82,371 | b31f379 netlist, runs full-02 and full-03 |
| Outline | width 1.6 x height at 52% | 321.246 x 200.880 um, ratio 1.599, 52.0%, frozen (`die_area_um2` goal passed) | f4cf95d, run full-03 |
| SLVT share of cells | 35% | 5.3% after routing | 962c6d2, run full-03 (route stage check) |
| Lane register fanout after routing | 32 sink pins | 17; every stage within 32 (runs/acceptance-full-03.txt) | 962c6d2 and f4cf95d, run full-03 |
| Port registers within 30 ps of the mean clock arrival | 30 ps | 35.9 ps at SS, 34.5 at TT, 34.1 at FF after routing (sign-off's own bar of 47.05 ps passed); 21.6 and 29.8 ps by the tree's estimate | f4cf95d, run full-03, `signoff run` clocks |
| Clock-pin slew at TT | 60 ps | 38.9 ps, none over | f4cf95d, run full-03, `signoff run` |
| Global route overflow | none | 0 (five extra iterations) | 962c6d2, run full-03 |
| DRC after detailed routing | clean | 3,402 router markers after the second iteration, where the router was capped; the sign-off deck finds 7 rules broken, 47 markers | f4cf95d, run full-03, `signoff run` |
| Signal wires in the reserved M7 bands | none | 0 shapes in 33 bands (route stage check and targets check) | 962c6d2, run full-03 |
| Gate-level simulation (sign-off) | every bench run | 18 of 18 items, both netlists | f4cf95d, run full-03, `signoff run` |
| LVS | clean | 127 shorts | f4cf95d, run full-03, `signoff run` |
| Slew at 0.32 ns | none over | 26 pins at SS, 1 at TT, 1 at FF | f4cf95d, run full-03, `signoff run` |
| Static IR drop per rail | 3% | 1.33% VDD, 1.17% VSS | f4cf95d, run full-03, `signoff run` |
| Hand-off views read back | within 1 ps of the flow | func and shift setup and hold at SS and FF equal to 0.001 ps | 962c6d2, run full-03 (views stage) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 22 passed; open: routing, drc, lvs, slack, electrical | f4cf95d, run full-03, `make signoff` |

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
overflow and the router's markers kept as misses, and
`make DETAIL_ITERATIONS=N` stops detailed routing after iteration N (0 is
the first; in full-03 the first two took 38 and 48 minutes) for a pass that
has to reach sign-off in one session. The ECO then runs only if the capped
route ended clean.
Detailed routing and the ECO take `ROUTE_THREADS` (12), every other stage
`THREADS` (8). `make signoff` builds the views, then runs the sign-off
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
and the floorplan check. From a clean clone at fc0eb86, with an empty HOME,
`.ci/run` passed in 29 minutes (1,763 s) on this 15-core machine, with
synthesis 5.6 minutes (333 s) and global placement 17.3 (1,036 s). It ran at
the lowest priority beside the first stages of run full-06, so the figure is
an upper bound. It was 33 minutes at d802ead and 43 at f6608c0. The aim of 20
minutes is not reached: global placement is most of the time, and at f6608c0
timing-driven global placement spent about 21 of its 25 minutes in
single-threaded rebuffering, and synthesis about 2.3 minutes in a
hierarchical copy that only feeds the per-unit report. A CI-only variant
without those two (measured in parts at about 18 minutes) was not taken,
because CI would then check another netlist and placement than the flow's.

## Tools

The project needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's
sign-off. Only a `signoff run` that ends in SIGNOFF PASS signs the design off.
