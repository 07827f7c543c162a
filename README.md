# UCIDMX

UCIDMX is the PUSCH uplink-control demultiplexer and soft-bit deinterleaver
of a 10 MHz LTE small-cell baseband. It stores one subframe of demapped soft
bits in six single-port banks, drains the data rows to the HARQ combiner with
the RI, ACK and CQI positions taken out, folds and decodes the UCI fields of
up to 16 users (fast Hadamard transform for the (32, O) code, tail-biting
Viterbi with CRC-8 for larger CQI), and reports them to the MAC processor.
It is one flat block, `ucidmx`, in IHP SG13G2, with seven single-port SRAM
macros.

Release 1.1 (commit 2be7ed8, run 17) is signed off in two speed grades on
one layout: 120 MHz (core_clk at 8.333 ns, sign-off name `ucidmx`) and
125 MHz (8.0 ns, `ucidmx-125`). It replaces release 1.0 (commit 08e13b6,
run 11, 120 MHz alone) for both grades. The figures below come from run 17
unless another run is named.

![Routed ucidmx, run 17](doc/images/ucidmx_route.png)

## Targets and results

The table gives each target of the specification with the measured
figures of release 1.1. They come from run 17: `make signoff RECORD=1` in
a fresh clone of commit c840264, whose flow is that of commit 2b3a701 and
whose RTL is that of commit 6f5a026, followed on the same final database
by `make signoff RELEASE_BARS=1` at the release commit 2be7ed8. Timing
figures are at slow_1p08V_125C with maximum RC, 5% OCV and 0.25 ns setup
uncertainty unless a corner is named. Bench figures come from the same
runs' bench check, which runs at each grade's period.

| target | specification | 120 MHz grade (8.333 ns) | 125 MHz grade (8.0 ns) | status |
|---|---|---|---|---|
| setup | core_clk at slow, 1.08 V, 125 C, 5% OCV | +0.429 ns in func and scan_capture (+1.78 ns typical, +2.48 ns fast) | +0.096 ns in func and scan_capture (+1.45 ns typical, +2.14 ns fast) | met |
| hold | slow and fast corners | +0.020 ns fast, +0.060 ns typical, +0.111 ns slow | the same (the layout and the hold constraints are one) | met |
| clock skew | 0.6 ns, SRAM clock pins counted | 0.508 ns slow, 0.354 ns typical, 0.266 ns fast (project check, extracted) | the same | met |
| clock slew | 150 ps at typical | 94.9 ps at the worst register clock pin | the same | met |
| slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over any limit in any mode | no pin over any limit in any mode | met |
| cells | about 32,000 (estimate) | 61,493 synthesized at FHT_LANES = 16, 78,622 placed (no fill) | the same | over the estimate, see run 02 |
| outline | 3:2, long side east-west, 46% utilization | 2,437.44 x 1,621.62 um (frozen) | the same | met |
| PLL keep-out | 300 x 300 um north-east, nothing on any layer | empty on every layer of the GDS and free of obstructions in the abstract (hand-off check), empty in the final database (project check) | the same | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified (sign-off routing check) | the same | met |
| routing | no router marker, no antenna fault | 0 markers, 0 opens, 0 shorts, 0 antenna nets | the same | met |
| DRC, LVS | the kit's decks, no waiver | DRC clean with the kit's extra rules (run 17) and with the 590 rules of the release bars, LVS clean, SRAMs as the kit's black boxes, density not checked | the same | met |
| static IR drop | 3% per rail | 0.036% on VDD, 0.063% on VSS at 63.8 mW (typical corner, workload activity) | 0.066% at worst at 66.4 mW | met |
| drain | last data beat within 700 cycles | 628 cycles | 628 cycles | met |
| 72-bit CQI | at most 1,200 cycles | 946 cycles between consecutive 72-bit CQI reports with 16 queued in the bench's workload run, where the worst interval came while the next subframe folded. The bound that covers this case is the one for a running drain or fold, up to 535 cycles above the figure of under 1,200 for an idle or loading store (UCIDMX specification, section Cycles), so the derivation does not show the target here | 946 cycles | met as measured, bound open |
| 11-bit report | 32 transforms, 64 cycles at 16 lanes | 64 transform cycles, and 93 cycles between consecutive reports in the bench's workload run, whose 48 queued 11-bit reports are decoded after their own fold has ended with no other subframe in the store. The bound for an idle or loading store covers it: T + 35, 99 cycles at 16 lanes (216 while a drain or fold runs, UCIDMX specification, section Cycles). The bench holds the figure to 98 and the target check to 99 | 93 cycles | met |
| hold-off | at most 7,500 cycles (interface specification) | 6,660 cycles | 6,660 cycles | met |
| scan | 16 chains, equal within one flop | 744 to 745 flops, shift passes on the final netlist | the same | met |
| RTL against netlist | `rtl` check | every output, clock, reset and SRAM input proved, 12,448 of 12,490 next states proved and the other 42 by 20,000 random cycles | the same | met |
| coverage | 90% of lines and branches | 99.9% lines, 99.7% branches | the same | met |
| mutants | 85% of 30, 70% of 20 control | 28 of 30 and 18 of 20 control with the design's own bench alone | the same | met |
| hand-off views | LEF, Liberty at slow and fast, netlist, SPEF, SDC by mode | rebuilt check passes on the abstract, both models and the six SDC files; models within 0.0071 ns of the block's own timing | one abstract and one pair of models serve both grades | met |

