# Neptunite-INT

Neptunite-INT is the leapfrog integration and cell-list update engine of a
molecular dynamics accelerator. Each time step it streams the atoms of one home
box out of its current cell buckets through two fixed-point lanes (kick, drift,
periodic wrap, new cell index), writes every atom into the next step's buckets
or sends it to a neighbouring box, and sums the kinetic energy for the
thermostat. It is one flat ASAP7 macro, `neptunite_int`, on a 941 ps core clock
(1.0625 GHz at SS, 0.63 V, 100 C), with eight `fakeram7_256x256` SRAMs as two
buffers of four banks.

![Placed layout](runs/place-04.png)

The placed block (run place-04): lanes west, the two SRAM groups with their
pin channels, the middle band, and the migration strip east.

The documents in `doc/` hold the Neptunite-INT specification, the
Neptunite-INT interface (ports, registers and the ordering rules that
verification works from) and the design review of the plan.

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete at full size, the bench passes sign-off's bench,
coverage and mutant checks, and the flow runs from synthesis through placement
on the designed floorplan with placed setup met at ideal clocks. The
scripts of the clock tree, routing, finish, views and ECO stages are in
`flow/backend.mk` but have not been run to the end, so `make` stops at
placement. A first clock tree and global route, run outside `make` on the
place-01 database (cts-01, grt-01), met the port-register skew bound but
overflowed horizontally over the SRAM groups, where only M6 runs east and
west, so the floorplan must change before detailed routing. The full sign-off
run is the next work. Every open item is listed
in `signoff/pending`.

LANES is 2. A lane is about 23,500 cells after synthesis and the rest of the
engine about 35,000, so one lane would come nearer the planned 50,000 cells,
but the specification's step of 640 atoms in 330 cycles needs two lanes.
RTL freeze has not been declared.

## Targets and measured results

| Target (the specification's) | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup at SS, 941 ps, 28 ps uncertainty, 5% OCV | 0 ps | +1.8 ps WNS, 0 TNS, after placement with ideal clocks (estimate: no tree, no extraction) | a90eed9, run place-04 |
| Hold at FF, 8 ps uncertainty | 0 ps | -0.4 ps with ideal clocks; hold is repaired after the tree | a90eed9, run place-04 |
| Step of 640 atoms, 10 per cell (`bench_step_cycles`) | 330 cycles | 328 cycles | e1862ee, bench `test=workload` |
| Latency without stalls (`bench_latency_max`) | 9 cycles | 7 cycles | e1862ee, bench `test=workload` |
| Gap from `energy_sum` to the first force beat | none (thermostat 100) | 97 cycles | e1862ee, bench `test=workload` |
| Mutants caught (sign-off) | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | e1862ee, `signoff --only mutants` |
| Coverage, lines and branches | 90% | 99.9%, 99.3% | e1862ee, `signoff --only coverage` |
| Synthesized cells | 150,000 (1.5 x 100,000) | 82,301 | a90eed9, run place-04 |
| Outline | width 1.6 x height at 52% | 321.25 x 200.88 um, ratio 1.599, 52.0% | a90eed9, run place-04 |
| SLVT share of cells | 35% | 5.3% after placement | a90eed9, run place-04 |
| Lane register fanout after routing | 32 sink pins | 18 after placement (place-01 database), not routed yet | `make check_targets` |
| Port registers within 30 ps of the mean clock arrival | 30 ps | no clock tree yet | |
| Static IR drop per rail | 3% | not run yet | |
| DRC, LVS, routing, antennas | clean | not routed yet | |

Figures after placement rest on placement parasitic estimates and on the
typical-only SRAM model, so they are estimates. The sign-off command has not
yet been run on a routed layout, so nothing above is signed off.

## Building

```
make            # synthesis, floorplan, scan, placement into build/neptunite_int/
make -j2 ci     # the checks that CI runs (the test command)
```

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes, not their dates.

## Test

The test command, which `.ci/run` calls, is:

```
make -j2 ci
```

It runs the reference model's tests, `signoff run signoff/neptunite_int.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement
(which fails on an unconstrained endpoint, an SDC warning, an illegal macro or
an unconnected supply), `signoff run --early` on the globally placed database,
and the floorplan check. From a clean checkout it took 47 minutes on this
15-core machine (synthesis 9, global placement 23, mutants 5), over the aim
of 20.

## Tools

The project needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's
sign-off. Only a `signoff run` that ends in SIGNOFF PASS signs the design off.
