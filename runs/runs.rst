====
Runs
====

Every run that decided something, in order. Timing is setup at SS in ``func`` unless the
column says otherwise; synthesis runs are timed on the mapped netlist without wires. Area is
the standard-cell area without macros. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 12 10 10 8 12 14

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - s01
     - synthesis
     - +58
     - 0
     - \-
     - \-
     - \-
     - 17,689
     - 147,247
   * - s02
     - synthesis
     - -613
     - -493,302
     - \-
     - \-
     - \-
     - 14,327
     - 118,234
   * - s03
     - synthesis
     - +115
     - 0
     - \-
     - \-
     - \-
     - 16,274
     - 133,193
   * - s04
     - synthesis
     - +70
     - 0
     - \-
     - \-
     - \-
     - 11,075
     - 89,892
   * - p01
     - placement
     - -10.0
     - -332.5
     - \-
     - \-
     - \-
     - 13,242
     - 103,760
   * - c01
     - clock tree
     - -30.7
     - -293.8
     - -7.5 (FF)
     - \-
     - \-
     - \-
     - \-
   * - r01
     - detailed route (setup and hold at global route)
     - -53.1
     - -32,709
     - -9.5 (FF)
     - 0 gcells
     - 0
     - \-
     - \-
   * - f01
     - finishing and sign-off of r01, no ECO
     - -39.3
     - -1,533.6
     - -16.7 (FF), -30.8 (SS)
     - \-
     - 0 (router); sign-off: see f01
     - \-
     - \-
   * - c02
     - clock tree, rebuilt with slew repair
     - -30.5
     - -260.1
     - -29.9 (FF), -25.4 (SS)
     - \-
     - \-
     - \-
     - \-
   * - r02
     - detailed route of c02 (setup and hold at global route)
     - -58.6
     - -33,104.7
     - -36.9 (FF)
     - 0 gcells
     - 0
     - \-
     - \-
   * - f02
     - finishing and whole sign-off of r02, no ECO
     - -26.7
     - -1,153.1
     - -36.5 (FF), -29.0 (SS)
     - \-
     - 0 (router); sign-off: M6.W.2 163, V7.M7.EN.1 24
     - \-
     - 121,167
   * - s05
     - synthesis with every module kept, for cells by unit
     - \-
     - \-
     - \-
     - \-
     - \-
     - 18,790
     - 161,083
   * - v01
     - hand-off views of f02 and their load check
     - -26.7
     - \-
     - -36.7 (FF), -30.0 (SS)
     - \-
     - \-
     - \-
     - \-
   * - p02
     - placement in the fixed outline, test-signal trees
     - -11.2
     - -629.5
     - \-
     - \-
     - \-
     - 13,205
     - 108,785 instances
   * - c03
     - clock tree, bounded setup repair, no hold repair
     - -33.7
     - -7,350.0
     - -78.2 (SS), -52.5 (FF)
     - \-
     - \-
     - \-
     - \-
   * - g01
     - power grid alone, streamed, sign-off drc
     - \-
     - \-
     - \-
     - \-
     - sign-off: M6.W.2 0, V7.M7.EN.1 0 (167 and 19 on the f02 grid)
     - \-
     - \-
   * - r03
     - global-route repair of c03 (16,162 hold buffers), one detailed route, extracted
     - -43.7
     - -1,752.9
     - -14.4 (FF), +1.0 (SS)
     - 0
     - 0 (router)
     - \-
     - \-
   * - e01
     - timing ECO on r03, estimate before its incremental route
     - +0.3
     - 0.0
     - -10.6 (FF), +5.8 (SS)
     - \-
     - \-
     - \-
     - \-
   * - f03
     - ECO route and finishing of e01, finishing stage's timing
     - -21.2
     - -336.1
     - -9.7 (FF), +3.9 (SS)
     - \-
     - 0 (router)
     - \-
     - \-
   * - e02
     - probe: VT-swap ECO on e01's database, then a new session's timing
     - +0.7
     - 0.0
     - -1.8 (FF), +6.9 (SS)
     - \-
     - \-
     - \-
     - \-
   * - m01
     - one make signoff from a fresh clone: global route
     - -21.4
     - -2,732.2
     - +8.2 (FF), +23.3 (SS)
     - 0
     - \-
     - \-
     - \-
   * - m01
     - same run: routed, VT-swap ECO, finished, sign-off (FAIL on one clock slew pin and two
       stale pending rows)
     - +0.7
     - 0.0
     - +1.8 (FF), +11.6 (SS)
     - \-
     - sign-off: none beyond a stock block
     - 15,600
     - 129,186
   * - m02
     - clock repeaters on m01's routed database, unbounded detailed route: stopped by hand
       in the third pass
     - \-
     - \-
     - \-
     - \-
     - 445 (router, 441 in untouched wires)
     - \-
     - \-
   * - m03
     - as m02, the detailed route through pass 2: stopped with DRT-1231 in pass 2
     - \-
     - \-
     - \-
     - \-
     - 445 (router, after pass 1)
     - \-
     - \-
   * - m04
     - as m02, the detailed route through pass 1: the route ended, then the stage stopped on
       a script error before its judge
     - \-
     - \-
     - \-
     - \-
     - 445 (router, after pass 1)
     - \-
     - \-
   * - m05
     - as m04, mended: the stage's judge failed it on 2 V5 cut-spacing violations of a touched
       net
     - \-
     - \-
     - \-
     - \-
     - 445 (router), 2 on touched nets
     - \-
     - \-
   * - m06
     - one make signoff from a fresh clone, far clock pins split in the tree stage: global
       route
     - -20.3
     - -2,989.6
     - +13.3 (FF), +22.0 (SS)
     - 0
     - \-
     - \-
     - \-
   * - m06
     - same run: routed, VT-swap ECO, finished, sign-off (SIGNOFF PASS)
     - +0.5
     - 0.0
     - +2.9 (FF), +9.8 (SS)
     - \-
     - 0 (router); sign-off: none beyond a stock block
     - 15,604
     - 129,243
   * - m07
     - one make signoff from a fresh clone, nested clock gates folded: global route
     - -38.0
     - -4,577.7
     - +15.0 (FF), +18.3 (SS)
     - 0
     - \-
     - \-
     - \-
   * - m07
     - same run: routed, VT-swap ECO, finished, sign-off (SIGNOFF FAIL: AND gates named as
       their nets; hold -0.74 ps SS on scan_in[6])
     - +0.03
     - 0.0
     - +2.0 (FF), +4.2 (SS); sign-off -0.74 (SS)
     - \-
     - 0 (router); sign-off: none beyond a stock block
     - 15,468
     - 127,378
   * - m08
     - one make signoff from a fresh clone, gates folded with distinct names, port hold
       margin: global route
     - -38.0
     - -4,622.2
     - +15.0 (FF), +18.3 (SS)
     - 0
     - \-
     - \-
     - \-
   * - m08
     - same run: routed, VT-swap ECO, finished, sign-off (SIGNOFF PASS)
     - +1.1
     - 0.0
     - +2.1 (FF), +10.6 (SS)
     - \-
     - 0 (router); sign-off: none beyond a stock block
     - 15,495
     - 127,750
   * - h01
     - measurement of m08's hold buffers by class and cause; no stage ran
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - h02 (x03)
     - global route on m08's tree with the chains in tree order and delay cells at a 15 ps
       margin
     - -36.5
     - -4,802.8
     - +14.6 (FF), +25.0 (SS)
     - 0
     - \-
     - \-
     - \-
   * - h02 (x04)
     - global route on m08's tree, chains in tree order, converged sizing with the scan
       flop's VT free, delay cells at a 10 ps margin
     - -20.6
     - -456.2
     - +10.0 (FF), +18.4 (SS)
     - 0
     - \-
     - \-
     - \-
   * - m09
     - one make signoff from a fresh clone with no override, chains in tree order, delay
       cells, converged sizing: global route
     - +4.0
     - 0.0
     - +9.7 (FF), +18.4 (SS)
     - 0
     - \-
     - \-
     - \-
   * - m09
     - same run: routed, VT-swap ECO, finished, sign-off (SIGNOFF FAIL: hold -0.34 ps SS on
       scan_in[14]; slew 0.3282 ns at FF on nine pins)
     - +2.4
     - 0.0
     - +2.3 (FF), -0.34 (SS)
     - \-
     - 0 (router); sign-off: none beyond a stock block
     - 14,421
     - 112,629
   * - h03
     - global route on m09's tree at commit 2af974e: a hop cell on each chain's first link, a
       second slew repair after the hold cells (net36560 still 305.7 ps at FF at the end)
     - +3.3
     - 0.0
     - +9.7 (FF), +18.2 (SS)
     - 0
     - \-
     - \-
     - \-
   * - m10
     - one make signoff from a fresh clone of 3c4dcd2 with no override, hop cells on the
       chains' first links, second slew repair after the sizing passes: global route
     - +5.0
     - 0.0
     - +9.7 (FF), +18.2 (SS)
     - 0
     - \-
     - \-
     - \-
   * - m10
     - same run: routed, VT-swap ECO, finished, sign-off (fails only on two stale pending
       rows); ``--release`` run after their removal: SIGNOFF PASS
     - +8.1
     - 0.0
     - +2.7 (FF), +17.9 (SS)
     - \-
     - 0 (router); sign-off: none beyond a stock block
     - 14,424
     - 112,650
   * - p03
     - placement region for the five luma diagonal filter columns, on m10's grid: trial B
       through global route (columns launch none of the worst ten; a pushed clock gate's
       enable path misses the gate)
     - -36.7
     - -40.0
     - +9.9 (FF), +20.8 (SS)
     - 0
     - \-
     - \-
     - \-
   * - m11
     - build of release 1.3 from a fresh clone of d8a011a with no override (spares and
       revision straps): global route
     - +5.0
     - 0.0
     - +10.0 (FF), +22.6 (SS)
     - 0
     - \-
     - \-
     - \-
   * - m11
     - same build: detailed route stopped by the out-of-memory killer beside the drill's
       route, the same make signoff run again from the detailed route; routed, ECO,
       finished, sign-off: SIGNOFF PASS
     - +12.8
     - 0.0
     - +3.0 (FF), +3.9 (SS)
     - \-
     - 0 (router); sign-off: none beyond a stock block
     - 14,595
     - 115,377
   * - d01
     - metal-fix drill: faulty copy of d8a011a built to its final database, 13 nets changed
       by the change list in metal alone; drill sign-off SIGNOFF PASS, no cell changed
     - +1.3
     - 0.0
     - +2.2 (FF), +15.5 (SS)
     - \-
     - 0 (router); sign-off: none beyond a stock block
     - 14,521
     - \-
   * - h04
     - hold-cell floor of release 1.3 from m11's clock tree database, chains ordered as the
       global-route stage orders them: 3,951 cells on 3,378 endpoints (no stage run)
     - -106.5
     - -65,325.9
     - -42.1 (FF), -42.5 (SS)
     - \-
     - \-
     - \-
     - \-
   * - p04
     - one-pass guide for the filter columns from m11's grid (trial G1): global route; two
       of the ten worst paths start at a column (fresh global route -1.5 ps)
     - +3.4
     - 0.0
     - +7.7 (FF), +22.2 (SS)
     - 0
     - \-
     - \-
     - \-
   * - m12
     - release check of 1.3: one make signoff from a fresh clone of e5c3897 with no override,
       2 h 25 min; netlist and DEF equal to m11's; sign-off SIGNOFF PASS
     - +12.8
     - 0.0
     - +3.0 (FF), +3.9 (SS)
     - 0
     - 0 (router); sign-off: none beyond a stock block
     - 14,595
     - 115,377
   * - t01
     - cycles a block of the RTL on the workload's blocks in z-scan order, a load on every
       block: 2,490 against 2,181 (column order 1,734); testbench only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - m13
     - build of release 1.4 (design of 1.3): one make signoff from a fresh clone of 4c25468
       with no override, 3 h 50 min on a new machine; every figure equal to m12's; sign-off
       SIGNOFF PASS
     - +12.8
     - 0.0
     - +3.0 (FF), +3.9 (SS)
     - 0
     - 0 (router); sign-off: none beyond a stock block
     - 14,595
     - 115,377
