===========================
Sarnen-ME integration notes
===========================

``sarnen_me`` is the motion vector search unit of one encoder pipe. The chip carries two
copies of the same hardened block, built once from this repository, and you place it as a
hard macro. This guide gives what you need to place the two copies, connect their supplies
and clocks, and close timing and test around them. The behaviour at the ports is specified
in ``interface.rst``.

Every measured figure is collected in the table under `Figures`_, with the run that made it,
so that the table alone changes after a rebuild. The figures are those of run m13, the
build of release 1.4 (see ``runs/m13-release-build.rst``), except where the table names
another run.

Views
=====

``make views`` writes the hand-off views from the final database into ``build/views``. Each
view is written in an OpenROAD session of its own (the GDS stream runs KLayout from that
session):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``sarnen_me.gds``
     - Routed layout with filler, decap and tap cells, streamed from the final database. The
       SRAM cells are empty, because the kit's fakeram macros have no layout.
   * - ``sarnen_me.lef``
     - Abstract: outline, signal pins, the M9 supply pins and the obstructions.
   * - ``sarnen_me_SS.lib``, ``_TT``, ``_FF``
     - Timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). The cell's
       area is the die's area.
   * - ``sarnen_me.v``
     - Final netlist without filler, decap and tap cells, for timing and simulation.
   * - ``sarnen_me_physical.v``
     - Final netlist with every instance and its supply pins, for LVS and physical tools.
   * - ``sarnen_me_SS.spef``, ``_TT``, ``_FF``
     - Parasitics extracted from the routed database, one file per corner. The kit has one set
       of extraction rules, so the three files hold the same values.
   * - ``sarnen_me_func.sdc``
     - Functional constraints as the block was closed.
   * - ``sarnen_me_shift.sdc``
     - Scan shift constraints.

Each timing model is written in a session that loads its corner alone, because with several
corners loaded the fast model took the slow corner's clock-to-output delays, which would hide
hold misses at the top. The models are timed from constraints without a driving cell on the
ports, because the tool adds the driver's delay to every arc. The two SDC files are resolved
against the final clock tree. Each port budget names, as its reference pin, the register whose
clock arrival is nearest the mean at SS, TT and FF.

The SRAM macros have a typical timing view only and take a 10% derate. Every figure that
rests on their models is marked as an estimate in the table.

Placing the block
=================

The outline is in the table. The abstract obstructs M1 to M8 over the whole block, except
the keep-out corner on M1 to M5, and leaves M9 to the supply pins. Route no top-level signal
across the block.

Signal pins sit on the edges that face the neighbouring units:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12

   * - Interface
     - Edge
     - Layer
     - Pins
   * - Window fill (``win_*``) and source fill (``src_*``)
     - west
     - M4
     - 372
   * - Seeds (``seed_*``), ``stall``, ``clk`` and ``rst_n``
     - north
     - M5
     - 37
   * - Results (``res_*``)
     - east
     - M4
     - 66
   * - APB (``apb_*``), ``pclk``, ``presetn`` and test (``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``)
     - south
     - M5
     - 117

``clk`` sits at the middle of the north edge. The exact pin positions are in the LEF. A
mirrored copy keeps its pins on the tracks when you place it with ``place_macro``.

Keep-out and process monitor
----------------------------

The south-east corner of each copy is kept free for the chip's process monitor: a 15 x 15 um
region plus a 2 um halo, counted from the core's corner, holds no cells of the block. Its
routing blockage on M1 to M5 runs on to the die's south and east edges, and the abstract
leaves exactly that rectangle open on M1 to M5 (see the table). Place the monitor there by
hand, as a fixed instance, and reach it from the south or the east on M1 to M5. The block
may route on M6 and M7 above it.

Supplies
========

The supply pins are the block's own M9 straps, ``VDD`` and ``VSS``, which run north to
south. Connect the chip's grid to every strap. M8 carries the block's own mesh under them,
so your grid must not put M8 over the block.

