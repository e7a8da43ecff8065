=======================
Sarnen-ME specification
=======================

Sarnen-ME is the integer and half-sample motion search unit of one pipe of a VVC 4:4:4
screen-content encoder. For each 16x16 block of 10-bit video it reads a 72x72 reference
window in three full-resolution planes (Y, Cb, Cr), scores up to 32 seed vectors and the
two positions to the right of each, refines the best integer vector to half-sample
precision and returns two result words, each with a cost and a vector. The block is one flat
level, ``sarnen_me``, in ASAP7 at 1.06 GHz (0.943 ns) at the slow corner (SS, 0.63 V,
100 C). The chip carries two copies, one per encoder pipe.

The ports, word formats, registers and the behaviour at the ports are given in
``interface.rst``. This document gives the function bit for bit, the throughput, and the
physical design. The reference model (``model/sme_model.py``) implements the same rules.


Function
========

A block is described by a header on the seed stream, 32 words of source on the source port,
and the window that was last transferred on the window port. When the block starts, its
header is copied together with the current lambda, and the two stages run one after the
other:

#. The integer stage scores every seed and the ``LANES - 1`` positions to its right with the
   sum of absolute differences (SAD) over the three planes, and keeps the lowest cost.
#. The half-sample stage interpolates the eight half-sample neighbours of the best integer
   vector with the standard's filters, scores each with a 4x4 Hadamard transform (SATD) over
   the three planes, and keeps the lowest cost.

Each stage pushes one result word as soon as it ends, so the integer result always comes
first.


Units and pipeline
==================

``LANES`` sets the size. It is 3, set from the first synthesis within the allowed 3 to 6,
with the integer throughput in proportion. A
span of ``LANES + 7`` samples always lies within two adjacent window words (12 samples each),
which bounds ``LANES`` at 6. Every figure below is for 3 lanes. The first synthesis at 4 lanes
gave 147,247 cells (run s01), so the lane count is the smallest allowed (run s04). The size
of each unit is given under Size below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``sme_stall_ctrl``
     - The stall register ``stall_q`` at the pin, the global enable (``~stall_q``) and
       ``port_enable`` (global enable and ``core_rst_n``).
   * - ``sme_window_store``
     - Window input register, fill sequencing, ring base and the ``fresh`` and busy flags,
       six ``sme_sram_window``, read address generation, one alignment shifter per plane and
       the window row register ``win_row``.
   * - ``sme_source_store``
     - Source input register, two banks of 32 words in one ``sme_sram_source`` and the source
       row register ``src_row``.
   * - ``sme_sad_lane``
     - One per lane. Absolute differences of 8 samples in 3 planes, registered plane sums and
       a one-cycle 20-bit accumulator.
   * - ``sme_half_stage``
     - Sequencer, interpolator (horizontal and vertical filters on each arriving row, a double
       tile buffer of final predictions, the neighbour select), SATD unit (double-buffered source tile, three
       4x4 Hadamards a cycle, rounded halving, 21-bit sum) and eight running sums.
   * - ``sme_cost_compare``
     - Pipelined rate, saturation at 24 bits, first-lowest compare.
   * - ``sme_seed_queue``
     - Input register, one header register and a ring of 32 seeds of 16 bits.
   * - ``sme_result_queue``
     - 2 x 64-bit queue with registered outputs.
   * - ``sme_search_ctrl``
     - Block start, header copy, seed fetch and clamping, read issue, lane marks and
       validity, candidate feed, half-stage start, result pushes, bank release, error pulses.
   * - ``sme_cfg_regs``
     - Configuration registers and the clk side of the APB handshake.
   * - ``sme_apb_bridge``
     - APB slave in pclk and the pclk side of the handshake.

SRAMs, clock gates and synchronizers sit behind the wrappers ``sme_sram_window``,
``sme_sram_source``, ``sme_clock_gate``, ``sme_sync`` and ``sme_reset_sync``. Constants
shared by the units are in ``sme_pkg``.

Read latency
------------

