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

<img src="runs/r11/alanya_stx_routed.png" alt="Routed top level" width="480">

## Status

The design is **not signed off**. The RTL is frozen (see the specification,
section RTL freeze) at `TABLE_DEPTH` 8. Both levels are routed to 0 router
violations, written to GDS and judged by complete, recorded `signoff` runs in
run r12 (runs/signoff.csv; record runs/route-r12.rst):

- `stx_site`: SIGNOFF OPEN, 26 checks pass; open are setup (-0.061 ns on one
  endpoint) and capacitance (8 pins over 300 fF).
- `alanya_stx`: SIGNOFF OPEN, 26 checks pass; open are setup (-0.280 ns on
  one endpoint), electrical (13 slew, 13 capacitance, one clock root at
  fanout 16), antenna (2 nets) and levels (the partition is OPEN).

Neither level took a repair round in its ECO. The site's round left 1,333
router violations after six passes over its 113 changed nets; a trial of the
top's round routed its 195 nets to 0 violations in 27 passes (1 hour 45
minutes) but then read -1.22 ns at its own extraction. The ECO stage ran with
`ECO_ROUNDS` 0 (port net names, and at the top the partition's final
abstract). The own scripts ran on the final netlists
of run r12: scan shift, reset simulation, utilization and current density
pass at both levels; flat timing misses setup by 0.280 ns, the core clock's
skew across both levels is 1.393 ns against 0.8 ns, and the manufacturability
report finds the top's clock trunks off their layers and cells against the
flow's antenna diodes. Every open item is in `signoff/pending` with its
figure; the own scripts' items stand there under keys without a colon. The
figures of run r12 come from commits 2eef89e to d99b05c.

Closed: the interface specification, the review table, the Murphi models of
the tag and retire protocol, the RTL of both levels, the testbench with
mutants and coverage at both levels, placement and clock trees within 5% of
the period, global and detailed routing of both levels, GDS of both levels,
the partition's abstracts (one corner a session), the reserved Metal5 tracks
(0 signal shapes at both levels), the east site's clock pin, and at sign-off:
DRC, LVS, IR, power, gate-level simulation, routing and macros at both
levels, and antenna at the site.

Open: setup, slew, capacitance and the `regport_clk` root's fanout at the
top, setup and capacitance in the site, the top's 2 antenna nets, an ECO
repair round that routes to 0 violations and times the nets it makes with
their wires, the clock skew across both levels, the clock trunks' Metal4
drops at the top (up to 326 um against 125 um), padding beside the flow's
antenna diodes, and the block size, about 22% above the planned 80,000
cells.

Figures name their run; runs r8 to r12 are recorded in runs/route-r8.rst to
runs/route-r12.rst, earlier runs in the other records of runs/.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Read rate of the lowest site | 8,500 Mb/s or more | 8,512 Mb/s | bench `test=workload`, signoff goals | 4f6f2c6 |
| Response port to outstanding bit | 6 cycles at most | 3 cycles (RTL assertion) | bench, every run | 4f6f2c6 |
| Line and branch coverage | 90% | top 100% and 100% (1,030 lines, 462 branches); site 100% and 100% (786, 349) | signoff coverage | 8a9042f |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 of 30 and 19 of 20; site 30 of 30 and 20 of 20 | signoff mutants | 654e21b |
| Setup slack after the clock tree, slow, func | -0.38 ns or better | site -0.16 ns, top -0.03 ns | r8 | 1b162fc |
| Setup slack of `scan_in` into the sites, 3.8 ns budget | 0 ns or better | +0.55 ns (was -0.89 ns in r5) | r8 | 1b162fc |
| Global-route overflow | 0 | site 0, top 0 | r11 | 1aede8f |
| Router violations | 0 | site 0, top 0 | r11 | 1aede8f |
| Setup slack at sign-off, site, slow, func | 0 ns or better | -0.061 ns, 1 endpoint (ECO without a repair round; -1.09 ns in r10) | r12 | 2eef89e |
| Hold slack at sign-off, site | 0 ns or better | +0.063 ns | r12 | 2eef89e |
| Setup slack at sign-off, top, slow, func | 0 ns or better | -0.280 ns, 1 endpoint, on the partition's final views (ECO without a repair round) | r12 | d99b05c |
| Hold slack at sign-off, top | 0 ns or better | +0.033 ns | r12 | d99b05c |
| Sign-off checks passed, site | every check | 26 of 28 judged; open: slack, electrical (SIGNOFF OPEN, recorded) | r12 | 2eef89e |
| Sign-off checks passed, top | every check | 26; open: slack, electrical, antenna, levels (SIGNOFF OPEN, recorded) | r12 | d99b05c |
| Partition clock pins, east no later | east site no later | 1.822, 1.821, 1.720, 1.713 ns west to east (7.4 ps before `u_site2`) | r11, flow extraction | 1aede8f |
| Core insertion delay | 5.1 ns at most | 3.856 ns, flat across both levels | r12, check-clocks | d99b05c |
| Skew | 0.8 ns at most | 1.393 ns flat (SRAM clocks 2.463 ns to top registers 3.856 ns), a miss | r12, check-clocks | d99b05c |
| Padding violations | 0 | site 26, top 53, beside the flow's antenna diodes (misses) | r12, check-rules | d99b05c |
| Signal shapes on reserved Metal5 tracks | 0 | site 0, top 0 | r12, check-rules | d99b05c |
| Static IR drop | 1.0% top, 2.0% site | both pass at sign-off | r12 | d99b05c |
| Flat setup slack, both levels, slow | 0 ns or better | -0.280 ns, TNS -3.166 ns (a miss); hold +0.146 ns slow, +0.033 ns fast | r12, check-flat-timing | d99b05c |
| Final utilization | 70% at most | site 58.2%, top 62.4% of the strips between partitions | r12, check-utilization | d99b05c |
| DC current density | the kit's limits | worst 28.7% (Metal1, VDD), both levels | r12, check-current | d99b05c |
| Scan shift through every chain | no broken chain | 2 site chains (1,578 and 1,577), 10 top chains, 0 wrong bits | r12, check-scan | d99b05c |
| Control outputs after reset, gate level | none unknown | none unknown | r12, check-reset | d99b05c |
| Site starting utilization | 52% | 52.0% (floorplan with scan, tie and tap cells; 48.6% at synthesis) | r13 | f4cb93d |
| Die aspect ratio | 2.4:1 | 4,173.12 x 1,738.8 um | r4 | 65c4097 |
| Channels between sites | 40 um at most | 32.40 um | r10 | 33e88b4 |
| Cells of the block | about 80,000 | 97,697 (synthesis, frozen RTL) | r8 | 1b162fc |

The slacks after the clock tree come from OpenSTA with placement parasitics.
The top's figures rest on the site's views from its clock-tree stage and are
estimates.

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
