================================================================================
UCIDMX integration notes
================================================================================

.. sectnum::

Design
======

UCIDMX is handed to chip integration as a hard block, ``ucidmx``, one flat
level in IHP SG13G2 with seven single-port SRAM macros inside. It has one
clock, ``core_clk``, one asynchronous reset, ``core_rst_n``, and one supply
pair, VDD and VSS, which also feed the SRAM arrays. The block comes in two
speed grades on one layout, 120 MHz (8.333 ns) and 125 MHz (8.0 ns), which
differ only in their constraints. The figures of these notes are those of
release 1.1 (commit 2be7ed8), whose views come from the final database of
run 17. Release 1.1 replaces release 1.0 (commit 08e13b6), which was
signed off at 120 MHz alone. Its outline
and keep-out were fixed at RTL freeze. The ports and their protocols are
defined in the UCIDMX interface specification, and the floorplan, the power
grid and the clock tree in the UCIDMX specification.

Every view of a release comes from one final database, which must have
passed the sign-off command with the release bars (``signoff run
--release``) before the set is built.

Delivered views
===============

``make release`` assembles the set listed below in ``build/release/ucidmx/``.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - file
     - content
     - use at the chip
   * - ``ucidmx.gds``
     - full layout, with the kit's cell and SRAM layouts merged, top cell
       ``ucidmx``
     - stream-out, DRC, LVS
   * - ``ucidmx.lef``
     - abstract: size, pins, obstructions
     - floorplan, placement, routing
   * - ``ucidmx.v``
     - final gate-level netlist, without fill cells and supply ports
     - flat timing, gate simulation with the kit's cell and SRAM models
   * - ``ucidmx_slow.lib``
     - timing model at slow_1p08V_125C with maximum RC
     - setup
   * - ``ucidmx_fast.lib``
     - timing model at fast_1p32V_m40C with minimum RC
     - hold
   * - ``ucidmx_slow.spef``, ``ucidmx_fast.spef``, ``ucidmx.spef``
     - parasitics at maximum, minimum and nominal RC
     - flat timing with the netlist
   * - ``constraints/ucidmx_GRADE_MODE.sdc``, GRADE 120 or 125, MODE
       ``func``, ``scan_shift`` or ``scan_capture``
     - stand-alone constraints of the three modes of each grade
     - block budgets, flat timing of each mode
   * - ``manifest.txt``
     - SHA-256 sum of every file, the commit and the state of the checkout
     - receiving check

Outline and keep-out
====================

The die is 2,437.44 x 1,621.62 um with its origin at the lower-left corner
(``FOREIGN ucidmx 0 0``). The PLL keep-out is the 300 x 300 um square at
the north-east corner, from x = 2,137.44 to 2,437.44 um and y = 1,321.62
to 1,621.62 um in the block's coordinates. No shape of the block may lie
in it on any layer, the wells and implants of the cells along its edges
included. The keep-out moves with the block when the chip rotates or
mirrors it.