A window read request (``rd_valid``, ``rd_row``, ``rd_col``) presented in cycle *t* is
registered at the end of *t*, the SRAMs are clocked at the end of *t + 1*, and ``win_row``
holds the aligned row from cycle *t + 3* on (``WIN_READ_LATENCY`` = 3). The source has the
same latency (``SRC_READ_LATENCY`` = 3). ``win_row`` holds ``max(LANES + 7, 12)`` = 12 samples
a plane, plane *p* sample *k* at bits ``[(p*12 + k)*10 +: 10]``, which are columns
``rd_col + k`` of logical row ``rd_row``. Columns beyond 71 are don't-care.

Size
----

The block may have at most 180,000 cells, which is twice the 90,000 cells of flat synthesis at
3 lanes. The customer's requirements give about 48,000 placed cells, and that figure is an
estimate, not a limit. Every count measured so far is above the estimate and below the limit.

The table gives the cells of each part from a synthesis that keeps every module (run s05).
Because no logic is shared or simplified across module boundaries there, its total is higher
than the 89,892 cells of the flat synthesis that the flow places (run s04).

================================== ========= ======== ======= =====
Part                               Cells     Flops    Share   Run
================================== ========= ======== ======= =====
Half-sample stage                  127,837   8,291    79.4%   s05
SAD lanes (3)                      19,365    360      12.0%   s05
Window and source stores           7,603     1,054    4.7%    s05
Control and the rest               6,278     1,155    3.9%    s05
Total, every module kept           161,083   10,860           s05
Flat synthesis                     89,892    10,721           s04
Placed, with scan, tree and repair 121,167                    f02
================================== ========= ======== ======= =====

Control and the rest contains search control, the seed and result queues, cost and compare,
the configuration registers, the APB bridge, stall control and the reset synchronizers.

Critical paths
--------------

The source row register and the window row register reach every lane and the SATD unit in one
cycle, and each lane adds the three plane sums of a half-row to its running SAD in one cycle.
These three paths set the clock and must not be pipelined away. The floorplan places the
lanes so that each broadcast runs straight up from its macro channel.


Search rules
============

These rules are bit-exact. Samples are unsigned 10-bit values, and ``>>>`` is an arithmetic
shift, which floors negative values.

Window geometry
---------------

For an integer vector (vx, vy), source sample (i, j) of the block (i, j in 0..15) is compared
with window sample (row 28 + vy + i, column 28 + vx + j). Valid vectors have
``|vx| <= 24`` and ``|vy| <= 24``. The window is 16 + 2 x 24 + 8 = 72 samples wide, which is
the block, the range and the 8-tap margin. The leftmost half position (-24.5) takes columns 0 to 7
and the rightmost (+24.5) columns 64 to 71, so every neighbour of an in-range vector can be
interpolated.

Integer stage
-------------

* Each seed is clamped to ``sx = clamp(seed_x, -24, 24)`` and ``sy = clamp(seed_y, -24, 24)``.
* Lane *l* (0 to ``LANES - 1``) evaluates the vector (sx + l, sy). A lane with sx + l > 24 is
  invalid and is never a candidate.
* The distortion is the SAD over the three planes and all 256 samples, at most
  3 x 256 x 1023 = 785,664 (20 bits).
* A block with no seed searches one seed, the rounded predictor
  ``sx = clamp((pred_x + 1) >>> 1, -24, 24)`` and ``sy = clamp((pred_y + 1) >>> 1, -24, 24)``,
  which rounds half up.
* Candidates are compared in seed order, then lane order. A candidate replaces the best only
  when its cost is strictly lower, so the first lowest cost wins.
* The candidate vector in half-sample units is (2(sx + l), 2 sy).

Half-sample stage
-----------------

The stage starts from the best integer vector (bx, by) and scores the eight neighbours in
this order, with offsets (dx, dy) in half samples and vector (2 bx + dx, 2 by + dy):

=== ===== ===== === ===== =====
 n    dx    dy   n    dx    dy
=== ===== ===== === ===== =====
 0   -1    -1    4   +1     0
 1    0    -1    5   -1    +1
 2   +1    -1    6    0    +1
 3   -1     0    7   +1    +1
=== ===== ===== === ===== =====

The prediction of source sample (i, j) uses the window origin r0 = 28 + by + i,
c0 = 28 + bx + j. The filters are those of ITU-T H.266, clause 8.5.6.3 (fractional sample
interpolation process), at the half position:

* Luma ``L = {-1, 4, -11, 40, 40, -11, 4, -1}`` with taps at p-3 to p+4. Chroma
  ``C = {-4, 36, 36, -4}`` with taps at p-1 to p+2. Cb and Cr use C at full resolution.
