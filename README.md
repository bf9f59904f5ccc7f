# Neptunite-INT

Neptunite-INT is the leapfrog integration and cell-list update engine of a
molecular dynamics accelerator. Each time step it streams the atoms of one home
box out of its current cell buckets through two fixed-point lanes (kick, drift,
periodic wrap, new cell index), writes every atom into the next step's buckets
or sends it to a neighbouring box, and sums the kinetic energy for the
thermostat. It is one flat ASAP7 macro, `neptunite_int`, on a 941 ps core clock
(1.0625 GHz at SS, 0.63 V, 100 C), with eight `fakeram7_256x256` SRAMs as two
buffers of four banks.

![Routed layout](runs/full-06.png)

The routed block of run full-06 (stage inputs of fc0eb86 up to the route,
router run to its end with 0 markers): the port register strip at the west
edge, macro group L, the lanes, macro group R and the migration strip at
the east edge.

The documents in `doc/` hold the Neptunite-INT specification, the
Neptunite-INT interface (ports, registers and the ordering rules that
verification works from) and the design review of the plan.

## Status

The design is **not signed off**. Run full-06 (runs/full-06.rst) is the
latest pass to GDS and the first from an empty build folder whose detailed
route ran to its end: 0 router markers after seven iterations in 1 hour 34
minutes. `make signoff` ran at b5e3240, a commit whose stage inputs equal
the run's, and ended in SIGNOFF FAIL: 23 checks passed, grid and IR drop failed, slack
and the slew limits open (on the pending list); the own checks (scan shift,
four-state reset, floorplan, targets) and the views passed.
Sign-off's DRC deck and LVS passed on the finished route (full-03's capped
route had 47 DRC markers and 127 shorts). Open:

- setup at SS, -21.5 ps over 20 endpoints into an SRAM's write data, and
  hold at FF, -8.5 ps over 28 endpoints from input ports into port
  registers (`mig_in_data` into `u_migration_in.port_record`);
- slew over 0.32 ns on 32 pins at SS and 5 at TT and FF, the worst the scan
  enable of lane 0's head gate copies;
- the grid check, and with it IR drop, on 2,659 clock tree cells whose supply
  pins were on no net: the tree stage marks them dont_touch and
  `global_connect` skipped them. The finish stage now clears the mark and
  fails on an unconnected supply pin (abcacba), after this run.

The ECO stage passed the routed database on unchanged in this run. Its new
metal-free round swaps threshold voltages only, since L and SL twins share
every pin and outline; `repair_timing` stopped the session on the routed
database, and inside an incremental global route its swaps took wires off
their nets. With its own swaps (911e2c6), on full-06's route in a folder of
its own, the round took setup from -21.5 to +5.1 ps with 96 swaps, every
net still routed, and the limit misses from 32 to 10 pins
(runs/eco-02.rst); that database has not been through sign-off. The hold
misses at the input ports have no cell to swap and need a delay cell.

The head of main rebuilds the ECO and the later stages (eco.tcl and
finish.tcl changed after full-06); the stages up to the route are those of
full-06.

Earlier runs: full-04 (runs/full-04.rst) routed full-03's global route to 0
markers, but its ECO and sign-off did not finish. full-03 (runs/full-03.rst)
ended in SIGNOFF OPEN on a route stopped after its second iteration.

LANES is 2. A lane is about 23,500 cells after synthesis and the rest of the
engine about 28,600 (75,597 cells in all, runs/synth-03.rst), so one lane
would come nearer the planned 50,000 cells, but the specification's step of
640 atoms in 330 cycles needs two lanes.

## RTL freeze

The RTL is frozen at the RTL of a90eed9, declared at 9e546fa. The frozen
outline is 321.246 x 200.880 um (width 1.599 times the height, 52.0% starting
utilization), and the floorplan check in CI holds the placed design to it.
After freeze an RTL change needs a reason from a report, a review or a failing
test.

## Targets and measured results

