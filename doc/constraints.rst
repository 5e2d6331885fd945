Alanya-STX constraints
======================

The timing constraints of Alanya-STX are written for each level and mode. The
site partition ``stx_site`` has its own constraints, whose port budgets follow
from the top's, and the top ``alanya_stx`` carries the specification's budgets
at the block's ports. Each level has a functional mode ``func`` and a scan
shift mode ``shift``, and a third file that the flow reads.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Used by
   * - ``constraints/stx_site.flow.sdc``
     - site
     - the flow; ``scan_en`` and ``test_mode`` are left free
   * - ``constraints/stx_site.func.sdc``
     - site
     - sign-off, mode ``func``
   * - ``constraints/stx_site.shift.sdc``
     - site
     - sign-off, mode ``shift``
   * - ``constraints/alanya_stx.flow.sdc``
     - top
     - the flow; ``scan_en`` and ``test_mode`` are left free
   * - ``constraints/alanya_stx.func.sdc``
     - top
     - sign-off, mode ``func``
   * - ``constraints/alanya_stx.shift.sdc``
     - top
     - sign-off, mode ``shift``

The functional file of each level holds ``scan_en`` and ``test_mode`` at 0 by
case analysis and then reads the flow's file, so the two cannot drift apart.
The flow times the shift paths as ordinary paths of the functional clock, which
is how it repairs their hold. Sign-off then holds the test controls at each
mode's values.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - ``func``
     - ``shift``
   * - ``core_clk``
     - both
     - 7.518 ns (133 MHz)
     - 50 ns (20 MHz)
   * - ``regport_clk``
     - top
     - 20 ns (50 MHz)
     - 50 ns (20 MHz)

Every clock has an uncertainty of 225 ps for setup and 50 ps for hold. Cell
and net delays are derated by 5% early and late. Every input is driven by
``sg13g2_buf_2``, the clock ports included, and every output drives 20 fF.

Port budgets
------------

Every port delay counts from the mean clock arrival at the level's registers,
through ``at_mean_arrival`` of the sign-off's ``sdc.tcl``. Before the clock
tree exists this is the ideal clock edge. Once the tree is built, the flow sets
``clock_tree_built`` and reads the constraints again, and the delays then refer
to the register nearest the mean arrival. Every minimum delay is 0 ns, so each
port keeps its hold check.

Top level
~~~~~~~~~

These are the specification's budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``site0_cmd_*`` to ``site3_cmd_*``
     - ``core_clk``
     -
     - 2.8 ns
   * - ``site0_rsp_*`` to ``site3_rsp_*``
     - ``core_clk``
     - 3.0 ns
     -
   * - ``fail_valid``, ``fail_data``, ``fail_last``, ``fail_ready``
     - ``core_clk``
     - 3.8 ns
     - 3.8 ns
   * - ``reg_*``
     - ``regport_clk``
     - 9.0 ns
     - 9.0 ns
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``core_clk``
     - 3.8 ns
     - 3.8 ns
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``regport_clk``
     - 9.0 ns
     - 9.0 ns
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - 1.0 ns (flow only)
     -

Site partition
~~~~~~~~~~~~~~

The site's budgets are the time that the top takes outside the partition's
pins. The command and response ports reach the top's ports through one port
buffer in the 15.12 um strip south of the partition, with no register between.
So the site's budget is the top's budget plus an allowance of 0.5 ns. It covers
the port buffer and its short wires at the slow corner (about 0.3 ns) and the
difference between the mean clock arrival at the top's registers and at the
site's (0.2 ns, within the trunk's skew share).

The ports on the north edge run between a site register and a register of the
top in the north strip directly above. For these the period is shared evenly.
The outside share of 3.8 ns leaves the site 7.518 - 3.8 - 0.225 = 3.49 ns for
its clock-to-output or its input logic and setup. The table port is the
exception. The top selects one of up to 32 table words with ``tbl_index``
before its answer register, so it takes 4.5 ns, and ``tbl_index`` leaves the
site from a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside share
     - Derivation
   * - ``cmd_*``
     - out
     - 3.3 ns
     - 2.8 ns at the top's ports, plus 0.5 ns
   * - ``rsp_*``
     - in
     - 3.5 ns
     - 3.0 ns at the top's ports, plus 0.5 ns
   * - ``fail_valid``, ``fail_data``, ``fail_last``
     - out
     - 3.8 ns
     - even share with the merger's skid register
   * - ``fail_ready``
     - in
     - 3.8 ns
     - even share
   * - ``cfg_*``, ``ctl_start``, ``ctl_abort``, ``tbl_entry``
     - in
     - 3.8 ns
     - even share with the register bank
   * - ``tbl_index``
     - out
     - 4.5 ns
     - the top's table selection
   * - ``sts_*``
     - out
     - 3.8 ns
     - even share
   * - ``core_rst_n``
     - in
     - 3.8 ns
     - from the top's reset synchronizer, timed for recovery and removal
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3.8 ns
     - even share
   * - ``scan_en``, ``test_mode``
     - in
     - 1.0 ns (flow only)
     - see Modes