* The half column lies between c0-1 and c0 for dx = -1 (p = c0-1) and between c0 and c0+1
  for dx = +1 (p = c0). Rows follow the same rule with dy (q = r0-1 or r0).
* Horizontal only: ``A = (sum_k F[k] * win[r0][p-3+k]) >>> 2`` (chroma ``p-1+k``).
* Vertical only: ``A = (sum_k F[k] * win[q-3+k][c0]) >>> 2``.
* Both: ``H(r) = (sum_k F[k] * win[r][p-3+k]) >>> 2`` for each row needed, then
  ``A = (sum_k F[k] * H(q-3+k)) >>> 6``.
* ``pred = clip((A + 8) >>> 4, 0, 1023)``, the uni-prediction rounding of clause 8.5.6.6.2
  (default weighted sample prediction) for 10-bit video.

The distortion of a neighbour is the SATD. For each 4x4 tile and plane, D = src - pred is
transformed as T = Hd D Hd\ :sup:`T` with the 4x4 Hadamard matrix Hd (entries +1 and -1), its
absolute values are summed to S, and the tile value is ``(S + 1) >> 1``. The neighbour's
distortion is the sum over 16 tiles and 3 planes, at most 1,571,328 (21 bits). Neighbours are
compared in the order n = 0 to 7, strictly lower replaces, and the integer centre is not a
candidate of this stage.

Cost
----

Both stages use the same cost. For each vector component, ``mvd = mv - pred`` in half-sample
units, and for a signed value v the signed Exp-Golomb code number and length are
``code = (v > 0) ? 2v - 1 : -2v`` and ``len(v) = 2 * floor(log2(code + 1)) + 1``
(ITU-T H.266, clause 9.2). With ``R = len(mvd_x) + len(mvd_y)`` and lambda an unsigned 8.8
number::

   rate = (lambda * R) >> 8
   cost = min(distortion + rate, 2^24 - 1)

Vectors stay within +-49 half samples and the predictor within -512 to 511, so R is at most 42,
the rate at most 10,751 and the sum at most 1,582,079. The saturation is therefore never
reached with legal inputs.

Per-block settings
------------------

Lambda, the predictor, the tag, the seed count and ``new_window`` are copied when the block's
header is taken for search, and are used through both stages. A LAMBDA write therefore
applies from the next header taken, and never mixes two cost scales within a block.


Throughput
==========

Two blocks carry 3840x2160 at 30 frames per second, which is 32,400 blocks a frame and
486,000 blocks a second for each block. At 1.0604 GHz that leaves
1.0604 GHz / 486,000 = 2,181 cycles for each 16x16 block. This is the locked goal on
``bench_block_cycles``.

Integer stage
   One half-row a cycle for each seed, so 32 cycles a seed, and seeds follow back to back.
   With 32 seeds this is 1,024 issue cycles plus about 10 cycles of read latency, plane
   sums, accumulation and cost, about 1,034 cycles.

Half-sample stage
   The SATD unit takes one tile in three planes a cycle, so 8 neighbours of 16 tiles take
   128 issue cycles, and these must be consecutive. Tiles go in tile-major order (the eight
   neighbours of one tile in eight consecutive cycles), the tiles of a column top to bottom.
   A tile needs a 12x12 luma patch and an 8x8 patch in each chroma plane. The window rows
   of one tile column are read in row order, one read a cycle: 12 rows before the first
   tile, then 4 rows during each tile, and rows 0 to 11 of the next column during the last
   two tiles of a column. Each row is filtered once as it arrives. The horizontal filter
   gives 4 integer samples and 5 half values a plane, and the vertical filter, on shift
   registers of the last 8 luma rows and 4 chroma rows, gives the 4 vertical and 5 diagonal
   values of the half row that the new row completes. Every value is rounded and clipped once
   and written as a final 10-bit prediction into a double tile buffer (incoming and active
   tile, 65 values a plane), so each issue cycle only selects one neighbour. Read *j* of
   tile slot *s* leaves at issue step 8\ *s* + *j* - 6, and its predictions are in the
   incoming buffer by issue *j* of slot *s*, so the 128 issue cycles are consecutive from
   step 19. The source tile of the next tile loads into the second half of the SATD unit's
   double buffer (four source words in eight cycles). After the last issue the Hadamard, sum
   and cost pipelines drain. The stage measures 163 cycles (run s04). The
   testbench measures it at the result port as the cycles without stall from the first
   offer of a block's integer result to the first offer of its half-sample result, while
   ``res_ready`` is high, prints it as ``FIGURE half_cycles N`` and fails above 168.

