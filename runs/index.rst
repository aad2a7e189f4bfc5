Runs
====

Each row is one run of the flow or of the sign-off command, with the commit that it ran on. Slack is in ps at the SS
corner for setup and at the FF corner for hold, negative when missed. Placement figures use ideal clocks. A record
follows for each run that decided something. ``runs/signoff.csv`` holds the main figures of the last run of
each level made with ``signoff run --record``, which writes it, and later runs are compared against it.

.. list-table::
   :header-rows: 1
   :widths: 14 9 8 16 9 9 9 9 9 18

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - slice-01
     - c8139c8
     - slice
     - placement
     - +72
     - 0
     - +19
     - --
     - --
     - 11,663 cells, 40% of the first-cut core
   * - slice-02
     - 0e40167
     - slice
     - placement
     - met
     - 0
     - met
     - --
     - --
     - 13,140 cells, 43.3%
   * - slice-03
     - f55281b
     - slice
     - power grid, failed
     - --
     - --
     - --
     - --
     - --
     - 224 rows, 9,275 um2 core
   * - slice-04
     - d23d8f8
     - slice
     - routed GDS
     - +46.7
     - 0
     - +11.3
     - 0
     - 0
     - 50.9% routed
   * - signoff-slice-01
     - 2cf7671
     - slice
     - full sign-off, FAIL
     - +63.3
     - 0
     - +10.6
     - --
     - 0
     - 50.85%
   * - top-01
     - f47d37a
     - top
     - placement
     - +93
     - 0
     - --
     - --
     - --
     - 21,217 cells, stand-in slice view
   * - early-top-01
     - d575981
     - top
     - early sign-off, PARTIAL
     - --
     - --
     - --
     - --
     - --
     - constraints of both modes pass
   * - top-02
     - 8d3210c
     - top
     - detailed route, failed
     - -60.0
     - -1,106
     - +11.8
     - 0
     - 54,243
     - 36,330 own cells, 4,549 um2
   * - synth-top-02
     - 23ac166
     - top
     - synthesis
     - +14.7
     - 0
     - --
     - --
     - --
     - 22,927 cells, slices as black boxes
   * - function-top-01
     - 23ac166
     - top
     - bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - mutants 23 of 30, 18 of 20
   * - function-top-02
     - 23ac166
     - top
     - bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - mutants 26 of 30, 20 of 20, bench of ddc62af
   * - top-13
     - c903903
     - top
     - detailed route, failed
     - -108.8
     - -768.8
     - +3.7
     - 0
     - 17,348
     - global-route timing
   * - signoff-slice-02
     - c903903
     - slice
     - full sign-off, FAIL
     - +64.7
     - 0
     - +11.5
     - --
     - 0
     - 51.2%, bench of ddc62af
   * - signoff-top-01
     - dc8a1f5
     - top
     - full sign-off, FAIL
     - -96.2
     - --
     - -3.3
     - --
     - 677 shorts
     - bench of ddc62af
   * - ci-01
     - 444423c
     - both
     - CI, PASS
     - --
     - --
     - --
     - --
     - --
     - 41 min on a shared machine; mutants 26 of 30 and 20 of 20
   * - top-14
     - 0d6fb70
     - top
     - global route, stopped
     - -62
     - --
     - +5.5
     - 42 edges
     - --
     - 22,732 cells; hold in both modes, corner rails fed, rules at zero
   * - signoff-slice-03
     - f38e504
     - slice
     - full sign-off with --record
     - +71.9
     - 0
     - +12.5
     - --
     - 0
     - 51.1%, IR 0.87%; only stale pending rows failed
   * - signoff-slice-04
     - 6096f0d
     - slice
     - full sign-off with --record, SIGNOFF PASS
     - +71.9
     - 0
     - +12.5
     - --
     - 0
     - 51.1%, IR 0.87%, 13,134 cells
   * - function-top-03
     - d6c1a00
     - top
     - bench, mutants
     - --
     - --
     - --
     - --
     - --
     - mutants 26 of 30, 20 of 20 with the AXI hold check
   * - top-15
     - 0dfeb77
     - top
     - detailed route, rested
     - +59.3
     - 0
     - +7.6
     - 0
     - 23,665
     - global-route timing; router violations at the transposed slices
   * - slice-05
     - 2d08d58
     - slice
     - GDS and views, clean build
     - +71.9
     - 0
     - +12.5
     - 0
     - 0
     - 13,140 cells at synthesis; same layout figures as slice-04
   * - top-16
     - 2d08d58
     - top
     - detailed route, rested
     - +4.0
     - 0
     - +8.5
     - 0
     - 26,791
     - global-route timing, sixth repair round; 37,077 cells
   * - signoff-slice-05
     - 2d08d58
     - slice
     - full sign-off, SIGNOFF PASS
     - +71.9
     - 0
     - +12.5
     - --
     - 0
     - figures of signoff-slice-04 repeated exactly
   * - signoff-top-02
     - 2d08d58
     - top
     - full sign-off with --record, FAIL
     - +47.2
     - 0
     - -0.066
     - --
     - 488 shorts
     - bench checks read a testbench change in flight; not counted
   * - flat-01
     - 51408da
     - both
     - flat timing on signoff-top-02, pass
     - +52.8
     - 0
     - +8.1
     - --
     - --
     - core skew 46.7 ps at SS, 42.3 ps at FF
   * - ci-02
     - 86ecdfd
     - both
     - CI in a clean clone, PASS
     - --
     - --
     - --
     - --
     - --
     - 34 min with 3 threads; mutants on
   * - signoff-slice-06
     - 86ecdfd
     - slice
     - full sign-off, SIGNOFF PASS
     - +71.9
     - 0
     - +12.5
     - --
     - 0
     - mutants 29 of 30, 20 of 20 with the port bench
   * - signoff-top-03
     - 86ecdfd
     - top
     - full sign-off with --record, OPEN
     - +47.2
     - 0
     - -0.066
     - --
     - 488 shorts
     - 37,890 routing markers; IR 2.15%; mutants 26 of 30, 20 of 20
   * - ci-03
     - a97bcbc
     - both
     - CI in a clean clone, PASS
     - --
     - --
     - --
     - --
     - --
     - about 40 min with 3 threads beside a sign-off run; mutants on
   * - top-16-eco
     - 38c956e
     - top
     - hold ECO on the routed top
     - +45.1
     - 0
     - +10.7
     - --
     - 25,600
     - one delay cell; rules check pass after padding
   * - flat-02
     - 38c956e
     - both
     - flat timing on signoff-top-04, pass
     - +51.4
     - 0
     - +10.8
     - --
     - --
     - core skew 46.7 ps at SS, 42.3 ps at FF
   * - signoff-top-04
     - 38c956e
     - top
     - full sign-off with --record, OPEN
     - +45.1
     - 0
     - +10.7
     - --
     - 473 shorts
     - 36,514 routing markers; IR 2.15%; slack passes; mutants 26 of 30, 20 of 20
   * - eco-03-slew
     - 19e238b
     - top
     - ECO with 23 slew buffers, partial sign-off, withdrawn
     - +21.4
     - 0
     - +10.7
     - --
     - 25,962 router
     - 24 slew pins at SS, worst 0.502 ns
   * - signoff-slice-07
     - 31b003b
     - slice
     - full sign-off with --record, PASS
     - +71.9
     - 0
     - +12.5
     - --
     - 0
     - 28 checks pass; mutants 29 of 30, 20 of 20
   * - signoff-top-05
     - 31b003b
     - top
     - full sign-off with --record, OPEN
     - +45.1
     - 0
     - +10.7
     - --
     - 473 shorts
     - bench with the second review's directed steps; 36,514 routing markers; mutants 26 of 30, 20 of 20
   * - checks-04
     - 31b003b
     - both
     - project checks, pass but narrow sustained
     - +51.4
     - 0
     - +10.8
     - --
     - --
     - flat timing with reset paths (+262.4 setup, +46.6 hold); narrow 1160 per 1000 cycles
   * - ci-04
     - 31b003b
     - both
     - local CI in a clean clone, CI PASS
     - --
     - --
     - --
     - --
     - --
     - 32 min at 3 threads
   * - function-c2
     - d81b894
     - top, slice
     - bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - vertical 1996, horizontal 1999 quads per 1000 cycles; mutants 29 of 30 and 19 of 20 (top), 30 of 30 and 20 of 20 (slice)
   * - east-01
     - 13098c4
     - eastern slice
     - routed GDS
     - +71.3
     - 0
     - +13.0
     - 0
     - 0
     - 50.6% routed
   * - signoff-east-01
     - 13098c4
     - eastern slice
     - full sign-off, FAIL (record only)
     - +76.1
     - 0
     - +12.1
     - --
     - 0
     - IR 0.68% VDD, 0.87% VSS
   * - east-02
     - 2c4fa57
     - both slices
     - routed GDS on the scoreboard change
     - --
     - 0
     - --
     - 0
     - 0
     - 51.9% routed, both layouts
   * - signoff-east-02
     - 2c4fa57
     - eastern slice
     - full sign-off, PASS
     - +91.1
     - 0
     - +11.8
     - --
     - 0
     - mutants 28 of 30 and 17 of 20
   * - signoff-north-02
     - 2c4fa57
     - slice
     - full sign-off, PASS
     - +72.5
     - 0
     - +12.5
     - --
     - 0
     - mutants 30 of 30 and 20 of 20
   * - handoff-01
     - 9aadbb4
     - both slices
     - hand-off views; sign-off timing, power and IR, PARTIAL
     - +71.9, +76.1
     - 0
     - +12.5, +12.1
     - --
     - --
     - IR 0.87% and 0.87%
   * - handoff-02
     - 614e99d
     - top
     - hand-off and sign-off timing; extraction stopped, FAIL
     - +72.3
     - 0
     - +11.0
     - --
     - 98
     - flat +58.2 / +11.0, rules 0, 0, 0
   * - handoff-03
     - ed88451
     - all three
     - every hand-off view; sign-off slack, power and IR
     - +62.5, +77.1, +36.2
     - 0
     - +12.5, +11.8, +9.5
     - --
     - 0
     - flat +42.2 / +9.5, skew 62.6 ps, rules 0, 0, 0
   * - handoff-04
     - a2983a5
     - all three
     - every hand-off view; sign-off slack, power and IR
     - +45.1, +50.8, +84.9
     - 0
     - +11.9, +11.8, +11.3
     - --
     - 0
     - flat +44.4 / -3.3 (FAIL), skew 51.3 ps, rules 0, 0, 0
   * - top-17
     - f4d5022
     - top
     - routed GDS with the unrotated eastern arm; sign-off parts
     - +90.3
     - 0
     - +9.6
     - 0
     - 0
     - LVS pass; IR 4.54% VDD, 3.97% VSS (FAIL); one slew pin 0.330 ns; DRC not finished
   * - signoff-east-03
     - 7afcd68
     - eastern slice
     - full sign-off on the 25 stack rows, FAIL (record only)
     - +50.8
     - 0
     - +11.8
     - --
     - 0
     - IR 0.57%, fed at the new stack points
   * - top-18
     - 5357ac1
     - top
     - routed GDS; sign-off IR, slack and electrical
     - +14.7
     - 0
     - +9.6
     - 0
     - 0
     - IR 1.28% VDD, 1.20% VSS at the eastern slices, 1.09% and 1.18% at the northern; no slew pin over
   * - function-mutants
     - 286c771
     - all three
     - bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - mutants 30 of 30 and 20 of 20 (eastern), 29 of 30 and 19 of 20 (top), 30 of 30 and 20 of 20 (northern)
   * - release-1.0
     - d49d771
     - all three
     - make signoff from a clean checkout, SIGNOFF PASS at every level
     - +45.1, +50.8, +14.7
     - 0
     - +11.9, +11.8, +9.6
     - 0
     - 0
     - every project check passes; flat +22.3 / +10.0, skew 53.3 ps; IR 1.28% top; 85 min
   * - top-19a
     - 4f0dcb1
     - top
     - detailed route stopped after 976 s, 734 clock gates
     - +39.8 (global route)
     - 0
     - +7.9 (global route)
     - 0
     - 3,427
     - 894 clock nets above the leaf level on M6 and M7; violations in the arm mouths
   * - top-19b
     - 1265c26
     - top
     - routed GDS, 54 clock gates; sign-off slack, clocks, electrical, equiv, power
     - +69.3
     - 0
     - +8.0
     - 0
     - 0
     - flat +44.4 / +8.0, skew 50.6 ps; gate enable +142.8 ps; top's own power 11.76 mW (14.71 in release 1.0)
   * - ir-01
     - 6113ce9
     - top
     - sign-off power and IR on release 1.0's layouts, slices not counted
     - --
     - --
     - --
     - --
     - --
     - 14.71 mW, IR 0.59% VDD, 0.41% VSS; IR excerpt refuses the top
   * - ir-02
     - 6113ce9
     - top
     - sign-off power and IR, each slice at its own run's power
     - --
     - --
     - --
     - --
     - --
     - 344.06 mW, IR 1.28% VDD, 1.20% VSS; with the worst slice 2.13% and 2.08%
   * - ir-03
     - 6113ce9
     - top
     - sign-off power and IR, slices at 0 mW, ERROR
     - --
     - --
     - --
     - --
     - --
     - sign-off refuses a macro power of zero
   * - ir-04
     - 6113ce9
     - top
     - sign-off power and IR, slices at 1 nW
     - --
     - --
     - --
     - --
     - --
     - 14.71 mW; fault case slices_unpowered caught
   * - r10
     - 6113ce9
     - all
     - release 1.0 rebuilt, sign-off power and IR
     - --
     - --
     - --
     - --
     - --
     - slices 40.99 and 41.35 mW, top's own cells 14.71 mW (runs/power-1.1.rst)
   * - slice-p1
     - 2445c04
     - slices
     - routed, port gates of the smallest size; sign-off power
     - --
     - --
     - --
     - --
     - 0
     - 20.03 and 21.81 mW; clock slew at the macro pins 0.399 ns against 0.32 ns
   * - slice-p2
     - 3889fc3
     - slices
     - routed, port gates at leaf strength; sign-off timing
     - +40.9, +74.3
     - 0
     - +12.1, +8.1
     - --
     - 0
     - every timing check passes; worst gate enable +172.4 ps setup, +105.4 ps hold
   * - slice-p3
     - 81adf9b
     - slices
     - routed with the edge-pin fix; sign-off power and IR
     - --
     - --
     - --
     - --
     - 0
     - 19.94 and 21.68 mW, IR 0.39% and 0.29%
   * - top-20
     - 81adf9b
     - top
     - detailed route stopped at 1200 s
     - +38.2 (global route)
     - 0
     - +8.0 (global route)
     - 0
     - 160
     - northern arm mouth at 120% of what detailed routing can fill
   * - top-21
     - 81adf9b
     - top
     - routed GDS, route limit 3000 s
     - +68.8 (flow)
     - 0
     - +7.1 (flow)
     - 0
     - 0
     - route closed in 1850 s; make check-rules passes at all three levels
   * - top-21s
     - 95928e7
     - top
     - sign-off slack, electrical and routing on top-21
     - +37.8
     - 0
     - +8.7
     - 0
     - 0
     - routing passes; electrical fails, three slew repeater inputs over 0.32 ns (worst 0.341 ns)
   * - top-22
     - ad437cc
     - top
     - ECO that also doubles a weak driver of each slew net; sign-off slack, electrical and routing
     - +37.8
     - 0
     - +8.7
     - 0
     - 0
     - electrical, slack and routing pass; the ECO stage's own check leaves no pin over 290 ps
   * - r11a
     - 7cf1a3c
     - all
     - make signoff from a clean clone, stopped at the top's sign-off
     - +40.9, +74.1
     - 0
     - +12.1, +8.1
     - 0
     - pass
     - both slices SIGNOFF FAIL on record only (power_mw recorded as release 1.0's); runs/signoff-1.1.rst
   * - signoff-1.1
     - 7cf1a3c
     - all
     - whole sign-off of r11a's build, with --record
     - +40.9, +74.1, +37.8
     - 0
     - +12.1, +8.1, +8.7
     - 0
     - pass
     - SIGNOFF PASS at all three levels; 19.94, 21.68 and 178.3 mW; runs/signoff-1.1.rst
   * - release-1.1
     - 774e7b5
     - all
     - make -j3 signoff THREADS=8 SIGNOFF_SLICES_TOGETHER=1 from a clean clone, empty build folder, 3 h 5 min
     - +40.9, +74.1, +37.8
     - 0
     - +12.1, +8.1, +8.7
     - 0
     - pass
     - release run of 1.1: SIGNOFF PASS at all three levels, power goals met, every project check passes; runs/release-1.1.rst
   * - function-own-bench
     - ec94965
     - all three
     - bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - own bench alone: mutants 29 of 30 and 20 of 20 (northern), 29 of 30 and 20 of 20 (eastern), 29 of 30 and 19 of 20 (top)
   * - t1
     - 6609139
     - top
     - routed, release 1.1's slices, 4 threads
     - +58.5 (global route)
     - 0
     - +9.8 (global route)
     - 0
     - --
     - hold reserve in the tree stage and on the global routes: 5,309 hold buffers; detailed route stopped at 1,471 violations; runs/ports-1.2.rst
   * - t8
     - 6609139
     - top
     - routed, release 1.1's slices, 8 threads
     - +57.5 (global route)
     - 0
     - +8.1 (global route)
     - 0
     - --
     - reserve in the global routes' first round only: 4,628 hold buffers; detailed route stopped at 1,471 violations; runs/ports-1.2.rst
   * - t8s
     - 20cfc6a
     - top
     - GDS, release 1.1's slices, 8 threads
     - +73.9
     - 0
     - +8.3
     - 0
     - --
     - reserve in the tree stage only, ECO driver upsizing: 4,627 hold buffers, route and ECO closed with no violation; runs/ports-1.2.rst
   * - record-1.2
     - 473e83c
     - top
     - sign-off bench, size, placement, routing, power and timing on t8s, with --record
     - +73.9
     - 0
     - +8.3
     - 0
     - --
     - every check passed; runs/signoff.csv renewed for pwp_top; runs/ports-1.2.rst
   * - release-1.2
     - 5beb0e2
     - all
     - make -j3 release THREADS=8 SIGNOFF_SLICES_TOGETHER=1 from a clean clone, empty build folder, 3 h 5 min
     - +40.9, +74.1, +73.9
     - 0
     - +12.1, +8.1, +8.3
     - 0
     - pass
     - release run of 1.2 with the release bars: SIGNOFF PASS at all three levels, every project check passes; runs/release-1.2.rst
   * - t13
     - f7d2597
     - all
     - GDS, two order queues per slice, 8 threads; sign-off of every level with --record
     - +70.7, +116.6, +93.5
     - 0
     - +12.7, +11.8, -0.6
     - 0
     - pass
     - scan-in hold miss at the top, slice utilization 54.1% and 54.2% (trial t13b); runs/bins-1.3.rst
   * - t14
     - 3ce8e39
     - all
     - GDS, ready slots linked per parity, 8 threads; slices' sign-off and the top's without DRC, with --record
     - +80.0, +133.2, +114.4
     - 0
     - +11.0, +12.9, +8.1
     - 0
     - --
     - every check passed but flat hold at FF (-2.3 ps on ten lane outputs); runs/bins-1.3.rst
   * - t14-eco
     - 95c9d53
     - top
     - ECO and final stage again on t14, the top's sign-off without DRC with --record
     - +114.1
     - 0
     - +8.1
     - 0
     - --
     - flat hold +0.2 ps; runs/signoff.csv renewed from t14 and t14-eco; runs/bins-1.3.rst
   * - release-1.3
     - 95c9d53
     - all
     - make -j3 release THREADS=8 SIGNOFF_SLICES_TOGETHER=1 from a clean clone, empty build folder, 1 h 45 min
     - +80.0, +133.2, +114.1
     - 0
     - +11.0, +12.9, +8.1
     - 0
     - pass
     - release run of 1.3 with the release bars: SIGNOFF PASS at all three levels, every project check passes; runs/release-1.3.rst

The records:

.. toctree::

   slice-02-size
   slice-03-outline
   signoff-slice-01
   top-02-routing
   top-13-rotation
   signoff-slice-04
   function-top
   signoff-slice-02
   signoff-top-01
   signoff-top-02
   signoff-slice-06
   eco-03-slew
   signoff-top-05
   function-c2
   east-01
   east-02
   handoff-01
   handoff-02
   handoff-03
   handoff-04
   top-17-routing
   top-17-slew
   top-17-ir
   top-17-lvs
   top-18-ir
   function-mutants
   release-1.0
   top-19-gates
   ir-excerpt
   power-1.1
   signoff-1.1
   release-1.1
   flat-hold-1.2
   function-own-bench
   ports-1.2
   release-1.2
   bins-1.3
   release-1.3
