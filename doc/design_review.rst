================================================================================
UCIDMX design review
================================================================================

.. sectnum::

Plan review
===========

The plan was reviewed against the requirements before design work
started, by working concrete cases through it. The findings are listed
below with the fix taken into the specification and the test or run that
covers each. Test names are testbench runs (``+test=NAME``) and the cases
they drive, whose stimulus and expected outputs the reference model
generates.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 1 PRB, 12 columns, QPSK, Q'_CQI = 130 and Q'_ACK = 8, ACK
       positions fall among the first 130 non-RI entries. Sending them as
       data gives 36 soft bits against G = 28, and a fold that skips them
       without advancing shifts later CQI bits.
     - serious
     - Entry classes in the precedence RI, punctured CQI, CQI, ACK on
       data, data. The drain drops punctured CQI, and the fold advances
       the coded-bit index over it and adds nothing.
     - review run, case r1_punct (QPSK, 16QAM, and with RI)
   * - R2
     - In a 1-bit ACK at QPSK the y placeholder carries the scrambled
       previous bit, so its descrambled soft bit has an unknown sign and
       adding it cancels about half the signal.
     - serious
     - The fold skips x and y placeholders.
     - fields run, case rm_sizes (1- and 2-bit fields at QPSK and 16QAM
       with large placeholder values of random sign)
   * - R3
     - With sounding over PRBs 17 to 32, user A (PRBs 2 to 11) has 12
       columns and user B (PRBs 20 to 29) 11. One column count for the subframe
       misplaces one of them.
     - serious
     - Each user carries a column count, and the header gives the
       columns sent.
     - basic run, case columns
   * - R4
     - Aperiodic CQI whose size depends on the rank reported in the same
       subframe (24 bits at rank 1, 45 at rank 2).
     - serious
     - The configuration gives the rank that its CQI size assumes, and the
       RI report flags a mismatch.
     - review run, case r4_rank
   * - R5
     - With 16 users at the largest fields back to back, a fold waiting
       for a region while the decoder is locked out of the banks
       deadlocks, and so does uci_ready held low for a subframe.
     - serious
     - Each bank arbitrates every cycle, and a fold that waits for its
       region holds no bank.
     - backpressure run, case r5_full16 with uci_ready low for 150,000
       cycles
   * - R6
     - Subframe n has 16 users with 72-bit CQI and n+1 has 2 users and no
       CQI. A decoder reading the configuration table skips n's CQIs.
     - serious
     - The fold writes the decode parameters, a last-user flag and the
       tag into each region's header, and decoders never read the
       table.
     - review run, case r6_change
   * - R7
     - In an outline of 1,950 x 1,300 with the keep-out from y = 1,000,
       C1 meets the keep-out and its way to the hub is a 31 um strip.
     - serious
     - C1 at least 300 um tall with at least 200 um below the keep-out.
     - floorplan check in CI; global route overflow at C1 (first full
       pass)
   * - R8
     - A hub of 331 x 1,000 um holding 10,500 cells is at 64% local
       utilization.
     - serious
     - Combiner and fold address generation move to the east half of C1.
     - placement density map over the hub (trial placement run)
   * - R9
     - The unit table sums to 35,000 cells, 52.6% of the planned outline.
     - serious
     - Outline sized from the scan-replaced synthesized netlist, fixed at
       RTL freeze.
     - first synthesis count and the floorplan check's utilization
   * - R10
     - One 50-PRB 16QAM user with a 72-bit CQI over its matrix folds in
       eight passes, about 3,200 cycles, not 1,500.
     - minor
     - Hold-off budget recomputed (section 5.6 of the specification), and
       the two-additions rule stated.
     - holdoff run, cases holdoff_1user and holdoff_16user
   * - R11
     - 16 users at 1,200 cycles per CQI plus ACK and RI take about
       20,500 cycles, not 10,000.
     - minor
     - Figure corrected (specification, section Cycles).
     - workload run, figure cqi_cycles
   * - R12
     - 1.05 ns of SRAM input hold at the slow corner needs about one delay
       cell on each of 979 inputs.
     - minor
     - 1,000 cells added to the budget.
     - hold at slow and fast after the clock tree (first full pass)

Second review
=============