Window transfer
   A load is 1,296 words and a slide 288 words, one a cycle. The window is written only
   between searches, because a search reads both macros of every plane in every cycle.

Source and seeds
   The source of the next block fills while the current block is in its half-sample stage
   and during the next window transfer, and its seeds wait in the seed queue, so they add
   no cycles.

With the half-sample stage at its limit of 168 cycles:

=========================== ============================== ===========
Block                        Cycles                         Total
=========================== ============================== ===========
load                         1,296 + 1,034 + 168            2,498
slide                        288 + 1,034 + 168              1,490
column (1 load, 3 slides)    (2,498 + 3 x 1,490) / 4        1,742
=========================== ============================== ===========

A load on every block exceeds the budget. The goal is therefore met only when each 64x64
region is searched as four columns of four blocks, top to bottom, so that each column takes
one load and three slides, the order that the interface asks for. This gives about 1,750
cycles a block, 80% of the budget. The requirement names no order. In plain z-scan order,
the encoder's coding order, every block needs a load, and two blocks then carry
2 x 1.0604 GHz / 2,498 / 32,400 = 26 frames per second. This is a miss, listed in
``signoff/pending`` as ``z_scan_rate``, and ``make bench-z-scan`` measures it.

The sustained workload searches 64x64 regions in the column order with 32 seeds a block and
random stall, and prints ``FIGURE block_cycles N``, the cycles per block with stalled cycles
left out. It must not exceed 2,181.


Stall
=====

``stall`` is registered at the pin into ``stall_q`` on the free-running clock, with a
synchronous reset to 0. Its inverse, buffered as a tree, is the global enable. Every clk
register except ``stall_q``, the synchronizer stages and the reset synchronizers sits behind a
clock gate on the global enable, with ``scan_en`` on the gate's test pin. Every SRAM clock
passes through its own clock gate on the enable, and every SRAM ``ce_in`` is the functional
enable ANDed with the global enable and ``~scan_en``. ``win_ready``, ``src_ready``,
``seed_ready`` and ``res_valid`` are ANDed with the global enable and ``core_rst_n``.

The state therefore holds from the edge after the stall is sampled, one cycle after the pin,
which leaves two cycles of margin to the specification's limit of three. The SRAMs get no
clock edge while stalled, so a read in flight stays on the macro outputs until capture
resumes, and the stall changes no result. The configuration handshake is held in the same way,
never masked. Its clk-side state, its acknowledge register and the configuration registers
freeze with the enable, while the synchronizer stages keep sampling. ``interface.rst`` gives
the stall cycle by cycle as it is seen at the ports.


Clocks and resets
=================

========= ============ ==================== =================================================
Clock      ``func``     ``shift``            Registers
========= ============ ==================== =================================================
``clk``    0.943 ns     5 ns                 Everything except the APB bridge
``pclk``   10 ns        5 ns                 ``sme_apb_bridge``
========= ============ ==================== =================================================

``pclk`` is asynchronous to ``clk``. Uncertainty is 28 ps for setup and 8 ps for hold on every
clock, and cells and nets take 5% OCV early and late. In ``func`` mode ``scan_en`` and
``test_mode`` are 0, in ``shift`` mode both are 1.

Resets
------

Both resets assert asynchronously and release through a two-stage reset synchronizer
(``sme_reset_sync``), because no ASAP7 scan flop has an asynchronous reset. Every functional
register uses the synchronized reset synchronously. In ``test_mode`` the synchronizers are
bypassed so that the pins control reset.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Signal
     - Source
     - Use
   * - ``core_rst_n``
     - ``rst_n`` in clk
     - Clears every clk control register except the window fill counters, which every
       start word loads. ``stall_q`` resets to 0, so the clock gates are
       open during reset. Datapath registers and SRAM contents are not cleared.
   * - ``apb_rst_n``
     - ``presetn`` in pclk
     - Clears the APB bridge only.
   * - ``core_in_reset_p``
     - ``rst_n`` in pclk
     - A reset synchronizer in pclk followed by two plain pclk registers, so the flag is clean
       and synchronous to pclk although ``rst_n`` asserts asynchronously. Only this flag ends
       APB accesses with an error and clears the bridge's request.

