m01: one make signoff from a fresh clone
========================================

A fresh clone of commit 83ed969, with no build folder, ran one command at twelve threads::

   GRT_ACCEPT=1 make signoff THREADS=12 RECORD=1

It started at 10:12 UTC. ``GRT_ACCEPT=1`` lets the detailed route start from a global route
whose setup is worse than -20 ps, since the ECO stage now mends setup on the extracted wires
by VT swaps without a route (e02). Each stage's wall time is the time stamp of its database.

================== ========= ==============================================================
Stage              Minutes   Result
================== ========= ==============================================================
synthesis          4         89,899 instances before scan and taps
floorplan, grid    2         die 254.18 x 169.56 um, 53.3% with taps; split M5 to M8 stacks
placement          24        108,785 instances, 56.2%, setup -11.2 ps; scan_en tree of 546
                             leaf and 52 branch buffers
clock tree         47        setup -107.4 ps before and -33.8 ps after the repair, hold
                             -78.2 ps SS, -52.5 ps FF (no hold repair)
global route       65        0 overflow; setup -21.4 ps, hold +23.3 ps SS, +8.2 ps FF;
                             20,620 hold buffers
detailed route     128       0 DRC, 0 unrouted; extracted setup -11.9 ps, hold +11.6 ps SS,
                             -2.0 ps FF
ECO                15        307 cells one VT faster, 15 one VT slower; no route
finishing          7         setup +0.7 ps SS, hold +11.6 ps SS and +1.8 ps FF (func),
                             +38.8 ps SS and +15.8 ps FF (shift)
================== ========= ==============================================================

Placement repeats p02 to the figure, so the flow is deterministic at a pinned thread count.

Clock tree
----------

The tree stage's setup repair now leaves out buffering and gate cloning. It took 43 minutes
against c03's 52 and ended at the same slack, so the time goes into the passes over 1,867
endpoints and not into buffering; a bound on iterations does not shorten it much.

.. code-block:: text

   cts before repair: slow  setup WNS   -107.4 ps, TNS   -62150.3 ps, hold WNS   -81.1 ps
   [INFO RSZ-0051] Resized 4141 instances: 140 up, 0 up match, 0 down, 4001 VT
   cts: setup repaired after 2664 s
   cts: slow  setup WNS    -33.8 ps, TNS    -6810.3 ps, hold WNS   -78.2 ps
   cts: fast  setup WNS    157.5 ps, TNS        0.0 ps, hold WNS   -52.5 ps

Global route
------------

Hold buffers went on the short branch of each path (``insert_hold_buffers`` at a margin of
15 ps). Four rounds met hold at both corners. The sizing pass after them took back what
their legalization cost setup, and more:

.. code-block:: text

   grt slews: slow  setup WNS    -77.3 ps, TNS   -58566.8 ps, hold WNS   -76.2 ps
   [INFO RSZ-0051] Resized 4289 instances: 136 up, 0 up match, 0 down, 4153 VT
   hold: round 0, 10136 endpoints under 15 ps, 10136 pins, 20113 delay buffers
   hold: round 1, 428 endpoints under 15 ps, 428 pins, 499 delay buffers
   hold: round 2, 6 endpoints under 15 ps, 6 pins, 7 delay buffers
   hold: round 3, 1 endpoints under 15 ps, 1 pins, 1 delay buffers
   grt hold: slow  setup WNS    -60.7 ps, TNS   -15865.8 ps, hold WNS    23.3 ps
   grt hold: fast  setup WNS    172.2 ps, TNS        0.0 ps, hold WNS    15.0 ps
   grt repaired: slow  setup WNS    -21.4 ps, TNS    -2732.2 ps, hold WNS    23.3 ps
   grt repaired: fast  setup WNS    174.3 ps, TNS        0.0 ps, hold WNS     8.2 ps
   route: global route left 0 congested gcells and setup WNS -21.4 ps

Against r03 (setup -56.4 ps, hold +11.1 ps SS and -19.3 ps FF at the same point), setup is
35 ps better and hold is met at both corners. The sizing pass took 7 ps of FF hold from
the margin, as cells on short paths became faster.

Detailed route and ECO
----------------------

The detailed route ended clean in 2 hours 7 minutes. Extracted, setup read 9.5 ps better
than at global route, and FF hold 10.2 ps worse, which the global-route margin of 15 ps
covered except for 2.0 ps. The ECO then changed threshold voltages only:

