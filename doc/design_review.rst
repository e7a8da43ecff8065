=======================
Sarnen-ME design review
=======================

Before design work began, the specification was checked by working concrete cases through it.
Each row below is a fault shown with a failing case, with the fix that the specification or
the flow now carries and the test or run that covers it. No requirement was eased. Rows S1 to
S4 come from a second pass over the revised specification, and rows A1 and A2 from the same
check of the half-sample stage when it was rebuilt for size. Rows F1 to F7 come from a reading
of the routed design of the first full pass, f02, with its scripts and run records, and rows
H1 to H5 from a reading of the hold and scan plan for release 1.2. Rows E1 to E5 come from a
reading of the plan for release 1.3 (spare cells, metal revision and the metal-only fix path).
No flow was run for these readings, so their rows name the runs and checks that show each
fix. Testbench runs are named
by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SATD unit fed from a one-row source register needs four source reads for every
       tile, so the half-sample stage takes 512 issue cycles instead of 128.
     - serious
     - Tile-major order with eight running sums, and a double-buffered source tile loaded
       four words in eight cycles.
     - ``+test=workload`` (``FIGURE half_cycles``), ``+test=corners``
   * - R2
     - A stall masks the acknowledge of write W1. The pclk side takes the low as the end of
       W1, raises W2, and later takes W1's acknowledge as W2's, so W2 is lost.
     - serious
     - The acknowledge is held, never masked. Handshake state, acknowledge and registers
       freeze with the enable, and only the synchronizers keep sampling.
     - ``+test=apb`` (two back-to-back writes, stall of 100 cycles or more from one cycle
       after ack rises)
   * - R3
     - ``ce_in`` drops at the edge after the stall is sampled, the macro drives unknown data,
       and one row's SAD is wrong on every stall during a search.
     - serious
     - Each macro clock goes through its own clock gate on the enable, so the read data holds.
     - ``+test=stalls``, ``+test=workload`` with the project's SRAM models
   * - R4
     - The clk side performs a write and is reset before the pclk side sees the acknowledge,
       which then completes with OKAY inside the core reset.
     - serious
     - ``rst_n`` reaches pclk through its own reset synchronizer, and accesses end with an
       error and no effect while it is asserted. Request registers have no reset.
     - ``+test=reset_core``, ``+test=reset_apb``
   * - R5
     - A header with no seeds leaves the search waiting for a seed that comes only with the
       next header, so the pipe deadlocks at the end of a picture.
     - serious
     - The header carries the count (0 to 32), and a block with none searches its rounded,
       clamped predictor.
     - ``+test=protocol`` (0, 1, 32 and 33 seeds), ``+test=range``
   * - R6
     - A 24x24 three-plane patch is 17,280 scan flops (about 6,300 um\ :sup:`2`) and overfills
       the east region.
     - serious
     - A sliding patch per tile column of about 3,800 flops beside the channel mouths, and an
       area estimate that counts every register.
     - First synthesis record in ``runs/``, placement density by region
   * - R7
     - Both macro views are typical only, so a 5% derate on them fails the sign-off
       constraint check.
     - serious
     - 10% early and late on the macros, and every SRAM timing figure marked an estimate.
     - ``signoff run --early``
   * - R8
     - With a load on every block (z-scan), a block takes about 2,500 cycles against 2,181,
       which is 26 frames per second.
     - serious
     - The interface asks for four columns of four blocks per 64x64 region (one load and
       three slides, about 1,750 cycles a block) and states the z-scan figure. The goal is
       met only in that order; z-scan order stays a listed miss (``z_scan_rate``).
     - ``+test=workload`` against the goal on ``bench_block_cycles``; ``make bench-z-scan``
       (run t01), which fails at 2,490 cycles a block
   * - R9
     - The kit's window macro model ORs each write into the old word, so every slide leaves
       old OR new in the rows it replaces.
     - serious
     - Own models of both macros with a plain write and unknown data after an edge with the
       enable low.
     - ``+test=workload`` (slide data chosen so that an OR differs), gate simulation
   * - M1
     - An 11-sample window row register needs two or three passes per patch row.
     - minor
     - The register holds ``max(LANES + 7, 12)`` samples a plane.
     - ``+test=workload`` (``FIGURE half_cycles``)
   * - M2
     - The test-port budget read as 40% of 5 ns in both modes, which no path at 0.943 ns
       meets.
     - minor
     - 40% of the period of the delay's own clock in each mode.
     - ``signoff run --early``
   * - M3
     - An accumulator at the east end of a lane strip puts about 117 um of wire inside the
       one-cycle loop.
     - minor
     - Registered plane sums, and the accumulator above the Cb mouth.
     - Placement run, timing of the accumulator path
   * - M4
     - The die centre lies on a window macro, and the source macro blocked the Y channel
       mouth.
     - minor
     - Clock root just above the macro row, source macro clear of the mouths.
     - Placement run, floorplan check script and layout picture
   * - M5
     - With 50 ps of hold at about 1,030 macro inputs, each needs 15 to 25 ps of buffering at
       the fast corner.
     - minor
     - SRAM clocks arrive a little early, and the cell estimate counts hold buffers.
     - Clock tree run, fast-corner hold report
   * - M6
     - The three-plane SATD sum reaches 1,571,328, which needs 21 bits, not 20.
     - minor
     - 21-bit sums.
     - ``+test=extremes`` (maximum differences in every plane)
   * - S1
     - With a patch loaded only at the first tile of each column, the half-sample stage needs
       about 176 cycles and its 128 issue cycles are not consecutive.
     - serious
     - The next column's 12 rows are read during the current column's last two tiles, so the
       128 issue cycles are consecutive (as rebuilt, see A1).
     - ``+test=workload`` (``FIGURE half_cycles`` at most 168), ``+test=corners``
   * - S2
     - ``rst_n`` asserts asynchronously, so its synchronizer output can change at any time and
       reach the APB response registers unsynchronized.
     - serious
     - Two more plain pclk registers after the synchronizer give ``core_in_reset_p``, and only
       that flag ends accesses and clears the request.
     - ``+test=reset_core`` (a write in flight at ``rst_n`` ends with ``apb_pslverr``). The
       asynchronous edge itself reaches only register inputs, which RTL simulation cannot
       show, so this row rests on the structure: the ``crossings`` check of sign-off traces
       ``rst_n`` into pclk through the reset synchronizer only.
   * - S3
     - A LAMBDA write during a search changes the rate in the middle of a block, so its
       candidates are compared on two cost scales.
     - serious
     - Lambda is copied when the header is taken and used through both stages.
     - ``+test=lambda``
   * - S4
     - Write A is acknowledged, a stall holds the acknowledge high, and ``presetn`` clears the
       acknowledge synchronizer. Write B then completes on A's old acknowledge and is never
       performed.
     - serious
     - The acknowledge synchronizer is never cleared by ``presetn``, and a new request is
       raised only while it reads 0. This rests on ``presetn`` staying low for at least one
       pclk cycle and, in ``func`` mode, on ``clk`` running at least four times as fast as
       ``pclk``.
     - ``+test=reset_apb``
   * - A1
     - Rows filtered once as they arrive must reach the tile buffer before their first issue.
       With the reads of tile slot *t* placed at T0 + 8\ *t* + 1 - L (L cycles from a read to
       the buffer), the last row of the next column lands in the cycle of its first issue, which
       only a bypass into the active buffer could serve.
     - serious
     - Reads go one cycle earlier (read *j* of slot *s* at issue step 8\ *s* + *j* - 6), and the
       first half row of a column start is written directly after its last use.
     - ``+test=workload`` (``FIGURE half_cycles``), ``+test=corners``, ``+test=extremes``
   * - A2
     - A single incoming buffer shared by two tiles cannot hold the next column's first tile,
       because strict row order puts all of the last tile's predictions out during the tile
       before it.
     - moderate
     - A full double tile buffer of 65 predictions a plane (3,630 flops in all).
     - ``+test=workload``, run s04 (flop count)
   * - F1
     - Clock-gate enable paths keep only about half the period. The clock pin of each gate
       is taken from the parent tree about 400 ps ahead of the registers that compute its
       enable, and synthesis nests most of its own gates behind the RTL's gate on the global
       enable, one gate level later again (``_160470_/ENA`` in c01).
     - serious
     - The floorplan stage folds each gate that sits behind another into one gate on the
       outer gate's clock, with both enables ANDed. The tree stage sizes every gate and
       places it among its loads.
     - Runs c01 and c03 (the enable paths), m07 and m08 (setup at SS after the tree with the
       gates folded), ``make check-floorplan`` (no gate behind another)
   * - F2
     - Hold is repaired in the tree stage and again in the ECO, and neither repair finishes.
       The tree stage stops with RSZ-0064 after 673 buffers, and the ECO's buffers are not
       legalized or routed in f02, which reads -36.5 ps of hold at FF from ``win_data`` to
       the window write-data registers.
     - serious
     - Hold is mended once, by delay buffers on the short branch of each path at global
       route with a margin of 15 ps, and the ECO mends what is left by VT swaps.
     - Runs r03 and m01 (hold at SS, TT and FF after extraction)
   * - F3
     - ``scan_en`` and ``test_mode`` are left to ``repair_design``, which builds them as long
       chains. In f02, 107 to 203 pins exceed the 0.32 ns slew limit, up to 0.405 ns at FF in
       the half-sample source.
     - serious
     - The placement stage builds both nets as buffer trees by placement cluster before
       timing-driven placement, with a leaf buffer per 12 um bin and a branch buffer per
       60 um bin.
     - Run p02 (546 leaf and 52 branch buffers), sign-off ``electrical`` on f03
   * - F4
     - The grid joins each M5 strap to an M8 strap with one via array that fills the
       crossing. Its 1.536 um M6 pad breaks M6.W.2, and the V7 cuts at the ends of the M8
       strap have M7 on one side only and break V7.M7.EN.1 (163 and 24 markers in f02).
     - serious
     - ``pdn.tcl`` splits the cuts on M6 and M7 at 0.117 um, so every stack has a single cut
       and pads of its own. The change is shown on a stream of the grid alone before a full
       build.
     - Run g01 (grid-only ``drc``), sign-off ``drc`` on m01
   * - F5
     - The floorplan derives the outline from each synthesis, so the die moves with the
       netlist. The die of f02 is 252.99 x 170.10 um, which is 1.487:1 against 1.5:1.
     - moderate
     - The outline is set as numbers from the frozen netlist, a die of 254.18 x 169.56 um
       (43,098 um\ :sup:`2`, 1.499:1) and a core of 612 rows by 4,627 sites.
     - Run p02, ``make check-floorplan`` (die aspect), the ``die_area_um2`` goal of sign-off
   * - F6
     - Each pass needs two detailed routes of about two hours, one in the route stage and one
       after the ECO, because an incremental route still iterates over the whole die. The
       second did not fit before the sign-off of f02, which was finished without its ECO.
     - moderate
     - Setup and hold are repaired at global route and the design is routed once. The ECO
       changes threshold voltages only, so the routed wires and their extraction stay valid.
     - Runs r03 (one detailed route), e02 (VT-swap ECO without a route), m01
   * - F7
     - Size is judged against the estimate of 48,000 cells, and mutant 11 survives the
       sign-off draw. A log file is committed, the clock check leaves out TT, and CI takes
       over 30 minutes against an aim of 20.
     - minor
     - Size is measured against the locked limit of 180,000 cells, mutant 11 is proved
       equivalent, the log is removed, the clock check judges TT as well, and the function
       checks of CI run beside the flow.
     - Run s05, ``make check-mutant-equivalence``, ``make check-clocks`` at TT, the time of
       CI on a clean clone (22.1 minutes)
   * - H1
     - In the plan for release 1.2 the global-route stage orders the scan chains anew, after
       the tree. ``make signoff`` runs the floorplan check on ``4_place.odb`` and CI leaves
       out the chain items at global placement, so a reordered chain reaches the hand-off
       unjudged.
     - serious
     - The chain items are judged on the final database, and no chain may end on a
       reset-delay flop.
     - ``make check-floorplan`` on the final database, ``make check-floorplan-bad`` (a chain
       out of tree order and a chain that ends on a reset-delay flop, and both must fail)
   * - H2
     - The global route of m08 reads -38.0 ps against the gate of -20 ps in the route stage.
       The record gives no ground for a looser gate, because from global route to extraction
       setup moved by +31.9, +12.7, +9.5, -1.5, +24.6 and +22.0 ps. Without ``GRT_ACCEPT=1``
       a missed gate stops ``make signoff`` with no routed database.
     - serious
     - The missing 18 ps are recovered at global route. In a rebuild of d92cc7e the hold
       cells cost only 1.3 ps there, so the worst endpoints before them (source tile,
       transform and tile diagonal of the half-sample stage) are read and mended at their
       cause. After three missed attempts, one build with ``GRT_ACCEPT=1`` is recorded and
       the miss is listed in ``signoff/pending``.
     - Runs h02 (global-route stage experiments on the tree of m08), m09 and m10 (builds without
       ``GRT_ACCEPT``: +4.0 and +5.0 ps at global route)
   * - H3
     - A release goal of setup no worse than +1.1 ps lies on the margin of 1 ps at which the
       ECO stops, so a sound build can miss it by a fraction of a picosecond.
     - minor
     - Setup must be at least 0 at sign-off. The ECO keeps its margin of 1 ps, and the
       figure is reported beside that of m08.
     - Sign-off setup slack of m10 (+8.1 ps), reported beside the +1.05 ps of m08 in
       ``runs/m10-clean-build.rst``
   * - H4
     - The target of 6,000 hold cells in the plan is not derived. At FF a scan connection
       from Q to SI between two flops on one leaf clock net keeps about +20 ps of hold from
       the Liberty alone, so most of the hold cells of m08 buy the 15 ps margin rather than
       mend a miss.
     - moderate
     - The target is the floor derived from the counted leaf-net crossings and the other
       path classes at the new margin, capped at 6,000.
     - Run h01 (hold cell classes and the derived floor)
   * - H5
     - The README names ``v1.0`` and ``v1.1`` tags, and the repository holds no tag, so
       neither release can be found by the name given.
     - minor
     - The release sections name commits only.
     - The release sections of the README
   * - E1
     - The router moves neighbours and the clock trunks, so a plain reroute of a metal fix
       changes nets outside the change list. ``nets_rerouted`` then contradicts the claim,
       moved clock wires pass ``clock_tree`` (cells, places and sinks only) while they eat
       the 2.7 ps of FF hold that no added cell may mend, and a rule of no grid layer can't
       hold where the grid shares M1, M2, M5 and M6 with signals.
     - serious
     - The fix stage routes the changed nets with every other net held, ``nets_rerouted``
       equals the change list's nets, the ``[frozen]`` table holds M8, M9 and their vias,
       and hold is met by the choice of spares and routes.
     - Drill d01
   * - E2
     - The chain stitching at placement and the reorder at global route take every SDFH
       flop, and the scan and floorplan checks count them. A spare flop left off the chains
       fails both checks, and a stitched spare with SE tied low breaks its chain in shift.
     - serious
     - Spare flops take ``clk`` and the nearest ``scan_en`` leaf, are stitched like the
       others with only D tied, and their hold cells count in the floor.
     - ``make check-scan`` (shift through all 16 chains) and ``make check-floorplan`` on the
       final database of run m11
   * - E3
     - A strap written as constants is folded or purged by synthesis, and the floorplan's
       ``repair_tie_fanout`` replaces each tie without ``dont_touch`` by a new one at its
       load, so the partner no longer sits beside the bit and the flip needs a new cell.
     - serious
     - One tie cell a bit behind a wrapper, ``dont_touch`` before the tie repair, the
       partner fixed beside it in the spare step, and the eight straps listed with their
       places.
     - Drill d01 (revision 0x02 with no cell added), ``make check-floorplan`` (straps)
   * - E4
     - An exclusive fence for the filter column keeps out the spares and the later repair
       and hold cells, so the column's registers lie beyond the spare distance and its nets
       grow long again, at the cost of the route gate.
     - moderate
     - None in release 1.3. The installed placer treats every region type as a fence, so a
       region that admits other cells cannot be built. A fenced trial, with the spares and
       the new cells inside it joined to its group before each detailed placement, kept the
       columns together but missed the route gate (-36.7 ps). A one-pass guide, a region
       held for one global placement and then removed so that it keeps nothing out later,
       passed the gate (+3.4 ps) but the timing-driven placement spread the columns again,
       and two of the ten worst paths still start at a column. The release is built without
       a region and the column stays an open item.
     - Runs p03 (the fenced trials) and p04 (the guide), global route of run m11 (the
       columns' paths), ``make check-floorplan`` (spare reach)
   * - E5
     - The drill's record name was taken, because e01 already records the timing ECO on
       r03 and later runs build on it.
     - minor
     - The drill is run d01.
     - ``runs/d01-metal-fix-drill.rst``

Surviving mutant
================

Of the 30 mutants that sign-off draws over all modules, the testbench catches 29. The one
survivor, mutant 11, inverts bit 1 of the first input of the final adder (``row[0] +
row[1]`` in ``rtl/sme_interp_chroma_filter.sv``) of the Cr diagonal filter
``u_half_stage.u_vertical.chroma_plane[1].chroma_diagonal[0].u_filter``. Sign-off names the
inverted bit ``row[1]``, which is bit 1 of the packed ``row`` vector, that is ``row[0][1]``.

The mutant is equivalent. Bits 1:0 of the adder's other input, ``row[1]``, are always 0, so
the inversion changes bit 1 of the sum alone and never carries, and the filter uses only
sum bits 18:8. Sign-off proves a mutant equivalent only when the proof on the whole design
ends within about a minute, and this one stays undecided there, so it counts as a survivor.

``make check-mutant-equivalence`` shows the equivalence on the module itself. It applies
``tests/cases/mutant_equivalence/mutant_11.patch`` to a copy of the filter, elaborates both
in Yosys with the Cr diagonal filter's parameters (``TAP_BITS`` 15, ``WIDTH`` 19, ``BIAS`` 0,
``SHIFT`` 8), and proves with a SAT miter that ``result`` is equal for every one of the
2\ :sup:`60` tap values. ``make check-mutant-equivalence-bad`` moves the same inversion to
bit 8, the lowest sum bit that reaches ``result``, and the proof fails there with a
counterexample. CI runs both.

Because the mutant changes no output for any input, no testbench case can catch it. The
draw is kept as it is, and the score stays 29 of 30 against the bar of 26.