## Release 1.1

Release 1.1 of `ucidmx` is declared at commit 2be7ed8, the commit that its
hand-off set records. On run 17's final database, `make signoff
RECORD=1` from a fresh clone gave SIGNOFF PASS for `ucidmx` and for
`ucidmx-125`, with every project check passed, and recorded both grades
in runs/signoff.csv. `make signoff RELEASE_BARS=1` at the release commit
then gave SIGNOFF PASS for both with the release bars, and `make release`
assembled the hand-off set and passed its check. The release record
(doc/release.rst) lists the runs, the views and their checks, and the
integration notes (doc/integration.rst) describe their use at the chip,
with release 1.1's insertion delays. The views committed under views/ are
those of the release, and sign-off's `rebuilt` check compares them with
the ones that `make views` writes.

Release 1.0 (commit 08e13b6, run 11) was signed off at 120 MHz by
+0.010 ns of setup after four ECO rounds, on a routed database that read
-1.614 ns although its global route had estimated -0.034 ns. Release 1.1
takes the causes out where they arise, and the 120 MHz grade now carries
+0.429 ns. The runs toward it are listed below, each at 8.0 ns from the
flow commit named, timed by the flow's own extraction, which equals
sign-off's.

| run (flow commit) | change | global route, estimated | routed, extracted | after the ECO | skew at global route |
|---|---|---|---|---|---|
| 11 (b47e9b5, 8.333 ns) | release 1.0 | -0.034 ns | -1.614 ns | +0.010 ns (sign-off) | 0.403 ns |
| 13 (e442ff0) | wire estimate fitted to the extraction | -0.034 ns | -0.105 ns | ECO diverged | 0.559 ns |
| 14 (edd65af) | read registers at the SRAM pins, SRAM hold on its own branch, ECO by sizing (67ee5f2) | -0.030 ns | -0.230 ns | -0.163 ns | 0.577 ns |
| 15 (df744b3) | new clock tree, ECO by sizing (67ee5f2) | -0.032 ns | -0.123 ns | +0.017 ns at 8.0 ns, +0.350 ns at 8.333 ns (sign-off) | 0.630 ns (0.644 ns on the final database) |
| 16 (6616b50) | banks delayed to a 0.15 ns lead, ECO by sizing (67ee5f2) | -0.065 ns | -0.266 ns | +0.096 ns at 8.0 ns, +0.429 ns at 8.333 ns (sign-off) | 0.611 ns (0.508 ns on the final database) |
| 17 (2b3a701) | release build of run 16's flow from a fresh clone | -0.065 ns | -0.266 ns | +0.096 ns at 8.0 ns, +0.429 ns at 8.333 ns (sign-off) | 0.611 ns (0.508 ns on the final database) |
| 18 (2b3a701) | rebuild of release 1.1 on a replaced machine | -0.065 ns | -0.266 ns | +0.096 ns at 8.0 ns, +0.429 ns at 8.333 ns (sign-off) | 0.611 ns (0.508 ns on the final database) |

Run 17's databases equal run 16's to the byte at every stage
(runs/17_release_1_1.rst). Run 18 rebuilt commit 2cbb35e with `make
signoff` on a replaced machine, from a fresh clone and an empty build
folder. Every stage again equalled run 17's to the byte, and both grades
passed sign-off with run 17's figures and every project check
(runs/18_reproduction.rst). The causes of release 1.0's thin margin are
addressed as follows.

| cause | state | record |
|---|---|---|
| estimate against extraction | fixed: the routed database lands 0.07 to 0.2 ns below its estimate (1.58 ns in run 11) | runs/13_estimate_extraction.rst |
| hold repair on shared nets (C11) | fixed: every SRAM input's hold delay sits on its own branch, and run 11's store-to-combiner path has no delay cell | runs/14_sram_paths.rst |
| read registers at the pins | fixed: worst A_DOUT load 7.0 fF, longest wire 22 um (63.6 fF in run 11) | runs/14_sram_paths.rst |
| clock insertion and balancing | latest branch 1.77 ns for 2.52 ns before balancing, 58 balance cells for 316; insertion at slow 1.68 to 2.19 ns (2.92 to 3.42 ns in release 1.0); clock power at sign-off 22.0 mW of 63.8 mW at 120 MHz (29.0 of 70.8 mW in release 1.0); skew 0.508 ns at slow against 0.6 ns | runs/15_clock_tree.rst |
| register stages by unit | none needed: the worst paths at 8.0 ns close by layout, and the RTL is unchanged | runs/15_clock_tree.rst |

## What is closed and what is open

Release 1.1 is signed off for both grades (run 17), and every project
check passed on its final database. The comment-only style items deferred
at release 1.0 are applied. Release 1.0 stays buildable from commit
08e13b6.

Open:
- The skew margin is 0.09 ns at slow (0.508 ns against 0.6 ns). The
  tree's arms beside bank 4 are routed round the congestion there, and
  run 15, whose tree differed only in the banks' lead, failed the limit
  at 0.644 ns. A shared trunk into channel C1 and a branch balance against
  the global-route estimate have not been tried.
- The flow's own electrical check counts antenna diodes as fanout, so it
  lists 21 fanout misses after the ECO that sign-off, which counts the
  diodes as capacitance, does not; without the diodes each of those nets
  drives at most eight inputs (runs/17_release_1_1.rst). The flow's check
  is unchanged.
- The design is about twice the 32,000-cell estimate (61,493 synthesized
  cells at FHT_LANES = 16, run 02).
- No test patterns or fault coverage exist for the scan chains.
- The Liberty models assume ideal input edges (doc/integration.rst).
- The derived decoding bounds (UCIDMX specification, section Cycles)
  take every region read at its own longest wait, so those for a running
  drain or fold are loose. With the store idle or loading they give 99
  cycles between 11-bit reports at 16 lanes and under 1,200 for a 72-bit
  CQI. While a drain or fold runs they give 216 cycles, and 535 more for
  a 72-bit CQI, which is then not shown within 1,200 cycles. At any pace,
  the carrier's included, the first users of a subframe can be decoded
  beside its own fold and then fall under the bounds for a running fold.
  When subframes come back to back, the next subframe's drain and fold
  put later users under them too. The bench measures the 11-bit interval
  only with the store idle, and its 72-bit CQI figure includes intervals
  beside the next subframe's fold. No committed test measures an interval
  beside a subframe's own fold.

The RTL was frozen at commit ceed942. It has changed since in the store
(commit 42bf8e5), for run 07's setup miss, and in comments only (commit
6f5a026). The outline stays frozen at 2,437.44 x 1,621.62 um
(3,952,601 um2), and the flow takes it as a fixed figure.

## Using it

The repository needs the tools installed on the project machine: Verilator,
Icarus Verilog, Yosys (with read_slang), OpenROAD, KLayout, Python 3 with
NumPy, the IHP SG13G2 PDK under `$PDK_ROOT`, and `signoff`, the project's
sign-off command, whose verdict alone signs the block off.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/ucidmx.toml --only lock,design,bench,coverage,mutants`,
the model's self-test, the four-state reset check, the flow through global
placement with the floorplan check, and `signoff run --early` on the placed
database, in about 8 to 25 minutes on 15 cores from an empty build folder.