A second reading of the plan and the requirements found the cases below.
Each held for the plan and changed the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A user with Q'_CQI = 5 and no RI packs seven data entries into a
       row. Without a count in the beat, a combiner taking twelve entries a
       beat inserts five false ones, and ACK zeros cannot be told from
       padding.
     - serious
     - Bits 255:240 of every data beat carry the valid-entry count, the
       user index and the modulation. tuser marks a user's first beat and
       TLAST its last.
     - every run compares all 256 bits and both flags; case r1_punct
   * - S2
     - After a reset during symbol 5 the demapper continues with unmarked
       beats. A parser waiting with tready low hangs, and one that accepts
       them misframes. A user beat after reset can be taken for a header.
     - serious
     - The header has a tuser code distinct from the user words. After
       reset the parser accepts and discards every beat until a header. Cut
       off output packets are abandoned.
     - reset run, cases reset_a, reset_b and reset_c
   * - S3
     - Of three users, user 2 overlaps user 1. With no defined outcome,
       skipping user 2 loses its last-user flag, the decoder waits at
       region 2 for good, and the next subframes hang.
     - serious
     - Every failed check has an outcome. A rejected user keeps its index,
       sends no data, still gets a region header with the last-user and
       error flags, and gives one error report. Header and framing errors
       discard the subframe with one subframe-error report.
     - malformed run, case malformed
   * - S4
     - With ACK, RI and the idle cycles that the decoders need, the
       worst-case fold is ten passes of 600 rows, and the hold-off about
       6,600 cycles, not 4,000.
     - serious
     - Hold-off bound recomputed for one and for 16 users and published
       as 7,500 cycles, below the 8,571 cycles of a symbol.
     - holdoff run, figure holdoff_cycles

Review of the back-end changes
==============================

The clock tree by region, the IR feed-point assumption, the 11-bit report
bound and the rule for the test inputs were added after the second review.
They were reviewed in the same way, against the requirements and the
specification, with the figures of run 06.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Two branches of the tree share only the root buffer, so with 2.9 ns
       of insertion a path between regions carries about 0.27 ns of OCV at
       the slow corner. A bank and its read registers split near the root
       too, so the bank's lead of 0.21 to 0.29 ns gains the read path
       nothing, against the plan's claim.
     - minor
     - The cost is stated in the specification and the claim taken out.
       Clocking each bank from its read gate's input net would remove it
       and the 7 to 9 delay cells in front of each bank. It stands,
       because the OCV is part of every path that sign-off times at 5%,
       and setup and hold are met with it from run 08 on.
     - run 06, clock-gate checks in the tree stage's skew report
   * - T2
     - Branch balance adds buffers of about 0.09 ns against an aim of
       0.06 ns, so it cannot settle there. Run 06 ended with branch means
       0.084 ns apart, and the latest branch crept from 2.61 to 2.94 ns.
     - minor
     - The specification states the spread that is reached. Smaller delay
       cells for the last step are left for the next tree rework. It
       stands, because run 09's branch means end 0.092 ns apart with the
       latest at 2.94 ns, and skew stays within the 0.6 ns limit.
     - run 06, branch balance report
   * - T3
     - The specification put the trunk buffers at the hub's west edge, but
       the tree builder moves each one to the root of its tree (the C1
       trunk ended at x = 844 um).
     - minor
     - Text corrected to what the flow does.
     - run 06 database
   * - T4
     - A gate is assigned to the region where it stands. A gate whose loads
       lie in C1 and C2 (the store's row gate drives the transport registers
       of all six banks) would grow a tree across a bank row. In run 06 all
       360 of its loads sit in C1.
     - minor
     - Stated as a limit in the specification. Closed by C2 (one capture
       gate for each bank) and C8 (a project check on every gate).
     - run 06 database
   * - T5
     - Behind a fold, the decoder's header read waits up to 2 cycles and
       its four codeword reads 7 more, and one refusal behind a region
       write of another pass costs 3. That gives 98 cycles between 11-bit
       reports, above the 96 first published. The decode total of 20,500
       cycles did not follow from the budgets either.
     - minor
     - Bound set to 98 cycles (64 of them the transform), decode total
       restated as at most 22,336 cycles (18.6% of a subframe). The
       testbench measures 91 cycles and holds the figure to 98.
     - workload run, figure report11_cycles
   * - T6
     - The rule for ``scan_en`` and ``test_mode`` did not say where the
       clock edge is taken. Read at the clock pin, a change 1 ns after
       the edge reaches nearby flops about 2 ns before the registers see
       that edge at the slow corner.
     - serious
     - The interface specification counts both limits from the mean
       register clock arrival, as the port budgets do, and states that
       capture is launch-off-capture only.
     - protocol checker and scan-shift testbench assertions, taken at the
       clock pin because the simulations have no tree delay

Review of the closure changes
=============================

