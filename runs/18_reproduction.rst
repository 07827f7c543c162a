================================================================================
Run 18: release 1.1 rebuilt on a replaced machine
================================================================================

Run 18 rebuilt release 1.1 from the committed files alone. ``make
signoff`` ran in a fresh clone of commit 2cbb35e, with an empty build
folder, on a machine that had replaced run 17's and held nothing of its
builds. The flow ran at the pinned 6 flow threads and 12 routing threads.
The run took 4 hours 48 minutes, because this machine ran the flow about
half as fast as run 17's did: detailed route took 65 minutes (36 in run
17) and the sign-off of both grades with the kit's extra DRC rules 107
minutes (48 in run 17).

Stages
======

Every stage's database and netlist equals run 17's to the byte (SHA-256),
and so does the extracted SPEF apart from its date line
(``runs/18/stage_sums.txt``). The GDS was not compared, because run 17
kept no checksum of it. ``make views`` wrote an abstract, two models and
six SDC files equal to those committed under ``views/``.

Sign-off
========

Both grades passed on the one final database, and the recorded figures
of run 17 in ``runs/signoff.csv`` were met (``record`` passed 19 of 19
items in each grade, ``runs/18/signoff_checks.txt``)::

  SIGNOFF PASS ucidmx: 30 passed; not applicable: lock, frozen, levels, faults
  SIGNOFF PASS ucidmx-125: 30 passed; not applicable: lock, frozen, levels, faults

The ``lock`` check found no locked limits beside the clone, which lay
outside the project's workspace, so it compared nothing there. Run with
``--only lock`` in the project's own checkout at the same commit, it
passed for both grades (3 of 3 items each). The release bars were not
applied in run 18. They were applied to the same database in run 17.

The project checks passed (``runs/18/own_checks.txt``): floorplan on the
final database, clock gate regions, scan shift through all 16 chains,
clock skew (0.508, 0.354 and 0.266 ns at slow, typical and fast),
four-state reset, and the hold-off and 11-bit report targets of each
grade.

The table compares the sign-off figures of the two runs.

=====================  ==============  ==============
figure                 run 17          run 18
=====================  ==============  ==============
setup at 8.333 ns      +0.429 ns       +0.429 ns
setup at 8.0 ns        +0.096 ns       +0.096 ns
hold                   +0.020 ns       +0.020 ns
power, 120 / 125 MHz   63.8 / 66.4 mW  63.8 / 66.4 mW
skew at slow           0.508 ns        0.508 ns
DRC with extra rules   clean           clean
=====================  ==============  ==============
