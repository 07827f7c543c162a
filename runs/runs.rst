================================================================================
UCIDMX run record
================================================================================

.. sectnum::

Runs
====

Each run of the implementation flow that decided something is listed
below, with the stage it reached and its figures at the slow corner
(slow_1p08V_125C, 5% OCV, 0.25 ns setup uncertainty, ideal clocks before
the clock tree). Cells count every placed standard cell, repair buffers and
tie cells included. A record of its own follows for each run.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 9 10 9 9 9 22

   * - run
     - RTL
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells, utilization
   * - 01
     - before 946d65e
     - placement
     - -1.363
     - not collected
     - not run
     - not run
     - not run
     - 92,429 placed, 46.11%
   * - 02
     - 4a1f3a5
     - placement
     - -0.277
     - -3.637
     - not run
     - not run
     - not run
     - 69,663 placed, 46.11%
   * - 03
     - ceed942
     - placement
     - +0.008
     - 0
     - not run
     - not run
     - not run
     - 69,544 placed, 46.13%
   * - 04
     - 4a1f3a5
     - global route (detailed route cut off)
     - -2.859
     - -191.8
     - -1.167 (fast)
     - 0
     - 12,044 markers after two passes
     - 78,495
   * - 05
     - ceed942 with an uncommitted scheduler change
     - placement
     - +0.214
     - 0
     - not run
     - not run
     - not run
     - 69,907 placed
   * - 06
     - ceed942 (bus ports kept)
     - global route
     - -0.312
     - -0.686
     - -0.015 (fast)
     - 0
     - not run
     - 78,689
   * - 07
     - ceed942 (frozen)
     - sign-off
     - -1.425 (sign-off, max RC)
     - -14.22
     - -0.037 (fast)
     - 0
     - 0 router markers, 0 antenna nets, kit decks clean
     - 78,764 placed, 46.13%
   * - 08
     - 42bf8e5 (region read stage)
     - sign-off
     - +0.055 (sign-off); -0.064 in the flow
     - 0
     - +0.054 (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets
     - 79,310 placed, 46.22%
   * - 09
     - 42bf8e5, synthesis of 9685363
     - sign-off
     - +0.020 (sign-off); -0.133 in the flow
     - 0
     - +0.056 (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets, kit decks clean
     - 80,784 placed, 46.35%
   * - 10
     - 42bf8e5, flow of e808b7c
     - sign-off
     - -0.067 (sign-off and flow)
     - -0.155
     - +0.020 (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets, kit decks clean
     - 79,468 placed, 46.35%
   * - 11
     - 42bf8e5, flow of b47e9b5
     - release sign-off
     - +0.010 (sign-off and flow)
     - 0
     - +0.019 (typical, sign-off)
     - 0
     - 0 router markers, 0 antenna nets, kit decks clean
     - 79,476 placed, 46.35%
   * - 12
     - 42bf8e5, flow of 1ee93f1
     - fourth ECO round (stopped)
     - equal to run 11
     - equal to run 11
     - equal to run 11
     - 0
     - not run
     - equal to run 11
   * - 13
     - 6f5a026, flow of e442ff0, 8.0 ns
     - ECO round 4 (stopped)
     - -0.105 routed, -0.034 estimated
     - not collected
     - -0.021 (fast, routed)
     - 0
     - 0 router markers, 0 antenna nets
     - 79,626 placed
   * - 14
     - 6f5a026, flow of edd65af, 8.0 ns
     - ECO round 4
     - -0.163 after the ECO, -0.230 routed, -0.030 estimated
     - not collected
     - +0.020 (fast, after the ECO)
     - 0
     - 0 router markers, 1 antenna net after routing
     - 79,657 placed
   * - 15
     - 6f5a026, flow of df744b3, 8.0 ns
     - sign-off of both grades, release bars
     - +0.017 at 8.0 ns, +0.350 at 8.333 ns (sign-off)
     - 0
     - +0.020 (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets, kit decks clean
     - 78,678 placed
   * - 16
     - 6f5a026, flow of 6616b50, 8.0 ns
     - sign-off of both grades, release bars
     - +0.096 at 8.0 ns, +0.429 at 8.333 ns (sign-off)
     - 0
     - +0.020 (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets, kit decks clean
     - 78,622 placed
   * - 17
     - 6f5a026, flow of 2b3a701, 8.0 ns
     - release build of both grades, fresh clone
     - +0.096 at 8.0 ns, +0.429 at 8.333 ns (sign-off)
     - 0
     - +0.020 (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets, kit decks clean with the extra rules
     - 78,622 placed
   * - 18
     - 6f5a026, flow of 2b3a701, 8.0 ns
     - rebuild of release 1.1 on a replaced machine, fresh clone of 2cbb35e
     - +0.096 at 8.0 ns, +0.429 at 8.333 ns (sign-off)
     - 0
     - +0.020 (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets, kit decks clean with the extra rules
     - 78,622 placed