| Target (the specification's) | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup at SS, 941 ps, 28 ps uncertainty, 5% OCV | 0 ps | -21.5 ps WNS, 20 of 25,757 endpoints, -0.131 ns in all (into an SRAM's write data); +5.1 ps after the ECO's metal-free round on the stage's own extraction, not signed off (runs/eco-02.rst) | b5e3240, run full-06, `make signoff`; 911e2c6, eco-02 |
| Hold at FF, 8 ps uncertainty | 0 ps | -8.5 ps, 28 of 25,750 endpoints, -0.049 ns in all, input ports into port registers | b5e3240, run full-06, `make signoff` |
| Step of 640 atoms, 10 per cell (`bench_step_cycles`) | 330 cycles | 328 cycles | b5e3240, run full-06, `make signoff` |
| Latency without stalls (`bench_latency_max`) | 9 cycles | 7 cycles over 2,325 unstalled beats (`bench_latency_beats`) | b5e3240, run full-06, `make signoff` (RTL); a533c03's bench on full-02's netlists |
| Gap from `energy_sum` to the first force beat | none (thermostat 100) | 97 cycles | b5e3240, run full-06, `make signoff` |
| Mutants caught (sign-off) | 85% of 30, 70% of 20 | both items passed; 103 survives, argued in tests/README.rst | b5e3240, run full-06, `make signoff` |
| Coverage, lines and branches | 90% | 3 of 3 items passed | b5e3240, run full-06, `make signoff` |
| Synthesized cells | 150,000 (1.5 x 100,000) | 75,589 by sign-off's count (75,597 by the flow's) | b5e3240, run full-06, `make signoff` |
| Outline | width 1.6 x height at 52% | 321.246 x 200.880 um, ratio 1.599, 52.0%, frozen (`die_area_um2` 64,531.9, goal passed) | b5e3240, run full-06, `make signoff` |
| SLVT share of cells | 35% | 10.1% after routing | fc0eb86, run full-06 (route stage check) |
| Lane register fanout after routing | 32 sink pins | 18 (route stage check); the per-stage report was last made on full-03 (runs/acceptance-full-03.txt) | fc0eb86, run full-06 |
| Port registers within 30 ps of the mean clock arrival | 30 ps | 27.2 ps at SS, 23.2 at FF after routing (route stage check); sign-off's clocks check passed, 16 of 16 | fc0eb86 and b5e3240, run full-06 |
| Clock-pin slew at TT | 60 ps | within the bar (clocks 16 of 16 passed) | b5e3240, run full-06, `make signoff` |
| Global route overflow | none | 0 | fc0eb86, run full-06 |
| DRC after detailed routing | clean | 0 router markers; the sign-off deck passed (3 of 3; 139 of 693 windows; 59,052 markers in 17 rules that stock blocks break too are not judged) | b5e3240, run full-06, `make signoff` |
| Signal wires in the reserved M7 bands | none | 0 in 33 bands (route stage check and targets check) | fc0eb86 and b5e3240, run full-06 |
| Gate-level simulation (sign-off) | every bench run | 18 of 18 items | b5e3240, run full-06, `make signoff` |
| LVS | clean | passed, 7 of 7 (metal and vias traced to the cells' pins; the kit has no device deck) | b5e3240, run full-06, `make signoff` |
| Slew at 0.32 ns | none over | 32 pins at SS, 5 at TT, 5 at FF | b5e3240, run full-06, `make signoff` |
| Supply pins tied | every cell | 5,318 pins of 2,659 clock tree cells on no net (grid check failed); fixed in the finish stage at abcacba, not yet rerun | b5e3240, run full-06, `make signoff` |
| Static IR drop per rail | 3% | not measured: the check stopped on the untied tree cells (1.33% and 1.17% in full-03) | b5e3240, run full-06, `make signoff` |
| Hand-off views read back | within 1 ps of the flow | func and shift setup and hold at SS and FF equal to 0.001 ps | fc0eb86 to b5e3240, run full-06 (views stage) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 23 passed; failed: grid, ir; open: slack, electrical | b5e3240, run full-06, `make signoff` |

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
route ended clean. The ECO first makes threshold-voltage swaps
only, which keep every wire; `make ECO_ROUTE=1` lets it go on to buffers,
resizing and an incremental detailed route, which swept the whole die in
each iteration in full-04 (about 40 minutes each).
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
