m09: clean build with the chains in tree order, not signed off
==============================================================

Run m09 is the release build of 1.2. It carries the global-route stage of h02: the scan
chains ordered by the built tree, the kit's delay cells for hold at a margin of 10 ps (20 ps
on SRAM pins and port paths), one sizing pass to convergence with the scan flop's threshold
voltage free, and up to three sizing passes after the hold cells. A fresh clone of commit
133664e, with an empty build folder, ran one command with no override::

   make signoff THREADS=12 RECORD=1

It started at 22:54 UTC and ended after 2 hours 54 minutes with exit status 2 and SIGNOFF FAIL on two
items, each missed by a few picoseconds. Each stage's wall time is the time stamp of its
database.

================== ========= ==============================================================
Stage              Minutes   Result
================== ========= ==============================================================
synthesis          2         as m08
floorplan, grid    1         as m08
placement          14        as m08
clock tree         18        as m08; setup -39.5 ps, hold -51.1 ps SS (no hold repair)
global route       43        chains in tree order (827 leaf crossings, 79 between gates, 174
                             hop buffers); 3,668 hold cells (m08: 18,933); 0 overflow;
                             setup +4.0 ps, hold +18.4 ps SS and +9.7 ps FF
detailed route     62        0 DRC, 0 unrouted; the gate passed without GRT_ACCEPT
clock repeaters    1         no clock pin over 80 um from its driver
ECO                6         setup +2.4 ps, hold +1.2 ps SS and +2.0 to +2.3 ps FF; no cell
                             sped up, 1 slowed; SLVT 17.02%; no route
finishing          4         setup +2.4 ps SS, hold +1.2 ps SS and +2.3 ps FF (func),
                             +33.2 ps SS and +10.8 ps FF (shift)
sign-off           23        SIGNOFF FAIL, slack and electrical
================== ========= ==============================================================

The global-route stage read, in order:

.. code-block:: text

   scan: chains in tree order, 827 leaf crossings, 79 gate crossings, 174 hop buffers, 67 scan repeaters removed
   grt setup: slow  setup WNS    -57.0 ps, TNS   -18872.8 ps, hold WNS   -50.6 ps
   grt converged: slow  setup WNS    -34.1 ps, TNS    -3943.3 ps, hold WNS   -50.6 ps
   grt: 3668 hold cells after 1759 s
   grt: sizing pass 0, setup WNS -34.1 to -20.6 ps after 2136 s
   grt: sizing pass 1, setup WNS -20.6 to -7.6 ps after 2375 s
   grt: sizing pass 2, setup WNS -7.6 to 4.0 ps after 2543 s
   grt repaired: fast  setup WNS    185.9 ps, TNS        0.0 ps, hold WNS     9.7 ps
   route: global route left 0 congested gcells and setup WNS 4.0 ps

