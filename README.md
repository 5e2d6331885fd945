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

<img src="runs/r21/alanya_stx_r21_routed.png" alt="Routed top level, release 1.2" width="480">

## Status

**Release 1.2 (sources of commit bc11e7a, run r21) is the current release;
both levels are signed off** (`signoff` SIGNOFF PASS with `--record` and with
`--release` at both levels, and every own script passing, on 2026-12-28).
Release 1.2 lowers the power at the same clock, outline, pins and sign-off,
and mends the register port's handling of a request made during
`regport_rst_n`: the block reads **182.62 mW** against 243.92 mW in release
1.1 (goal 219.5 mW), the partition 42.11 mW (goal 48.1 mW) and the top's own
share 14.19 mW (goal 27.0 mW). Its figures are in the section Release 1.2 and
in the targets table, and come from run r21 ("Run r21: the top's repair
round, an electrical step and SRAM antenna diodes"), made at commit bc11e7a
in passes on the build folder that run r18 began empty (section Release
1.2). Run r22 rebuilt both levels from committed files in an empty build
folder (flow files of commit 724e145, sign-off at 09556ae) and signed them off, with every figure equal to
run r21's (record "Run r22: release 1.2 rebuilt from an empty build
folder"). Commit 724e145 made that rebuild possible: from an empty folder
the top's floorplan had stopped, since the script that holds Metal5 back
over the clock trunk ran there before the trunk buffers stood.

Release 1.1 (commit 94f584f, run r17) stays buildable from its own commit
(section Release 1.1). What release 1.2 holds against release 1.1:

- The power breakdown of release 1.2 from run r21's sign-off power check
  (`runs/r21/power_*.csv`, record "Run r21", section Hand-off and power), and
  that of release 1.1 at both levels from run r17's sign-off
  power check (record "Power breakdown of release 1.1 (run r17)", `make
  power-breakdown`): the partition's 53.48 mW and the top's own 29.99 mW,
  of 243.92 mW for the block, by unit and kind of cell.
- Changes for rows of that breakdown, each measured at the clock-tree stage
  against release 1.1's own database of that stage (record "Runs t25 to
  t29: power trials of release 1.2"): the clock trees' cells at both levels
  and clock gates in the top's fail merger. The section Release 1.2 lists
  them with their savings, and the routed trials of both levels meet their
  power goals by the sign-off's power check before their ECO stages.
- Power goals in both sign-off configurations (partition at most 48.1 mW,
  block at most 219.5 mW, the top's own share `power_mw - macro_power_mw`
  at most 27.0 mW). On run r17's top the two goals of the top fail, at
  243.92 and 29.996 mW (`runs/r17/alanya_stx_power_goals.txt`).
- The top's antenna jumpers as a step of its own ECO stage, so that the
  rebuilt top needs no ECO of its own. Release 1.1's ECO and its
  configuration stay in `eco/`, outside the build and CI, and run at commit
  94f584f.
- The register port loads its holding registers only for a request that it
  accepts out of reset (specification, section Register port). Before, a
  write presented only while `regport_rst_n` was asserted could take effect
  unanswered. The bench's `reset_min` runs now end with 45 such cuts at
  moving clock phases, which fail on release 1.1's register port and pass
  on main's.
- The rules report judges the partition's whole clock trunk, from the pin
  along every feed net and trunk buffer to each band's tap, where it
  stopped at the pin's first buffer before (layout checks document, section
  Clock trunks).