The ``cfg_`` inputs do not change while a site runs, since the register bank
refuses such writes. They still get an ordinary budget and no false path, so a
write between two runs settles within one cycle and the timer checks every path
from them.

In shift mode every port of both levels gets 10 ns each way, a fifth of the
shift period.

These budgets do not yet add up with the top's. ``make site-budgets`` times the
partition alone and both levels flat at the slow corner, and for each port
finds the budget at which the partition's own slack equals the flat slack
through the same pin, at the worst of the four partitions. It writes
``doc/site_budgets.csv`` and ``doc/site_budgets_ports.csv``. On the routed
levels of run r12 the response inputs needed 4.9 ns against the 3.5 ns above,
and the fail stream's outputs 4.25 ns against 3.8 ns. Into
``u_site3/u_matcher/port_data[76]`` the top took 0.71 ns from the die pin to the
partition pin, 0.58 ns of it in one hold cell, because both levels repaired
hold on the same path, and the top's clock reference stood 0.36 ns after the
partition's. Every other interface had room to spare. Run r13 aligns the top's
registers with the partitions' and cut the top's hold buffers after the tree
from 941 to 129, so the budgets are derived again from its routed levels
before they change.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 0
     - 0
   * - ``shift``
     - 1
     - 1

In shift mode ``scan_en`` opens every clock gate and selects the scan inputs,
and ``test_mode`` hands the reset ports to the flip-flops directly. The tester
holds both resets inactive while the chains shift. In the flow's files the two
test controls change only between shift and capture, with idle cycles around
them, so they are given a short budget of 1.0 ns. That budget makes the flow
build their trees and repair hold on the shift paths, and sign-off does not
use it.

Exceptions
----------

Only the top has exceptions. Each stands in its file with its reason above it.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - ``func``
     - ``shift``
     - Reason
   * - ``core_rst_n``
     - its synchronizer
     - max 7.518 ns, no hold
     - max 50 ns, no hold
     - asserted asynchronously, released through two stages
   * - ``regport_rst_n``
     - its synchronizer
     - max 20 ns, no hold
     - max 50 ns, no hold
     - asserted asynchronously, released through two stages
   * - ``regport_clk``
     - ``core_clk``
     - max 7.518 ns, no hold
     - max 50 ns, no hold
     - request through a two-stage synchronizer, address and data held
   * - ``core_clk``
     - ``regport_clk``
     - max 7.518 ns, no hold
     - max 50 ns, no hold
     - acknowledge through a two-stage synchronizer, read data held

Every bound uses ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. One core period is less than the two synchronizer
edges that the receiving side waits, in either direction, so the held fields
have settled before they are used. There is no clock group and no full false
path.

SRAM output limit
-----------------

The kit's Liberty files of both SRAMs give the output pins a
``max_capacitance`` of 6.4e-14, farads written in a file whose unit is the
picofarad. The timer reads it as zero, and ``repair_design`` stops on it
(RSZ-0169). The flow therefore reads run-time copies under ``build/`` in which
the limit is 0.064 pF, the largest load of the pins' own delay tables. The
site's constraints hold ``u_*/u_sram/A_DOUT[*]`` to the same 0.064 pF, and the
sign-off configuration lists these pins as macro pins with that reason.

Wire parasitics in the flow
---------------------------

Sign-off extracts the routed wires with the kit's extraction rules, gives each
via cut the resistance of its IR analysis (20 ohm on Via1 to Via4), and
multiplies the extracted capacitance by 1.12 at the slow corner and 0.88 at
the fast one. The platform's own wire estimates are lower. On the routed site
of run r10 the flow's extraction read -0.41 ns of setup, and sign-off -1.09 ns
on the same wires; the platform gives Metal5 0.086 fF/um, and extraction
0.148 fF/um in the site and 0.180 fF/um in the top.

