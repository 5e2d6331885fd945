Layout checks
=============

The sign-off command judges each level on its own. Six scripts of the
project cover the targets of the specification that it does not measure:
timing across both levels at once, the insertion delay and skew of
``core_clk``, the utilization of each level, the manufacturability rules, the
DC current density of the supply grid, and the antenna ratio of the top's
gates behind the partitions' edges in the merged GDS. Each script prints its figures,
ends with a line ``PASS`` or ``FAIL`` and exits non-zero on a miss. It also
fails when an input is missing, a file cannot be read or a result cannot be
decided.

The targets are in ``scripts/checks/phys.mk``. Run them from the project's
root. Logs go to ``build/checks_phys/logs``, and the faulty copies that the
failure targets make go to ``build/checks_phys/cases``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Limit
   * - ``check-flat-timing``
     - ``scripts/checks/flat_timing.tcl``
     - setup slack at least 0 ns at the slow corner, hold slack at least 0 ns
       at the slow and fast corners
   * - ``check-clocks``
     - ``scripts/checks/clock_tree.tcl``
     - insertion delay at most 5.1 ns, skew at most 0.8 ns
   * - ``check-utilization``
     - ``scripts/checks/utilization.tcl``
     - at most 70% at each level
   * - ``check-rules``
     - ``scripts/checks/rules_report.tcl``
     - clock trunks on their layers, no padding violation, no signal or supply
       shape on a reserved Metal5 track
   * - ``check-current``
     - ``scripts/checks/current_density.tcl``
     - the technology LEF's ``DCCURRENTDENSITY AVERAGE`` of each layer
   * - ``check-antenna-strict``
     - ``scripts/analysis/antenna_strict.sh``, judged by
       ``scripts/checks/antenna_strict.py``
     - antenna ratio 200 on metal and 20 on vias for each signal gate of the
       top's merged GDS, by a stricter copy of the kit's deck; up to 10%
       above may stand and is listed

Each target has a twin ending in ``-fails``, which makes a faulty input from a
good one with a generator in ``tests/cases`` and passes only when the check
refuses that input for the planted reason.

Inputs
------

By default the scripts read the flow's results under
``build/orfs/results/ihp-sg13g2``: ``6_final.odb`` of each level, and for
timing ``6_final.v`` and ``6_final.spef``. Every input is a make variable.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``PHYS_LEVELS``
     - ``stx_site alanya_stx``; set ``stx_site`` to check the site alone
   * - ``PHYS_DB_stx_site``, ``PHYS_DB_alanya_stx``
     - each level's ``6_final.odb``
   * - ``FLAT_FROM``
     - ``signoff``, each level's sign-off output, whose SPEF of each corner
       carries sign-off's capacitance factor; ``flow`` reads the flow's
       final files instead
   * - ``FLAT_TOP_NETLIST``, ``FLAT_SITE_NETLIST``
     - ``layout/final.v`` of the sign-off output, or ``6_final.v``
   * - ``FLAT_TOP_SPEF_slow``, ``FLAT_TOP_SPEF_fast``,
       ``FLAT_SITE_SPEF_slow``, ``FLAT_SITE_SPEF_fast``
     - ``parasitics/slow_1p08V_125C.spef`` and
       ``parasitics/fast_1p32V_m40C.spef`` of the sign-off output, or
       ``6_final.spef`` for both corners
   * - ``FLAT_SDC``
     - ``constraints/alanya_stx.func.sdc``
   * - ``SIGNOFF_OUT``
     - ``build/signoff``, the folder of each level's sign-off output
   * - ``CURRENT_FILES_stx_site``, ``CURRENT_FILES_alanya_stx``
     - ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the level's
       sign-off output
   * - ``PHYS_CASE_DB``
     - the site's ``6_final.odb``, from which the failure cases are made
   * - ``PHYS_THREADS``
     - 4

For example, you check the site alone on its placed database with:

.. code-block:: sh

   make check-rules PHYS_LEVELS=stx_site \
       PHYS_DB_stx_site=build/orfs/results/ihp-sg13g2/stx_site/base/3_place.odb

Flat timing
-----------