The static IR-drop limit of 3% per rail belongs to the block alone. It is measured from
ideal supplies at the block's M9 pins, with the power of the sustained workload. The drop of
your grid up to those pins adds to the block's own, so a cell inside the block sees both.
Plan the chip's grid with the block's measured drop from the table.

Clocks
======

``clk`` (0.943 ns in ``func``) and ``pclk`` (10 ns) are asynchronous to each other. In
``func`` mode ``clk`` must run at least four times as fast as ``pclk``. In ``shift`` both run
at 5 ns. Each has its own tree inside the block, rooted at its pin. The
insertion delay in the table is the mean arrival at the block's registers, counted from the
clock edge at the input of a ``BUFx4_ASAP7_75t_R`` that drives the pin, and the skew is the
spread of those arrivals. The SRAM clocks are left out of both, because they are built to
arrive a few tens of picoseconds early.

Balance your tree so that the registers of the top that exchange data with a copy are
clocked at that copy's mean arrival, at every corner. That is, each copy's ``clk`` pin must
see the edge earlier than your own registers by the copy's insertion delay. The two copies
serve separate pipes and exchange no data, so they need no balance against each other, but
each needs its own. The timing models carry the insertion delay in their arcs, so a top
timed with them shows what is left unbalanced. A flat timing of the top with ``sarnen_me.v``
and the SPEF of each copy is more exact but slower.

Port budgets
============

Each budget is the share of the clock period that belongs to the logic outside the block.
It counts from the mean clock arrival at the block's registers, at the same corner:

.. list-table::
   :header-rows: 1
   :widths: 28 14 29 29

   * - Interface
     - Clock
     - Input (max, min)
     - Output (max, min)
   * - Window and source fill
     - clk
     - 424 ps, 0
     - 424 ps, 0
   * - Seeds
     - clk
     - 377 ps, 0
     - 377 ps, 0
   * - ``stall``
     - clk
     - 519 ps, 0
     - \-
   * - Results
     - clk
     - 472 ps, 0
     - 472 ps, 0
   * - APB
     - pclk
     - 4.0 ns, 0
     - 4.0 ns, 0
   * - ``scan_in[k]``, ``scan_out[k]``
     - the clock of chain k
     - 40% of the period, 0
     - 40% of the period, 0
   * - ``scan_en``, ``test_mode``
     - clk and pclk
     - 40% of each period, 0
     - \-

A budget holds in both directions of an interface, so a ready output is held to the same
figure as the data that it answers. An input that arrives 424 ps after the mean arrival
leaves the block the rest of the period, less the 28 ps setup uncertainty. An output is valid
at the pin no later than its budget before the next mean arrival. The minimum of 0 means that
your logic must not change an input before the block's mean arrival plus the 8 ps hold
uncertainty. Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to
drive 5 fF.

Test
====

The block has 16 scan chains. ``scan_in[k]`` and ``scan_out[k]`` are the ends of chain *k*.
Chains 0 to 14 hold the clk registers and shift on ``clk``, and chain 15 holds the pclk
registers and shifts on ``pclk``. Their lengths are in the table. Shift with ``scan_en`` and
``test_mode`` at 1 and both clocks at 5 ns. In ``test_mode`` the reset synchronizers are
bypassed, so ``rst_n`` and ``presetn`` act on the registers directly. Every clock gate takes
``scan_en`` on its test pin, and the SRAM enables are held off while ``scan_en`` is high.
The chains invert at every stage, because ASAP7's scan flop has an inverted output only.
The reset and crossing synchronizers are not on any chain.

In ``func`` hold ``scan_en`` and ``test_mode`` at 0.

Resets
======

Each domain has its own reset, asserted asynchronously and released inside the block through
a two-stage synchronizer. You can assert either one alone:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - What
     - ``rst_n`` alone
     - ``presetn`` alone
   * - clk-domain state and the configuration registers
     - Cleared. SRAM contents are undefined afterwards.
     - Unaffected
   * - ``win_ready``, ``src_ready``, ``seed_ready``, ``res_valid``
     - Low from ``rst_n`` falling until the second clk edge after it rises (the third if the
       synchronizer resolves late)
     - Unaffected
   * - APB port
     - Every access completes at once with ``apb_pslverr`` and no effect while the core is in
       reset
     - Accesses wait, registers unaffected