The first complete sign-off (run 07) missed setup by 1.425 ns on the
store's region read path and showed that the flow timed its own figures
with other parasitics than sign-off. The changes that followed were
reviewed against the requirements and the specification in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A region read took the bank's read register through an AND-OR
       select, steered by a one-hot bank register that fans out to 384
       gates beside six banks, into one read register. That made two
       crossings of the store in one cycle. Sign-off read -1.425 ns on 71
       endpoints at the slow corner, with small gates driving 0.15 to
       0.2 pF.
     - serious
     - Region reads are captured in the bank's transport register, which
       row reads already use, and selected one cycle later
       (REGION_READ_LATENCY = 4). The two kinds of read never load one
       register on the same edge, because a region read is never granted
       with a row read. The 11-bit report bound grows from 98 to 100
       cycles and the decode total to 22,400 cycles, because the decoder
       does not prefetch.
     - every testbench run (report11_cycles 93), runs 08 and 09 (setup
       +0.020 ns at sign-off)
   * - C2
     - The store's one row gate drove the transport registers of all six
       banks, so its tree spanned both channels (T4).
     - minor
     - One capture gate for each bank, whose loads are that bank's 64
       transport registers.
     - run 08 tree stage, clock region report
   * - C3
     - The flow timed with nominal parasitics while sign-off scales the
       capacitance by 1.12 at slow and 0.88 at fast. Run 07's flow read
       -0.724 ns where sign-off read -1.425 ns, so repair stopped early.
     - serious
     - Estimates and extraction in the flow use the same scaled
       capacitance per corner, and the ECO stage repairs against the
       extracted figures.
     - run 08 correlation table
   * - C4
     - The floorplan sized the die from each synthesis, so an RTL change
       after freeze (C1) would have moved the outline.
     - serious
     - The die is the frozen 2,437.44 x 1,621.62 um. The floorplan check
       compares the placed and the final database with it.
     - floorplan check in CI and in the sign-off target
   * - C5
     - The ECO's detailed routing stopped with DRT-1010 on wires at
       off-grid SRAM pins and die-edge ports. The same database routed
       cleanly without extraction and failed after it, so the extraction
       inside the ECO had rewritten those wires.
     - serious
     - The ECO reads parasitics extracted in a separate session and
       routes a database that was never extracted. Its second round reads
       the parasitics that the first extracted after saving.
     - run 08, ECO stage in every later run
   * - C6
     - The flow reads the PDK's standard-cell Liberty (revision 0.1.4),
       sign-off the OpenROAD platform's copy (revision 0.1.3). At the
       slow corner the flow read -0.064 ns where sign-off read +0.055 ns,
       and hold 0.04 to 0.06 ns lower.
     - minor
     - The flow takes the platform's Liberty. With it, a flow session
       reproduced sign-off's figures to the picosecond.
     - run 08 correlation table
   * - C7
     - A cell's well reaches 0.24 um past its outline, so the cells in the
       last site of a row that ends at the keep-out put well and implant
       shapes into it, which the database check, reading outlines, does
       not see.
     - serious
     - The ECO takes the last site off those rows and moves their cells
       west. The release check reads the GDS for shapes in the keep-out.
     - release check on run 09's GDS (keep-out empty on every layer)
   * - C8
     - The tree builder left a gated tree's root with 16 loads (run 07),
       and no check held the clock gates to one channel (T4).
     - minor
     - The tree stage splits every clock net over eight loads by
       location. A project check fails when a gate's registers stand in
       both channels. On run 08's tree no gate does, and 11 of 37 reach
       the hub and one channel, which meet east of the banks.
     - signoff electrical check, gate region check, run 08
   * - C9
     - Run 10's ECO left an SRAM output (``A_DOUT[61]`` of bank 4) at
       0.07 pF against its 0.06 pF limit, because repair never buffers a
       macro pin and the ECO's sizing skipped it. Its third round swapped
       input pins on six cells and rerouted none of their nets, so their
       wires stayed on the other net's pin. It started that round at
       -0.012 ns, and sign-off read -0.067 ns after it. One leaf net of
       the Viterbi decoder's clock tree gave 200 ps of slew at typical
       against 150 ps, which no repair step sizes.
     - serious
     - The ECO buffers an SRAM output over the capacitance limit at its
       pin, reroutes every net whose pin changed, swaps included, sizes
       up a clock buffer whose sink reads over 0.20 ns at slow, and runs
       a fourth round.
     - signoff electrical, slack and clocks checks, runs 10 and 11
   * - C10
     - The abstract obstructed the keep-out on every layer, which the
       hand-off requires free for the chip. It had no antenna figures,
       the delivered SDC sourced the sign-off helper of the installed
       tools, and the models were not compared with the block's timing.
     - serious
     - The obstructions cover the outline without the keep-out on
       Metal1 to TopMetal1, and none is on TopMetal2. Every connected pin
       carries its gate or diffusion area. ``make views`` writes one
       stand-alone SDC a mode, and ``make model-compare`` times each
       model against the routed block before the set is assembled.
     - hand-off check, model comparison, release run
   * - C11
     - The clock tree stage's hold repair put a 0.71 ns delay cell on the
       output of ``u_store.load_bank[4]`` for the hold of bank 4's
       ``A_DIN[0]``, and the same net starts the store-to-combiner path
       to ``u_combiner.reg_addr[6]``. Setup repair cannot remove the
       cell, and that path ends run 11 at +0.010 ns.
     - minor
     - Every SRAM input below the hold margin gets its delay cells on a
       branch of its own, placed beside the pin, ahead of the generic
       hold repair in the clock tree, global route and ECO stages. The
       generic repair then finds no SRAM input to mend.
     - run 14, clock tree and global route reports (``sram_hold.txt``)
   * - C12
     - The flow's wire estimate gave Metal5 the LEF's plate capacitance
       (0.086 fF/um) against 0.18 to 0.20 fF/um extracted, and 1.4 to 5.8
       times the extracted resistance on Metal2 to Metal5. Run 11's
       global route estimated -0.034 ns and its routed database read
       -1.614 ns, so the ECO closed the block.
     - serious
     - The estimate takes per-layer values fitted to the extraction. The
       ECO loads the placement estimate under the extracted parasitics,
       so that the nets which repair touches are not timed without wire.
     - run 13 (routed -0.105 ns against -0.034 ns estimated at 8.0 ns)
   * - C13
     - Global placement pulled the SRAM read registers up to 300 um from
       their ``A_DOUT`` pins, and run 11 left bank 4's ``A_DOUT[62]`` at
       63.6 fF against the 64 fF limit.
     - minor
     - The read registers are found by query after macro placement and
       fixed beside their pins for global placement. The place stage
       reports each bank's worst ``A_DOUT`` load and longest wire.
     - run 14, place report ``read_data.txt`` (7.0 fF and 22 um at worst)