``flat_timing.tcl`` runs in OpenSTA, one session for each corner. It reads the
standard cell Liberty of the corner (``sg13g2_stdcell_slow_1p08V_125C`` or
``sg13g2_stdcell_fast_1p32V_m40C``) and the SRAM views of the same corner from
the corrected copies in ``build/orfs/views``, which ``make sram-views``
writes. It then reads the top's netlist and the site's, and links
``alanya_stx`` with ``u_site0`` to ``u_site3`` as logic, not as the site's
timing view. It reads the functional constraints of the top with
``clock_tree_built`` set, so that every clock is propagated, then the top's
SPEF and the site's SPEF once for each copy with ``read_spef -path``. The SDC
is read before the SPEF, because a load set after a SPEF is timed wrongly
until the SPEF is read again. The top's SPEF must come before the site's, with
no timing in between. Only then does a net that crosses a partition's edge
join both halves, with the wire delay from a driver on one side to its loads
on the other. In the other order the driver sees only pin loads.

The script prints the annotation summary, the five worst endpoints of each
path group for setup and hold, the worst setup path at the slow corner and the
worst hold path, each with its clock path expanded. It ends with the worst
negative slack and total negative slack of setup and hold at the corner, in
lines that begin with ``flat: slow setup WNS`` and ``flat: slow hold WNS``
(``fast`` at the fast corner). Set ``FLAT_PATHS`` for more endpoints. The limits files of both levels set no
slack bar of their own, so the script holds setup and hold slack to 0 ns, as
sign-off does.

With the flow's results both corners read the same SPEF, which ORFS extracts
with the first model of the kit's extraction rules. The sign-off output has a
SPEF for each corner, extracted with the slow corner's maximum and the fast
corner's minimum wiring, so use ``FLAT_FROM=signoff`` for the figures that you
record.

Clock insertion and skew
------------------------

``clock_tree.tcl`` loads the design as the flat timing does, at the slow
corner. For every register clock pin that ``core_clk`` reaches, SRAM clock
pins included, it takes the latest arrival of the clock edge at which that pin
captures, measured from the clock's source at the ``core_clk`` port. The
arrival includes the 5% late derate of the constraints, so the figures are
pessimistic by up to 5% of the insertion delay. The insertion delay is the
latest of these arrivals, and the skew is the latest minus the earliest. The
script prints the range at the top's own registers and in each partition, the
five earliest and five latest pins, and the two figures against 5.1 ns and
0.8 ns.

The SRAM clocks may arrive earlier than their capturing registers by design,
and they count in the skew like any other clock pin. Clock gate cells are not
registers and are left out, and register pins that only ``regport_clk``
reaches are counted and left out.

Utilization
-----------

``utilization.tcl`` reads one level's database and sums the area of the
standard cells, fill and decap cells left out, and of the macros (the SRAMs in
the site, the partitions at the top). It prints both sums, the core area and
cells with macros over the core.

The floorplan gives the site a starting utilization of 52.0% (run r13, as the
specification defines it), and the script prints how many points the routed
site has grown beyond it. The specification gives no bar for the routed design, so the script uses
the bar of the floorplan check in *Alanya-STX floorplan*, section Checks: at
most 70% of the core in the site, and at most 70% of the strips that the
keep-out around the partitions leaves free at the top. At the top it prints
both the share of the whole core and the share of the strips, and judges the
second.

Manufacturability rules
-----------------------

``rules_report.tcl`` reads one level's routed database and reports three
rules. It decodes every signal wire with ``odb::dbWireDecoder``, so it sees
the router's segments, vias and patches as they are stored.

Clock trunks
~~~~~~~~~~~~

The script walks each clock tree from its port through buffers, inverters and
clock gates to the registers and macros, and prints the tree's wire length by
layer and its vias by cut layer (``core_clk`` at both levels and
``regport_clk`` at the top). It then takes the trunk of ``core_clk``:

* in the site, every net from the ``core_clk`` pin down the spine to the
  input of each band's tap buffer (``core_clk_tap_N``): the pin's net, the
  feed nets between the trunk buffers, and the nets of any buffer that the
  flow put on them. The script counts the bands between the SRAM rows as the
  site's clock script does, and fails when a band has no tap or a tap is not
  fed from the pin;
* at the top, the nets from the ``core_clk`` pin to the ``core_clk`` pin of
  each partition, one trunk for each partition.

A trunk must run on Metal4 or Metal5 in the site and on Metal5 or TopMetal1 at
the top. Pins of cells and partitions lie on Metal1 and Metal2, so a trunk
needs some lower metal to reach them. The script allows 5 um of wire on other
layers for each pin on the trunk's nets, and fails a trunk with more. It
prints each trunk's length by layer with its share, the length off its layers
and the allowance. In the site it also lists each trunk net whose own wire
off the layers exceeds 5 um for each of its own pins. A trunk net without
routing fails.