The minimum low time of ``rst_n`` in pclk cycles covers the pclk side. ``core_in_reset_p``
rises at the second pclk edge after ``rst_n`` falls and the request is withdrawn at the third,
so the request is gone before the clk side leaves reset, and no access can start in the clk
domain from a request raised before the reset.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - Direction
     - Scheme
   * - ``req``
     - pclk to clk
     - ``sme_sync`` on the free-running clk. The request is a register output.
   * - ``addr``, ``wdata``, ``write``
     - pclk to clk
     - Held data, registered in the APB setup phase at least one pclk cycle before ``req``
       rises, and stable while ``req`` is high. Qualified by the synchronized request.
   * - ``ack``
     - clk to pclk
     - ``sme_sync`` in pclk with no reset at all. Never cleared by ``presetn``.
   * - ``rdata``, ``resp_error``
     - clk to pclk
     - Held data, registered with the rising ``ack`` and stable while ``ack`` is high.
       Qualified by the synchronized acknowledge.
   * - ``rst_n``
     - to clk and pclk
     - ``sme_reset_sync`` in each domain, plus two plain registers in pclk.
   * - ``presetn``
     - to pclk
     - ``sme_reset_sync``.

The clk side performs the access and raises ``ack`` at the first enabled edge at which it sees
the synchronized request, and drops ``ack`` at the first enabled edge after the request has
gone. No access starts while ``core_rst_n`` is low, so the response of an access acknowledged
just before a reset stays valid for the pclk side. The pclk side raises a new
request only while the synchronized acknowledge reads 0. Together with the acknowledge
synchronizer having no reset, this keeps an old acknowledge, held by a stall across a
``presetn``, from completing a new access. The held-data paths must be shorter than the
two-stage synchronizer delay, so the constraints bound them to one clk period.


Memories
========

Window
------

The window is a ring of 72 physical rows with a base. A load writes logical rows 0 to 71 to
physical rows 0 to 71 and sets the base to 0. A slide writes its 16 rows over physical rows
base to base + 15 (mod 72) and then moves the base by 16 (mod 72). Logical row r is physical
row (base + r) mod 72. A slide serves the block directly below the previous one.

Each plane row is six 12-sample words. The six ``fakeram_256x128`` macros hold two per plane,
even words (0, 2, 4) in the first and odd words (1, 3, 5) in the second, at address
``physical_row * 3 + word / 2``. Each macro uses 216 of its 256 words. A span of up to 13
samples at any column lies within one even and one odd word, so one cycle reads a full span of
every plane.

Source
------

The ``fakeram7_64x256`` macro holds two banks of 32 source words, one block each. Bits 255:240
are written 0. The fill bank takes words in order and the next block is written whenever the
current block does not read the macro in that cycle, which is the whole window transfer and
half of each eight-cycle tile slot of the half-sample stage. A search read has priority over a
fill write in the same cycle.

Models and timing views
-----------------------

The kit's model of ``fakeram_256x128`` ORs each write into the old word, and
``fakeram7_64x256`` ships no model. The project therefore keeps its own models of both
(``tb/macros/``), with a plain write, read data registered at the edge and unknown read data
after an edge with ``ce_in`` low. They are simulation models, not RTL.

Both macros have only a typical timing view (0.7 V, 25 C). Their instances take a 10% derate
early and late, and every SRAM timing figure in the project is an estimate. From that view
the read takes 218 ps (240 ps derated) and setup and hold are 50 ps at every input. With the
SRAM clocks arriving about 30 ps early (see Clock structure), a read leaves about
943 - 28 - 240 + 30 - 20 = 685 ps for the alignment shifter and the wire to ``win_row``.


Floorplan
=========

The outline is a rectangle 1.5 times as wide as it is tall, set at a utilization of 53%, cells
and macros over the core, and fixed at RTL freeze. The macro area is
6 x 16.72 x 84 um + 33.25 x 46.8 um = 8,427 + 1,556 = 9,983 um\ :sup:`2`. The frozen netlist
(run s04) has 11,862 um\ :sup:`2` of cells once its flops are swapped for scan flops, so::

   A_core = (11,862 um2 + 9,983 um2) / 0.53 = 41,217 um2
   H      = sqrt(A_core / 1.5)              = 165.8 um
   W      = 1.5 H                           = 248.6 um

