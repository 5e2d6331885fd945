Run r18: first release run of 1.2
=================================

Run r18 is the first release run of release 1.2, made in a fresh clone with
build/ empty on 2026-12-27. The partition was built from commit 947b3e9,
whose partition sources, constraints and flow equal those of every later
commit of the run except for the ECO stage's script and time limit. The
top was built from commit 8ce1854, which adds the register port's mend to
the top's RTL. Each flow ran at 8 threads and each ECO stage at 5, the top's
flow beside the partition's routing:

::

   make site-eco                                       # partition, 13:36
   make -o site-cts-abstract top-route                 # top, from 14:10
   make -o site-final site-eco                         # ECO stage again, twice
   make -o site-eco site-abstract
   make -o site-eco -o site-abstract signoff-site      # --record, in the clone
   make -o site-cts-abstract -o site-eco -o site-abstract -o top-route top-eco

The partition signs off in every check but ``slack``, so the run stopped
short of the top's sign-off and of ``--release``. Nothing of it is a release
figure.

Partition
---------

Synthesis, floorplan, placement, the clock tree and global routing took 10
minutes (global route 0 overflow). Detailed routing took 1 hour 41 minutes
to 0 violations. The routed partition repeats trial t30: the ECO stage's
first extraction read the same setup (-0.297 ns, TNS -0.434 ns, 4
endpoints) and hold (+0.072 ns), and its round the same estimate, nets and
diodes.

The ECO stage needed three starts, each from the same routed database:

.. list-table::
   :header-rows: 1

   * - Start
     - Stage as run
     - What happened
     - Setup after (extracted)
   * - 1
     - 45-minute limit, 1 round
     - Round rerouted 143 nets to 0 violations, first antenna pass 29 diodes
       on 8 nets, second pass 5 diodes on 1 net. Stopped by hand at 32
       minutes, since each route took 12 to 17 minutes and the limit would
       have cut the stage off as it did in t30
     - not reached
   * - 2
     - 100-minute limit (commit 490a401)
     - Round estimated +0.036 ns, rerouted, three antenna passes (29, 5 and 5
       diodes), extracted +0.027 ns and hold +0.076 ns, but was taken back:
       ``wire3881`` (``sg13g2_buf_1``, put on ``u_retire/reorder_q[45]``
       into ``spine_repeater_535``) drove 0.3022 pF against its limit of
       0.3 pF, and three nets that the round had not changed stood over the
       antenna ratio
     - -0.297 ns (round taken back)
   * - 3
     - 20% slew and capacitance margin in the round, antenna passes over
       every net at the failing gates (commit f1109de)
     - Round rerouted 169 nets to 0 violations, first antenna pass 20 diodes
       on 18 nets (10 of them spine repeater nets), kept
     - -0.203 ns, TNS -0.693 ns, hold +0.073 ns

From the second start's round, as read back by OpenSTA with its slow
extraction:

::

   max capacitance
   Pin                                      Limit       Cap     Slack
   wire3881/X                              0.3000    0.3022   -0.0022 (VIOLATED)
   [INFO ANT-0002] Found 4 net violations.

In the third start's result the worst path runs from
``u_matcher/reorder_write_address[3]`` through ``wire3883``, an
``sg13g2_buf_1`` that the round put on a long wire, which drives 0.248 pF
with a slew of 1.27 ns and takes 1.07 ns:

::

   4    0.248    1.273    1.066    2.252 v wire3883/X (sg13g2_buf_1)
   4    0.114    1.553    1.402    5.319 v u_matcher/_08038_/Y (sg13g2_nand3_1)
                                    -0.062   slack (VIOLATED)   (flow SDC, ideal clock)

The round's estimate (+0.025 ns) and its extraction (-0.203 ns) differ by
the routed length of such repair buffers' nets.

