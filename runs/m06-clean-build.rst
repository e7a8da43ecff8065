m06: clean build with the far clock pins split in the tree stage
================================================================

Run m01's one miss was the clock slew at ``u_cfg_regs.status[1]`` (78.84 ps at TT, limit
60 ps). The register lies 95.6 um from the levelling buffer of its leaf net, and the wire
sets the slew. The repeater stage on the routed database could not finish its detailed
route (m02 to m05), so commit 42a49fb moves the cure into the tree stage: after the latency
levelling, each register or macro clock pin farther than 60 um from its driver gets a tree
buffer halfway, which the tree stage's legalization, timing repair and the global-route
stage then take in like any other cell. The repeater stage stays in the chain with its reach
of 80 um and found nothing to do.

A fresh clone of commit 42a49fb, with an empty build folder, ran one command at twelve
threads, as m01 did::

   GRT_ACCEPT=1 make signoff THREADS=12 RECORD=1

It started at 03:05 UTC and ended after 2 hours 50 minutes with exit status 0 and
SIGNOFF PASS. Each stage's wall time is the time stamp of its database.

================== ========= ==============================================================
Stage              Minutes   Result
================== ========= ==============================================================
synthesis          2         89,892 cells before scan and taps
floorplan, grid    1         die 254.18 x 169.56 um, 53.3% with taps
placement          13        108,785 instances, 56.2%, setup -11.2 ps
clock tree         22        2 clock pins split; setup -33.8 ps after the repair, hold
                             -78.2 ps SS, -52.5 ps FF (no hold repair)
global route       31        0 overflow; setup -20.3 ps, hold +22.0 ps SS, +13.3 ps FF;
                             20,652 hold buffers
detailed route     60        0 DRC, 0 unrouted
clock repeaters    1         no clock pin over 80 um from its driver
ECO                7         275 cells one VT faster, 2 one VT slower; no route
finishing          5         setup +0.5 ps SS, hold +9.8 ps SS and +2.9 ps FF (func),
                             +38.8 ps SS and +15.7 ps FF (shift)
sign-off           28        SIGNOFF PASS, 27 checks passed
================== ========= ==============================================================

Placement and the tree stage repeat m01's figures, and the two far pins are the same. At
global route setup reads 1.1 ps better than m01's and SS hold 1.3 ps worse. The machine was faster than m01's: the tree stage's repair took
21 minutes against 44, and the detailed route 60 against 127, at the same thread count.

Tree stage
----------

.. code-block:: text

   cts: 2033 buffers level the registers
   cts: u_cfg_regs.status\[1\]$_SDFF_PN0_/CLK 95.6 um from clock_level_delay38911, a buffer at (138.5, 53.7) um
   cts: u_half_stage.u_tile.incoming_horizontal\[248\]$_DFFE_PP_/CLK 86.1 um from clock_level_delay38646, a buffer at (188.7, 85.3) um
   cts: 2 register clock pins farther than 60.0 um from their drivers
   cts: slow  setup WNS    -33.8 ps, TNS    -6885.1 ps, hold WNS   -78.2 ps

Detailed route and ECO
----------------------

The router needed five passes (18,645, 2,662, 2,123, 127 and 1 violations, then 0).
Extracted, setup read 1.5 ps worse than at global route, where m01 read 9.5 ps better, and
the ECO's VT swaps took it to +0.5 ps:

.. code-block:: text

   route: detailed route done after 3605 s
   route: 0 DRC violations
   clock_eco: 0 register clock pins farther than 80.0 um from their drivers
   eco before: slow  setup WNS    -21.8 ps, TNS     -221.2 ps, hold WNS     9.8 ps
   eco before: fast  setup WNS    194.8 ps, TNS        0.0 ps, hold WNS     0.6 ps
   eco estimate: slow  setup WNS      0.5 ps, TNS        0.0 ps, hold WNS     9.8 ps
   eco estimate: fast  setup WNS    194.8 ps, TNS        0.0 ps, hold WNS     2.9 ps
   eco: SLVT share 10.30 %
   finish func: slow  setup WNS      0.5 ps, TNS        0.0 ps, hold WNS     9.8 ps
   finish func: fast  setup WNS    194.8 ps, TNS        0.0 ps, hold WNS     2.9 ps

Sign-off and the project's checks
---------------------------------

