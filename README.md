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

<img src="runs/r9/alanya_stx_routed.png" alt="Routed top level" width="480">

## Status

The design is **not signed off**. The RTL is frozen (see the specification,
section RTL freeze) at `TABLE_DEPTH` 8. Both levels route globally without
overflow (run r8). The top is routed in detail with no router violation and
has been through the timing ECO and a full `signoff` run (run r9). In run r10
the site, widened to 1,010.88 um for the spine that the floorplan's rule asks
for, routed to 0 router violations and was written to GDS, and the top,
built on the site's clock-tree-stage views, routed to 0 violations. Neither
has been through the ECO or a complete `signoff` run since. Every open item
is in `signoff/pending` with its figure; the own scripts' items stand there
under keys without a colon. The figures of run r10 come from commit 6bbed64.

Closed: the interface specification, the review table, the Murphi models of
the tag and retire protocol, the RTL of both levels, the testbench with
mutants and coverage in CI, placement and clock trees within 5% of the period
at both levels, the clock trunks of both levels, global and detailed routing
of both levels, and the spine width.

Open: the site's setup slack after routing (-0.41 ns by the flow, no ECO
yet), its final netlist, which named a trunk buffer and its net alike
(fixed in the script, not yet rebuilt), its views and sign-off; the top's
finish, ECO, GDS, DRC, LVS, power and IR on the final views; the top's fail
merger timing (-0.756 ns at sign-off in run r9); gate-level simulation
(both r9 failures explained and fixed in the assertions and the bench at
commit 7530666, not yet rerun by `signoff`); the east site's clock pin, 0.7 ps
after the others after the clock tree of run r10; signal shapes on reserved
Metal5 tracks (obstructions added in run r10, not yet counted); and the block
size, about 22% above the planned 80,000 cells.

Figures name their run; runs r8, r9 and r10 are recorded in runs/route-r8.rst,
runs/route-r9.rst and runs/route-r10.rst, earlier runs in the other records of runs/.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Read rate of the lowest site | 8,500 Mb/s or more | 8,512 Mb/s | bench `test=workload`, signoff goals | 4f6f2c6 |
| Response port to outstanding bit | 6 cycles at most | 3 cycles (RTL assertion) | bench, every run | 4f6f2c6 |
| Line and branch coverage | 90% | 100% and 100% (1,030 lines, 462 branches) | signoff coverage | 2b7a7fa |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | signoff mutants | 2b7a7fa |
| Setup slack after the clock tree, slow, func | -0.38 ns or better | site -0.16 ns, top -0.03 ns | r8 | 1b162fc |
| Setup slack of `scan_in` into the sites, 3.8 ns budget | 0 ns or better | +0.55 ns (was -0.89 ns in r5) | r8 | 1b162fc |
| Global-route overflow | 0 | site 0, top 0 | r10 | 6bbed64 |
| Router violations | 0 | site 0, top 0 | r10 | 6bbed64 |
| Setup slack, routed site, slow, func (flow extraction) | 0 ns or better | -0.41 ns, no ECO yet | r10 | 6bbed64 |
| Setup slack at sign-off, top, slow, func | 0 ns or better | -0.756 ns after the second ECO (-0.486 ns after the first) | r9 | 1a7c109 |
| Hold slack at sign-off, top | 0 ns or better | +0.068 ns | r9 | 1a7c109 |
| Sign-off checks passed, top | every check | 19 of 29 judged; 10 open, none failing outside the pending list | r9 | 1a7c109 |
| Partition clock pins, east no later | east site no later | 1.708, 1.684, 1.636, 1.643 ns west to east (6 ps after `u_site2`, misses) | r9, flow extraction | 1a7c109 |
| Core insertion delay | 5.1 ns at most | top registers up to 4.33 ns; flat figure not run | r9 | 1a7c109 |
| Skew | 0.8 ns at most | not run flat | | |
| Padding violations | 0 | top 0 | r9 | 4f6f2c6 |
| Signal shapes on reserved Metal5 tracks | 0 | top 878 (misses) | r9 | 4f6f2c6 |
| Static IR drop | 1.0% top, 2.0% site | not measured, no partition GDS | | |
| Site starting utilization | 52% | 49% (core 995.52 x 1,512 um, width set by the spine) | r10 | 33e88b4 |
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
- doc/design_review.rst: the review findings and the tests that cover them
- doc/verification.rst: the testbench runs and coverage
- doc/checks_simulation.rst and doc/checks_layout.rst: the own sign-off scripts
- doc/model_checking.rst: the Murphi models
- runs/: the table of runs and a record of each run that decided something