Padding
~~~~~~~

Every standard cell with five or more signal pins, and every flip-flop, needs
one free placement site (0.48 um) on each side. These are the masters that
``padding.tcl`` pads: 19 with five or more signal pins, and the two plain
flip-flops with four (``sg13g2_dfrbpq_1`` and ``_2``). Fill and decap cells count as free
space, and macros as occupied. The script prints the number of padded cells
and lists every cell that touches a neighbour.

Reserved Metal5 tracks
~~~~~~~~~~~~~~~~~~~~~~

Every fourth Metal5 track, counted from the die origin at a pitch of 0.42 um,
lies at y = 0, 1.68, 3.36 um and so on. No shape of a signal or clock net may
overlap such a track's wire, 0.2 um wide: wire segments, via enclosures on
Metal5, patches, special wires of signal nets and block pins are all checked.
Supply shapes are held to the same rule, since the test-head bus cannot pass
them either. The script counts signal and supply shapes on reserved tracks
apart, the supply ones by their origin (via stack, strap or fill), lists the
first few of each with net and place, and fails when either count is above 0.
A database with no routed signal net, or with no Metal5 shape on any supply
net, fails.

Current density
---------------

``current_density.tcl`` reads the current files that the ``ir`` check of
``signoff`` writes in its output folder, ``ir/NET.current.csv``, one for each
supply net, in amperes. It finds the columns by the header's names and refuses
a file with a column that it does not know or without a layer, a node and a
current. It reads the rows in the solver's form, two nodes with their layers
and coordinates and the current between them, and also accepts a ``width``
(um) or ``cuts`` column and ``Instance`` rows for pins.

The limits are the ``DCCURRENTDENSITY AVERAGE`` values of the technology LEF,
in mA per um of width on a routing layer and in mA per cut on a cut layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 1 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
   * - TopMetal1
     - 15 mA/um
   * - TopMetal2
     - 16 mA/um
   * - Via1 to Via4
     - 0.4 mA/cut
   * - TopVia1
     - 1.4 mA/cut
   * - TopVia2
     - 10 mA/cut

For a segment on one layer the script takes the width of the supply wire or
macro pin that lies along it from the database, and for a segment between two
layers the cuts of the nearest via on the cut layer between them, within
10 um. The solver also joins each standard cell's supply pin to the rail by
segments that run across the row, and sometimes joins the pins of two
neighbouring cells across the rail between them. These segments lie on no
wire of the net. They are counted as pin connections and left to the cells
when they lie inside a cell's pin or are joined to a cell's pin node by other
such segments. Any other segment that finds no wire or via fails the check,
and so does a current file solved on another database. The script prints, for each
net and layer, the worst density against its limit and where it lies, and
lists the first ten segments over a limit.

Give the database of the same level with ``PHYS_DB_stx_site`` or
``PHYS_DB_alanya_stx``, since the widths and cuts come from it.

Failure cases
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Generator
     - Fault
   * - ``check-flat-timing-fails``
     - ``tests/cases/bad_clock_uncertainty.sdc``
     - the top's functional constraints with 8 ns of setup and hold
       uncertainty on ``core_clk``
   * - ``check-clocks-fails``
     - ``tests/cases/bad_clock_spef.tcl``
     - a copy of the site's SPEF in which the leaf clock net with the most
       sinks has 20,000 times its resistance, as if its wire ran far out to a
       moved buffer
   * - ``check-utilization-fails``
     - ``tests/cases/bad_util_cells.tcl``
     - a copy of the site with 4,000 more scan flip-flops
   * - ``check-rules-fails``
     - ``tests/cases/bad_rules_padding.tcl``, ``bad_rules_track.tcl``,
       ``bad_rules_trunk.tcl``, ``bad_rules_supply.tcl``
     - four copies of the site: a flip-flop moved to abut its east
       neighbour, 20 um of Metal5 on a reserved track added to a signal net,
       300 um of Metal3 added to the feed net in the middle of the spine,
       which the pin's own net does not reach, and a 20 um
       VDD strap on Metal5 on a reserved track
   * - ``check-current-fails``
     - ``tests/cases/bad_current_rail.tcl``
     - three small current files on the site's grid: one within the limits,
       which must pass, one with 2 mA on a Metal1 rail of 0.44 um, and one
       whose current column has an unknown name
   * - ``check-antenna-strict-fails``
     - ``tests/cases/antenna_fixture.py``, ``bad_antenna_report.py``
     - a one-gate layout whose 300 um Metal2 wire reaches its diode and its
       driver only through Metal3, and three copies of the deck's output on
       it: one rule at 250 places, one place that cannot be read, and a deck
       log that stops before its last rule

