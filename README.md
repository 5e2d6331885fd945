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

<img src="runs/r13/alanya_stx_routed.png" alt="Routed top level" width="480">

## Status

The design is **not signed off**. The RTL is frozen (see the specification,
section RTL freeze) at `TABLE_DEPTH` 8. Run r13 (record runs/route-r13.rst)
rebuilt both levels from synthesis with the clock trees of both levels
aligned to one arrival, repair margins taken from runs r11 and r12, the
supply grid's stacks moved off the reserved Metal5 tracks, and the top's
TopMetal2 straps widened for a supply fed at their ends only:

- `stx_site`, recorded `signoff` run: SIGNOFF OPEN, 26 checks pass, among
  them DRC, LVS, IR, clocks and electrical. Open are setup (-0.202 ns on 8
  endpoints of the matcher), one router short of `cmd_addr[0]` with a
  reserved track's obstruction, and one antenna net (runs/signoff.csv).
- `alanya_stx`: the recorded run is still run r12's (SIGNOFF OPEN). Run r13's
  top was judged by a partial `signoff` run without DRC and LVS: setup
  +0.146 ns, hold +0.041 ns, electrical, routing, macros, clocks and IR
  (0.76% with the supply fed at the strap ends) pass; 3 antenna nets are
  open, and levels stays open while the partition is.
- Own scripts on run r13: the core clock's skew across both levels is 0.444
  ns (1.393 ns in run r12) and passes with an insertion delay of 3.521 ns;
  scan shift, reset simulation, utilization and current density pass; flat
  timing misses by the partition's own -0.202 ns, and no path between the
  levels misses any more; the rules report finds the top's west clock trunks
  off their layers (332 and 333 um against 125 um), cells against the
  router's antenna diodes at both levels (18 and 47), and the partition's
  `cmd_addr[0]` short on a reserved track. No supply shape lies on a
  reserved track.

Every open item is in `signoff/pending` with its figure; the own scripts'
items stand there under keys without a colon. The figures of run r13 come
from commits a9a41ba (the flow to global route) to 37b2656 (the ECO stage
and the partition's views).

Closed: the interface specification, the review table, the Murphi models of
the tag and retire protocol, the RTL of both levels, the testbench with
mutants and coverage at both levels, placement and clock trees, global and
detailed routing, GDS of both levels, the partition's abstracts (one corner a
session), the core clock's skew and insertion delay across both levels, the
top's setup and electrical items, the partition's capacitance, the reserved
Metal5 tracks' supply shapes, the top's IR drop with the supply fed where the
chip feeds it, the hand-off views target, and at sign-off of the partition:
DRC, LVS, IR, power, gate-level simulation, clocks and electrical.

Open: the partition's setup (8 endpoints), its router short and antenna net,
the top's 3 antenna nets, the top's recorded sign-off run with DRC and LVS, a
repair round of the ECO stage that passes sign-off, the west clock trunks'
Metal4 drops, padding beside the diodes of the router's antenna repair, and
the block size, about 22% above the planned 80,000 cells. Release 1.0 has not
been made, since closure has not ended.

Figures name their run; runs r8 to r13 are recorded in runs/route-r8.rst to
runs/route-r13.rst, earlier runs in the other records of runs/.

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
| Router violations | 0 | site 1 at sign-off (4 shorts of `cmd_addr[0]` with a reserved track in the router's report), top 0 | r13 | 37b2656 |
| Setup slack at sign-off, site, slow, func | 0 ns or better | -0.202 ns, 8 endpoints, TNS -0.654 ns (no ECO repair round) | r13 | 37b2656 |
| Hold slack at sign-off, site | 0 ns or better | +0.066 ns | r13 | 37b2656 |
| Setup slack at sign-off, top, slow, func | 0 ns or better | +0.146 ns on the partition's final views (partial run; recorded run r12: -0.280 ns) | r13 | 37b2656 |
| Hold slack at sign-off, top | 0 ns or better | +0.041 ns (partial run) | r13 | 37b2656 |
| Sign-off checks passed, site | every check | 26 passed; open routing, antenna, slack (SIGNOFF OPEN, recorded) | r13 | 37b2656 |
| Sign-off checks passed, top | every check | recorded run r12: 26, open slack, electrical, antenna, levels; run r13 partial: 12 of 13 judged pass, antenna open, drc and lvs not run | r12, r13 | d99b05c, 37b2656 |
| Partition clock pins, east no later | east site no later | 1.809, 1.815, 1.715, 1.702 ns west to east (flow extraction) | r13 | a9a41ba |
| Core insertion delay | 5.1 ns at most | 3.521 ns, flat across both levels | r13, check-clocks | 37b2656 |
| Skew | 0.8 ns at most | 0.444 ns flat (3.077 to 3.521 ns; 1.393 ns in run r12) | r13, check-clocks | 37b2656 |
| Clock trunk off its layers | 5 um a pin (125 um for a top trunk, 25 um in the site) | top 332, 333, 142 and 146 um (misses), site 1.0 um | r13, check-rules | 37b2656 |
| Padding violations | 0 | site 18, top 47, beside the diodes of the router's antenna repair (misses) | r13, check-rules | 37b2656 |
| Signal and supply shapes on reserved Metal5 tracks | 0 | site 1 signal (`cmd_addr[0]`) and 0 supply, top 0 and 0 (supply shapes 2,619 and 3,264 in run r12) | r13, check-rules | 37b2656 |
| Static IR drop | 1.0% top, 2.0% site | top 0.76% fed at the TopMetal2 strap ends (partial run), site passes at sign-off | r13 | 37b2656 |
| Flat setup slack, both levels, slow | 0 ns or better | -0.202 ns, TNS -2.615 ns, the partition's own path in each site (a miss); hold +0.203 ns slow, +0.041 ns fast | r13, check-flat-timing | 37b2656 |
| Final utilization | 70% at most | site 58.7%, top 61.1% of the strips between partitions | r13, check-utilization | 37b2656 |
| DC current density | the kit's limits | worst 42.7% (Metal1, VDD, top) | r13, check-current | 37b2656 |
| Scan shift through every chain | no broken chain | 2 site chains (1,578 and 1,577), 10 top chains, 0 wrong bits | r13, check-scan | 37b2656 |
| Control outputs after reset, gate level | none unknown | none unknown | r13, check-reset | 37b2656 |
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
