================================================================================
UCIDMX release record
================================================================================

.. sectnum::

Release 1.1
===========

Release
-------

Release 1.1 hands ``ucidmx`` to chip integration as a hard block at the
frozen outline of 2,437.44 x 1,621.62 um, in two speed grades on one
layout: 120 MHz (``core_clk`` at 8.333 ns, sign-off name ``ucidmx``) and
125 MHz (8.0 ns, ``ucidmx-125``). It replaces release 1.0 for both grades.
Every view comes from the final database of run 17, which ``make signoff
RECORD=1`` built in a fresh clone of commit c840264, with the RTL of
commit 6f5a026 and the flow of commit 2b3a701, repairing against 8.0 ns.
The release commit is 2be7ed8, which the hand-off set's manifest records.
It differs from c840264 only in the figures that run 17 recorded in
``runs/signoff.csv`` and in run 17's record, so ``make`` rebuilt no stage
there. The use of each view at the chip is described in the UCIDMX
integration notes.

Sign-off
--------

Two runs judged the final database of run 17, each signing off both
grades side by side.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdicts
   * - ``make signoff RECORD=1``, fresh clone of c840264, with the
       kit's extra DRC rules
     - ``SIGNOFF PASS ucidmx: 30 passed; not applicable: frozen, levels, faults, record``

       ``SIGNOFF PASS ucidmx-125: 30 passed; not applicable: frozen, levels, faults, record``
   * - ``make signoff RELEASE_BARS=1`` at 2be7ed8, on the same build
       folder, with the release bars, which let no item stay open
     - ``SIGNOFF PASS ucidmx: 31 passed; not applicable: frozen, levels, faults``

       ``SIGNOFF PASS ucidmx-125: 31 passed; not applicable: frozen, levels, faults``

A later ``make signoff`` of commit 2cbb35e, in a fresh clone on a
replaced machine (run 18), built every stage equal to run 17's to the
byte and gave SIGNOFF PASS for both grades against the recorded figures,
with every project check passed.

The checks and their figures are listed in the run record of run 17, and
the main figures of both grades stand in ``runs/signoff.csv``. The
release run reads the figures that the first run recorded. The main
figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ucidmx`` (8.333 ns)
     - ``ucidmx-125`` (8.0 ns)
   * - setup slack at slow, func and scan_capture
     - +0.429 ns
     - +0.096 ns
   * - hold slack, worst corner and mode
     - +0.020 ns (fast, scan_shift)
     - +0.020 ns (fast, scan_shift)
   * - power at typical, workload
     - 63.8 mW, 22.0 mW of it clock
     - 66.4 mW, 22.9 mW of it clock
   * - static IR drop, worst rail
     - 0.063% (VSS)
     - 0.066% (VSS)
   * - ``period_ns`` and ``max_delays_ns`` goals
     - 8.333 ns, within the locked 8.333 ns
     - 8.0 ns, within 8.0 ns
   * - timed endpoints, exceptions
     - 77,324, 8 exceptions on 3,882 endpoints
     - the same

The project checks that ``make signoff`` adds passed in both runs, with
the figures listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - floorplan
     - outline, keep-out, pins, SRAMs and chains held on the final database
   * - clock gate regions
     - no gate reaches both channels
   * - scan shift
     - all 16 chains shift on the final netlist
   * - clock skew
     - 0.508, 0.354 and 0.266 ns at slow, typical and fast, with the SRAM
       clock pins counted, against 0.6 ns
   * - four-state reset
     - every control output known after reset
   * - bench targets, each grade
     - hold-off 6,660 cycles against 7,500, 11-bit report interval 93
       cycles against 100 (the locked bench holds it to 98)

Views
-----

The set contains the views listed below. ``make release`` assembled it in
``build/release/ucidmx/`` at the release commit and passed it through the
hand-off check, whose 57 items all passed. One abstract and one pair
of Liberty models serve both grades, since the models hold only arcs that
count from the clock pin; each grade has its own three SDC files.