Hold ``rst_n`` low for at least 8 clk cycles and 4 pclk cycles, and ``presetn`` low for at
least one pclk cycle. No port accepts a transfer
while the logic behind it is in reset. After ``rst_n`` the block expects a window load
before the first block. The exact edges are given in ``interface.rst``.

Stall
=====

``stall`` is registered at the pin. When it is sampled high, every register, clock gate and
SRAM of the clk domain holds from the next edge, and the ready outputs and ``res_valid`` are
low, so no transfer completes during the stall. The specification allows at most three
cycles from the pin to the hold, and the mode-decision unit sizes its skid buffer on that
figure. The bench measures the freeze at the pins during the sustained workload (see the
table). The stall changes no result.

Metal-only fixes
================

The block carries spare cells and a metal revision, so that a fault found after the masks
are made can be mended in the metal and via layers alone. You can find every spare and
strap in ``doc/spare_map.rst``, which is written from the release's final database:

* Dense islands of INVx1, NAND2x1 and NOR2x1 on an 18 um grid, and at half that spacing
  where registers crowd. Every register lies within 20 um of each of the three kinds, so
  that the wire of a connection driven by one of them adds at most 20 ps at SS.
* Full islands of INVx3, BUFx2, BUFx4f, AOI21x1, OAI21x1, XOR2x2 and XNOR2x2 on a 36 um
  grid, and spare SDFHx1 flops on a 72 um grid. The spare flops are clocked by ``clk`` and
  sit on the scan chains, with D tied.
* A TIELOx1 in each island, on every spare input. The spare outputs are open.
* Eight revision straps, the ID register's low byte, each a tie cell beside a partner of the
  other level and an inverter spare.

The ID register reads 0x534D_4501 on releases 1.3 and 1.4, which share one base layer set.
Its low byte counts the metal fixes of one base layer set, so the first metal fix of that
base reads 0x534D_4502. It does not tell releases 1.2, 1.3 and 1.4 apart, which read the
same value.

A fix is a change list on the released final database, applied by the fix stage
(``flow/scripts/metal_fix.tcl``) with three kinds of line::

   connect spare_x155y011_nor2 A _141286_/Y    # join a pin to the net of a driver pin
   disconnect u_block.reg D                     # take a pin off its net
   revision 0x02                                # set the metal revision

The stage may move pins between nets and route the changed nets. It adds, removes, moves
and resizes no cell, fill included, and stops with the reason on a change that would need
one. Every other net stays as routed, and the M8 and M9 grid with its vias is unchanged.
Each fix gets its own sign-off configuration with the locked limits, a ``[frozen]`` table
that keeps the base layers, placement, clock tree, pins, pin order, outline and ports, and
goals of zero cells added, removed, resized and moved. The frozen check's ``nets_rerouted``
must equal the number of nets that the stage reports as changed. Hold after a fix rests on
the choice of spares and routes, because no hold cell can be added. ``make eco-drill`` runs
the whole path on a copy with a planted fault (drill d01), and its configuration
``eco/drill/sarnen_me_drill.toml`` is the pattern for a real fix.

Figures
=======

The figures below come from run m13, the build of release 1.4 in one command from a fresh
clone of commit 4c25468, whose sign-off gave SIGNOFF PASS. Runs m11 and m12 built the same
design for release 1.3 with the same figures. An entry marked *estimate* rests on the SRAMs'
typical-only models or their stated power.

