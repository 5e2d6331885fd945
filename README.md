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

<img src="runs/r7/alanya_stx_placed.png" alt="Placed top level" width="480">

## Status

The design is **not signed off**. Both levels are placed at the real clock,
with the whole RTL at `TABLE_DEPTH` 8. No clock tree, routing, GDS or full
`signoff` run exists yet, so every layout, timing and deck check of
`signoff` stands open in `signoff/pending`.

Closed: the interface specification, the review table, the Murphi models of
the tag and retire protocol, the RTL of both levels, the testbench with
mutants in CI, and placement within 5% of the period at the site.

Open: the top's scan_in paths into the sites miss the placed target under the 3.8 ns port budget (runs/placed-r5-r7.rst), global routing of the site overflows (run r3), clock trees, routing,
GDS, abstracts for hand-off, the own sign-off scripts (flat timing, insertion
delay and skew, scan flush, four-state reset simulation, current density),
coverage, and the block size, which lies about 24% above the planned 80,000
cells (see the specification, section Sizes).

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Read rate of the lowest site | 8,500 Mb/s or more | 8,512 Mb/s | bench `test=workload` | 085de84 |
| Response port to outstanding bit | 6 cycles at most | 3 cycles (RTL assertion) | bench, every run | 085de84 |
| Placed setup slack, site, slow, func | -0.38 ns or better | -0.01 ns in r7; about -0.36 ns with the 3.8 ns fail_ready budget restored (estimate) | r7 | ba3d75f |
| Placed setup slack, top, slow, func | -0.38 ns or better | +0.01 ns in r7; about -0.89 ns with the 3.8 ns scan_in budget restored (estimate, misses) | r5, r7 | ba3d75f |
| Mutants caught | 26 of 30 and 14 of 20 | bars met, one survivor | local CI run | 3f163c0 |
| Site starting utilization | 52% | 51% (core 948 x 1,512 um) | r4 | 65c4097 |
| Die aspect ratio | 2.4:1 | 4,173.12 x 1,738.8 um | r4 | 65c4097 |
| Channels between sites | 40 um at most | 34.56 um | r4 | 65c4097 |
| Cells of the block | about 80,000 | 101,547 at depth 16, 99,077 at depth 8 (synthesis) | s01, r7 | 8ae89f7, ba3d75f |
| Core insertion delay | 5.1 ns at most | not measured, no clock tree | | |
| Skew | 0.8 ns at most | not measured, no clock tree | | |
| Static IR drop | 1.0% top, 2.0% site | not measured, no routed grid | | |

The placed slacks come from OpenSTA with placement parasitics and ideal
clocks. The top's slack rests on the site's placed timing views and is an
estimate.

## Test command

```
make ci
```

This runs `signoff run signoff/alanya_stx.toml --only lock,design,bench,mutants`,
the site flow through global placement with its own gate on unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies,
`signoff run --early` on both levels, and the floorplan check script, and
shows the gate and the check refusing their bad inputs. CI calls it from
`.ci/run`.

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
- doc/verification.rst: the testbench runs
- doc/model_checking.rst: the Murphi models
- runs/: the table of runs and a record of each run that decided something
