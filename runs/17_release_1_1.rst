================================================================================
Run 17: release build of release 1.1
================================================================================

Run 17 is the release build of release 1.1. ``make signoff RECORD=1`` ran
in a fresh clone of commit c840264, with an empty build folder, on 15
cores. Its RTL is that of commit 6f5a026, and its flow that of commit
2b3a701, which equals run 16's flow (commit 6616b50 with the ECO script
of commit 67ee5f2) but for comments. The views under ``views/`` had been
committed from run 16's final database. The run built every stage from
the RTL, wrote the views, signed off both grades side by side and ran the
project's checks. It took 2 hours 20 minutes: synthesis to the grid 1.5
minutes, placement and stitching 6, clock tree 4, global route 7,
detailed route 36, four ECO rounds 27, finish and views 3, and the
sign-off of both grades with the project checks 57.

Stages
======

Each stage's database and netlist equals run 16's to the byte (SHA-256),
and the GDS and SPEF do too apart from the time of writing in their
headers, so every figure of run 16's records holds for run 17, at 6 flow
threads and 12 routing threads (``runs/17/stage_sums.txt``). Run 16 had
been built beside other builds, and run 17 alone on the machine, so the
result did not depend on the load. ``make views`` wrote an abstract, two
models and six SDC files equal to the committed ones to the byte.

Sign-off
========

``make signoff RECORD=1`` gave the verdicts below, and recorded both
grades' figures in ``runs/signoff.csv`` (``runs/17/signoff_checks.txt``).
Its DRC ran 862 rules of the kit's decks, the extra rules included, with
no marker.

::

  SIGNOFF PASS ucidmx: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS ucidmx-125: 30 passed; not applicable: frozen, levels, faults, record

``make signoff RELEASE_BARS=1`` at the release commit 2be7ed8 then judged
the same database with the release bars and the recorded figures
(``runs/17/release_checks.txt``)::

  SIGNOFF PASS ucidmx: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS ucidmx-125: 31 passed; not applicable: frozen, levels, faults

The project checks passed in both runs (``runs/17/own_checks.txt``):
floorplan on the final database, clock gate regions, scan shift through
all 16 chains, clock skew (0.508, 0.354 and 0.266 ns at slow, typical and
fast), four-state reset, and the hold-off and 11-bit report targets of
each grade.

Fanout misses of the flow's own check
=====================================

The ECO stage's electrical report lists 21 fanout misses after its last
round, while sign-off's electrical check passes.
``runs/17/fanout_antenna.tcl`` counts the inputs of each listed net on the final database with the
antenna diodes apart (``runs/17/fanout_antenna.txt``). Every one of the 21
nets carries one to fifteen ``sg13g2_antennanp`` diodes, and without them
drives at most eight inputs, the kit's limit. The flow's report counts
the diodes as fanout, and sign-off counts them as capacitance, so the
misses are the flow's count alone. The flow's check is left as it is,
because its script is an input of every stage.
