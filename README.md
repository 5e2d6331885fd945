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
section RTL freeze) at `TABLE_DEPTH` 8. In run r11 both levels were routed
to 0 router violations with the flow's wire estimates matched to sign-off's
extraction, written to GDS (site) and judged by a complete `signoff` run
before their timing ECO. The site misses setup by 0.061 ns on one endpoint
and the capacitance limit on 8 pins; its final netlist drove 18 ports twice
through the spine repeaters, which is fixed in the scripts (commit 21c304d)
but not yet rebuilt. The top misses setup by 0.280 ns on one endpoint, with
7 slew and 13 capacitance misses, 2 antenna nets and 4 rail shorts against
the partition's old abstract. The site's ECO did not finish in run r11, so
neither level has final views, a recorded `signoff` run or the own scripts'
results on its final netlist. Every open item is in `signoff/pending` with
its figure; the own scripts' items stand there under keys without a colon.
The figures of run r11 come from commits 700f042 and 1aede8f.

Closed: the interface specification, the review table, the Murphi models of
the tag and retire protocol, the RTL of both levels, the testbench with
mutants and coverage at both levels, placement and clock trees within 5% of
the period, global and detailed routing of both levels, the spine width, the
fail merger's timing (-0.756 ns in run r9, -0.280 ns on another path in run
r11), the reserved Metal5 tracks (0 signal shapes at both levels), the east
site's clock pin (7.4 ps before `u_site2` on the routed top), and site DRC,
LVS, antenna, IR, power and gate-level simulation in run r11.

Open: the site's ECO and rebuild with the port-name fix, both levels' final
views and sign-off with `--record`, the top's ECO, drc, IR, LVS and
gate-level simulation on the final views, the clock trunks' Metal4 drops at
the top (up to 326 um against 125 um), padding beside the flow's antenna
diodes, the own scripts on the final netlists, and the block size, about 22%
above the planned 80,000 cells.

Figures name their run; runs r8 to r11 are recorded in runs/route-r8.rst to
runs/route-r11.rst, earlier runs in the other records of runs/.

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
| Setup slack at sign-off, site, slow, func | 0 ns or better | -0.061 ns, 1 endpoint, before the ECO (-1.09 ns in r10) | r11 | 700f042 |
| Hold slack at sign-off, site | 0 ns or better | +0.063 ns | r11 | 700f042 |
| Setup slack at sign-off, top, slow, func | 0 ns or better | -0.280 ns, 1 endpoint, before the ECO, site views of the clock-tree stage | r11 | 1aede8f |
| Hold slack at sign-off, top | 0 ns or better | +0.068 ns | r9 | 1a7c109 |
| Sign-off checks passed, site | every check | all but 6 (structure, equiv, rtl, slack, electrical, record), before the ECO | r11 | 700f042 |
| Sign-off checks passed, top | every check | 19 of 29 judged; 10 open, none failing outside the pending list | r9 | 1a7c109 |
| Partition clock pins, east no later | east site no later | 1.822, 1.821, 1.720, 1.713 ns west to east (7.4 ps before `u_site2`) | r11, flow extraction | 1aede8f |
| Core insertion delay | 5.1 ns at most | top registers up to 4.33 ns; flat figure not run | r9 | 1a7c109 |
| Skew | 0.8 ns at most | not run flat | | |
| Padding violations | 0 | site 26, top 53, beside the flow's antenna diodes (misses) | r11 | 1aede8f |
| Signal shapes on reserved Metal5 tracks | 0 | site 0, top 0 | r11 | 1aede8f |
| Static IR drop | 1.0% top, 2.0% site | both pass at sign-off, before the ECO | r11 | 1aede8f |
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