Every figure up to the hold cells equals x04's (h02), so the build repeats exactly. The third
sizing pass still gained 11.6 ps, so the loop ended on its bound rather than on
convergence. From global route to extraction setup moved by -1.6 ps, within the record of
-1.5 to +31.9 ps, so the ECO had no setup to mend.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 218 s
   FAIL  electrical   11 of 13 items passed, 402 s
   FAIL  slack        40 of 42 items passed, 405 s
   PASS  gatesim      24 of 24 items passed, 518 s
   PASS  power        4 of 4 items passed, 537 s
   PASS  ir           2 of 2 items passed, 733 s
   PASS  drc          3 of 3 items passed, 798 s
   PASS  clocks       16 of 16 items passed, 1368 s
   SIGNOFF FAIL sarnen_me (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Two items fail, both in ``func`` and ``shift``:

.. code-block:: text

   fail hold/func/SS: -0.000338 ns (at least 0), scan_in[14] to u_half_stage.u_tile.active_diagonal[459]$_DFFE_PP_/SI; 1 of 22537 endpoints miss, by 0.000338 ns in all
   fail slew/func/FF: 9 pins over; worst place36559/A 0.3282 ns (at most 0.32), _093659_/B 0.3277 ns (at most 0.32)

**Hold on scan_in[14].** The chain order gives each chain to the scan pins nearest the two
ends of its piece of the tree, and chain 14's first flop landed far from its scan_in pin.
The port buffer drives the whole wire to it with no cell between (47.6 ps of wire at SS).
The flow read +1.2 ps on this path after extraction and sign-off reads -0.34 ps, because
the flow counts the port budget from another register than sign-off does (4.9 ps apart on
m07). The ECO's VT swaps cannot slow the port buffer, which is already RVT. The cure is in
the chain order: give the link from a port buffer a hop buffer as well, or let the ECO's
hold loop keep the port paths' extra margin.

**Slew on net36560.** One BUFx16f SLVT (``place36561``) drives 49 loads, and nine of their
pins read 0.3277 to 0.3282 ns at FF. m08 read 0.312 ns on the same pins. The driver is
already the strongest and fastest, so no VT swap helps, and the net must be split. The
global-route stage mends slews with a margin of 15%, which these pins outgrew through the
later sizing.

Both stand in ``signoff/pending`` with these figures and causes. The ``--release`` run was
not made, since it admits nothing open.

Figures, from the sign-off run and the project's checks, with m08's beside them:

======================================== ================ ================
Figure                                   m08              m09
======================================== ================ ================
Hold cells in the final netlist          18,933           3,668
Cells in the final netlist               127,750          112,629
Leaf crossings in the chains             7,389            827
Setup at SS, global route                -38.0 ps         +4.0 ps
Setup at SS, sign-off                    +1.05 ps         +2.4 ps
Hold at SS / TT / FF, sign-off           +10.6 / +9.0 /   -0.34, +10.0, +2.3 ps
                                         +2.1 ps
Worst data slew (limit 0.32 ns)          0.312 ns (FF)    0.3282 ns (FF)
``clk`` insertion delay at SS, latest    467.3 ps         468.0 ps
``clk`` skew at SS, project's check      47.2 ps          45.7 ps
Static IR drop, VDD / VSS                1.34% / 1.02%    1.32% VDD, 1.03% VSS
Power at TT, sustained workload          73.87 mW         73.7 mW
SLVT share, final netlist                10.71%           17.78%
Sign-off verdict                         SIGNOFF PASS     SIGNOFF FAIL
Wall time of ``make signoff``            2 h 22 min       2 hours 54 minutes
======================================== ================ ================

The 15,121 fewer cells are the hold cells (15,265 fewer) less the hop buffers and the other
repair cells that moved. The 3,668 hold cells lie 2% over the floor of about 3,590 that h01
derives, which counts from the checks before the stage's setup repair with estimated delays,
so that miss is listed in ``signoff/pending`` as well. The SLVT share rose by 7 points with
the converged sizing, inside the limit of 25%. IR drop and power rest on the SRAMs'
typical-only Liberty and are estimates.

The project's own checks
------------------------

They ran beside sign-off at two threads on the same database and views, and all passed:

.. code-block:: text

   check_floorplan: pass  16 chains hold all 10709 scan flops, pclk on a chain of its own
   check_floorplan: pass  clk chains balanced, 710 to 711 flops
   check_floorplan: pass  chains in tree order, 827 leaf crossings over 830 leaves, 79 between clock gates
   FLOORPLAN PASS
   check_floorplan: MISS  chain 15 ends on u_apb_bridge.core_in_reset_p$_DFF_P_, a reset-delay flop or synchronizer
   check_floorplan: MISS  1 chains out of tree order (0), 848 leaf runs against at most 859, 832 leaf crossings over 830 leaves, 80 between clock gates
   check-floorplan-bad: the check failed on both broken copies, as it must
   scan: 10709 flops on the chains against 10709 in the netlist
   SCAN PASS
   slvt: 112629 cells counted, SLVT share 17.78 % against at most 25 %
   SLVT PASS
   XPROP PASS
   MUTANT EQUIVALENT
   clocks: clk   slow   10664 registers, latency min 422.3 mean 445.9 max 468.0 ps, skew 45.7 ps
   CLOCKS PASS
   VIEWS PASS

What was not checked
--------------------

The ``--release`` run was not made. No ECO for the two misses was tried, so neither cure
above has been run.

``m09-layout.png`` and ``m09-layout-small.png`` (``-rd width=400 -rd height=274``) are
drawn from this run's GDS by ``scripts/layout_picture.py``.