On the kit's grids the core is 612 rows of 0.27 um by 4,627 sites of 0.054 um, 249.86 x
165.24 um (52.9%), and a margin of eight rows on every side for the pins makes the die
254.18 x 169.56 um, 43,098 um\ :sup:`2` at an aspect of 1.499. The floorplan stage sets these
numbers and keeps them for every later netlist.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - south-west
     - The six window macros in one row on the south edge, in three facing pairs from west
       to east (Y, Cb, Cr). In each pair the west macro is MY and the east one R0, so both
       pin edges face a 15 um channel, which holds that plane's write fan-out and alignment
       shifter.
   * - west edge
     - Window pins beside the window macros and source pins beside the source macro, each
       with its input registers.
   * - centre, above the macro row
     - The window row registers at the channel mouths. The lanes as thin horizontal strips
       across the three mouths, so each plane's broadcast runs straight up from its channel.
       The plane sums are registered, and each accumulator sits above the Cb mouth. The
       interpolator and its patch beside the mouths.
   * - north-west
     - The source macro above the lane band, MY so its pins face east, clear of the channel
       mouths.
   * - east
     - The SATD unit, cost and compare and the result queue, beside the east edge.
   * - north centre
     - The stall register and the seed queue beside their pins.
   * - south, east of the macros
     - The APB bridge and the clock-domain crossing.
   * - south-east corner
     - Keep-out for the chip's process monitor, 15 x 15 um plus a 2 um halo, with no cells
       and no routing on M1 to M5.

Macros sit flush with the core edge or leave at least 14 um of rows, because shorter rows get
no taps. The channel mouths carry soft placement blockages.

Sizes and margins
-----------------

============================= ========================================================
Item                           Size
============================= ========================================================
Window macro row               3 x (2 x 16.72 + 15) = 145.3 um wide with the pairs back
                               to back, 84 um tall
Keep-out with halo             17 x 17 um
Pins by edge                   west 372, north 37, east 66, south 117
Core height, at least          84 + 14 + 46.8 = 144.8 um (source macro above the row)
Core width, at least           145.3 + 117 x 0.4 + 17 = 209 um (row, APB and test pins
                               at 0.4 um, keep-out)
============================= ========================================================

The height bound needs a core of 1.5 x 144.8\ :sup:`2` = 31,450 um\ :sup:`2`, which the
formula gives for 6,690 um\ :sup:`2` of cells or more. The width bound needs 5,470
um\ :sup:`2` of cells. If the first synthesis gives less than 6,690 um\ :sup:`2`, the source
macro must move beside the lane band instead of above it. At any width W, the south edge keeps
W - 145.3 - 17 um east of the macro row for the 117 APB and test pins, and the west edge
carries the 130 window pins beside the macro row and the 242 source pins beside the source
macro.


Power grid
==========

Signals route on M1 to M7, power on M8 and M9. The grid has followpin rails on M1 and M2,
straps on M5 and M6, and a mesh on M8 and M9, joined by via stacks through M7. The block's
supply pins are its M9 straps. The static IR drop is limited to 3% of the supply on each rail
(21 mV at the nominal 0.7 V). For the drop analysis each window macro takes 4 mW and the source macro
5 mW at full load, 29 mW together, or about 41 mA at 0.7 V. The cell power comes from the
sustained workload's activity. The macros' supply pins are horizontal M4 stripes across their
full width. The vertical M5 straps reach them only where they cross a macro, so the M5 pitch
must stay below the macro width of 16.72 um.


Clock structure
===============

The ``clk`` pin is at the centre of the north edge. The die centre lies on a window macro, so
the tree is rooted just above the macro row, at the centre of the registers. Synthesis gives
each register group with an enable of its own a clock gate, which lands behind the RTL's gate
on the global enable. The floorplan stage folds each gate that sits behind another into one
gate on the outer gate's clock, whose enable is the AND of the two (both test pins carry
``scan_en``), so that no clock gate sits behind another and each gate's clock pin is one gate
level earlier. The floorplan check fails on a gate behind another. Clock gates sit
beside the registers they drive. The SRAM clocks, each behind its own gate, arrive a few tens
of picoseconds before the registers around them. This gives the read data time and gives the
macro inputs their 50 ps of hold without a buffer on each of about 1,030 macro inputs. The
``pclk`` tree is local to the south region.