.. list-table::
   :header-rows: 1
   :widths: 18 26 44 12

   * - view
     - file
     - checks
     - result
   * - layout
     - ``ucidmx.gds``
     - one top cell, bounding box equal to the die, keep-out empty on
       every layer, and sign-off's DRC and LVS on the same GDS
     - pass
   * - abstract
     - ``ucidmx.lef``
     - frozen size, class BLOCK at the origin, obstructions on Metal1 to
       TopMetal1 around the keep-out, keep-out and TopMetal2 free, pins on
       their edges and layers, supply straps under every feed point,
       antenna figures on the connected pins, ``rebuilt``
     - pass
   * - slow model
     - ``ucidmx_slow.lib``
     - conditions 1.08 V and 125 C, clock tree path 1.682 to 2.190 ns,
       pins equal to the LEF, arcs on every functional port, model
       comparison, ``rebuilt``
     - pass
   * - fast model
     - ``ucidmx_fast.lib``
     - conditions 1.32 V and -40 C, clock tree path 0.771 to 1.036 ns,
       pins equal to the LEF, arcs on every functional port, model
       comparison, ``rebuilt``
     - pass
   * - netlist
     - ``ucidmx.v``
     - linked with the kit's views at each corner, ports equal to the
       LEF, and sign-off's ``rtl`` check
     - pass
   * - parasitics
     - ``ucidmx_slow.spef``, ``ucidmx_fast.spef``, ``ucidmx.spef``
     - capacitance unit of each corner, no loaded driver without
       parasitics
     - pass
   * - constraints
     - ``constraints/ucidmx_120_func.sdc``, ``ucidmx_120_scan_shift.sdc``,
       ``ucidmx_120_scan_capture.sdc`` and the three ``ucidmx_125_*``
       files
     - stand-alone, read without warning, worst setup and hold slack at
       every port within 1 ps of the sign-off constraints of the grade at
       both corners, ``rebuilt``
     - pass
   * - manifest
     - ``manifest.txt``
     - commit 2be7ed8 with a clean checkout, every file with its sum
     - pass

The LEF abstract, both Liberty models and the six SDC files are committed
under ``views/``. Sign-off's ``rebuilt`` check compares them with the ones
that ``make views`` writes from the final database, and it passed in both
runs. They had been committed from run 16's final database, which equals
run 17's to the byte, and run 17's ``make views`` wrote files equal to them
to the byte. GDS, netlist, SPEF and the databases are not committed, and
``make signoff`` followed by ``make release`` rebuilds them from the
commit.

Each Liberty model was timed against the routed block at its corner by
``make model-compare``, at the 120 MHz grade's period, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - corner
     - setup, hold and latency
     - worst difference
   * - slow
     - equal within 0.0001 ns
     - 0.0064 ns, clock to output of ``uci_data[12]`` rising
   * - fast
     - equal within 0.0001 ns
     - 0.0071 ns, clock to output of ``uci_data[11]`` falling

Not done
--------

The following items were not done for this release:

- The skew margin is 0.09 ns at slow. A shared trunk into channel C1 and
  a branch balance against the global-route estimate were not tried.
