m08: clean build with the folded clock gates, signed off
========================================================

Run m07 folded the nested clock gates and failed sign-off on two causes
(``m07-folded-gates.rst``): the new AND gates shared their names with their nets, which
broke every netlist reader, and one scan input missed hold by 0.74 ps because the flow and
sign-off time port paths from different registers. Commit d92cc7e names the gates
``clock_enable_and_N``, gives the global-route stage's hold buffers 10 ps more margin on
paths from input ports, and lets the ECO size setup to a margin of 1 ps. A fresh clone of
commit d92cc7e, with an empty build folder, ran the same command as m06 and m07::

   GRT_ACCEPT=1 make signoff THREADS=12 RECORD=1

It started at 11:35 UTC and ended after 2 hours 22 minutes with exit status 0 and SIGNOFF
PASS. Each stage's wall time is the time stamp of its database.

================== ========= ==============================================================
Stage              Minutes   Result
================== ========= ==============================================================
synthesis          2         89,892 cells before scan and taps
floorplan, grid    1         67 clock gates folded, 0 left without a load; 53.3% with taps
placement          14        109,084 instances, 56.2%, setup -9.5 ps
clock tree         19        latency target 476.6 ps (m06: 566); 1 clock pin split; setup
                             -39.5 ps after the repair, hold -51.1 ps SS (no hold repair)
global route       30        0 overflow; setup -38.0 ps, hold +18.3 ps SS, +15.0 ps FF;
                             18,933 hold buffers (m07: 18,561)
detailed route     47        0 DRC, 0 unrouted
clock repeaters    1         no clock pin over 80 um from its driver
ECO                7         setup -16.0 to +1.1 ps, FF hold -0.5 to +2.1 ps; 368 cells one
                             VT faster, 6 one VT slower; SLVT 10.30%; no route
finishing          3         setup +1.1 ps SS, hold +10.6 ps SS and +2.1 ps FF (func),
                             +35.2 ps SS and +14.5 ps FF (shift)
sign-off           18        SIGNOFF PASS, 27 checks passed
================== ========= ==============================================================

GRT_ACCEPT=1 let the global route through at -38.0 ps against the route stage's gate of
-20 ps, as in m06 (-20.3 ps) and m07 (-38.0 ps). The detailed route took setup from -38.0
to -16.0 ps (m07: to -13.4 ps), and the ECO's VT swaps closed the rest.

Sign-off
--------

The sign-off command ran every check in both modes on the finished database (``make
signoff``, ``-j 12 --record``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 260 s
   PASS  parasitics   3 of 3 items passed, 263 s
   PASS  slack        42 of 42 items passed, 264 s
   PASS  power        4 of 4 items passed, 360 s
   PASS  gatesim      24 of 24 items passed, 403 s
   PASS  ir           2 of 2 items passed, 500 s
   PASS  drc          3 of 3 items passed, 664 s
   PASS  clocks       16 of 16 items passed, 1017 s
   SIGNOFF PASS sarnen_me: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures, from ``build/signoff/sarnen_me/report.json``, with m06's beside them:

======================================== ================ ================
Figure                                   m06              m08
======================================== ================ ================
Setup at SS, sign-off                    +0.50 ps         +1.05 ps
Hold at SS / TT / FF, sign-off           +9.1 / +5.7 /    +10.6 / +9.0 /
                                         +2.9 ps          +2.1 ps
Clock slew at TT, worst register pin     32.09 ps         27.91 ps
``clk`` insertion delay at SS, latest    560.9 ps         467.3 ps
``clk`` skew at SS, project's check      49.4 ps          47.2 ps
Worst data slew (limit 0.32 ns)          0.293 ns (FF)    0.312 ns (FF)
Static IR drop, VDD / VSS                1.18% / 1.00%    1.34% / 1.02%
Power at TT, sustained workload          74.07 mW         73.87 mW
SLVT share, final netlist                10.70%           10.71%
Cells in the final netlist               129,243          127,750
Sign-off verdict                         SIGNOFF PASS     SIGNOFF PASS
Wall time of ``make signoff``            2 h 50 min       2 h 22 min
======================================== ================ ================

The fold took 94 ps off the latest clock arrival at SS. The worst SS hold path is no
longer a port path: ``scan_in[6]`` to ``chroma_half_row[21]/SI``, which read -0.74 ps on
m07, is not among the worst, and the worst SS hold reads +10.6 ps between two registers
of ``u_half_stage.u_accumulate``. The worst data slew rose to 0.312 ns at FF on
``_093659_/B``, 8 ps inside the limit; sign-off counts no pin over it. IR drop and power
rest on the SRAMs' typical-only Liberty and are estimates, as sign-off notes.

Release run
-----------

``signoff run signoff/sarnen_me.toml --release -j 14`` then ran on the same build from the
repository, so that the lock check ran, with its own output folder (about 30 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 1157 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sarnen_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks
------------------------

They ran beside sign-off at two threads on the same database and views:

.. code-block:: text

   check_floorplan: pass  16 chains hold all 10709 scan flops, pclk on a chain of its own
   check_floorplan: pass  86 clock gates, none behind another gate
   FLOORPLAN PASS
   scan: 10709 flops on the chains against 10709 in the netlist
   SCAN PASS
   slvt: 127750 cells counted, SLVT share 10.71 % against at most 25 %
   SLVT PASS
   XPROP PASS
   MUTANT EQUIVALENT
   clocks: clk   slow   10664 registers, latency min 420.1 mean 446.3 max 467.3 ps, skew 47.2 ps
   clocks: clk   typical  10664 registers, latency min 318.3 mean 334.4 max 351.7 ps, skew 33.4 ps
   clocks: clk   fast   10664 registers, latency min 259.8 mean 272.4 max 288.8 ps, skew 29.0 ps
   CLOCKS PASS
   VIEWS PASS

Hand-off views
--------------

``make views`` wrote the views from the final database, and ``make check-views`` loaded
each in the tool that consumes it:

.. code-block:: text

   views: LEF macro sarnen_me, 254.18 x 169.56 um
   views: supply pin VDD, 12 shapes on M9
   views: signal pins west 372, north 37, east 66, south 117
   views: obstructions on M1, M2, M3, M4, M5, M6, M7, M8
   views: top sarnen_me_top linked, u_block is a sarnen_me
   views: SS model, 594 pins, clocks clk and pclk, 988 arc sets, ports timed against clk 477 and pclk 61, area 43098.4 um2
   views: GDS top sarnen_me, 254.18 x 169.56 um at (0.00, 0.00)
   views: 256528 placed cells, 128771 of them filler, decap or tap; without layout: fakeram7_64x256, fakeram_256x128
   views func SS: 2 clocks, setup WNS 1.1 ps, hold WNS 10.6 ps
   views func TT: 2 clocks, setup WNS 122.1 ps, hold WNS 9.0 ps
   views func FF: 2 clocks, setup WNS 186.0 ps, hold WNS 2.1 ps
   views shift SS: 2 clocks, setup WNS 2409.9 ps, hold WNS 35.2 ps
   views shift FF: 2 clocks, setup WNS 2634.2 ps, hold WNS 14.5 ps
   VIEWS PASS

``m08-layout.png`` and ``m08-layout-small.png`` (``-rd width=400 -rd height=274``) are
drawn from this run's GDS by ``scripts/layout_picture.py``.