From the clock tree on, the flow therefore estimates wires with each level's
fitted capacitance per layer (``flow/scripts/layer_rc.tcl``), times the
corner's factor, and with sign-off's via resistance. The fits are least-squares
fits of each net's extracted capacitance against its routed length by layer.

.. list-table:: Fitted wire capacitance (fF/um)
   :header-rows: 1

   * - Layer
     - ``stx_site`` (run r10)
     - ``alanya_stx`` (run r9)
     - Platform
   * - Metal2
     - 0.175
     - 0.180
     - 0.169
   * - Metal3
     - 0.204
     - 0.215
     - 0.183
   * - Metal4
     - 0.176
     - 0.145
     - 0.166
   * - Metal5
     - 0.148
     - 0.180
     - 0.086

The repairs after the tree and after global routing keep a setup margin of
0.25 ns in the site and 0.4 ns at the top, and 30% of slew and 25% of
capacitance in hand (``repair_margins.tcl``). Runs r11 and r12 set these
margins: between the flow's estimate at global route and sign-off, the worst
path lost 0.15 ns in the site and 0.39 ns at the top, and sign-off read flop
outputs at up to 368 fF against 300 fF and a slew of 2.95 ns against 2.51 ns
on nets that the repair had passed at 10%. After the timing repair at global
route, ``post_grt.tcl`` repairs slew and capacitance once more, since the
timing repair removes and resizes buffers without looking at the loads that
it leaves. The timing ECO extracts the routed level itself with sign-off's
settings and writes the corner factors into the SPEF's capacitance unit, and
the partition's timing views are written the same way, so that the ECO and
the top see the slack that sign-off will.

The ECO (``eco.tcl``) works on the routed database of each level. It first
routes again every net that the flow's router left with a violation. A Metal5
guide of such a net that lies in a gcell row holding an SRAM's top or bottom
edge is moved one row away from the SRAM, because over that edge no via from
Metal4 reaches the Metal5 tracks below the nearest reserved track (run r13's
short of ``cmd_addr[0]``).

A repair round starts from the level's own extraction. It first swaps cells
on the paths under the setup margin (0.1 ns in the partition) for another
drive of the same function, judging each swap by the timer on the extracted
wires, which a swap leaves as they are (``size_extracted.tcl``): a swap
stands only if it gains its endpoint, the worst setup slack and the total
negative slack do not fall, hold stays at 0.03 ns or above (or where it was,
if lower), and no more pins miss the slew or capacitance limit. Delay cells and buffers count as one family, so a hold buffer
on a setup path can become a faster cell where hold allows. Only where that
leaves setup, hold, slew, capacitance or fanout short do the resizer's
repairs run, which time each net that they make or change on its global
route, with the extraction of every other net kept: sizing in place, slew
and capacitance with 20% of each limit in hand, then setup and hold. Those
estimates missed the routed wire in release 1.2's partition (run r18): a
round that read +0.025 ns on them read -0.203 ns once routed and extracted,
on a repair buffer driving 0.248 pF and a hold buffer of 0.64 ns ahead of
it. The round legalizes with every unchanged cell locked, except in the
partition those within 10 um of a new or resized cell that no clock reaches,
which may give way by a site or two,
and takes back any new or resized cell whose nearest legal site lies more than
5 um away. It takes the flow's antenna diodes off the nets that it changed,
destroys the wires of only those nets, and routes them with a bounded number
of router passes (10). When violations are left, the nets that the router
names are routed again, twice at most, and any violation left after that stops
the stage with an error. It then checks every net of the level for the
antenna ratio, since the router also reroutes neighbours of the changed nets,
puts a diode beside each gate that the check marks as violating and routes
again, up to three passes, and writes one line for each round with its time,
its changed nets and cells, its largest move and its figures before and after.
A round that makes any figure worse is taken back. Each level runs one
round: the top's is judged on the partition's final views, where the top is
placed and routed against the views of its clock-tree stage, and on run
r20's top it took fast hold from -0.064 to +0.036 ns (run r21).

The stage bounds the router's passes but not their time. ``eco_run.sh``
stops a stage that has not ended within 100 minutes (``ECO_TIME_LIMIT``)
and runs it once more from the same input database with 3 router passes for
each routing of changed nets and 4 retries of the nets that the router
names, the trunk keeping its 10 passes; a second time-out fails the stage.
In trial t15 the diode step's router had stalled on one thread in its fourth
pass for more than 10 minutes. Each detailed route of the partition's stage
takes 12 to 17 minutes, and with release 1.2's clock tree its round needs
two antenna passes, three routes or more in all, which an earlier limit of
45 minutes cut off while the stage was still converging.