``signoff run -j 12 --record`` ran beside the views and the project's checks at two
threads. The lock check was not applicable in the clone, which has no lock to compare with;
the release run below ran it.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 432 s
   PASS  drc          3 of 3 items passed, 894 s
   PASS  clocks       16 of 16 items passed, 1707 s
   SIGNOFF PASS sarnen_me: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clock slew item now reads 32.09 ps at TT, at ``u_window_store.write_data[119]``, with no
pin over the limit. The project's checks all passed on the final netlist and database:

.. code-block:: text

   FLOORPLAN PASS
   SCAN PASS
   slvt: 129243 cells counted, SLVT share 10.70 % against at most 25 %
   SLVT PASS
   XPROP PASS
   MUTANT EQUIVALENT
   clocks: clk   slow   10664 registers, latency min 511.5 mean 531.7 max 560.9 ps, skew 49.4 ps
   clocks: clk   typical  10664 registers, latency min 384.7 mean 400.7 max 425.9 ps, skew 41.2 ps
   clocks: clk   fast   10664 registers, latency min 314.6 mean 328.0 max 353.7 ps, skew 39.2 ps
   CLOCKS PASS
   VIEWS PASS

======================================== ================ ================
Figure                                   m01              m06
======================================== ================ ================
Clock slew at TT, worst register pin     78.84 ps         32.09 ps
Setup at SS, sign-off                    +0.72 ps         +0.50 ps
Hold, sign-off (worst corner, FF)        +2.16 ps         +2.91 ps
``clk`` skew at SS, project's check      46.2 ps          49.4 ps
``clk`` insertion delay at SS, latest    560.7 ps         560.9 ps
Power at TT, sustained workload          74.06 mW         74.07 mW
SLVT share, final netlist                10.88%           10.70%
Sign-off verdict                         SIGNOFF FAIL     SIGNOFF PASS
Wall time of ``make signoff``            5 h 42 min       2 h 50 min
======================================== ================ ================

The skew at SS rose by 3.2 ps, since the two split pins now arrive later than the rest of
their leaf nets. The source SRAM gate's clock input (80.98 ps at TT on m01, 164 um from its
tap) and the tree-buffer inputs of the ``u_half_stage`` gated branch were not read again;
sign-off's slew item counts register and macro clock pins only, and the electrical check
passed every pin against the kit's 320 ps.

Release run
-----------

``signoff run signoff/sarnen_me.toml --release -j 14`` then ran on the same build from the
repository, so that the lock check ran, with its own output folder (26 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 1572 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sarnen_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

``make views`` wrote the views from the final database, and ``make check-views`` loaded
each in the tool that consumes it: the abstract and the three timing models in OpenROAD
with a one-instance top, the GDS in KLayout, and the netlist with each corner's SPEF and
each mode's SDC in OpenSTA.

.. code-block:: text

   views: LEF macro sarnen_me, 254.18 x 169.56 um
   views: supply pin VDD, 12 shapes on M9
   views: signal pins west 372, north 37, east 66, south 117
   views: obstructions on M1, M2, M3, M4, M5, M6, M7, M8
   views: top sarnen_me_top linked, u_block is a sarnen_me
   views: SS model, 594 pins, clocks clk and pclk, 988 arc sets, ports timed against clk 477 and pclk 61, area 43098.4 um2
   views: GDS top sarnen_me, 254.18 x 169.56 um at (0.00, 0.00)
   views: 257264 placed cells, 128014 of them filler, decap or tap; without layout: fakeram7_64x256, fakeram_256x128
   views func SS: 2 clocks, setup WNS 0.5 ps, hold WNS 8.8 ps
   views func TT: 2 clocks, setup WNS 132.8 ps, hold WNS 5.7 ps
   views func FF: 2 clocks, setup WNS 193.4 ps, hold WNS 2.9 ps
   views shift SS: 2 clocks, setup WNS 2424.0 ps, hold WNS 38.8 ps
   views shift FF: 2 clocks, setup WNS 2626.2 ps, hold WNS 15.7 ps
   VIEWS PASS

The SRAMs have no layout in the kit, so the GDS holds them as empty cells, as sign-off's
drc and lvs note.

``m06-layout.png`` and ``m06-layout-small.png`` are drawn from this run's GDS by
``scripts/layout_picture.py``.