- The flow's own check after the ECO counts antenna diodes as fanout and
  lists 21 fanout misses. Without the diodes each of those nets drives at
  most eight inputs (run 17's record), and sign-off's electrical check,
  which counts diodes as capacitance, passes. The flow's check was not
  changed, since it is an input of every stage.
- The two behavioural models of ``sg13g2_slgcp_1`` (``tb/models`` and
  ``tb/scan``) differ in style and were not merged.
- No test patterns or fault coverage were produced for the scan chains.

Release 1.0
===========

Release 1.0 (commit 08e13b6) is replaced by release 1.1 for the 120 MHz
grade. Its record follows unchanged.

Release
-------

Release 1.0 hands ``ucidmx`` to chip integration as a hard block at the
frozen outline of 2,437.44 x 1,621.62 um. Every view comes from the final
database of run 11, which was built by ``make signoff`` in a fresh clone
of the repository with the flow of commit b47e9b5. The release commit is
08e13b6, which the hand-off set's manifest records. It holds the committed
views of run 11, their ``[[rebuilt]]`` entries and its recorded figures,
and differs from b47e9b5 otherwise only in documents and in the ``make``
option that applies the release bars. The use of each view at the chip is described in the UCIDMX
integration notes.

Sign-off
--------

``make signoff RELEASE_BARS=1`` ran ``signoff run signoff/ucidmx.toml
--release`` on the final database of run 11 at commit fadc194, with the
release bars, which let no item stay open. The figures had been recorded
on the same database just before, because the command records no release
run. Its verdict was::

  SIGNOFF PASS ucidmx: 31 passed; not applicable: frozen, levels, faults

The checks and their figures are listed in the run record of run 11, and
the main figures stand in ``runs/signoff.csv``. The project checks that
``make signoff`` adds passed on the same database, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - floorplan
     - outline, keep-out, pins, SRAMs and chains held on the final database
   * - clock gate regions
     - no gate reaches both channels
   * - scan shift
     - all 16 chains shift on the final netlist
   * - clock skew
     - 0.497, 0.321 and 0.216 ns at slow, typical and fast, against 0.6 ns
   * - four-state reset
     - every control output known after reset
   * - bench targets
     - hold-off 6,660 cycles against 7,500, 11-bit report interval 93
       cycles against 100

Views
-----

The set contains the views listed below. ``make release`` assembled it in
``build/release/ucidmx/`` and passed it through the hand-off check, whose
45 items all passed. The result is given for each view.

.. list-table::
   :header-rows: 1
   :widths: 18 26 44 12

   * - view
     - file
     - checks
     - result
   * - layout
     - ``ucidmx.gds``
     - one top cell, bounding box equal to the die, keep-out empty on
       every layer, and sign-off's DRC and LVS on the same GDS
     - pass
   * - abstract
     - ``ucidmx.lef``
     - frozen size, class BLOCK at the origin, obstructions on Metal1 to
       TopMetal1 around the keep-out, keep-out and TopMetal2 free, pins on
       their edges and layers, supply straps under every feed point,
       antenna figures on the 428 connected pins, ``rebuilt``
     - pass
   * - slow model
     - ``ucidmx_slow.lib``
     - conditions 1.08 V and 125 C, clock tree path 2.919 to 3.416 ns,
       pins equal to the LEF, arcs on every functional port, model
       comparison, ``rebuilt``
     - pass
   * - fast model
     - ``ucidmx_fast.lib``
     - conditions 1.32 V and -40 C, clock tree path 1.325 to 1.541 ns,
       pins equal to the LEF, arcs on every functional port, model
       comparison, ``rebuilt``
     - pass
   * - netlist
     - ``ucidmx.v``
     - linked with the kit's views at each corner, ports equal to the
       LEF, and sign-off's ``rtl`` check
     - pass
   * - parasitics
     - ``ucidmx_slow.spef``, ``ucidmx_fast.spef``, ``ucidmx.spef``
     - capacitance unit of each corner, no loaded driver without
       parasitics
     - pass
   * - constraints
     - ``constraints/ucidmx_func.sdc``, ``ucidmx_scan_shift.sdc``,
       ``ucidmx_scan_capture.sdc``
     - stand-alone, read without warning, worst setup and hold slack at
       every port within 1 ps of the sign-off constraints at both corners
     - pass
   * - manifest
     - ``manifest.txt``
     - commit 08e13b6 with a clean checkout, eleven files with their sums
     - pass

The LEF abstract and both Liberty models are committed under ``views/``.
Sign-off's ``rebuilt`` check compares them with the ones that ``make
views`` writes from the final database, and it passed in the release run.
GDS, netlist, SPEF and the databases are not committed, and ``make
signoff`` followed by ``make release`` rebuilds them from the commit.

Each Liberty model was timed against the routed block at its corner by
``make model-compare``, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - corner
     - setup, hold and latency
     - worst difference
   * - slow
     - equal within 0.0001 ns
     - 0.0078 ns, clock to output of ``uci_data[21]`` falling
   * - fast
     - equal within 0.0001 ns
     - 0.0099 ns, clock to output of ``uci_data[21]`` falling

Not done
--------

The following items were not done for this release:

- The style review of the repository found comment-only departures in
  the RTL (10 items), the flow's stage scripts (8 items) and the flow's
  constraints (1 item). They are not applied, because each of these
  files is an input of the signed-off build, and a change would make the
  release commit rebuild what was signed off.
- The two behavioural models of ``sg13g2_slgcp_1`` (``tb/models`` and
  ``tb/scan``) differ in style and were not merged.
- No test patterns or fault coverage were produced for the scan chains.
- The stages up to detailed routing of run 11 were built at commit
  e808b7c and reused by ``make``'s content stamps after the ECO script
  changed, since none of their inputs differ. A full ``make signoff
  RECORD=1`` from a fresh clone of commit 1ee93f1 (run 12), whose flow
  equals the release's, had given databases equal to run 11's to the byte
  through the first ECO round (SHA-256 of the routed and the first
  round's database), and had not finished when this record was written.