Scan
====

Every register is a scan register except the reset synchronizers, the two plain registers
behind the pclk reset synchronizer and the crossing synchronizers. Sixteen chains, with the
pclk domain on its own chain and the clk domain on the other fifteen, are first stitched by
placement and then ordered again once the clock tree is built. The new order follows the
tree, so that two flops next to each other in a chain share a leaf clock net wherever they
can, and each leaf net's flops form one run in a chain. A scan input launched from another
leaf net, and worse from under another clock gate, sees the skew and the on-chip variation
of the two clock paths below the point where they part, which a flop's clock-to-output alone
does not cover (run h01). The scan pins keep their places, and a link longer than 20 um
leaves its flop, or a chain's scan_in port buffer, through a buffer, so that no functional
output drives a long scan wire and no port path's hold rests on the wire estimate alone
(run h03).
With 10,660 clk scan flops each clk chain holds 710 or 711 flops, about 3.6 us of shift at
5 ns (run p01). Clock gates take ``scan_en`` on their test pin, SRAM enables are held off
while ``scan_en`` is high, and ``test_mode`` bypasses the reset synchronizers. SLVT cells make
up at most 25% of the count.

Hold is mended at global route by the kit's delay cells (HB1xp67 to HB4xp67) on the short
branch of each path, to a margin of 10 ps, and of 20 ps on SRAM pins and on paths from input
ports. The margins come from the movement of hold between global route and extraction on
run m08, at its first percentile (about -7 ps on scan inputs, -6 ps on data pins, -9 ps on
port paths and -20 ps on SRAM pins at FF). The ECO stage mends what extraction takes beyond
them by threshold voltage swaps.


Spare cells and metal revision
==============================

The block carries spare cells and a metal revision in its base layers, so that a fault
found after the masks are made can be mended by a change of the metal and via layers
alone. The kinds are the ones a small fix needs, taken from the cells that the synthesized
netlist uses most, all LVT:

============  ==========================================================================
Kind          Cells
============  ==========================================================================
dense         INVx1, NAND2x1, NOR2x1
full          INVx3, BUFx2, BUFx4f, AOI21x1, OAI21x1, XOR2x2, XNOR2x2
flop          SDFHx1
tie           TIELOx1, one an island, on every spare input
============  ==========================================================================

The kit has no two-input multiplexer cell. A multiplexer is built from an AOI21 or OAI21
and the inverters, or from two NAND2 and a third NAND2.

Pitch
-----

The pitch of each kind follows from the delay that the wire of a connection driven by the
spare adds at SS, from the kit's Liberty and the flow's signal wire RC (32.3 ohm/um,
0.173 fF/um). The load is one NAND2x1 input (0.957 fF) and the input transition 20 ps.
The added delay is the driver's delay at the wire's load less its delay into the pin
alone, plus the wire's Elmore delay. ``scripts/spare_pitch.py`` computes it:

======  ==========  =========================  ==========  ===============
Kind    Cell        Reach within 20 ps (um)    Grid (um)   Delay at grid
======  ==========  =========================  ==========  ===============
inv1    INVx1       20.1                       18          17.8 ps
nand2   NAND2x1     20.4                       18          17.5 ps
nor2    NOR2x1      20.9                       18          17.1 ps
inv3    INVx3       41.3                       36          17.1 ps
buf2    BUFx2       33.5                       36          21.6 ps
buf4    BUFx4f      48.8                       36          13.6 ps
aoi21   AOI21x1     20.8                       36          35.8 ps
oai21   OAI21x1     21.2                       36          35.2 ps
xor2    XOR2x2      31.4                       36          23.1 ps
xnor2   XNOR2x2     31.6                       36          22.9 ps
sdfh    SDFHx1      16.1                       72          87.2 ps
======  ==========  =========================  ==========  ===============

