Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS, 5% derates) with the func constraints, from the stage's own report.
Each run has a record of its own under the run number in its title.

The RTL is frozen from commit 99d884b on (run R05). Every later run uses that
RTL, and a run that changes it says why in its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - R01 first synthesis
     - 68c481c
     - synthesis
     - -12.5 (no wires)
     - -401
     - not timed
     - not routed
     - not routed
     - 16,650 with SRAM
     - 77,329
   * - R02 first placement
     - 68c481c
     - detailed placement
     - -20.9
     - -519
     - not timed
     - 0 (trial global route)
     - not routed
     - 20,203 with SRAM
     - 111,364
   * - R03 stitched placement
     - 99e193f
     - detailed placement
     - -20.9
     - -768
     - not timed
     - not routed
     - not routed
     - 19,116 with SRAM
     - 81,307 and taps
   * - R04 first clock tree
     - 4744a9b scripts, on a copy of the R02 placement
     - clock tree and repair
     - -0.0
     - -0.0
     - +32.2 (SS), +12.6 (FF)
     - not routed
     - not routed
     - 22,306 with SRAM
     - not counted
   * - R05 clock trees on the stitched placement, and scan order
     - 54ed2ae, 8ae4203
     - clock tree, scan reorder and repair
     - +1.1
     - 0
     - +6.4 (SS), -0.5 (FF)
     - 2,981 after one global-route pass, 0 after 18
     - not routed
     - 21,212 with SRAM
     - 100,904 without taps
   * - R06 first route to a final database
     - d9499f8, 65a3b2b
     - global route; detailed route not finished
     - -609.7 (global route, no repair)
     - -218,358
     - -132.3 (FF, global route)
     - 0 after 18 iterations
     - 56,169 after the first pass
     - as R05
     - as R05
   * - R07 make signoff from a clean checkout, room on the upper layers
     - 633a6c5
     - detailed route, stopped in its second pass
     - -2.2 (global route, after repair)
     - -2.3
     - +8.1 (SS), -1.5 (FF)
     - 0 after 4 iterations
     - 51,285 after the first pass
     - 21,266 with SRAM
     - 101,593 without taps
   * - R08 delay cells for hold repair, first sign-off run
     - b3f76d9, 830255e
     - first routing pass, fill, GDS, views and the sign-off run
     - -43.5 (signoff, routed and extracted)
     - -4,225
     - -3.2 (FF)
     - 0 after 6 iterations
     - 51,111 after the first pass
     - 21,123 with SRAM
     - 96,040 without taps
   * - R09 spread clock gates, shift hold repair, guides off M2 and M3
     - bc835ac, 35a04a7, 6fb2642
     - detailed route, stopped at 80% of the first pass
     - +18.2 (global route, after repair)
     - 0
     - -6.4 (FF, global route)
     - 0 after 7 iterations
     - 24,284 at 80% of the first pass
     - 21,135 with SRAM
     - 96,098
   * - R10 make signoff from a clean checkout
     - 4d4ca45
     - first routing pass, fill, GDS, views, sign-off run and own checks: SIGNOFF FAIL in 2 h 08 min
     - -12.4 (signoff, routed and extracted)
     - -46.6
     - -10.0 (FF)
     - 0 after 7 iterations
     - 40,699 after the first pass
     - 21,135 with SRAM
     - 96,098
   * - R11 the router's later iterations on R10's global route
     - 4d4ca45
     - detailed route, killed for memory at 40% of the second pass
     - as R10
     - as R10
     - as R10
     - as R10
     - 29,868 at 40% of the second pass
     - as R10
     - as R10
   * - R12 buffered scan outputs, wider hold margins
     - 26bc9cf
     - first routing pass, fill, GDS, views, sign-off run and own checks: SIGNOFF OPEN
     - -3.6 (signoff, routed and extracted)
     - -18.8
     - -15.5 (shift, SS)
     - 0 after 7 iterations
     - 41,360 after the first pass
     - 21,266 with SRAM
     - 97,389
   * - R14 the router's first pass read by layer, type, cell and bin
     - 870de47
     - first routing pass at 8 threads
     - +13.5 (global route, after repair)
     - 0
     - +9.3 (FF, global route)
     - 0 after 7 iterations
     - 41,360 after the first pass
     - 21,266 with SRAM
     - 97,389
   * - R15 a free site beside every cell, shift clock balance
     - dc172ac
     - first routing pass at 12 threads
     - -4.9 (global route, after repair)
     - -13.5
     - +6.2 (FF, global route)
     - 0
     - 39,253 after the first pass
     - 21,198 with SRAM
     - 96,755
   * - R16 clock gates out of the tap clusters, guides off M2 to M4
     - 16cc425
     - first routing pass at 12 threads
     - +16.2 (global route, after repair)
     - 0
     - +9.8 (FF, global route)
     - 0
     - 31,529 after the first pass
     - 21,242 with SRAM
     - 97,214
   * - R17 full route of R16's global route, ECO repair, sign-off on the filled database
     - 16cc425 scripts, built at 3f88322
     - full route, fill, ECO repair (its route stopped), GDS, views, sign-off run and own checks: SIGNOFF FAIL on four stale pending rows
     - -1.8 (signoff, routed and extracted)
     - -5.4
     - -7.1 (shift, FF)
     - 0
     - 0 after 8 passes; sign-off routing, DRC and LVS pass
     - 21,242 with SRAM
     - 97,214
   * - R18 the ECO in three sessions (functional, shift, route) on R17's filled database
     - 3a57eea to 0ecbece
     - ECO repair in both modes; its route stopped three times on DRT-1231 at scan flop pins (two SE, one SI), the last with every scan enable net rerouted; no final database
     - +0.3 (ECO repair, extracted)
     - 0
     - +4.0 (func and shift, FF, ECO repair)
     - 0
     - 2,518 after the second pass (attempt 4), then stopped
     - not measured
     - 97,214 and 12 hold buffers
   * - R19 the ECO routed from its guides, LVT swaps, sign-off on the final database
     - 17c7c5e; swaps at the next commit
     - ECO repair in both modes, full route of every net to 0 violations, fill, GDS, views, sign-off run and own checks: SIGNOFF FAIL on one hold endpoint and a stale row; two LVT clock buffer swaps on the routed database, second sign-off run in the record
     - +1.2 (signoff, routed and extracted)
     - 0
     - -3.4 (func and shift, FF); +0.67 after the swaps (own session)
     - 0
     - 0 after 7 passes; sign-off routing, DRC and LVS pass
     - 21,249 with SRAM
     - 97,286
   * - R20 rebuild from an empty build folder with the clock keep-outs; the ECO by swaps first
     - b5eb47d
     - full route to 0 violations, fill, extraction; ECO swaps (setup -25.2 to +2.8 ps), then its buffering repair and a second full route for 51 slew and capacitance misses, which converged to 0 violations but was lost before its database was written (a script edited while it ran); clock on the routed database 354.6 ps and 92.1 ps; no final database
     - -25.2 before the ECO, +7.7 after its repair (own session, routed and extracted)
     - -184.4 before the ECO
     - +4.2 (func, FF), -8.0 (shift, FF) before the ECO
     - 0
     - 0 after 7 passes
     - 21,258 with SRAM
     - 97,336 before the ECO
   * - R21 the ECO on R20's filled database to a final database, sign-off run
     - 6adf8f1 scripts, sign-off run at 9250e4b
     - ECO swaps and repair, full route of every net to 0 violations (2 h 31 min), extraction, clock balance (18 swaps), hold swaps (none needed), GDS, views, sign-off run and own checks: SIGNOFF PASS, every own check passes
     - +2.1 (signoff, routed and extracted)
     - 0
     - +2.3 (func and shift, FF)
     - 0
     - 0 after 7 passes; sign-off routing, DRC and LVS pass
     - 21,263 with SRAM (60.67% of the core)
     - 97,395
   * - R22 the ECO's route of the changed nets alone, on R20's filled database, sign-off run
     - f46244d
     - ECO as in R21, route of 130 of 98,549 nets in two rounds (18 min 52 s, 19.5 GB), extraction, clock balance (25 swaps), GDS, views, sign-off run and own checks: SIGNOFF FAIL on 2 shorts, 15 corner spacing markers and 2 slew misses beside held wires; own checks pass
     - +3.7 (signoff, routed and extracted)
     - 0
     - +3.7 (func and shift, FF)
     - 0
     - 0 from the router; sign-off routing check 59 markers, DRC 15, LVS 2 shorts
     - 21,263 with SRAM
     - 97,395
   * - R23 the ECO route with held nets over changed cells routed, a 20% slew margin and a check of the merged database
     - e6513c9, then the scripts of this commit by hand
     - ECO repair (148 buffers, 7 and 4 hold buffers), route of 707 and then 748 nets in two rounds to 0 router violations, merge with 0 antenna violations; the check of the merged database ran out of memory over the whole die, then in 40 um windows found 354 markers on routed nets (6.4 min); no final database, no sign-off run
     - +7.7 after the ECO's repair (own estimate); not read after the route
     - 0 after the ECO's repair
     - +6.0 (func, FF) after the ECO's repair
     - 0
     - 0 from the router in round 2; 354 from its check on routed nets
     - not read
     - not read
   * - R24 one enable for the four regional gates, make signoff from an empty build folder
     - c783f85, with the later flow commits named in its record
     - detailed route to 0 violations in 20 passes (5 h 16 min at 12 threads, 39.6 GB); fill, extraction, ECO with three route rounds (43 and 40 min), clock balance (32 swaps), GDS, views, sign-off run and own checks: SIGNOFF FAIL, 26 passed, routing (one corner spacing from a held wire that the merge put back) and clocks (one clock pin's slew at TT, 94.1 ps of 60, behind a route detour) failed; core_clk insertion 0.04 ps over in the clock report; idle ratio 14.97% at SS
     - +5.3 (signoff, routed and extracted)
     - 0
     - +2.4 (signoff, FF)
     - 0
     - 0 from the router; 39 checker markers on routed nets listed; sign-off routing fails on 1, DRC and LVS pass
     - 21,356 with SRAM (61% of the core)
     - 98,229
   * - R24, second rerun: a clock pin moved from a detoured leaf to a nearer leaf of its tree
     - c22a5cc, the ECO from the shift repair on by hand with the Makefile's commands
     - one register clock pin moved (106.4 ps at SS); ECO route in three rounds (9.0, 41.8 and 36.6 min), 25 one-net checker markers listed; clock balance, GDS, views, sign-off run and own checks: SIGNOFF PASS, 28 passed; clock pin slew at TT 54.4 ps of 60; core_clk 349.1 and 76.8 ps; idle ratio 14.96% at SS
     - +1.2 (signoff, routed and extracted)
     - 0
     - +2.3 (signoff, FF)
     - 0
     - 0 from the router; 25 checker markers on routed nets listed; sign-off routing, DRC and LVS pass
     - 21,356 with SRAM (61% of the core)
     - 98,230