- The ECO stage's time limit is 100 minutes, and its repair round repairs
  antennas on every net of the level at the failing gates (record "Run r18:
  first release run of 1.2").
- The repair round sizes cells in place on the extracted wires before any
  repair on estimates (`size_extracted.tcl`; constraints document, section
  Wire parasitics in the flow). On r18's routed partition it closed setup
  from -0.297 to +0.045 ns with 19 swaps and no new buffer (record "Run
  r19: ECO stages and sign-off of release 1.2").
- The top's global routing holds back half of Metal5 over the trunk
  buffers' strip, where the ECO stage later draws the trunk's runs and
  their shields (`top_trunk_band.tcl`; floorplan document, section Clock
  plan). Routed so (run r20), the top's detailed routing took 1 hour 24
  minutes, against 2 hours 20 minutes in r18, and its trunk step routed
  the 75 nets that the trunk touches to 0 violations at its first attempt.
  The step still reroutes the nets that the router names, up to the
  stage's retries.
- The top's ECO stage runs one repair round on the partition's final views
  (the top is placed and routed against its clock-tree-stage views), and
  finishes the round's database in a session of its own whose electrical
  step gives the driver of each pin over its slew or capacitance limit on
  the extracted wires a wider drive (constraints document, section Wire
  parasitics in the flow). On run r20's top the round took fast hold from -0.064 to +0.036
  ns, and the step mended one register output at 314 fF (run r21).
- The partition's diode step judges each SRAM input with the pin's own
  metal from the SRAM's LEF, which `check_antennas` leaves out, and puts a
  diode at each input over the ratio so: two inputs of `u_exp_lo/u_sram`,
  one of which the stricter antenna deck had found at 238.5 against 200
  (run r21).

The RTL is frozen (see the specification, section RTL freeze) at
`TABLE_DEPTH` 8; release 1.2 changes it in the top's fail merger, for a row
of the power breakdown, and in the register port, for the reset fault above.

Closed: the interface specification, the review table, the Murphi models of
the tag and retire protocol, the RTL of both levels, the testbench with
mutants and coverage at both levels, placement and clock trees, global and
detailed routing, GDS of both levels, the partition's abstracts (one corner a
session), the core clock's skew and insertion delay across both levels,
setup, hold and electrical items at both levels, antenna and padding at both
levels as `signoff` judges them, the stricter antenna deck on the top's
merged GDS, the top's clock trunk on its layers, the reserved tracks' signal
and supply shapes, the top's IR drop with the supply fed where the chip
feeds it, an ECO stage that converges, the hand-off views, sign-off of both
levels from a clean checkout (releases 1.0, 1.1 and 1.2), releases 1.0, 1.1 and
1.2, the power goals of release 1.2 at both levels, the power breakdown of
release 1.1, the register port's reset fault in the RTL and its test, and the
rules report's judgement of the partition's whole trunk.

Open:

- the rebuild from an empty folder (run r22) ran in six passes of `make`
  on one folder, not as one `make -j2 signoff`: the whole takes longer than
  one working session on this machine, and a session ended during the
  top's ECO stage, which then ran again from its start. Each target of
  `make -j2 signoff` ran to its end in one of the passes, and the last
  pass, from the top's sign-off on, exited 0;
- the flat fast hold across both levels is +0.006 ns, 29 ps less than the
  top's sign-off reads on the partition's views for the same paths into
  the fail merger (record "Run r21", section Sign-off); the views'
  constraints are unchanged;
- the flow's own final report of the top reads a database written through
  DEF, whose extraction its timer reads back only in part, so its figures
  are not sign-off's (constraints document, section Wire parasitics in the flow);
- metal density: the top's drc notes that density was not checked, and
  the top's `--release` run leaves out the kit's extra rules for a design
  of over 10,000 cells (its `--record` run ran them), as the command
  decides; the partitions are black boxes in the top's drc and pass their
  own;
- the block size, about 22% above the planned 80,000 cells.

Figures name their run; runs r8 to r15 are recorded in the route records of
runs/ ("Run r8" to "Run r14", and "Run r15: the first release run, failed
on the top's drc"), run r16 in "Run r16: release 1.0", run r17 in "Run r17:
release 1.1", trials t20 to t24 in "Runs t20 to t24: the antenna ECO's
development", the power breakdown in "Power breakdown of release 1.1 (run
r17)", trials t25 to t29 in "Runs t25 to t29: power trials of release 1.2",
run r18 and trials t32 to t34 in "Run r18: first release run of 1.2",
runs r19 and r20 and trial t41 in "Run r19: ECO stages and sign-off of
release 1.2", run r21 and the top's sign-off of run r20 in "Run r21: the
top's repair round, an electrical step and SRAM antenna diodes", run r22 in
"Run r22: release 1.2 rebuilt from an empty build folder", earlier
runs in the other records of runs/.

## Release 1.2

Release 1.2 is release 1.1 with less power. Each change names the row of
the power breakdown that is its reason; its saving was measured at the
clock-tree stage (placement-estimated wires, typical corner, the activity of
the sign-off's own simulation of the trial's netlist) against release 1.1's
own database of that stage. Stage figures run lower than sign-off figures
(release 1.1's partition: 49.94 mW at the clock-tree stage, 53.48 mW at
sign-off).

| Change | Breakdown row | Level | Before | After | Cost at the clock-tree stage |
|---|---|---|---|---|---|
| Partition's clock tree from `sg13g2_buf_4` leaves and `sg13g2_buf_8` above them, in place of `sg13g2_buf_16` throughout, and no dummy loads (flow) | clock tree buffers; dummy loads | site | 49.94 mW | 38.63 mW (t25c) | level skew 0.333 to 0.426 ns, insertion 1.367 to 1.457 ns, fast hold +0.062 to +0.030 ns; 21,000 um2 less |
| Top's register trees from `sg13g2_buf_8` leaves and `sg13g2_buf_16` above them (flow) | clock tree buffers | top, own | 27.99 mW | 13.10 mW (t26c, with the next change) | level skew 0.147 to 0.182 ns |
| Fail merger's skid data registers and spare beat behind clock gates (RTL, `stx_skid_buffer`, `stx_fail_merger`) | fail merger flip-flops | top, own | (in the row above) | | 3,911 cells and 28,212 um2 less |

One change of release 1.2 is no power change: the register port's holding
registers load only for a request that the port accepts out of reset, and a
request sampled in the two cycles in which the reset synchronizer still
holds the port after `regport_rst_n` ends waits in 45 more flip-flops
(`stx_regport`). It adds no exception; the crossing's reason in
`signoff/alanya_stx.toml` states the new rule.

The partition with the new tree, built from an empty folder as the release
run builds it and routed (trial t30), reads **42.12 mW** by the sign-off's
power check before its ECO stage, against 53.48 mW in release 1.1 and the
goal of 48.1 mW; its setup there is -0.297 ns on 4 endpoints, where release
1.1's read -0.202 ns before its ECO round, and its fast hold +0.072 ns.

The top with both of its changes, routed against release 1.1's partition
views (trial t26c), reads **14.96 mW** for its own share by the same check
before its ECO stage, against 29.996 mW in release 1.1 and the goal of
27.0 mW. Joined with t30's partition, the block would read about 183 mW
against the goal of 219.5 mW (an estimate across two trials).

Trial t26a measured the tree alone at the top with the partition's cells
(27.99 to 21.23 mW, level skew 0.288 ns), and t26b both top changes with
them (11.21 mW, skew 0.227 ns); the top keeps `sg13g2_buf_8` leaves for the
smaller skew. A third change, the reorder buffer written only for a read
that differs, saved 2.03 mW on site 0 at the clock-tree stage (t27), but the
partition placed with it overflowed global routing at the spine (t28, t29),
so the partition's RTL stays that of release 1.1. Release 1.1's placement
under the new tree routes globally with no overflow (t25c, t30).

The RTL change passes the bench on the RTL at both levels (read rate 8,512
Mb/s) and the bench's workload on each trial's gate-level netlist. Coverage
is 100% of lines and branches at both levels, and the mutants check catches
30 of 30 and 19 of 20 at the top and 30 of 30 and 20 of 20 in the partition;
the one survivor is the known one of the bank timers' reset (see the
verification document). Scan shift through every chain and the reset
simulation pass on the trial netlists of t27 and t26b.
The breakdown's other candidates (clock gates in the matcher and retire, and
on the top's register-access path) were not taken; the record says why.

Run r18, the first release run of 1.2, was made in a fresh clone with
build/ empty on 2026-12-27 (record "Run r18: first release run of 1.2",
`runs/r18/`): the partition from commit 947b3e9 and the top, with the
register port's mend, from 8ce1854, each at 8 threads.

- Partition: routed with 0 overflow and 0 violations (detailed route 1 hour
  41 minutes). Its ECO stage took three starts: a 45-minute limit cut off a
  converging stage, and a round that mended setup (+0.027 ns) was taken
  back for one buffer 2 fF over its capacitance limit, with three unchanged
  nets left over the antenna ratio. With the round's margins and antenna
  passes mended (commits 490a401 and f1109de), the round was kept at
  **-0.203 ns** setup on 4 endpoints of the matcher.
- Partition sign-off (`signoff run signoff/stx_site.toml --record` in the
  clone, not committed): SIGNOFF FAIL, 28 checks passed and `slack`
  failed; **power_mw 42.12** against the goal of 48.1, hold +0.073 ns,
  static IR drop 0.18%, drc and lvs pass. The rules report passes with the
  whole trunk judged (37.50 um off Metal4 and Metal5 against 95.00 um).
- Top: routed with 0 overflow and 0 violations (detailed route 2 hours 20
  minutes) against the partition's clock-tree views. Its ECO stage stopped:
  after redrawing the 12 trunk nets on Metal5 and 10 router passes (39.6
  minutes) it left **6 shorts** in a patch of the north strip above the fail
  merger, where six trunk runs lie 1.68 um apart.
- Not run: the top's sign-off, the own scripts on the top and across both
  levels, `--release` and the hand-off views.

A second repair round in the same session stops with the tool's error
EST-0104 (trial t32), and a second ECO stage on the stage's own output with
RSZ-0074 (trial t33). A setup margin of 0.3 ns in the round reached -0.017
ns once extracted, but the round was taken back for a register output at
0.3103 pF against 0.3 (trial t34).

Run r19 took r18's routed databases, in r18's build folder, through the ECO
stages again (record "Run r19: ECO stages and sign-off of release 1.2",
`runs/r19/`). The sources up to detailed routing are unchanged since
8ce1854, so those databases are what main builds to that stage.

- Partition: the round now sizes cells in place on the extracted wires
  before any repair on estimates (commit b13cb0f). It swapped 19 cells, no
  buffer was added, and setup went from -0.297 to **+0.045 ns** once
  routed and extracted, hold +0.069 ns. Sign-off (`make signoff-site`,
  `--record`): **SIGNOFF PASS**, 29 checks, power_mw 42.11 against the goal
  of 48.1, static IR drop 0.18%, drc (1,133 s) and lvs pass; with
  `--release`, SIGNOFF PASS with 30 checks. The own
  scripts that read the partition alone pass: scan shift, current
  density, utilization (57.3%), the rules report (trunk 37.50 um off its
  layers against 95.00 um) and its four failing cases.
- Top: two starts of its ECO stage stopped at the trunk step, with 20
  violations after routing the named nets again and with 17 after moving
  their Metal5 guides out of the runs' rows. The cause is that global
  routing gave the Metal5 tracks of the runs and their shields to the
  register bank's long nets; the top's global routing now holds back half
  of Metal5 over the trunk buffers' strip (commit d35d27b), which in trial
  t41 left 0 overflow and 11.3 mm of other nets' Metal5 guides in the
  runs' rows in place of 29.8 mm.
- Top, run r20 (same folder, commit d35d27b): routed again from r18's
  clock-tree database with the band held back, 0 overflow, detailed
  routing 1 hour 24 minutes to 0 violations. Its ECO stage ran to the end:
  the trunk step routed the 75 nets that the trunk touches to **0
  violations** at its first attempt (49.4 minutes), 0 antenna rules
  broken, 2 jumpers with 0 markers. The rules report passes (trunks 88.12
  to 93.52 um off Metal5 and TopMetal1 against 125.00 um).
- Not run in run r19: the top's sign-off, the own scripts across both
  levels, `--release` on the top, the hand-off views and power breakdown of
  1.2; run r21 ran them.

Run r21 finished both levels in the same folder on 2026-12-28 (record "Run
r21: the top's repair round, an electrical step and SRAM antenna diodes",
`runs/r21/`). The top's sign-off of run r20's ECO database had failed on
`slack` (fast hold -0.063 ns on 11 paths from the partitions' `fail_data`
outputs into the fail merger) and `electrical` (two registers at 302 fF
against 300), with drc, lvs and both power goals passing, and the stricter
antenna deck had found an SRAM input of each partition at 238.5 against 200.

- Partition (`make -o site-final signoff-site`, commit 847341b): the ECO
  stage repeated run r19's round, and its diode step put a diode on two
  SRAM inputs over the ratio once their own metal counts. **SIGNOFF PASS**,
  29 checks, power_mw 42.11, setup +0.045 ns, hold +0.069 ns; with
  `--release`, SIGNOFF PASS, 30 checks.
- Top (`make -o top-final -o site-abstract top-eco` from run r20's routed
  top, commit 146fc6d, then the round's finishing session by hand at commit
  bc11e7a): trunk step 0 violations at its first attempt (47.2 minutes); the
  round put 20 hold buffers and 14 buffers on nets over capacitance and
  rerouted 114 nets, fast hold -0.064 to +0.036 ns; the electrical step gave
  one relay register a wider drive (314 fF against 300 once routed) and
  rerouted 6 nets; 2 jumpers, 0 markers.
- Sign-off stage (`make -j2 -o site-abstract -o top-eco -o signoff-site
  signoff`, commit bc11e7a, 1 hour 10 minutes, exit 0): the top **SIGNOFF
  PASS**, 30 checks, setup +0.236 ns, hold +0.035 ns, power_mw **182.62**
  (goal 219.5), own share 14.19 mW (goal 27.0), IR drop 0.64%, drc 3,971 s;
  scan shift, reset simulation, the stricter antenna deck (no gate above
  220; two at 200.5 and 200.3), flat timing (slow setup +0.045 ns, slow
  hold +0.131 ns, fast hold +0.006 ns), clocks (insertion 3.655 ns, skew
  0.655 ns), utilization, rules report and current density all pass.
- `signoff run signoff/alanya_stx.toml --release`: SIGNOFF PASS, 31 checks.

Release 1.2 was signed off from the sources of commit bc11e7a (run r21).
From an empty folder those sources stop at the top's floorplan; commit
724e145 mends the flow alone, and run r22 rebuilt both levels from its
flow files, an empty folder and `make -j2 signoff` run in passes, and signed
them off with the same figures (record "Run r22: release 1.2 rebuilt from
an empty build folder", `runs/r22/`): the partition SIGNOFF PASS, 29
checks, and the top SIGNOFF PASS, 30 checks, both with `--record` and
`runs/signoff.csv` unchanged, and every own script passing. Releases 1.0 and 1.1 stay buildable and signable from their own commits:
clone commit eff7cfd (release 1.0) or 94f584f (release 1.1) and follow that
commit's README. There `make -j2 signoff` builds the release's databases and
signs them off (release 1.1's top is the flow variant `eco1`, signed off by
`signoff/alanya_stx_eco1.toml` of that commit).

## Release 1.1

Release 1.1 is commit 94f584f: release 1.0 with the metal-only antenna ECO
of `eco/` on the top. The release run r17 was made from a fresh clone of
commit 49fd3d7 with build/ empty, from 14:14 UTC on 2026-12-26 to 00:07 UTC
on 2026-12-27: `make -j2 signoff`, stopped in the top's recorded drc at the
end of a working session, then its sign-off stage once more alone on the
same databases (`make -j2 -o site-abstract -o top-eco -o top-eco1 -o
signoff-site -o signoff-beside signoff`, no build step). Its recorded
figures were committed as 94f584f, whose sources equal 49fd3d7's (only run
records and documents changed between them), and the clone was moved to
it for the top's `signoff run --release` and `make handoff
HANDOFF_RUN=r17`. The record is "Run r17: release 1.1" in runs/, with the
routed pictures, the sign-off output and the release bars' output in
runs/r17/.

- Signed off: `stx_site` (SIGNOFF PASS, recorded; `signoff run --release`:
  SIGNOFF PASS, 30 checks) and `alanya_stx_eco1`, the ECO's top (SIGNOFF
  PASS, 31 checks, recorded; `signoff run --release`: SIGNOFF PASS, 32 checks).
- The release holds the hand-off views of `make handoff` (build/handoff/ of
  that run) in the same set as release 1.0, the top's from the ECO's
  database and the partition's those of release 1.0, together with the
  sources of commit 94f584f.
- The ECO changes the top's Metal2 on two nets and nothing else: no cell,
  pin, outline, base layer or other layer (`[frozen]` of
  `signoff/alanya_stx_eco1.toml`, 21 of 21 items).
- Open items: the block size, as listed under Status.

Run r17 in detail:

- Release 1.0 rebuilt exactly: the routed pictures of both levels' release
  1.0 databases are byte for byte those of run r16, and the partition's
  recorded figures are run r16's.
- The ECO of `eco/` on the top's final database: one Metal2 jumper of
  1.92 um on each of the nets `net1012` and `net1377`, joining the antenna
  diode beside `output1015` and `output1380` to the gate's wire below
  Metal3, with no cell added, removed, resized or moved (`eco/README.rst`);
  the router's check found 0 markers around both.
- `stx_site`: **SIGNOFF PASS**, 29 checks, recorded, setup +0.065 ns, hold
  +0.069 ns, static IR drop 0.24%; with `--release`: SIGNOFF PASS,
  30 checks. The partition is that of release 1.0.
- `alanya_stx_eco1` (the ECO's top, `signoff/alanya_stx_eco1.toml`):
  **SIGNOFF PASS**, 31 checks, recorded, `frozen` included (ports, netlist,
  clock tree, logic, placement, base layers, pins, pin order, outline and
  every layer but Metal2 unchanged against release 1.0's top; cells_added,
  cells_removed, cells_resized and cells_moved 0, nets_rerouted 2); setup
  +0.175 ns, hold +0.054 ns, static IR drop 0.81%, drc with the kit's extra
  rules (862 rules, 6,901 s) and lvs pass; its 15 recorded figures are
  those of release 1.0's top; with `--release`: SIGNOFF PASS, 32 checks.
- The stricter antenna deck on the ECO's merged GDS (`make
  check-antenna-strict`): PASS, neither gate named, no signal gate above
  220; 6 places between 200 and 220 listed, as on release 1.0's top: three
  signal gates at 202.2 (a scan flop in site 0, Metal3), 200.7 and 200.2
  (two register-bank gates of the top, Metal4), and 209.0, 200.6 and 200.6
  at SRAM pins and a place under no cell in site 0 (Metal4); at most 10
  places a layer against the report's limit of 250.
- Own scripts on the ECO's top and the partition, all PASS, every figure as
  in run r16: flat timing +0.121 ns setup and +0.025 ns hold (fast), skew
  across both levels 0.575 ns with an insertion delay of 3.501 ns, the rules
  report at both levels (trunks 81 to 93 um against 125 um, 0 padding
  violations, 0 signal and 0 supply shapes on reserved tracks), scan shift
  through 10 chains, reset simulation, utilization (58.7% and 62.2%) and
  current density (worst 45.6%).
- `make handoff HANDOFF_RUN=r17` wrote all 45 views of release 1.1 with a
  passing manifest (commit 94f584f, no `-dirty` mark): the top's from the
  ECO's top, the partition's those of release 1.0; its list of blocked
  reserved tracks reads 0 at both levels.

The ECO's scripts and its configuration stay in `eco/`, outside the build
and CI; they run at commit 94f584f, where the configuration stands as
`signoff/alanya_stx_eco1.toml` (`eco/README.rst`).

## Release 1.0

Release 1.0 is commit eff7cfd. The release run r16 was made once from a
fresh clone of that commit with build/ empty, on 2026-12-25 from 18:43 UTC
to 00:21 UTC on 2026-12-26: `make -j2 signoff`, its sign-off stage once more alone
(`make -j2 -o site-abstract -o top-eco -o signoff-site signoff`, no build
step), then `make handoff HANDOFF_RUN=r16`. The record is "Run r16: release
1.0" in runs/, with the routed pictures, the sign-off excerpts and the
release bars' output in runs/r16/.

- Signed off: `stx_site` (SIGNOFF PASS, recorded; `signoff run --release`:
  SIGNOFF PASS, 30 checks) and `alanya_stx` (SIGNOFF PASS, recorded;
  `signoff run --release`: SIGNOFF PASS, 31 checks).
- The release holds the hand-off views of `make handoff` (build/handoff/ of
  that run): GDS of the partition and of the top with the four partitions
  merged, abstracts, Liberty at three corners, netlists, SPEF at slow and
  fast, the SDC of each mode, the scan table, the rules report, the pin table
  and the manifest, together with the sources of commit eff7cfd.
- Open items at release 1.0: two of the top's output buffers above the
  stricter antenna deck's ratio (`output1015` 720.8 and `output1380` 345.4
  on Metal2 against 200; trial t19), which release 1.1 closes, and the
  block size.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Read rate of the lowest site | 8,500 Mb/s or more | 8,512 Mb/s | bench `test=workload`, signoff goals | 4f6f2c6 |
| Response port to outstanding bit | 6 cycles at most | 3 cycles (RTL assertion) | bench, every run | 4f6f2c6 |
| Line and branch coverage | 90% | top 100% and 100% (1,024 lines, 463 branches); site 100% and 100% (778, 344); release 1.1: 1,030 and 462, 786 and 349 | signoff coverage on the top's sources; r18 partition sign-off; release 1.1 | 423d1aa; 947b3e9; 8a9042f |
| Mutants caught | 26 of 30 and 14 of 20 | top 30 of 30 and 19 of 20; site 30 of 30 and 20 of 20 (release 1.1: top 29 of 30) | signoff mutants on the top's sources; r18 partition sign-off; release 1.1 | 423d1aa; 947b3e9; 654e21b |
| Setup slack after the clock tree, slow, func (a trial target of the first netlist) | -0.38 ns or better | site -0.16 ns, top -0.03 ns | r8 | 1b162fc |
| Setup slack of `scan_in` into the sites, 3.8 ns budget (a trial target of the first netlist) | 0 ns or better | +0.55 ns (was -0.89 ns in r5) | r8 | 1b162fc |
| Global-route overflow | 0 | site 0, top 0 (releases 1.0 and 1.2) | r16; r18, r20 | eff7cfd; 947b3e9, d35d27b |
| Router violations | 0 | site 0, top 0 (after the ECO stage; releases 1.0 and 1.2) | r16; r21 | eff7cfd; bc11e7a |
| Setup slack at sign-off, site, slow, func | 0 ns or better | release 1.1: +0.065 ns (-0.202 ns before the ECO round); release 1.2: **+0.045 ns** after the ECO round that sizes on the extracted wires (-0.297 ns before; -0.203 ns in r18 with the round on estimates) | r16, r17; r19, r21 | eff7cfd, 49fd3d7; b13cb0f, 847341b |
| Hold slack at sign-off, site | 0 ns or better | +0.069 ns (releases 1.1 and 1.2) | r16, r17; r21 | eff7cfd, 49fd3d7; 847341b |
| Setup slack at sign-off, top, slow, func | 0 ns or better | +0.175 ns on the partition's final views, release 1.0 and the ECO's top; release 1.2: **+0.236 ns** | r16, r17; r21 | eff7cfd, 49fd3d7; bc11e7a |
| Hold slack at sign-off, top | 0 ns or better | +0.054 ns, release 1.0 and the ECO's top; release 1.2: **+0.035 ns** fast (-0.063 ns on run r20's top without a repair round) | r16, r17; r21 | eff7cfd, 49fd3d7; bc11e7a |
| Sign-off checks passed, site | every check | 29 passed, SIGNOFF PASS (recorded); 30 with `--release` (release 1.1); release 1.2: 29 passed, SIGNOFF PASS (recorded); 30 with `--release`; the same from an empty folder | r16, r17; r21; r22 | eff7cfd, 49fd3d7; 847341b; 09556ae |
| Sign-off checks passed, top of release 1.0 | every check | 30 passed, SIGNOFF PASS (recorded); 31 with `--release` | r16 | eff7cfd |
| Sign-off checks passed, ECO's top of release 1.1 | every check | 31 passed, `frozen` included, SIGNOFF PASS (recorded); 32 with `--release` | r17 | 49fd3d7; `--release` 94f584f |
| Sign-off checks passed, top of release 1.2 | every check | 30 passed, SIGNOFF PASS (recorded); 31 with `--release`; the same from an empty folder | r21; r22 | bc11e7a; 09556ae |
| Partition clock pins, east no later | east site no later | 1.627, 1.628, 1.616, 1.613 ns west to east (flow extraction) | r14 | ea81b32 |
| Core insertion delay | 5.1 ns at most | 3.501 ns, flat across both levels (release 1.1); 3.655 ns (release 1.2) | r16, r17; r21, check-clocks | eff7cfd, 49fd3d7; bc11e7a |
| Skew | 0.8 ns at most | 0.575 ns flat (2.925 to 3.501 ns, release 1.1); 0.655 ns flat (3.000 to 3.655 ns, release 1.2) | r16, r17; r21, check-clocks | eff7cfd, 49fd3d7; bc11e7a |
| Clock trunk off its layers | 5 um a pin (125 um for a top trunk; 95 um for the site's whole trunk of 19 pins) | top 91.9, 92.6, 81.1 and 84.7 um (release 1.1); top 93.52, 89.50, 88.36 and 88.12 um (release 1.2); site 37.50 um over the whole trunk, pin to every band tap (release 1.2's partition; release 1.1's figure of 1.0 um covered the pin's first two nets only) | r16, r17; r21, check-rules | eff7cfd, 49fd3d7; bc11e7a |
| Padding violations | 0 | site 0, top 0 (releases 1.1 and 1.2) | r16, r17; r21, check-rules | eff7cfd, 49fd3d7; bc11e7a |
| Antenna ratio of the top's signal gates, stricter copy of the kit's deck (not a `signoff` check) | 200 (up to 220 may stand) | release 1.0: 2 gates above, `output1015` 720.8 and `output1380` 345.4 on Metal2 (107 above in run r14) | t19 (release top, ECO stage) | eff7cfd |
| Same, on the antenna ECO's top (release 1.1) | 200 (up to 220 may stand) | 0 above 220; both gates no longer named; 6 places between 200 and 220 listed (worst signal gate 202.2), as on release 1.0's top; at most 10 places a layer (report's limit 250) | t22; r17, check-antenna-strict | 9c834bc; 49fd3d7 |
| Same, release 1.2, every gate of the merged GDS | 200 (up to 220 may stand) | 0 above 220; 2 signal gates between 200 and 220 (200.5 and 200.3 on Metal4); 0 places in an SRAM (run r20's top: `u_exp_lo/u_sram` input at 238.5 on Metal3) | r21, check-antenna-strict | bc11e7a |
| ECO's changes against release 1.0's top (`[frozen]`) | no cell added, removed, resized or moved; base layers and every layer but Metal2 kept | cells_added, cells_removed, cells_resized, cells_moved 0; nets_rerouted 2; frozen PASS, 21 of 21 items | t23, signoff --only; r17, signoff --record | 9c834bc; 49fd3d7 |
| Signal and supply shapes on reserved Metal5 tracks | 0 | site 0 and 0, top 0 and 0 (releases 1.1 and 1.2); 0 tracks blocked in the hand-off's list at both levels (release 1.1) | r16, r17; r21, check-rules, handoff | eff7cfd, 49fd3d7 (handoff 94f584f); bc11e7a |
| Power, site (`power_mw`, bench workload, typical) | 48.1 mW at most, from release 1.2 | 53.48 mW, release 1.1; **42.11 mW**, release 1.2 | r17; r21 | 49fd3d7; 847341b |
| Power, block, four partitions included | 219.5 mW at most, from release 1.2 | 243.92 mW, release 1.1; **182.62 mW**, release 1.2 | r17; r21 | 49fd3d7; bc11e7a |
| Power, top's own share (`power_mw - macro_power_mw`) | 27.0 mW at most, from release 1.2 | 29.99 mW, release 1.1; **14.19 mW**, release 1.2 | r17; r21 | 49fd3d7; bc11e7a |
| Static IR drop | 1.0% top, 2.0% site | top 0.81% fed at the TopMetal2 strap ends, site 0.24% (release 1.1); top 0.64%, site 0.18% (release 1.2) | r16, r17; r21 | eff7cfd, 49fd3d7; bc11e7a |
| Flat setup slack, both levels, slow | 0 ns or better | +0.121 ns; hold +0.201 ns slow, +0.025 ns fast (release 1.1); +0.045 ns; hold +0.131 ns slow, **+0.006 ns** fast (release 1.2) | r16, r17; r21, check-flat-timing | eff7cfd, 49fd3d7; bc11e7a |
| Final utilization | 70% at most | site 58.7%, top 62.2% of the strips between partitions (release 1.1); site 57.3%, top 59.8% (release 1.2) | r16, r17; r21, check-utilization | eff7cfd, 49fd3d7; bc11e7a |
| DC current density | the kit's limits | worst 45.6% (Metal1, VDD, top; release 1.1); worst 26.6% (Metal1, VDD, top; release 1.2) | r16, r17; r21, check-current | eff7cfd, 49fd3d7; bc11e7a |
| Scan shift through every chain | no broken chain | 2 site chains (1,578 and 1,577), 10 top chains, 0 wrong bits (releases 1.1 and 1.2) | r16, r17; r21, check-scan | eff7cfd, 49fd3d7; bc11e7a |
| Control outputs after reset, gate level | none unknown | none unknown (releases 1.1 and 1.2) | r16, r17; r21, check-reset | eff7cfd, 49fd3d7; bc11e7a |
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
`signoff run --early` on both levels, the floorplan check script and the
stricter antenna deck on its one-gate layouts, and shows the gate, the
floorplan check and the deck's verdict refusing their bad inputs. CI calls
it from `.ci/run`.

`make -j2 signoff` builds both levels to GDS, runs the timing ECO stage of
each level (the top's with its antenna jumpers), runs
`signoff` on the site and then on the top with `--record`, and then the own
scripts. With `-j2` the top's flow runs beside the site's routing, the site's
sign-off beside the top's ECO, and the simulations beside the top's sign-off;
`make signoff` without `-j2` runs the same steps one after another. The ECO
stage runs under a 100-minute limit and, after a time-out, once more with
fewer router passes (`flow/scripts/eco_run.sh`). The own scripts are:
scan shift, reset simulation, flat timing, insertion delay and skew,
utilization, the manufacturability report and current density
(doc/checks_simulation.rst and doc/checks_layout.rst). The throughput figure
is judged by `signoff` itself, as a goal on `bench_read_mbps`. The release
run r16 built both levels through the ECO stage in 3 hours 26 minutes on this
machine's 15 cores, and its sign-off stage, run alone, took 1 hour 16
minutes; it runs outside CI. Run nothing else beside the sign-off stage: with
a second sign-off beside it, two simulations ran out of their time limits.
The release run r17 of release 1.1 took 5 hours 20 minutes to both levels
through both ECOs (the site's detailed route 3 hours 56 minutes) and 2 hours
1 minute for the top's sign-off stage run alone (its drc 6,901 s), longer
than one working session in all: plan it in the passes of the section
Release 1.2 on the kept build folder. Release 1.2's sign-off stage (run
r21: the top's `--record` sign-off, the simulations and the stricter antenna
deck beside it, then the checks across both levels) took 1 hour 10 minutes,
the top's drc 3,971 s of it. Run r22, from an empty folder: the partition's detailed route 1
hour 2 minutes, the top's 1 hour 17 minutes, the top's ECO stage with its report and GDS 1 hour
10 minutes, and the sign-off stage 1 hour 14 minutes (the top's drc 3,924
s).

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
are in doc/integration.rst. The top's views come from the database and
sign-off run that `TOP_RELEASE` and `TOP_SIGNOFF` name, by default the top's
ECO stage (`eco`) and `alanya_stx`. The views of release 1.2 were written by
`make handoff HANDOFF_RUN=r21` at commit bc11e7a (45 files, manifest PASS;
0 of 910 and 0 of 1,036 reserved tracks blocked; record "Run r21", section
Hand-off and power); the views of releases 1.0 and 1.1 come from their own
commits.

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
