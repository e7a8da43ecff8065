m10: clean build of release 1.2
===============================

Run m10 is the release build of 1.2. It carries m09's global-route stage with the two cures
of h03: a hop cell on each chain's first link from its scan_in port buffer, and a second
slew repair after the sizing passes, with one bounded sizing pass after it when setup falls
below zero. A fresh clone of commit 3c4dcd2, with an empty build folder, ran one command
with no override::

   make signoff THREADS=12 RECORD=1

It started at 03:41 UTC and ended after 2 hours 32 minutes with exit status 2. Its sign-off
failed on two items only, both of the form "nothing fails under the pending row ... remove
the row": the rows for m09's hold and slew misses, which this build no longer misses.
Commit bd62abf removed them, and the ``--release`` run below on the same build passed
(SIGNOFF PASS). Each stage's wall time is the time stamp of its database.

A first start of the same command from commit 2af974e (the hop cells and a slew repair
placed after the hold cells) was stopped at 03:41, in its global-route stage, when the
trial of h03 showed that repair in the wrong place. Its figures up to that point equal
those below, and this run used nothing from it.

================== ========= ==============================================================
Stage              Minutes   Result
================== ========= ==============================================================
synthesis          2         as m09
floorplan, grid    1         as m09
placement          15        as m09
clock tree         19        as m09
global route       40        chains in tree order (827 leaf crossings, 79 between gates, 190
                             hop cells); 3,685 hold cells (m09: 3,668); 0 overflow; setup
                             +5.0 ps, hold +18.2 ps SS and +9.7 ps FF; no slew over 320 ps
detailed route     48        0 DRC, 0 unrouted; the gate passed without GRT_ACCEPT
clock repeaters    1         no clock pin over 80 um from its driver
ECO                4         setup +8.1 ps, hold +17.9 ps SS and +1.8 ps FF before it; no
                             cell sped up, 1 slowed (+2.7 ps FF); SLVT 16.89%; no route
finishing          4         setup +8.1 ps SS, hold +17.9 ps SS and +2.7 ps FF (func),
                             +30.5 ps SS and +9.3 ps FF (shift)
sign-off           18        fail only on the two stale pending rows
================== ========= ==============================================================

The global-route stage read, in order:

.. code-block:: text

   scan: chains in tree order, 827 leaf crossings, 79 gate crossings, 190 hop buffers, 67 scan repeaters removed
   grt setup: slow  setup WNS    -57.0 ps, TNS   -18439.5 ps, hold WNS   -44.0 ps
   grt converged: slow  setup WNS    -31.7 ps, TNS    -4106.3 ps, hold WNS   -44.0 ps
   grt: 3685 hold cells after 1663 s
   grt: sizing pass 0, setup WNS -31.9 to -20.4 ps after 1981 s
   grt: sizing pass 1, setup WNS -20.4 to -5.2 ps after 2174 s
   grt: sizing pass 2, setup WNS -5.2 to 5.0 ps after 2291 s
   [INFO RSZ-0034] Found 2 slew violations.
   grt slews again: slow  setup WNS     -4.8 ps, TNS      -12.8 ps, hold WNS    18.2 ps
   grt repaired: slow  setup WNS      5.0 ps, TNS        0.0 ps, hold WNS    18.2 ps
   grt repaired: fast  setup WNS    185.9 ps, TNS        0.0 ps, hold WNS     9.7 ps
   route: global route left 0 congested gcells and setup WNS 5.0 ps

The second slew repair split two nets and cost 9.8 ps of setup, and the bounded pass after
it took setup back to +5.0 ps. From global route to extraction setup moved by +3.1 ps,
within the record of -1.5 to +31.9 ps.

Sign-off
--------