.. list-table::
   :header-rows: 1
   :widths: 28 46 12 14

   * - Figure
     - Value
     - Run
     - Source
   * - Die outline
     - 254.178 x 169.56 um (43,098 um\ :sup:`2`, 1.5:1): a core of 612 rows by 4,627 sites
       and 2.16 um margins
     - m13
     - floorplan
   * - Keep-out open on M1 to M5
     - x 235.02 to 254.18 um, y 0 to 19.16 um
     - floorplan script
     - LEF
   * - Supply pins
     - 12 ``VDD`` and 12 ``VSS`` straps on M9, 1.6 um wide, at a 21.6 um pitch
     - f02 (g01 changed only the M5 to M8 via stacks)
     - LEF
   * - Static IR drop
     - ``VDD`` 1.22% (8.6 mV of 0.7 V), ``VSS`` 1.02% (7.1 mV), *estimate*
     - m13
     - ir
   * - Power at the sustained workload
     - 72.8 mW at TT in ``func``, *estimate*
     - m13
     - power
   * - ``clk`` insertion delay, SS / TT / FF
     - mean 400.4 / 300.2 / 244.7 ps, latest 439.1 / 329.5 / 268.7 ps
     - m13
     - clocks
   * - ``clk`` skew, SS / TT / FF
     - 60.2 / 43.3 / 36.4 ps
     - m13
     - clocks
   * - ``pclk`` insertion delay, SS / TT / FF
     - mean 105.3 / 77.3 / 61.8 ps
     - m13
     - clocks
   * - ``pclk`` skew, SS / TT / FF
     - 8.9 / 6.5 / 5.1 ps
     - m13
     - clocks
   * - ``clk`` port registers off the mean
     - 34.5 / 25.1 / 19.6 ps at SS / TT / FF (limit 47.15 ps), from sign-off's
       port skew
     - m13
     - clocks
   * - Block slack in ``func``, extracted
     - setup +12.8 ps at SS; hold +3.9 ps at SS, +5.2 ps at TT, +3.0 ps at FF
     - m13
     - slack
   * - Block slack in ``shift``, extracted
     - hold +31.6 ps at SS, +8.4 ps at FF
     - m13
     - finishing stage
   * - Scan chain lengths
     - 711 or 712 flops (chains 0 to 14, with the six spare flops), 49 flops (chain 15)
     - m13
     - scan
   * - Stall freeze at the pins
     - 1 cycle (limit 3)
     - m13
     - bench

The sources are the checks of the sign-off run on m13 (``signoff run``, its ``ir``,
``power``, ``slack``, ``clocks`` and ``bench`` checks), the project's clock check (``make check-clocks``, which
counts from the edge at the input of the driving buffer), the project's scan check, the
finishing stage's timing, the abstract and the floorplan. The timing-model sessions of
``make views`` count from an ideal edge at the pin, so their insertion delays read about
25 ps below the figures above at SS (375.6 ps mean at SS in m13). The power check ran the
sustained workload (one 64x64 region of sixteen blocks with 32 seeds each and random stall)
on the routed netlist at TT. The SRAMs' share of it comes from their typical Liberty and the
specification's 4 mW per window macro and 5 mW for the source macro, so power and drop are
estimates.

Rebuilding the views
====================

``make views`` writes every view from ``build/flow/7_final.odb``, and ``make signoff``
writes them as part of the whole build. To write them from another finished build without
running any stage again, give make its folder and mark its database as up to date::

   make views FLOW=path/to/flow -o path/to/flow/7_final.odb

The seven sessions (GDS, netlists and abstract, three timing models, two constraint sets)
take about 20 minutes on four threads. ``make check-views`` then loads each view once in the
tool that reads it and prints ``VIEWS PASS`` or ``VIEWS FAIL``:

* the LEF and the three Liberty models in OpenROAD, under a top with one instance of the
  block (``tests/cases/check_views/sarnen_me_top.v``), with every signal pin on its edge,
  the supplies on M9 and the models' pins, clocks and area held to the abstract,
* the GDS in KLayout, held to the abstract's outline,
* the netlist with each corner's SPEF and each mode's SDC in OpenSTA, with every driver that
  has a load annotated.

``make check-views-bad`` runs the same check with a truncated LEF in place of the abstract
and passes only if the check fails.
