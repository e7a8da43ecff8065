h01: the hold buffers of m08, measured
======================================

Run h01 measured the 18,933 hold delay buffers (``route_hold_delay*``, BUFx2_ASAP7_75t_R)
that the global-route stage put into m08, on m08's own databases. No flow stage ran and no
database was written. ``scripts/measure_hold.tcl`` reads each database with the flow's
``setup.tcl``, so the Liberty of both corners, the ``func`` constraints, the wire RC and the
routing layers are the flow's own, and those scripts and constraints are the same as in
m08's commit. It runs one step a session, chosen by ``HOLD_STEP``, with ``FLOW_DIR`` at
m08's build folder and ``HOLD_OUT`` at a scratch folder for its tables, from the
repository's root at four threads::

   HOLD_STEP=classify FLOW_DIR=<m08>/build/flow HOLD_OUT=<scratch> \
     openroad -threads 4 -exit scripts/measure_hold.tcl

============ ================ ===========================================================
Step         Database         Timing
============ ================ ===========================================================
``classify`` ``7_final.odb``  ``7_final.spef`` read into each corner (``read_parasitics``
                              of ``routed_stage.tcl``, as the finishing stage reads it)
``cause``    ``5_cts.odb``    a new ``global_route`` with ``routing_layers.tcl``, then
                              ``estimate_parasitics -global_routing``
``margin``   ``5_grt.odb``    the global routes stored in the database, then the
                              extracted slacks that ``classify`` kept
``cells``    none             the kit's INVBUF Liberty at SS, TT and FF
============ ================ ===========================================================

Each step took under five minutes. The readings match the flow's logs. ``classify`` gives
the finishing stage's figures, ``cause`` the global-route stage's first reading and
``margin`` its last one.

.. code-block:: text

   classify final: fast  setup WNS    187.7 ps, TNS        0.0 ps, hold WNS     2.1 ps
   cause grt: slow  setup WNS    -88.0 ps, TNS   -62668.7 ps, hold WNS   -40.0 ps
   cause grt: fast  setup WNS    186.6 ps, TNS        0.0 ps, hold WNS   -41.8 ps
   margin grt: slow  setup WNS    -38.0 ps, TNS    -4622.2 ps, hold WNS    18.3 ps
   margin grt: fast  setup WNS    184.6 ps, TNS        0.0 ps, hold WNS    15.0 ps

Where the buffers sit
---------------------

Each buffer was followed through further hold buffers to the pins that it delays. Each
such pin was classed by its worst extracted hold path at either corner, and a path that
starts at an input port counts as a port path whatever pin it ends on. A pin inside the
logic is classed by the endpoint of its worst hold path. Every chain ends on exactly one
pin.

============================================== ======== ======= =============
Class (h01, ``7_final.odb``)                   Buffers  Pins    Buffers a pin
============================================== ======== ======= =============
SI of a scan flop, from a register             12,465   6,566   1.9
D of a flop, from a register                   3,525    2,329   1.5
SRAM write data (503 pins) and write enable    751      506     1.5
D of a flop, from an input port                2,086    431     4.8
SI of a scan flop, from ``scan_in``            30       11      2.7
gate input on the short branch to a D pin      76       70      1.1
total                                          18,933   9,913
============================================== ======== ======= =============

By pin type alone the count is 12,495 SI, 5,611 D, 751 SRAM and 76 gate inputs. That
count hides the port paths, which have a cause of their own and take 2,116 buffers. Of
these, ``src_data`` takes 1,143 on 240 pins, ``win_data`` 674 on 121, ``seed_data`` 161 on
32 and ``scan_in`` 30 on 11, with the APB, valid and stall inputs the rest. Port paths get
4.8 buffers a pin because they miss by more and because m08's ``hold_buffers.tcl`` gives
them 10 ps more margin. The SRAM
buffers sit on the source macro (225), window macros 0 and 1 (231 and 212) and the other
four window macros (83). The 76 gate-input buffers sit on inputs of AOI21, AO21, OAI21 and
similar gates, on the short branch of a path to a D pin.

Why the endpoints missed
------------------------

On ``5_cts.odb`` after global routing, every hold check of both corners (22,626 each) was
split into parts that add up to its slack. The launch latency is the early clock arrival at
the launching register, or for a port the arrival of the register that the input delay is
referenced to. The capture latency is the late arrival at the capturing pin. The skew below
is capture minus launch minus the CRPR credit, as the check sees it. Its OCV share was
measured by setting the derates of the clock paths to 1.0 and reading every endpoint's
slack again. The data OCV, from the derates on the data path and the macros, is 1 to 4 ps
in every class and is left inside the data figures. The slack is clock-to-Q plus data
minus skew, hold time and the 8 ps uncertainty.

Means of the checks under 15 ps at FF (h01, ``5_cts.odb`` after global route, ps):