Sign-off of the partition (``runs/r18/stx_site_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r17 (release 1.1)
   * - Verdict
     - SIGNOFF FAIL, 28 checks passed, ``slack`` failed
     - SIGNOFF PASS
   * - Setup, func, slow
     - -0.203 ns, 4 of 6,665 endpoints, TNS -0.695 ns
     - +0.065 ns
   * - Hold (fast)
     - +0.073 ns
     - +0.069 ns
   * - ``power_mw`` (goal 48.1)
     - 42.12 (clock 8.97)
     - 53.48
   * - Clock skew, port skew, clock slew
     - 0.310 ns, 0.204 ns, 91.7 ps
     - 0.257 ns, 0.159 ns
   * - Static IR drop
     - 0.18%
     - 0.24%
   * - drc, lvs
     - pass (drc 1,182 s), pass
     - pass, pass

The rules report on the partition's ECO database (``make check-rules
PHYS_LEVELS=stx_site``, ``runs/r18/stx_site_rules.txt``) passes. It now
walks the whole trunk: 8 nets from the pin to the four band taps,
3,329.82 um, of which 1,425.12 um on Metal4 and 1,867.20 um on Metal5, and
37.50 um off those layers (Metal2 19.50 um, Metal3 18.00 um) against 95.00
um for 19 pins. The net ``core_clk_tap_2_delay_net_12800`` carries 12.36 um
of it for its 2 pins. Padding 0 violations, reserved tracks 0 signal and 0
supply shapes. ``make check-rules-fails`` refuses all four faults on the
same database, the trunk fault with ``core_clk_feed_2`` at 300.48 um off.

Trials of a second repair round
-------------------------------

Trial t32 ran the stage with two rounds into a folder of its own. Its first
round repeated the third start exactly (-0.203 ns), and the second round
stopped at its start:

::

   eco: round 2, as read             setup  -0.203 ns  TNS   -0.693 ns  hold   0.073 ns
   [ERROR EST-0104] inconsistent parasitics state
   eco: round 2 stopped: EST-0104

A round after another in one session therefore does not run on this
OpenROAD. Trial t33 ran the stage a second time, in a session of its own,
on the third start's final database, whose finishing session had added
diodes. It read the same figures and stopped as its round began:

::

   eco: round 1, as read             setup  -0.203 ns  TNS   -0.695 ns  hold   0.073 ns
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_addr_gen/_2032_/Y'
   and net 'u_addr_gen/_0443_' at grid (428400, 1227600): found route to 1 pins, expected 2

So neither a second round nor a second stage on the stage's own output runs
as the flow stands.

Trial t34 ran the third start's stage with a setup margin of 0.3 ns in
place of 0.1 (``ECO_SETUP_MARGIN``). Its round still estimated +0.036 ns,
rerouted 400 nets, put 17, 6 and 1 diodes in three antenna passes, and read
-0.017 ns (TNS -0.034 ns) once extracted, but a capacitance miss appeared
again and the round was taken back:

::

   eco: round 1, extracted after     setup  -0.017 ns  TNS   -0.034 ns  hold   0.073 ns  slew 0  cap 1  fanout 0
   u_retire/reorder_q[43]$_DFF_PN0_/Q      0.3000    0.3103   -0.0103 (VIOLATED)

Every start so far has ended on a net that the round changed and the
estimate put under its limit, while the routed wire put it over: the round
needs capacitance and slew headroom judged on the routed wires, or a sizing
pass after its extraction, before the next release run.

Top
---

The top was synthesized with the mended register port and built against the
partition's clock-tree views. Global routing 0 overflow, worst setup
-0.47 ns at global route with its repair. Detailed routing took 2 hours 20
minutes to 0 violations.

The top's ECO stage (no repair round, as in every release) then redrew the
12 trunk nets on their Metal5 runs and routed them and 62 nets under them
again. After 10 passes and 39.6 minutes 6 shorts were left, all within
x 2,029 to 2,117 um and y 1,697 to 1,706 um of the north strip, where the
runs of ``core_clk_h1_west_mid_net``, ``core_clk_h0_net`` and
``core_clk_trunk_2`` to ``5`` lie 1.68 um apart at y 1,701.00 to
1,709.40 um above the fail merger:

::

   violation type: Short  srcs: net:u_fail_merger/_0612_ net:fanout_tree_1920_net  on Layer Metal3
   violation type: Short  srcs: net:net2293 net:net2296  on Layer Metal5
   violation type: Short  srcs: net:net2296 net:net2302  on Layer Metal5
   trunk: 6 router violations left, 39.6 minutes
   Error: eco.tcl, 863 trunk: 6 router violations left after drawing the trunk

The stage stops there, as it must, so the top has no ECO database, no
jumpers and no sign-off in this run. In trial t26c the same step was still
at 50 violations after its fifth pass. Release 1.1's top never left the
step with a violation, so the crowding comes with release 1.2's top, whose
fail merger and register trees changed in this strip; it is not yet
diagnosed further.

Not run
-------

The top's sign-off, the simulations of scan shift and reset on the new
netlists, the stricter antenna deck, flat timing and the clock check across
both levels, utilization and current density, ``--release`` on either level
and the hand-off views. The partition's recorded figures stay in the clone
and are not committed, since its sign-off failed.