The abstract obstructs the layers as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - layers
     - obstruction
   * - Metal1 to Metal5
     - the outline without the keep-out
   * - TopMetal1
     - the outline without the keep-out (the block's supply straps)
   * - TopMetal2
     - none
   * - via layers
     - none

Each obstruction is written as two rectangles, the full width below the
keep-out (y = 0 to 1,321.62 um) and the part beside it (x = 0 to
2,137.44 um, y = 1,321.62 to 1,621.62 um). The keep-out is free on every
layer, so the chip can route through it and place the PLL there.
TopMetal2 belongs to the chip over the whole block. The LEF size is the
full rectangle, so a chip placer that checks overlaps by the size alone
must be told that the PLL may overlap the block's corner.

Pins
====

The signal pins lie on three edges, grouped by interface as listed below.
Every pin is a rectangle on the die edge. The exact places are in the
abstract.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 16 28

   * - ports
     - edge
     - layer
     - shape (um)
     - place (um)
   * - ``s_axis_sb_*``
     - west
     - Metal3
     - 0.72 x 0.2
     - y = 902.5 to 1,045.5, in port order
   * - ``m_axis_hq_*``
     - east
     - Metal3
     - 0.72 x 0.2
     - y = 373.3 to 917.4, in port order
   * - ``core_clk``
     - east
     - Metal3
     - 0.6 x 0.3
     - y = 1,301.43 to 1,301.73
   * - ``core_rst_n``
     - east
     - Metal3
     - 0.6 x 0.3
     - y = 1,297.23 to 1,297.53
   * - ``uci_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - 0.2 x 0.72
     - x = 11.4 to 1,319.6

There are 432 signal pins. ``core_clk`` and ``core_rst_n`` sit about
20 um below the keep-out. Every output is driven by a register
and every input is captured by one, as the interface specification
requires.

Every connected pin carries antenna figures in the abstract, so the chip's
antenna check can judge the wire up to it. An input gives the gate area of
the cells behind it (``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``),
and an output the diffusion area of its driver and of any diode on its net
(``ANTENNADIFFAREA``). Both are summed from the kit's cell LEF. The
abstract gives no partial metal area for the block's own wiring, and the
four reserved inputs that reach no cell carry no figure.

Supply
======

Block straps
------------

VDD and VSS are pins of the abstract made of the block's TopMetal1 straps,
which run north-south over the whole core and stop below the keep-out.
Inside the block, TopMetal1 feeds the Metal5 straps over the cells and
SRAMs and the Metal1 rails. The straps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 16 34

   * - net
     - first strap, x
     - pitch
     - width
     - extent in y
   * - VDD
     - 63.78 um
     - 75.6 um
     - 6.0 um
     - 11.1 to 1,610.9 um, to 1,320.0 um under the keep-out
   * - VSS
     - 25.98 um
     - 75.6 um
     - 6.0 um
     - 10.7 to 1,610.5 um, to 1,320.0 um under the keep-out

Each net has 32 straps, and VDD and VSS alternate 37.8 um apart.

Chip straps
-----------

The block's static IR drop was analysed with the chip's TopMetal2 straps
assumed as follows. They run east-west, one VDD and one VSS strap in every
100 um, VDD at 25 um and VSS at 75 um above each multiple of 100 um from
the block's south edge. A TopVia2 array joins each chip strap to every
block strap of the same net that it crosses outside the keep-out, which
gives 500 feed points for each net. The block's own drop is within 3% per
rail from these points on. The drop in the chip's TopMetal2 and package
comes on top. A chip grid with another pitch or offset gives other feed
points, and the block's drop must then be analysed again with them.

The static drop measured by the sign-off IR check of run 17 is listed
below for each grade. The feed points were taken as ideal supplies, and
the block drew its total power at the typical corner (typ_1p20V_25C,
1.20 V) with the activity of the workload testbench run in functional
mode at the grade's period: 63.8 mW at 120 MHz and 66.4 mW at 125 MHz.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 16 32

   * - rail
     - grade
     - worst drop
     - of 1.20 V
     - of the 3% budget
     - worst point, x and y (um)
   * - VDD
     - 120 MHz
     - 0.432 mV
     - 0.036%
     - 1.2%
     - 1,637.25, 944.83
   * - VDD
     - 125 MHz
     - 0.450 mV
     - 0.038%
     - 1.25%
     - 1,637.25, 944.83
   * - VSS
     - 120 MHz
     - 0.755 mV
     - 0.063%
     - 2.1%
     - 1,646.16, 729.54
   * - VSS
     - 125 MHz
     - 0.786 mV
     - 0.066%
     - 2.2%
     - 1,646.16, 729.54

Clock and reset
===============

Clock
-----

The block's clock tree starts at ``core_clk`` with one root buffer and is
built per region (UCIDMX specification, section Clock tree). Its insertion
delay from the pin is listed below for each model of release 1.1, which
was written from the final layout of run 17. It is the same for both
grades, since they share the layout. Release 1.0's tree was about 1.2 ns
later at slow (2.919 to 3.416 ns) and 0.5 ns later at fast (1.325 to
1.541 ns), so a chip tree balanced to release 1.0 must be balanced again.
Each release's models carry
their own values in the arcs named in the table, and the header of each
delivered SDC file gives the mean.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - model
     - earliest clock pin (``min_clock_tree_path``)
     - latest clock pin (``max_clock_tree_path``)
     - mean over the registers
   * - ``ucidmx_slow.lib``
     - 1.682 ns
     - 2.190 ns
     - 2.051 ns
   * - ``ucidmx_fast.lib``
     - 0.771 ns
     - 1.036 ns
     - 0.919 ns

The model values are the rising-edge arcs. The skew inside the block,
from the project's skew check on the extracted final layout of run 17
with the SRAM clock pins counted, is listed below for each corner. The
limit is 0.6 ns at every corner.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - corner
     - earliest sink
     - latest sink
     - skew
     - earliest and latest
   * - slow_1p08V_125C
     - 1.767 ns
     - 2.276 ns
     - 0.508 ns
     - bank 2's ``A_CLK``, ``u_store.row_rdata[90]``
   * - typ_1p20V_25C
     - 1.152 ns
     - 1.505 ns
     - 0.354 ns
     - bank 4's ``A_CLK``, the same register
   * - fast_1p32V_m40C
     - 0.792 ns
     - 1.058 ns
     - 0.266 ns
     - bank 4's ``A_CLK``, the same register

Every clock-to-output and setup or hold arc of the models counts from the
pin, with the tree included. A chip tree builder must treat ``core_clk`` as
a sink with this insertion delay, so that the block's registers are clocked
together with the chip's. OpenROAD's ``clock_tree_synthesis`` reads the
arcs unless ``-no_insertion_delay`` is given. The port budgets of the
interface specification (section Timing budgets) count from the mean
arrival at the block's registers.

Reset
-----

``core_rst_n`` is active low and asynchronous at the pin. Its assertion
clears the block without a clock edge and reaches every register within
one functional period. Its release passes through the block's own
two-stage synchronizer, so it may come at any time relative to
``core_clk``. The model gives the pin a setup arc and no hold arc, and
the chip may time it as an asynchronous input.

The chip must hold ``core_rst_n`` low for at least four rising edges of
``core_clk``, with the clock running. The UCIDMX interface specification
(section Ports) requires this at power-up and wherever functional
operation is entered or left, because ``test_mode`` and ``scan_en`` may
switch between test and functional operation only while the reset is
held. The testbenches apply five edges. After the release,
``s_axis_sb_tready`` stays low for the number of edges that the
interface specification gives (section Ready and hold-off), which also
names the edge at which the first input beat is taken.

A reset returns every unit to idle (UCIDMX interface specification,
section Reset). A subframe that is being loaded, drained or folded, the
regions not yet decoded and the queued reports are lost. The SRAMs keep
their contents, which are rewritten before they are read again. At the
ports, the following holds:

- ``s_axis_sb_tready``, ``m_axis_hq_tvalid`` and ``uci_valid`` are low
  while the internal reset is asserted.
- An output packet that the reset cuts off is abandoned. The next data
  beat has ``m_axis_hq_tuser`` high, and the next report starts with its
  header.
- The input parser drops every beat until a subframe header, so the rest
  of a cut-off subframe may still be sent. A header that is the first
  beat taken after the release starts a subframe normally.

With ``test_mode`` high the synchronizer is bypassed, and the pin resets
and releases every register directly. The tester must then hold it high
through shift and capture, and its release is timed against ``core_clk``
with the block's constraints of the mode.

Test modes and scan
===================

Modes
-----

The block has one functional and two test modes, set by ``test_mode``
and ``scan_en`` as listed below. Both inputs drive the test enable of
every clock gate, so the gates are open in either test mode.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - mode
     - test_mode
     - scan_en
     - effect
   * - func
     - 0
     - 0
     - clock gates follow their enables, reset through the synchronizer
   * - scan_shift
     - 1
     - 1
     - clock gates open, synchronizer bypassed, every scan flop loads its
       scan input
   * - scan_capture
     - 1
     - 0
     - clock gates open, synchronizer bypassed, every scan flop loads its
       functional input

Capture is launch-off-capture only, at the functional period. A change of
``test_mode`` or ``scan_en`` must come at least 33.332 ns before the next
rising edge of ``core_clk`` and at least 1 ns after the previous one,
counted from the mean clock arrival at the registers (UCIDMX interface
specification, section Ports). The constraints time every path from the
two inputs over four functional periods on that condition.

Scan chains
-----------

Full scan has 16 chains, and every scan flop is clocked on the rising
edge of ``core_clk``. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The ``scan_in`` pins lie at the west end of the south
edge, and the ``scan_out`` pins between x = 1,192 and 1,318 um on the
same edge. The chains of run 17 are listed below, from the stitch stage's
report.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - chain
     - input
     - output
     - flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 745
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 744
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 744
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 745
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 745
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 745
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 745
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 745
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 745
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 744
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 745
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 745
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 745
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 745
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 745
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 745

The chains hold 11,917 flops, every register but the two of the reset
synchronizer, whose scan inputs are tied low. The SRAMs are not scanned.
The chains are stitched by location after placement in every build, so a
chain's members and order hold for one release only and must be taken
from its netlist. Each chain starts at its end nearer its ``scan_in``
pin.

Each rising edge of ``core_clk`` with ``scan_en`` high moves every chain
one flop towards ``scan_out``. A bit set up at ``scan_in[i]`` before
rising edge k appears at ``scan_out[i]`` after edge k + L - 1, where L is
the chain's length. The first bit shifted in therefore ends in the flop
that drives ``scan_out[i]``, and that flop's captured value is the first
to leave the chain. Between flops a chain passes only through
non-inverting buffers and hold delay cells. It has no lock-up latch, so
its hold across clock-tree branches is closed by the timing of the
scan_shift mode.

Chains shift at 20 MHz, the scan_shift period listed under Constraints,
so loading the longest chain takes 745 edges, or 37.25 us. In run 17 the
scan-shift check shifted a pattern through all 16 chains of the final
netlist without a mismatch, and sign-off's scan_shift mode met hold by
+0.020 ns at the fast corner.

Timing models
=============

The two Liberty models are listed below. Each was written from the final
database with only its own corner loaded, and each is used the same way,
the slow model in the chip's slow corner and the fast model in its fast
corner.

.. list-table::
   :header-rows: 1
   :widths: 22 28 22 28

   * - model
     - corner
     - parasitics
     - chip checks
   * - ``ucidmx_slow.lib``
     - slow_1p08V_125C (1.08 V, 125 C)
     - maximum RC
     - setup
   * - ``ucidmx_fast.lib``
     - fast_1p32V_m40C (1.32 V, -40 C)
     - minimum RC
     - hold

The models and every sign-off figure rest on revision 0.1.3 of the
kit's standard-cell Liberty, the copy in the OpenROAD flow's IHP
platform, while the kit itself installs revision 0.1.4, with which the
same paths read up to 0.119 ns less slack at the slow corner (run 08).
The SRAM macros are timed with the kit's own Liberty.

The models describe the functional mode, with ``test_mode`` and
``scan_en`` low. They were written from the functional constraints without
driving cells, loads, port delays or derates, so the chip applies its own
drivers, loads and OCV to the arcs. The clock-to-output arcs are tables
over the output load. Inputs carry one setup and one hold value each. The
model's area is not the outline's, which only the LEF gives.
Every output has a clock-to-output arc, ``scan_out`` included, because
the last register of each chain is clocked in functional mode as well.
``scan_in`` has setup and hold arcs for the same reason, since the scan
flops check their scan input whatever ``scan_en`` selects. ``scan_en``,
``test_mode`` and the reserved input bits ``s_axis_sb_tdata[63:60]`` have
no arcs. Scan shift and capture are therefore timed flat at the chip,
with the netlist, the parasitics and the block's constraints of that mode.

The models assume an ideal edge at every input. A 0.2 ns edge at
``core_clk`` delays the block's clock tree by about 0.10 ns at the slow
corner, which no arc of the models shows, so the chip must allow for the
edge of its own clock driver when it balances the tree.

Model comparison
----------------

``make model-compare`` times each model against the routed block at its
corner, one corner a session. The final netlist with its extracted
parasitics and a netlist holding one instance of the model are timed
apart under the same constraints. These are a propagated clock, every
port delay zero against the clock edge, ideal input edges, 0.02 pF on
every output, functional case analysis, and no derates or uncertainty.
The setup and hold requirement of every input bit, the clock-to-output
delay of every output bit, and the earliest and latest clock arrival at
the registers and SRAMs are compared. A model passes when no difference
exceeds 0.025 ns and every port is timed on both sides or on neither. The
results for release 1.1 (run 17), at the 120 MHz grade's period, are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - corner
     - setup, hold and clock latency
     - clock to output
     - worst difference
   * - slow
     - equal within 0.0001 ns
     - model up to 0.0064 ns early
     - ``uci_data[12]`` rising, 0.0064 ns, pass
   * - fast
     - equal within 0.0001 ns
     - model up to 0.0071 ns early
     - ``uci_data[11]`` falling, 0.0071 ns, pass

The clock-to-output tables read slightly early because the model writer
takes the output driver's delay at a lumped load, while the block's timer
drives the extracted output wire. A heavier load widens the difference
(0.038 ns at 0.1 pF at slow on run 09's layout).

Parasitics
==========

The three SPEF files come from one extraction of the final layout with the
kit's OpenRCX rules at nominal RC. The corners scale its capacitance unit
as the sign-off extraction does, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - file
     - capacitance unit
     - use
   * - ``ucidmx_slow.spef``
     - 1.12 pF
     - maximum RC, with the slow corner
   * - ``ucidmx_fast.spef``
     - 0.88 pF
     - minimum RC, with the fast corner
   * - ``ucidmx.spef``
     - 1 pF
     - nominal RC, with the typical corner

For flat timing the netlist is linked under the chip and each file is read
for its corner with the block's instance path (``read_spef -corner CORNER
-path INSTANCE``).

Constraints
===========

The set carries one SDC file for each mode of section Test modes and
scan and each grade, as listed below. Uncertainty (0.25 ns setup, 0.05 ns
hold) and 5% OCV derates are the same in every mode. The grades differ in
the clock period of func and scan_capture and in the bound on
``core_rst_n``, which is one functional period in every mode. One LEF and
one pair of Liberty models serve both grades, because the models hold only
arcs that count from the clock pin. Written at 8.333 and at 8.0 ns they
were identical to the byte.

.. list-table::
   :header-rows: 1
   :widths: 18 46 18 18

   * - mode
     - file
     - period, 120 MHz grade
     - period, 125 MHz grade
   * - func
     - ``ucidmx_120_func.sdc``, ``ucidmx_125_func.sdc``
     - 8.333 ns
     - 8.0 ns
   * - scan_shift
     - ``ucidmx_120_scan_shift.sdc``, ``ucidmx_125_scan_shift.sdc``
     - 50 ns
     - 50 ns
   * - scan_capture
     - ``ucidmx_120_scan_capture.sdc``, ``ucidmx_125_scan_capture.sdc``
     - 8.333 ns
     - 8.0 ns

Each file stands alone and sources no other file. ``make views`` writes it
from the block's sign-off constraints of that mode and the final layout. It
holds the propagated clock, the case analysis of the mode, the derates, the
driving cells and loads, the port budgets and the bound on ``core_rst_n``.
Each mode is read in a session of its own, after the netlist and the
parasitics, because OpenSTA can fail after an input delay with a reference
pin has been replaced.

Every port budget is a plain number that counts from the clock pin of one
register, which each ``set_input_delay`` and ``set_output_delay`` names
with ``-reference_pin``. That register is the one whose clock arrival is
nearest the mean over the block's registers at both corners, the point
from which the interface specification counts its budgets. The header of
each file names the register and gives the mean arrival at the slow and
the fast corner and the register's offset from it. Sign-off times one
corner at a time against the register nearest that corner's mean, so
its port slacks can differ from those of the delivered files by up to that
offset.

Hand-off check
==============

``make release`` assembles the set in ``build/release/ucidmx.new/``, writes
the manifest, and runs the hand-off check on it. Only a set that passes
replaces ``build/release/ucidmx/``, so a failed set stays in the ``.new``
folder. ``make check-release RELEASE=FOLDER`` checks a set that is already
assembled, for example a copy received by the chip team. The check reads
the numbers of the frozen floorplan from the flow's configuration and
fails when any of the rules below breaks, when a file is missing, or when
a tool session cannot run to its end.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - rule
   * - manifest
     - every line parsed, design ``ucidmx``, a commit of the repository,
       every listed file present with its sum, every file of the set
       listed, every view and mode present
   * - constraints
     - the three mode files and nothing else under ``constraints/``, no
       ``source`` line and no path under ``/opt`` in any of them
   * - GDS
     - one top cell ``ucidmx``, bounding box equal to the die, no shape in
       the keep-out on any layer but the die boundary (189/4)
   * - LEF
     - size equal to the frozen outline, class BLOCK at the origin,
       obstructions on Metal1 to TopMetal1 covering the outline without
       the keep-out, none in the keep-out and none on TopMetal2, each
       signal pin on its edge and layer of section 4, no pin in the
       keep-out, VDD and VSS as upright 6 um TopMetal1 straps, every feed
       point of the IR-drop analysis on a strap of its net, an antenna
       figure on every pin that reaches a cell
   * - Liberty
     - conditions of its corner, both clock tree path arcs, read and linked
       by OpenSTA in OpenROAD with the LEF under a wrapper, pins equal to
       the LEF's signal pins, a clock-to-output arc on every output, setup
       and hold arcs on every functional input (setup only on
       ``core_rst_n``)
   * - netlist
     - linked with the kit's views at each corner, ports equal to the LEF's
       signal pins
   * - SPEF
     - capacitance unit of its corner, read with the netlist, no driver
       left without parasitics
   * - SDC
     - each mode read on the linked netlist with both corners and no
       warning, and at each corner its worst setup and hold slack, overall
       and at every port, within 1 ps of the recorded commit's sign-off
       constraints of that mode read with the sign-off helper

The SDC comparison loads both corners, so the sign-off helper picks the
same register that the delivered files name. The helper belongs to the
sign-off installation, and where that is missing the comparison fails.

Rebuilding the views
====================

Every view is rebuilt from the final database of the build folder
(``build/``), and a clean checkout has none. ``make signoff`` therefore
comes first. It builds the final database from the RTL, with the four ECO
rounds, writes the views and runs the sign-off command and the project's
checks. From a fresh clone of commit c840264 (run 17, both grades) this
took 2 hours 20 minutes on 15 cores, the kit's extra DRC rules included.
Release 1.0's rebuild from commit b42274f had taken 5.7 hours, 105
minutes of them in DRC. The sign-off command
reads the files of ``build/``, so a build for a release must be made
there. A stage runs again only when the content of its inputs changes.

The database must then pass ``signoff run signoff/ucidmx.toml --release``
with an output folder of its own. The targets that rebuild and check the
views are listed below in the order in which they run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - ``make views``
     - LEF, both Liberty models, GDS, netlist, nominal SPEF and the six
       SDC files in ``build/views/``. Each corner is written in a session
       of its own, the LEF with the slow one, because with both corners
       loaded the fast model takes the slow clock-to-output. Each SDC file
       has a session of its own as well.
   * - ``make model-compare``
     - each model timed against the routed block, one corner a session,
       with the logs in ``build/views/reports/``. It fails when a model
       differs from the block by more than 0.025 ns or leaves an arc
       unmatched.
   * - ``make release``
     - the comparison, then the set in ``build/release/ucidmx/`` with its
       manifest, checked as described under Hand-off check. The GDS, the
       netlist and the SPEF files are taken from ``build/final/``.
   * - ``make check-release RELEASE=FOLDER``
     - the hand-off check of a set that is already assembled

Estimates
=========

Some figures rest on the SRAMs' abstracts or on typical models rather
than on the layout at a sign-off corner. They are estimates, and they are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - figure
     - rests on
   * - DRC and LVS
     - the SRAMs as the kit's black boxes, whose layouts are merged into
       the GDS but not checked inside. LVS checks each macro at its edge
       and against the kit's layout.
   * - parasitics of wires over the SRAMs
     - the SRAMs' abstracts (LEF only), since their internal metal is not
       extracted
   * - SRAM timing, pin limits and access time
     - the kit's SRAM Liberty alone, since the macros are black boxes. The
       fast model uses the kit's view at -40 C for the cells and at -55 C
       for the SRAMs, which the kit has at no other temperature.
   * - power, 63.8 mW (120 MHz) and 66.4 mW (125 MHz) in run 17
     - typical models at typ_1p20V_25C and the activity of a testbench run
       without cell delays, so glitch power is left out. The SRAMs' share
       of 5.0 and 5.2 mW comes from the kit's typical SRAM Liberty.
   * - static IR drop
     - the power above, the SRAMs' currents at the pins of their
       abstracts without their internal grid, and the chip straps assumed
       under Chip straps

Not delivered
=============

The following are not part of the set:

- a timing model at the typical corner, and power data of any kind,
- timing models of the scan modes,
- RTL or a behavioural model (the netlist is the only model of the block),
- a netlist with supply connections, and UPF (there is one supply),
- the placed and routed database and its DEF,
- the kit's cell and SRAM views, which come from the PDK,
- partial metal areas of the block's wiring in the abstract.

Open items
==========

The open items are listed below with their figures.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - figure
   * - design size
     - 61,493 synthesized cells in run 17, about twice the 32,000-cell
       estimate of the UCIDMX specification. The outline is frozen, so the
       views do not change with it.
   * - ideal input edges in the models
     - about 0.10 ns of extra tree delay at the slow corner for a 0.2 ns
       edge at ``core_clk``, as described under Timing models
   * - partial metal areas
     - none of the 432 signal pins carries one in the abstract, so the
       chip's antenna check cannot count the block's own wire on a pin's
       net
   * - setup margin
     - +0.429 ns at 120 MHz and +0.096 ns at 125 MHz at slow in run 17,
       on the same layout
   * - clock skew margin
     - 0.508 ns at slow in run 17 against the 0.6 ns limit, 0.09 ns of
       margin. A chip that takes the block's skew into its own budget
       has that figure to use.
   * - metal density
     - not checked by DRC in run 17
   * - SRAM interiors
     - not checked by DRC or LVS, as listed under Estimates
   * - test patterns
     - none, because no ATPG has been run on the block, so there is no
       fault coverage figure