Last, on both levels, the stage moves every antenna diode that stands in a
padded cell's free site (the router's own antenna repair places them without
the padding) and adds a diode on every net that ``check_antennas`` still finds
over the ratio. A gate reached by a long Metal2 wire gets its diode under that
wire, since the router joins a diode beside the gate through Metal3, which
leaves the Metal2 ratio as it was (``net3502`` in run r13, 402.9). In the
partition the step also judges each SRAM input on its own net's antenna
report with the pin's partial metal from the SRAM's LEF added, which
``check_antennas`` leaves out and the kit's deck finds in the layout (up to
72 of the ratio, on ``A_ADDR[3]``); an input over the ratio so gets a diode
at its pin. On run r19's partition ``check_antennas`` passed
``u_exp_lo/u_sram`` ``A_ADDR[6]`` at 182.8 on Metal3, where no diffusion
joins the pin below Metal4, and the stricter antenna deck found 238.5 in the
top's GDS; the step names it at 237.30, and ``A_DIN[39]`` at 206.02, of
1,346 inputs. The stage fails if an antenna net or a padding violation is
left. At the top a last
step then joins a gate's diode on Metal2 wherever a partition's Metal2 wire
would otherwise reach the gate alone over the antenna ratio (see the
floorplan document, section Antenna jumpers).

At the top the round's database is finished in a session of its own that
begins with an electrical step: it extracts the database and gives the driver
of each pin over its slew or capacitance limit the narrowest wider drive of
the same function that brings such pins down on the extracted wires without
setup or hold falling, legalizes with the unchanged cells within 10 um free to
give way, routes the changed nets again, extracts once more and fails if a pin
is still over. The round judges the nets that it changes on the global route's
estimate, and on run r20's top (run r21) it left one relay register's output
at 314 fF against 300 once routed; the step took that register from
``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``, whose output may drive 0.6 pF.
The step reads the round's own database: a session reads back the extraction
of a database that the stage wrote through DEF only in part (the timer names
hundreds of its nets and pins as not found), and on run r21's finished top it
read 0.548 ns setup and no capacitance pin where the sign-off's timing read
0.236 ns and 314 fF. The same holds for the flow's own final report of the
top, which reads that database: its figures are not sign-off's.

On run r18's routed partition the round's sizing made 19 swaps on the
extracted wires in 4.7 minutes, from -0.297 to +0.057 ns at the timer, and
no other repair ran; the round rerouted 148 nets and read +0.045 ns setup and
+0.069 ns hold once extracted, which the partition's sign-off then read too
(run r19). On run r13's routed partition the stage took 23 minutes at 5 threads (run
r14). The round changed 71 nets, routed them to 0 violations and took setup
from -0.202 ns to +0.077 ns at its own extraction, with hold at +0.084 ns and
no slew, capacitance or fanout pin. The diode step moved 15 diodes by 7.6 um
at most, added 2, and left 0 antenna nets and 0 padding violations. On run
r13's routed top the stage took 18 minutes (run r14): the trunk step (see the
floorplan document, section Clock plan) routed the 65 nets that it disturbed
to 0 violations in 14 minutes, and the diode step moved 45 diodes, added 5 and
left 0 antenna nets and 0 padding violations. At the top the stage also puts
the four partition instances on the routed partition's final abstract, which
has the same outline and pins as the abstract of the clock-tree stage that the
top was placed with (``swap_abstract.tcl``), and writes the top through DEF
and reads it again with the kit's LEFs and the final abstract alone, so that
the database holds one abstract of the partition. Every port's net is named
after its port.

Both abstracts of the partition carry the same obstructions
(``site_abstract.tcl``): on every layer the core and 2 um west and east of it
over the whole height, since pins and their wires reach the north and south
edges, and on Metal1, which carries only the rows' rails, the core and 0.5 um
above and below it. The top's row rails run along each partition's south edge
and its grid's straps and via stacks 1.4 to 3.2 um inside each partition's
west edge, where the partition draws nothing. The final abstract reads every
routed and special wire's points from the routed partition's DEF and fails if
one lies within 0.3 um of the obstruction's west or east side or beyond; with
a margin of 0.5 um in place of 2 um it fails on 10 points of the wires at
x = 6.72 um (run r12).
