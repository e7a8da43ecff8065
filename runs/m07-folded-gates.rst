m07: clean build with the nested clock gates folded
===================================================

Synthesis gives each register group with an enable of its own a clock gate, and 67 of the
86 gates land behind the RTL's gate on the global enable, one gate level later than their
neighbours. Commit a4d8adb folds each nested gate in the floorplan stage into one gate on
the outer gate's clock, whose enable is an ``AND2x2`` of both enables (both test pins carry
``scan_en``, so every register sees the same pulses), and folds the stage prologues, the
GDS stream and the final report of the flow into shared procedures. A fresh clone of
commit a4d8adb, with an empty build folder, ran the same command as m06 at twelve
threads::

   GRT_ACCEPT=1 make signoff THREADS=12 RECORD=1

It started at 08:47 UTC and ended after 2 hours 36 minutes with exit status 2 and SIGNOFF
FAIL. Each stage's wall time is the time stamp of its database.

================== ========= ==============================================================
Stage              Minutes   Result
================== ========= ==============================================================
synthesis          2         89,892 cells before scan and taps
floorplan, grid    1         67 clock gates folded, 0 left without a load; 53.3% with taps
placement          16        109,084 instances, 56.2%, setup -9.5 ps
clock tree         18        latency target 476.6 ps (m06: 566); 1 clock pin split; setup
                             -39.5 ps after the repair, hold -51.1 ps SS (no hold repair)
global route       32        0 overflow; setup -38.0 ps, hold +18.3 ps SS, +15.0 ps FF;
                             18,561 hold buffers
detailed route     54        0 DRC, 0 unrouted
clock repeaters    1         no clock pin over 80 um from its driver
ECO                8         setup -13.4 to 0.0 ps, FF hold -0.2 to +2.0 ps; 209 cells one
                             VT faster, 9 one VT slower; SLVT 10.26%
finishing          4         setup +0.03 ps SS, hold +4.2 ps SS and +2.0 ps FF (func)
sign-off           29        SIGNOFF FAIL, 18 checks passed
================== ========= ==============================================================

What the fold gained
--------------------

The tree is shorter by one gate level and by the levelling that the late gates needed. The
project's clock check on m07's database (``make check-clocks``, part of the run) reads::

   clocks: clk   slow   10664 registers, latency min 419.9 mean 446.2 max 467.0 ps, skew 47.1 ps

against 560.9 ps of insertion delay and 49.4 ps of skew on m06, and sign-off's clock slew
reads 27.3 ps against m06's 32.1 ps. Setup after the tree and at global route read worse
than on m06 (-39.5 and -38.0 ps against -33.8 and -20.3 ps); the detailed route gained the
difference back, and the ECO started from -13.4 ps against m06's -21.8 ps.

Why sign-off failed
-------------------

1. **One name for an instance and a net.** The floorplan stage named each new AND gate and
   its output net ``clock_enable_fold_N``. A Verilog module keeps instances and nets in one
   name space, so every check that reads the final netlist stopped on it. Sign-off's
   gatesim, equiv, rtl, structure, crossings, power and ir ended in ERROR with::

      ERROR: Cannot add cell `\clock_enable_fold_0' because a signal with the same name was already created

   and parasitics failed on the same 67 nets (``67 of 127967 loaded nets have no or partial
   parasitics``). The project's scan check (``iverilog``: ``'clock_enable_fold_20' has
   already been declared in this scope``) and the view check (``134 drivers with loads have
   no parasitics``) failed on the same names. The floorplan stage now names the gates
   ``clock_enable_and_N`` and keeps ``clock_enable_fold_N`` for their nets.

2. **Hold on one scan input, -0.74 ps at SS** in both modes: ``scan_in[6]`` to
   ``u_half_stage.u_vertical.chroma_half_row[21]$_DFFE_PP_/SI``. The finishing stage read the
   same path at +4.15 ps. Its data arrival is 488.23 ps in the flow and 483.3 ps at sign-off
   on the same parasitics: the port's minimum input delay is 0 at the register nearest the
   clock's mean arrival, which the constraints pick when they are read. The flow reads them
   before any wire parasitics and sign-off on the extracted wires, and the two registers lie
   4.9 ps apart. The ECO cannot mend it, because the path's only cell is the port buffer,
   already at the slowest VT. The global-route stage's hold buffers now take 10 ps more
   margin on every path from an input port (167 port paths lay under 20 ps on m07's
   extracted wires).

Setup passed at sign-off with +0.029 ps, where the ECO had stopped at 0. The ECO now sizes
to a margin of 1 ps. Drc, lvs, electrical, routing, bench, coverage, mutants and the other
timing items passed; the project's floorplan, SLVT and clock checks passed.

The fixes are in commit d92cc7e, and the next clean build is run m08
(``m08-clean-build.rst``).