.. code-block:: text

   route: detailed route done after 7630 s
   route: 0 DRC violations
   eco before: slow  setup WNS    -11.9 ps, TNS     -156.9 ps, hold WNS    11.6 ps
   eco before: fast  setup WNS    197.5 ps, TNS        0.0 ps, hold WNS    -2.0 ps
   setup: round 0, 411 drivers on failing paths, 307 sped up, WNS 0.7 ps
   hold: round 0, 28 drivers on short paths, 15 slowed, WNS 1.8 ps
   hold: round 1, 2 drivers on short paths, 0 slowed, WNS 1.8 ps
   eco estimate: slow  setup WNS      0.7 ps, TNS        0.0 ps, hold WNS    11.6 ps
   eco estimate: fast  setup WNS    197.5 ps, TNS        0.0 ps, hold WNS     1.8 ps
   eco: SLVT share 10.47 %
   eco: done in 928 s

The finishing stage extracted the result again in a session of its own and read the same
figures, in both modes:

.. code-block:: text

   finish func: slow  setup WNS      0.7 ps, TNS        0.0 ps, hold WNS    11.6 ps
   finish func: fast  setup WNS    197.5 ps, TNS        0.0 ps, hold WNS     1.8 ps
   finish shift: slow  setup WNS   2401.1 ps, TNS        0.0 ps, hold WNS    38.8 ps
   finish shift: fast  setup WNS   2615.5 ps, TNS        0.0 ps, hold WNS    15.8 ps

``m01-layout.png`` and ``m01-layout-small.png`` are drawn from this run's GDS by
``scripts/layout_picture.py``.

Sign-off and the project's checks
---------------------------------

``signoff run`` (twelve threads) took 49 minutes, beside the views and the project's checks
at two threads. The whole command took 5 hours 42 minutes and exited with status 2.

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 814 s
           fail pending/*: nothing fails under the pending row sarnen_me:slack: remove the row
   FAIL  drc          3 of 4 items passed, 1605 s
           fail pending/*: nothing fails under the pending row sarnen_me:drc: remove the row
   FAIL  clocks       14 of 16 items passed, 2933 s
           fail slew/func/TT: 78.84 ps (at most 60), u_cfg_regs.status[1]$_SDFF_PN0_/CLK; 1 of 10721 pins over
           fail slew/shift/TT: 78.84 ps (at most 60), u_cfg_regs.status[1]$_SDFF_PN0_/CLK; 1 of 10721 pins over
   figures: bench_stall_freeze_cycles=1 bench_block_cycles=1734 bench_half_cycles=163 synth_cells=89892 die_area_um2=43098 core_area_um2=41287 cell_area_um2=15600 wire_length_um=5.7137e+05 power_mw=74.061 period_ns=0.943 setup_slack_ns=0.000723 hold_slack_ns=0.002163 timed_endpoints=45267 exceptions=10 excepted_endpoints=744 max_delays_ns=5.943
   SIGNOFF FAIL sarnen_me (not signed off): 24 passed; failed: drc, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, electrical, ir, power, lvs, routing, gatesim, bench, mutants and
coverage among them. Slack and drc failed only on the pending rows of f03 and f02, which
named misses that m01 no longer has; the rows were removed. The clock slew miss is real.
The register's leaf net ``net38910`` is driven by ``clock_level_delay38911`` (BUFx12f), a
delay buffer of the tree stage's latency levelling, at (151.1, 18.5) um, while the net's 13
loads span 29 x 79 um and the farthest sits at (126.0, 89.0) um. The levelling's
``insert_buffer`` calls give no location. The lock check is not applicable here because the
clone stands alone; CI runs it.

The project's checks all passed on the final netlist and database:

.. code-block:: text

   FLOORPLAN PASS
   SCAN PASS
   slvt: 129186 cells counted, SLVT share 10.88 % against at most 25 %
   SLVT PASS
   XPROP PASS
   MUTANT EQUIVALENT
   CLOCKS PASS
   VIEWS PASS
   clocks: clk   slow   10664 registers, latency min 514.5 mean 532.9 max 560.7 ps, skew 46.2 ps
   clocks: clk   typical  10664 registers, latency min 387.4 mean 401.7 max 421.7 ps, skew 34.3 ps
   clocks: clk   fast   10664 registers, latency min 316.1 mean 328.9 max 352.1 ps, skew 35.9 ps
   views func TT: 2 clocks, setup WNS 136.4 ps, hold WNS 6.0 ps

The project's clock check judges insertion delay, skew and the SRAM clocks' lead, not slew,
so it passes where sign-off's clock slew item does not.

Second sign-off on the same build
---------------------------------

``signoff run -j 12 --record`` ran again on m01's database with the two stale rows removed
from ``signoff/pending`` (46 minutes):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 818 s
   PASS  drc          3 of 3 items passed, 1552 s
   SIGNOFF FAIL sarnen_me (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one check that fails is the clock slew at ``u_cfg_regs.status[1]``'s clock pin at TT.