========================== ====== ======= ======= ===== ===== ===== ====== ===== ===== ======
Class                      Checks Launch  Capture CRPR  Skew  OCV   Clk-Q  Data  Hold  Slack
========================== ====== ======= ======= ===== ===== ===== ====== ===== ===== ======
SI, different clock gates  5,143  272.9   315.0   18.2  23.8  16.1  32.1   0.3   4.9   -4.3
SI, one gate, two leaves   1,498  273.1   315.9   31.9  11.0  6.5   33.6   0.3   5.1   +9.8
SI, one leaf net           7      271.7   314.3   41.1  1.5   0.2   29.5   0.1   5.5   +14.5
D                          2,350  272.8   315.4   18.4  24.1  16.1  32.1   7.8   4.9   +2.8
SRAM                       456    271.9   282.2   16.7  -6.5  15.1  33.3   22.8  50.0  +4.5
input port                 434    260.3   294.1   0.0   33.8  27.7  0.0    23.4  5.2   -23.7
========================== ====== ======= ======= ===== ===== ===== ====== ===== ===== ======

The same at SS, where no SRAM check and no scan pair on one leaf falls under 15 ps:

========================== ====== ======= ======= ===== ===== ===== ====== ===== ===== ======
Class                      Checks Launch  Capture CRPR  Skew  OCV   Clk-Q  Data  Hold  Slack
========================== ====== ======= ======= ===== ===== ===== ====== ===== ===== ======
SI, different clock gates  3,671  449.4   524.8   29.6  45.8  27.8  61.6   0.2   6.8   +1.2
SI, one gate, two leaves   30     446.2   529.8   49.2  34.4  14.5  61.4   0.2   7.6   +11.6
D                          505    448.3   528.2   28.5  51.4  28.7  58.7   15.2  4.3   +10.1
input port                 429    431.3   486.2   0.0   54.9  45.9  0.0    46.6  5.1   -21.4
========================== ====== ======= ======= ===== ===== ===== ====== ===== ===== ======

In the scan and D rows the medians lie within about 3 ps of these means. The SRAM and port
rows mix macros and port groups on different parts of the tree, and spread wider (at FF the
SRAM skew has a median of -13.1 ps and the port launch one of 275.2 ps). Counted by
endpoint at the worse corner, 6,648 scan inputs, 2,350 D pins, 456 SRAM pins and 435 port
paths were under 15 ps, and 3,476, 757, 132 and 429 of them under zero. The stage's own
first round, after its setup repair, found 9,826 endpoints.

**Scan paths.** The chains are stitched by placement, so a chain steps from one clock gate's
registers to another's. Of the 6,648 scan inputs under 15 ps, 5,143 are launched from a
register outside the capturing register's clock gate, 1,498 under the same gate from
another leaf net, and 7 from the same leaf net. Across gates the two clock paths part near
the root, so CRPR gives back only 18 ps, and the derates on the unshared parts take 16 ps
at FF. Nominal skew adds another 8 ps, and the path has nothing but clock-to-Q to set
against it. The worst scan input at FF crosses from the search control's gate to the
half-sample stage's, whose leaf buffer is slow:

.. code-block:: text

  10.99  217.90 ^ u_search_ctrl.u_clock_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
   0.84  270.03 ^ u_search_ctrl.cand_distortion[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  29.82  299.85 v u_search_ctrl.cand_distortion[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.17  300.02 v u_half_stage.u_accumulate.tile_value[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
  15.73  178.91 ^ u_half_stage.u_clock_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
  59.49  304.90 ^ clkbuf_leaf_66_u_half_stage.gated_clk/Y (BUFx12f_ASAP7_75t_L)
   2.05  330.72 ^ u_half_stage.u_accumulate.tile_value[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -7.32  331.39   clock reconvergence pessimism
   5.18  336.58   library hold time
         -36.56   slack (VIOLATED)

A scan pair on one leaf net holds by the Liberty alone. Over all 3,304 such pairs, hold
slack at FF has a mean of +22.0 ps, a median of +20.6 ps and a minimum of +14.1 ps, and at
SS a mean of +52.7 ps, a median of +49.7 ps and a minimum of +39.9 ps. The review's figure
of about +20 ps at FF is therefore the median, and 7 pairs lie under the 15 ps margin. On
the extracted final design the 3,299 such pairs without a hold buffer read a median of
+20.2 ps and a minimum of +12.7 ps at FF, and +48.9 and +39.0 ps at SS (joined from the
tables of the ``cause`` and ``classify`` steps). The worst pair at global route, with the
tree above the leaf left out, reads:

.. code-block:: text

  11.44  274.11 ^ clock_level_delay39321/Y (BUFx12f_ASAP7_75t_L)
   0.63  274.73 ^ u_half_stage.u_tile.active_vertical[490]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  30.08  304.81 v u_half_stage.u_tile.active_vertical[490]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   0.10  304.92 v u_half_stage.u_tile.active_vertical[570]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
  13.20  316.99 ^ clock_level_delay39321/Y (BUFx12f_ASAP7_75t_L)
   3.01  320.01 ^ u_half_stage.u_tile.active_vertical[570]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
 -42.89  285.12   clock reconvergence pessimism
   5.72  290.84   library hold time
          14.08   slack (MET)

Pairs under one gate from two leaves have a median of +12.4 ps at FF and a minimum of
-5.5 ps. Of the 3,476 scan inputs under zero, 3,442 cross a clock gate, 34 share one and
none shares a leaf.

**D paths.** They miss for the same reason. Of the 2,350 under 15 ps at FF, 2,305 are
launched outside the capturing register's clock gate, and their logic (7.8 ps at FF) does
not cover the 24 ps of skew. Only 505 are under 15 ps at SS.

**SRAM paths.** The macros ask for 50 ps of hold on every input at both corners, because
their view is typical only. Their clocks arrive 21.6 ps early on the nominal tree, but the
derates take 15.1 ps of it, which leaves 6.5 ps against the 50 ps. Clock-to-Q and the write
data logic (56 ps at FF) then leave +4.5 ps on average, under the 15 ps margin, and 132
pins miss outright. At SS the data path is long enough, so only FF misses. These figures
rest on the macros' typical view and are estimates.

**Port paths.** The minimum input delay of 0 is referenced to the register at the clock's
mean arrival, so neither side's clock path is shared and CRPR gives nothing back. The
derates on both full latencies take 27.7 ps at FF and 45.9 ps at SS, and on the nominal
tree the capturing registers sit 6 ps (FF) to 9 ps (SS) later than the reference. The
input buffer and the port's driving cell give 23 ps at FF against that:

.. code-block:: text

   0.96  275.15 ^ u_half_stage.u_tile.active_diagonal[336]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.00  275.15 v input external delay
   4.51  279.66 v win_data[87] (in)
  12.92  292.58 v input535/Y (BUFx4f_ASAP7_75t_R)
   0.04  292.62 v u_window_store.write_data[87]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   2.06  321.04 ^ u_window_store.write_data[87]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.00  329.04   clock reconvergence pessimism
   5.34  334.38   library hold time
         -41.76   slack (VIOLATED)

With every derate set to 1.0, hold on the same wires reads +6.3 ps at SS and -11.2 ps at
FF, against -40.0 and -41.8 ps.

Buffers at other margins
------------------------

m08's global-route stage gives each endpoint one buffer for every 12 ps that it lacks,
with 10 ps more margin on port paths. Applied to the checks above at the worse corner,
that rule gives 18,783 buffers at the 15 ps margin, within 1% of the 18,933 that the stage
placed after its setup repair, so it serves to count the buffers at other margins (h01,
``5_cts.odb`` after global route, port paths 10 ps above the margin shown):

============ ============== ============== ============== ============== =========
Margin       SI             D              SRAM           Input port     Total
(ps)         (ends, cells)  (ends, cells)  (ends, cells)  (ends, cells)  cells
============ ============== ============== ============== ============== =========
0            3,476  4,589   757  794       132  134       433  1,419     6,936
5            4,641  6,865   1,460  1,622   203  229       435  1,646     10,362
10           5,596  9,384   1,990  2,544   334  440       435  1,824     14,192
15           6,648  12,517  2,350  3,641   456  645       435  1,980     18,783
============ ============== ============== ============== ============== =========

Scan pairs on one leaf net take almost none of these cells at any margin. The scan cells
go to pairs on different leaves, nearly all of them under different clock gates, 4,589 to
reach zero and 7,928 more for the 15 ps margin.

Hold margin from global route to extraction
-------------------------------------------

The margin step times ``5_grt.odb`` on the routes that the global-route stage stored with
it, which reproduces that stage's last reading exactly. A new global route on the same
database read FF hold at +11.2 ps against the stage's +15.0 ps, so the stored routes were
used. Between the two databases the ECO stage changed the VT of 374 cells (368 faster for
setup, 6 slower for hold). Those 374 cells were given their final masters on the
global-route database before the comparison, so the difference below is the wires alone.
Without that step the figures move by 0.2 ps or less, except at the SRAM pins (mean
-6.4 ps, 1st percentile -17.6 ps, minimum -22.1 ps), where the ECO slowed cells for hold.

Extracted minus global-route hold slack, for each endpoint under 30 ps at global route
(h01, ps):

=========== ====== ========= ====== ===================== ========= ========
Class       Corner Endpoints Mean   1st percentile        Minimum   Extracted
                                                                    minimum
=========== ====== ========= ====== ===================== ========= ========
SI          FF     9,370     -0.4   -6.9                  -13.6     +8.4
D           FF     3,690     -0.7   -5.6                  -8.0      +9.7
SRAM        FF     493       -6.7   -19.5                 -23.8     +2.1
input port  FF     129       -1.7   -9.0                  -11.6     +17.5
SI          SS     5         -5.0   \-                    -7.7      +10.6
D           SS     4         -2.6   \-                    -4.2      +22.6
=========== ====== ========= ====== ===================== ========= ========

The 15 ps margin covers the extraction shift of the register paths with 8 ps or more to
spare at the 1st percentile, and the port paths' 25 ps with 16 ps. The SRAM pins lose
more. Window macros 0, 1, 4 and 5 lose 10 to 12 ps on average and up to 23.8 ps, while
the source macro loses 1.1 ps. Which wires cause the loss was not traced. At SS too few
endpoints are near the margin to give a distribution.

Delay cells against the hold buffer
-----------------------------------

Each cell was timed alone from a port with a 20 ps slew into 1.5 fF, with no wire, in
OpenSTA on the RVT INVBUF Liberty of each corner. Area and input capacitance are the
Liberty's, and leakage is the state-independent ``leakage_power`` value of each cell.

========= ======= ============== ============= ============= ============= ================
Cell      Area    A at SS/TT/FF  SS rise/fall  TT rise/fall  FF rise/fall  Leakage SS/TT/FF
          (um2)   (fF)           (ps)          (ps)          (ps)          (pW)
========= ======= ============== ============= ============= ============= ================
BUFx2     0.0729  0.51/0.53/0.58 30.1/33.2     22.3/24.0     17.2/18.3     1886/136/87
HB1xp67   0.0583  0.30/0.32/0.34 39.7/40.3     27.9/28.5     20.6/21.4     707/51/33
HB2xp67   0.0729  0.45/0.48/0.52 54.6/61.8     38.3/42.2     28.7/31.1     562/42/29
HB3xp67   0.0875  0.57/0.60/0.66 70.9/86.0     49.2/57.1     36.7/41.3     528/40/28
HB4xp67   0.1021  0.68/0.72/0.80 88.8/112.3    61.0/73.7     45.4/52.6     514/40/28
========= ======= ============== ============= ============= ============= ================

At FF, HB1xp67 gives 3 ps more delay than BUFx2 at 80% of its area and under 40% of its
leakage. HB4xp67 gives 2.7 times the delay at 1.4 times the area. The delay cells grow
more from FF to SS (2.1 times for HB4xp67 against 1.8 for BUFx2), so each picosecond of
hold that they buy at FF costs about two of setup at SS. In m08's flow the ``*xp*``
pattern of ``setup.tcl`` kept all four out of use.

The floor for release 1.2
-------------------------

The same checks give the fewest hold cells that the design can need once the chains follow
the tree (h02) and the margins follow the table above: 10 ps, and 20 ps on SRAM pins and
on port paths. Each endpoint is counted with the delay cells of the global-route stage,
the fewest whose in-place delays at FF (12 ps for BUFx2, 14, 20, 26 and 32 ps for HB1xp67
to HB4xp67) cover what it lacks. A scan pair's need follows from how its two registers share
the tree:

================================== ========= ================ ================ =========
Scan pairs at FF                   Pairs     Under 10 ps      Cells a pair     Cells
                                   (m08)                                       after h02
================================== ========= ================ ================ =========
different clock gates              5,235     4,972 (95%)      0.98             77 for 79
one gate, two leaf nets            2,154     624 (29%)        0.29             217 for 748
one leaf net                       3,304     0                0                0
================================== ========= ================ ================ =========

The chains of h02 cross between clock gates 79 times and between leaf nets of one gate 748
times, so the scan inputs need about 294 cells. The other classes do not depend on the
chains. At the new margins D pins need 1,990 cells on 1,990 endpoints, port paths 829 on
438 and SRAM pins 476 on 474. The floor is therefore about 3,590 cells, against 18,933 in
m08 and the cap of 6,000. It rests on the checks before the global-route stage's setup
repair, whose VT swaps make some short paths faster, and on estimated in-place delays, so it
is an estimate and not a bound.

What was not checked
--------------------

Only ``func`` mode was measured. The shift mode's hold and the TT corner were not read,
and neither was the delay that each hold buffer gives in place, with its own load and slew.
The delay cells were timed without wires and were not tried in the flow. The causes were
read before the global-route stage's own repairs (slews and setup), whose sizing and VT
swaps move some short paths, so the endpoints under 15 ps there are not exactly the set
that the stage buffered (9,913 buffered pins against 9,889 endpoints under 15 ps). The OCV
split comes from slacks with the derates removed, not from the unshared latencies of each
path. The two agreed on the one path worked by hand (24.5 ps). Sharing was judged by the
leaf driver and the nearest clock gate of each register.