`make signoff` builds everything from the RTL to GDS, four ECO rounds
included, and signs off both speed grades on the one final database: the
120 MHz grade as `ucidmx` (`signoff run signoff/ucidmx.toml`) and the
125 MHz grade as `ucidmx-125` (`signoff run signoff/ucidmx.toml -D
grade=125`), side by side. It then runs the project's own checks
(floorplan, keep-out and outline on the final database, clock gates within
one channel, scan shift through all 16 chains, clock skew at three
corners, four-state reset, and the hold-off and 11-bit report targets of
each grade). From a fresh clone of commit c840264 (run 17) it took 2
hours 20 minutes on 15 cores, 57 minutes of them in sign-off, whose DRC
with the kit's extra rules (862 rules) takes longest. A slower machine of
the same size took 4 hours 48 minutes for commit 2cbb35e (run 18); the release bars
leave those rules out at this size. It lists each verdict in
`build/signoff-own/summary.txt`. `RECORD=1` renews
runs/signoff.csv, and `RELEASE_BARS=1` applies the release bars, which
take the figures recorded before.

The period of core_clk is set once for each grade, in its design
description (design.json at 8.333 ns, design_125.json at 8.0 ns) and its
sign-off settings (signoff/grade_120.toml, signoff/grade_125.toml). Every
SDC reads it as `core_clk_period`, and the flow repairs against the
125 MHz grade's period. `make views` writes the hand-off views (GDS, LEF
abstract, Liberty at the slow and the fast corner, netlist, SPEF, and one
stand-alone SDC for each mode and grade) to `build/views/`. One LEF and
one pair of Liberty models serve both grades. `make model-compare` times
each Liberty model against the routed block, and `make release` runs it,
assembles the hand-off set and checks it (doc/integration.rst). `make
corner-timing` times every mode at slow and fast in sessions of their
own, for comparison with sign-off. Other targets: `make bench`, `make
model`, `make place`, `make global-route`, `make route`, `make eco`, `make
early`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `ucidmx` |
| tb/ | top-level testbench and protocol checker, clock-gate model, four-state bench, scan-shift bench |
| model/ | Python reference model, transmit-side encoder, case generator, self-test |
| tests/cases/ | generated testbench cases (do not edit; `make model`) |
| constraints/ | SDC by mode, clock and interface |
| flow/ | Tcl flow, one script per stage |
| scripts/ | bench runner and the project's own checks |
| signoff/ | sign-off configuration, locked limits, feed points, pending list |
| views/ | LEF abstract, Liberty models and the stand-alone SDC files of each grade and mode of the release, generated by `make views` |
| doc/ | specification, interface specification, integration notes, design review, release record |
| runs/ | run records with report excerpts, sign-off figures |