The build's own sign-off, with m09's rows still in ``signoff/pending``:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 216 s
           fail pending/slew/*/FF: nothing fails under the pending row sarnen_me:electrical:slew/*/FF: remove the row
   FAIL  slack        42 of 43 items passed, 217 s
           fail pending/hold/*/SS: nothing fails under the pending row sarnen_me:slack:hold/*/SS: remove the row
   SIGNOFF FAIL sarnen_me (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other item passed, the timing and slew items among them:

.. code-block:: text

   setup/func/SS 0.008113 ns (at least 0), u_half_stage.u_horizontal.luma[85]$_DFFE_PP_/QN to u_half_stage.u_vertical.luma_diagonal[2].tap[12]$_DFFE_PP_/D
   hold/func/SS 0.017865 ns (at least 0), u_half_stage.u_tile.incoming_diagonal[61]$_DFFE_PP_/QN to u_half_stage.u_tile.active_diagonal[111]$_DFFE_PP_/D
   hold/func/TT 0.012456 ns (at least 0), u_half_stage.u_tile.incoming_vertical[64]$_DFFE_PP_/QN to u_half_stage.u_tile.active_vertical[104]$_DFFE_PP_/D
   hold/func/FF 0.002704 ns (at least 0), u_window_store.write_data[85]$_DFF_P_/QN to u_window_store.g_ram[4].u_sram.u_ram/wd_in[85]
   slew/func/SS 0 pins over; worst _140883_/A 0.3081 ns (at most 0.32)
   slew/func/FF 0 pins over; worst _140883_/A 0.3005 ns (at most 0.32)

The worst hold path at SS is no longer a port path: the first scan_in path in the report
of the ``--release`` run is ``scan_in[15]`` at +33.5 ps, sixth of ten. ``net36560`` is no
longer among the worst slews.

Release run
-----------

With the two rows gone (commit bd62abf) and ``runs/signoff.csv`` holding this build's
figures, ``signoff run signoff/sarnen_me.toml --release`` ran from the repository on this
build, so that the lock and record checks ran too. It started at 06:15 UTC and took 17
minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 224 s
   PASS  slack        42 of 42 items passed, 228 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sarnen_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the build's own sign-off run's: setup +8.1 ps, hold +2.7 ps (FF), power
73.699 mW, cell area 14,424 um2. The row ``hold_cells`` stays in ``signoff/pending``:
its key names no sign-off check, so the sign-off command counts it as the project's own,
and the release run passed with it in the file.

Figures, from the sign-off run and the project's checks, with m08's and m09's beside them:

======================================== ============== ============== ==============
Figure                                   m08 (1.1)      m09            m10 (1.2)
======================================== ============== ============== ==============
Hold cells in the final netlist          18,933         3,668          3,685
Cells in the final netlist               127,750        112,629        112,650
Leaf crossings in the chains             7,389          827            827
Setup at SS, global route                -38.0 ps       +4.0 ps        +5.0 ps
Setup at SS, sign-off                    +1.05 ps       +2.4 ps        +8.1 ps
Hold at SS / TT / FF, sign-off           +10.6 / +9.0   -0.34 / +10.0  +17.9 / +12.5
                                         / +2.1 ps      / +2.3 ps      / +2.7 ps
Worst data slew (limit 0.32 ns)          0.312 ns (FF)  0.3282 ns (FF) 0.3081 ns (SS)
``clk`` insertion delay at SS, latest    467.3 ps       468.0 ps       468.5 ps
``clk`` skew at SS, project's check      47.2 ps        45.7 ps        47.2 ps
Clock slew at TT                         \-             29.3 ps        27.9 ps
Static IR drop, VDD / VSS                1.34% / 1.02%  1.32% / 1.03%  1.32% / 1.03%
Power at TT, sustained workload          73.87 mW       73.71 mW       73.70 mW
SLVT share, final netlist                10.71%         17.78%         17.65%
Standard-cell area                       \-             14,421 um2     14,424 um2
Sign-off verdict of the build            SIGNOFF PASS   SIGNOFF FAIL   SIGNOFF FAIL
                                                                       (stale rows)
Wall time of ``make signoff``            2 h 22 min     2 h 54 min     2 h 32 min
======================================== ============== ============== ==============

The 15,100 fewer cells than m08 are the hold cells (15,248 fewer) less the hop cells and
the other repair cells that moved. The 3,685 hold cells lie 3% over the floor of about
3,590 that h01 derives, and that miss stays in ``signoff/pending`` under the project's key
``hold_cells``. IR drop and power rest on the SRAMs' typical-only Liberty and are
estimates.

The project's own checks
------------------------

They ran beside sign-off at two threads on the same database and views, and all passed:

.. code-block:: text

   check_floorplan: pass  16 chains hold all 10709 scan flops, pclk on a chain of its own
   check_floorplan: pass  clk chains balanced, 710 to 711 flops
   check_floorplan: pass  chains in tree order, 827 leaf crossings over 830 leaves, 79 between clock gates
   FLOORPLAN PASS
   check-floorplan-bad: the check failed on both broken copies, as it must
   scan: 10709 flops on the chains against 10709 in the netlist
   SCAN PASS
   slvt: 112650 cells counted, SLVT share 17.65 % against at most 25 %
   SLVT PASS
   XPROP PASS
   MUTANT EQUIVALENT
   clocks: clk   slow   10664 registers, latency min 421.3 mean 445.5 max 468.5 ps, skew 47.2 ps
   CLOCKS PASS
   VIEWS PASS

The broken chain copy fails on the same three items as m09's: the chain that ends on a
reset-delay flop, one broken chain, and the chain out of tree order.

What was not checked
--------------------

No second clean build was made from commit bd62abf, whose only changes against 3c4dcd2 are
in ``signoff/pending`` (the two rows out, the figures of ``hold_cells`` brought to m10's) and
in run records; the ``--release`` run judged this build with that file.

``m10-layout.png`` and ``m10-layout-small.png`` (``-rd width=400 -rd height=274``) are
drawn from this run's GDS by ``scripts/layout_picture.py``.