Stricter antenna deck
---------------------

``signoff``'s antenna check and the kit's antenna deck pass a gate whose
diode a higher metal joins, and the top's flow reads the partition's
abstract, which carries no antenna values. A net from a partition output to
a gate of the top can therefore hold the partition's wire on the gate alone
while that wire's metal is etched. ``check-antenna-strict`` runs the stricter
copy of the kit's deck that the sign-off command's notes for this kit give
(``scripts/analysis/antenna_strict.sh`` rewrites ``antenna.drc`` so that a
diode counts only from the layer on which a lower metal joins it) on the
released top's merged GDS (``6_final.gds`` of the flow variant
``TOP_RELEASE``, ``eco`` by default), with ``ANTENNA_THREADS`` klayout
threads (4), and writes the instance tables of both levels.
``antenna_strict.py`` then takes each place of the report, finds the cells
under it (in the partition's own instances where it lies in a partition)
and judges the cumulative ratio that its rule compares: Ant.b on metal
against 200, Ant.d on vias against 20.
Places on gates of decap, tie, fill or diode cells alone are counted and not
judged, since those gates sit on the supply. It fails on a signal gate, a
place inside an SRAM or a place under no cell more than 10% above the limit
(220 on metal, the figure that the command's notes let stand), on any place
of another rule, on a rule with 250 places or more (where run r14's report
stopped on four layers, so places may be missing), on a report that lacks a
rule's category, a place that it cannot read, and a deck log that does not
reach the deck's last rule. Places between the limit and 10% above it are
listed with their figures.

``check-antenna-strict-fails`` needs no build. ``antenna_fixture.py`` draws
a layout modelled on ``output1015`` of release 1.0: a gate with a 300 um
Metal2 wire, a diode 1.92 um east of the wire and a driver at the wire's far
end, both joined to the wire only through Via2 and a Metal3 jog. The kit's
own deck reports no place on it. The stricter deck must put the gate above
220 on Ant.b_Metal2 (it reads 601.6), and the verdict then judges three
copies of that output made by ``tests/cases/bad_antenna_report.py``: one rule
padded to 250 places, one place with unreadable values, and a deck log cut
before the rule Ant.g. The whole target takes a few seconds, so CI runs it.

``make antenna-fixture`` runs the deck and the verdict on three more one-gate
layouts in CI. A 300 um Metal2 wire on a gate without a diode must fail, a
20 um wire must pass, and the 300 um wire of the layout above must pass once
a Metal2 jumper joins its diode, as the top's antenna jumpers do (see the
floorplan document, section Antenna jumpers).

Limits
------

* The flat timing and the clock check read one SPEF for each level. With the
  flow's results both corners use the same extraction.
* Insertion delay and skew include the late derate of the constraints.
* The trunk rule allows other layers for pin access by length, not by place,
  so a long low-layer jog in the middle of a trunk passes when the pins'
  allowance covers it.
* The padding check compares cells in the same row by their outlines. A cell
  placed off the rows is checked against its row neighbours only.
* The reserved-track rule counts shapes that overlap a track's wire. A shape
  that stands within the Metal5 spacing of the wire without touching it
  passes here, though it blocks the track for the chip's bus. The hand-off's
  list of blocked tracks (``make handoff``) counts those too, and named 6
  such places at the top in run r14.
* The sign-off documentation describes the current files only as one row for
  each segment and pin, in amperes. The script knows the columns that
  OpenROAD's grid analyzer writes (``Node0 Layer`` to ``Node1 Y location``
  and ``Current``) and refuses any other, so a change of format shows as a
  failure, not as a pass.
* The current check needs the database from which the current file was
  solved. A segment between nodes more than 10 um from any via, or along no
  wire of its net, cannot be judged and fails.
* The stricter antenna deck takes about as long as the top's drc (it reads
  the whole merged GDS). Its verdict rests on the cells under each place of
  the report: a gate in a cell that the instance tables do not hold fails as
  a place under no cell.