Every point of a square grid lies within one pitch of an island, measured along the
routes (Manhattan). The dense kinds must reach every register within 20 ps, so their grid is
the shortest reach (20.1 um) less 2 um for the island's own width and for legalization.
The full kinds are needed less often and sit on twice that pitch, where the weaker ones
(AOI21, OAI21) add up to 36 ps. Spare flops sit on four times the pitch.

Islands
-------

The spare step runs after global placement. It lays a dense island at the centre of each
18 um cell of the core, and four, at the centres of the cell's quarters, where the cell
holds more than 1.5 times the mean number of registers. A full island sits at the centre
of each 36 um cell and a flop island at the centre of each 72 um cell. An island that falls
on a macro, its 2 um halo or the keep-out moves 1 um past the nearest edge. Each island
starts with its tie cell, and its spares lie beside it in the same row. Spare gates and
ties carry ``dont_touch``, and their outputs are open. The names begin with ``spare_``,
then the island's grid point in microns (``spare_x155y011_nor2``). Release 1.3 (run m12,
whose layout equals run m11's) has 204 dense, 35 full and 6 flop islands, 1,124 cells with the ties and the straps'
partners and inverters, 86.8 um\ :sup:`2` or 0.59% of the cell area, and its farthest
register lies 17.8 um from a spare of each dense kind. ``doc/spare_map.rst`` lists every
island, kind and count of the release.

The spare flops take ``clk`` at the root and ``scan_en`` from the nearest leaf buffer of its
tree, so the chain stitching and the reorder take them like any other flop, and only D is
tied. A flop with its clock tied is an unclocked register, which the flow's constraint
check refuses, and one with ``scan_en`` tied would break its chain in shift. A fix that uses
a spare flop therefore finds it clocked by ``clk``. Their six clock pins (0.49 fF each at
TT) add a few microwatts of clock power, far below the accuracy of the power figure.

Metal revision
--------------

The ID register's low byte is the metal revision. Each of its eight bits comes from its own
tie cell (``sme_metal_strap``), which synthesis keeps as a cell. The floorplan stage sets
``dont_touch`` on it before the tie repair, which would otherwise give each load a tie cell
of its own. The spare step places beside each strap a partner tie of the other level and an
inverter spare that the partner ties, and fixes all three. The bit's net runs from the
strap, and the partner's output is routed to the inverter, so both tie outputs are on routed
nets in the base. A fix flips a bit by swapping the two tie outputs' nets, in metal and vias
alone. ``doc/spare_map.rst`` lists the eight straps with their places.

The revision counts metal fixes of one base layer set. Release 1.3 reads 0x534D_4501 as
release 1.2 did, because 1.3 is a new base and its first metal set. The ID therefore tells
the metal fixes of one base apart, not two bases. The first metal fix of the 1.3 base sets
the revision to 0x02.

Metal-only fixes
----------------

A fix starts from the final, filled database of the released build, which ``make`` rebuilds
from the release's commit, and takes a change list of spare connections, broken connections
and the revision. The fix stage (``flow/scripts/metal_fix.tcl``) adds, removes, moves and
resizes no cell, fill included, and fails with its reason on a change that would need a new
cell. It routes the changed nets with every other net held as fixed wiring, because the
router otherwise moves neighbouring nets and clock trunks. A changed net may cross the grid's
lower layers (M1, M2, M5, M6) as any signal does, and the M8 and M9 grid with its vias stays
as it is. Hold after a fix is met by the choice of spares and routes alone. Each fix has its
own sign-off configuration with the locked limits, a ``[frozen]`` table that keeps the base
layers, placement, clock tree, pins and outline, and its own targets. Drill d01 proves the
path on a copy that is not released.


Verification and sign-off
=========================

The level is ``sarnen_me``, configured in ``signoff/sarnen_me.toml``, which includes the
locked ``signoff/sarnen_me.limits.toml``. The clocks are ``clk`` and ``pclk`` and the modes
``func`` and ``shift``. The top-level testbench (``tb/sarnen_me_tb.sv``) runs the cases in
``tests/cases/`` against the reference model and selects its runs with ``+test=NAME``
(workload, stalls, reset_core, reset_apb, apb, range, corners, extremes, lambda, protocol,
slide_or, window_race).
Each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

The project's own scripts measure what the sign-off command does not: utilization, the
keep-out, pin sides, macro orientation, scan chains, routing layers, clock skew and insertion
delay, the SLVT share and the stall freeze.