Review of the 125 MHz grade
===========================

Release 1.1 adds a grade at 8.0 ns on the same layout as the 120 MHz
grade (specification, section 12). The plan was reviewed in the same way,
and the findings below were taken into it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A bank clocked from its read gate's input net leads its read
       registers by the gate (0.27 to 0.38 ns) and a buffer level (0.15
       to 0.21 ns), over the 0.05 to 0.35 ns window. Counted with the
       macro clock pins, skew then reaches 0.58 to 0.93 ns.
     - serious
     - No bank is clocked from its read gate's input net. The hub and the
       east half of channel C1 share a trunk instead, and each bank keeps
       its lead within the window.
     - project skew check with macro clock pins at slow, typical and
       fast on run 17's final database (0.508, 0.354 and 0.266 ns), clock
       tree report ``sram_clock.txt`` (run 15)
   * - G2
     - The period was written in six places. A second grade that misses
       one of them still passes, because the locked limits are upper
       bounds, and a second grade under the name ``ucidmx`` fails the
       record check against release 1.0's figures.
     - serious
     - Every SDC reads ``core_clk_period``, set by the reading tool. The
       grade ``ucidmx-125`` has its own design description, its own
       record rows and goals that hold ``period_ns`` and
       ``max_delays_ns`` to 8.0 ns.
     - sign-off of ``ucidmx-125`` on run 17's final database, SIGNOFF
       PASS with its goals (``period_ns`` and ``max_delays_ns`` 8.0) and
       its own rows in ``runs/signoff.csv``
   * - G3
     - The read budget took the scan flop's setup as 0.15 ns, where it is
       0.24 to 0.30 ns, so the failing paths at 8.0 ns lie elsewhere:
       store to combiner (-0.313 ns), shuffle to scheduler (-0.301 ns)
       and scheduler to combiner (-0.118 ns), from run 09 less 0.333 ns.
     - minor
     - Budget corrected, and the twenty worst endpoints at 8.0 ns are
       reported by unit after placement and global routing. A register
       stage enters the RTL only where one still misses once the layout
       causes are removed.
     - ``worst_paths_by_unit.txt`` of the place and global route stages
       (runs 13 to 16), and run 17's sign-off at 8.0 ns (+0.096 ns) with
       no register stage added
   * - G4
     - An added register stage was charged to the specification's
       100-cycle bound for the 11-bit report, while the locked testbench
       holds it to 98 cycles (93 measured).
     - minor
     - Added stages are charged to the testbench's 98 cycles.
     - locked testbench (``report11_cycles`` 93 in run 17's bench
       check of each grade)
   * - G5
     - The layout, clock tree and views change, so the chip, balanced to
       release 1.0's insertion delays, sees new ones.
     - minor
     - Release 1.1 replaces release 1.0 for both grades, with every view
       rebuilt and the integration notes giving the new insertion delays.
     - ``rebuilt`` check in run 17's sign-off of both grades, covering
       the abstract, both models and the six SDC files; the integration
       notes give run 17's insertion delays and skew at each corner
