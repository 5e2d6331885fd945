# Alanya-STX

Alanya-STX is the four-site memory-test transactor of a tester ASIC. Each site
walks a march-element table over the rows, columns and banks of a memory
device, sends read and write commands to its pin formatter, compares the read
data that returns at variable latency with the expected data, and reports
failing reads in command order. The top holds the register bank and merges
the sites' fail records onto one 64-bit stream. It is closed on IHP SG13G2 at
133 MHz (7.518 ns, slow corner) with OpenROAD-flow-scripts and its own Tcl
hooks, in two levels: the site partition `stx_site`, placed four times, and
the top `alanya_stx`.

<img src="runs/r14/alanya_stx_routed.png" alt="Routed top level" width="480">

## Status

Both levels read **SIGNOFF PASS** in run r14, but the design is **not
released**: run r14 is an ECO on run r13's routed databases, and the release
run, `make signoff` from a clean checkout with build/ empty, has not been made.
The RTL is frozen (see the specification, section RTL freeze) at
`TABLE_DEPTH` 8. Run r14 (record runs/route-r14.rst) ran the rebuilt ECO stage
on both routed levels of run r13: one repair round on the partition, the
router's leftover short routed again, the antenna diodes moved off padded
cells and added where the ratio was broken, and the top's clock trunk drawn
again on Metal5 and TopMetal1:

- `stx_site`, recorded `signoff` run: SIGNOFF PASS, 29 checks, setup
  +0.065 ns and hold +0.069 ns (runs/signoff.csv).
- `alanya_stx`, recorded `signoff` run: SIGNOFF PASS, 30 checks, setup
  +0.146 ns, hold +0.045 ns, static IR drop 0.81% fed at the TopMetal2 strap
  ends, DRC and LVS with the partitions merged in (runs/signoff.csv).
- Own scripts on run r14, all PASS: skew across both levels 0.580 ns with an
  insertion delay of 3.504 ns, flat timing +0.121 ns setup and +0.030 ns hold
  (fast), the rules report at both levels (trunks 80 to 84 um against 125 um,
  0 padding violations, 0 signal and 0 supply shapes on reserved tracks),
  scan shift, reset simulation, utilization (58.7% and 61.1%) and current
  density (worst 45.7%).

`signoff/pending` is empty. The figures of run r14 come from commits 01e52af
(the partition's ECO stage) and ea81b32 (the top's), on run r13's databases
from commits a9a41ba to 37b2656. The hand-off views of run r14 were written
by `make handoff HANDOFF_RUN=r14`; they list 6 places at the top where a
supply via stack stands within the Metal5 spacing of a reserved track
(integration notes, section Reserved Metal5 tracks).

Closed: the interface specification, the review table, the Murphi models of
the tag and retire protocol, the RTL of both levels, the testbench with
mutants and coverage at both levels, placement and clock trees, global and
detailed routing, GDS of both levels, the partition's abstracts (one corner a
session), the core clock's skew and insertion delay across both levels,
setup, hold and electrical items at both levels, antenna and padding at both
levels, the top's clock trunk on its layers, the reserved tracks' signal and
supply shapes, the top's IR drop with the supply fed where the chip feeds it,
an ECO stage that converges, the hand-off views target, and the sign-off of
both levels on run r14.

Open: the release run from a clean checkout (release 1.0), the six blocked
places of the reserved tracks in run r14's top (the flow moves those stacks
since commit 754150a, which no routed run has used yet), and the block size,
about 22% above the planned 80,000 cells.

Figures name their run; runs r8 to r14 are recorded in runs/route-r8.rst to
runs/route-r14.rst, earlier runs in the other records of runs/.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Read rate of the lowest site | 8,500 Mb/s or more | 8,512 Mb/s | bench `test=workload`, signoff goals | 4f6f2c6 |
| Response port to outstanding bit | 6 cycles at most | 3 cycles (RTL assertion) | bench, every run | 4f6f2c6 |
| Line and branch coverage | 90% | top 100% and 100% (1,030 lines, 462 branches); site 100% and 100% (786, 349) | signoff coverage | 8a9042f |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 of 30 and 19 of 20; site 30 of 30 and 20 of 20 | signoff mutants | 654e21b |
| Setup slack after the clock tree, slow, func | -0.38 ns or better | site -0.16 ns, top -0.03 ns | r8 | 1b162fc |
| Setup slack of `scan_in` into the sites, 3.8 ns budget | 0 ns or better | +0.55 ns (was -0.89 ns in r5) | r8 | 1b162fc |
| Global-route overflow | 0 | site 0, top 0 | r13 | a9a41ba |
| Router violations | 0 | site 0, top 0 (after the ECO stage) | r14 | 01e52af, ea81b32 |
| Setup slack at sign-off, site, slow, func | 0 ns or better | +0.065 ns (-0.202 ns in run r13 before the ECO round) | r14 | 01e52af |
| Hold slack at sign-off, site | 0 ns or better | +0.069 ns | r14 | 01e52af |
| Setup slack at sign-off, top, slow, func | 0 ns or better | +0.146 ns on the partition's final views | r14 | ea81b32 |
| Hold slack at sign-off, top | 0 ns or better | +0.045 ns | r14 | ea81b32 |
| Sign-off checks passed, site | every check | 29 passed, SIGNOFF PASS (recorded) | r14 | 01e52af |
| Sign-off checks passed, top | every check | 30 passed, SIGNOFF PASS (recorded) | r14 | ea81b32 |
| Partition clock pins, east no later | east site no later | 1.627, 1.628, 1.616, 1.613 ns west to east (flow extraction) | r14 | ea81b32 |
| Core insertion delay | 5.1 ns at most | 3.504 ns, flat across both levels | r14, check-clocks | ea81b32 |
| Skew | 0.8 ns at most | 0.580 ns flat (2.924 to 3.504 ns) | r14, check-clocks | ea81b32 |
| Clock trunk off its layers | 5 um a pin (125 um for a top trunk, 25 um in the site) | top 82.7, 83.4, 80.3 and 83.8 um, site 1.0 um | r14, check-rules | ea81b32 |
| Padding violations | 0 | site 0, top 0 | r14, check-rules | ea81b32 |
| Signal and supply shapes on reserved Metal5 tracks | 0 | site 0 and 0, top 0 and 0; 6 supply stacks at the top stand within the Metal5 spacing of a track (hand-off list) | r14, check-rules, handoff | ea81b32 |
| Static IR drop | 1.0% top, 2.0% site | top 0.81% fed at the TopMetal2 strap ends, site 0.24% | r14 | 01e52af, ea81b32 |
| Flat setup slack, both levels, slow | 0 ns or better | +0.121 ns; hold +0.203 ns slow, +0.030 ns fast | r14, check-flat-timing | ea81b32 |
| Final utilization | 70% at most | site 58.7%, top 61.1% of the strips between partitions | r14, check-utilization | ea81b32 |
| DC current density | the kit's limits | worst 45.7% (Metal1, VDD, top) | r14, check-current | ea81b32 |
| Scan shift through every chain | no broken chain | 2 site chains (1,578 and 1,577), 10 top chains, 0 wrong bits | r14, check-scan | ea81b32 |
| Control outputs after reset, gate level | none unknown | none unknown | r14, check-reset | ea81b32 |
| Site starting utilization | 52% | 52.0% (floorplan with scan, tie and tap cells; 48.6% at synthesis) | r13 | a9a41ba |
| Die aspect ratio | 2.4:1 | 4,173.12 x 1,738.8 um | r4 | 65c4097 |
| Channels between sites | 40 um at most | 32.40 um | r10 | 33e88b4 |
| Cells of the block | about 80,000 | 97,697 (synthesis, frozen RTL) | r8 | 1b162fc |

The slacks after the clock tree come from OpenSTA with placement parasitics.
The top's figures rest on the partition's abstract and timing views and are
estimates of the flat design; flat timing and the clock check read both
levels' netlists and extraction.

## Test command

```
make ci
```

This runs `signoff run signoff/alanya_stx.toml --only lock,design,bench,coverage,mutants`,
the site flow through global placement with its own gate on unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies,
`signoff run --early` on both levels, and the floorplan check script, and
shows the gate and the check refusing their bad inputs. CI calls it from
`.ci/run`.

`make signoff` builds both levels to GDS, runs the timing ECO, runs `signoff`
on the site and then on the top with `--record`, and then the own scripts:
scan shift, reset simulation, flat timing, insertion delay and skew,
utilization, the manufacturability report and current density
(doc/checks_simulation.rst and doc/checks_layout.rst). The throughput figure
is judged by `signoff` itself, as a goal on `bench_read_mbps`. `make signoff`
takes hours and runs outside CI.

## Hand-off views

`make handoff HANDOFF_RUN=rNN` writes the views that chip integration takes
into `build/handoff/`, from the routed databases of both levels and the
outputs of their sign-off runs: GDS (the top with the four partitions
merged), abstracts with the reserved Metal5 tracks left open as the layout
leaves them, Liberty at slow, typical and fast (one corner a session; the
top's is a timing model that rests on the partition's views, so an estimate),
the final netlists, SPEF at slow and fast, self-contained SDC of each mode,
the scan chains, the rules report and a manifest of every file with its size,
commit and run. It fails when a view is missing or empty, and
`make handoff-fails` shows that. `make integration-pins INTEGRATION_RUN=rNN`
writes the pin table of doc/integration_pins.rst. The notes for the chip team
are in doc/integration.rst.

## Required tools

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS
  counts as signed off.
- OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with
  read_slang, Verilator, KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`.
- `rumur` for `make model`, which runs outside CI and installs it if needed.

## Documents

- doc/specification.rst: the design
- doc/interface.rst: ports, registers and behaviour at the ports
- doc/floorplan.rst and doc/constraints.rst: floorplan, clocks, power grid and timing constraints
- doc/integration.rst and doc/integration_pins.rst: notes and pin table for chip integration
- doc/site_budgets.csv: the partition's port budgets derived from flat timing (`make site-budgets`)
- doc/design_review.rst: the review findings and the tests that cover them
- doc/verification.rst: the testbench runs and coverage
- doc/checks_simulation.rst and doc/checks_layout.rst: the own sign-off scripts
- doc/model_checking.rst: the Murphi models
- runs/: the table of runs and a record of each run that decided something
