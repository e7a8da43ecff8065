h02: scan chains by tree, delay cells and the route gate
========================================================

Run h01 showed that most of m08's hold buffers guard scan inputs whose two registers hang
under different clock gates, because the chains are stitched by placement before the tree
exists. Run h02 is a series of global-route stages (x01 to x04) on m08's own tree,
``5_cts.odb`` of commit d92cc7e, each started by ``make grt`` on a copy of m08's build
folder, so that only the global-route stage and the scripts that it reads changed. Setup
at global route was read at the same time, because the detailed-route stage's gate of
-20 ps had to pass without an override.

Chains in tree order
--------------------

The global-route stage now starts by ordering the chains again
(``flow/scripts/scan_order.tcl``). The clk flops are walked depth first down the built
tree, each net's own flops before its branches and the nearest branch first, and within a
leaf net the flops go nearest first. The order is cut into chains 0 to 14 of equal length,
and each piece goes to the chain whose scan pins lie nearest its two ends, either way
round. Chain 15 takes the pclk flops in the same order. The scan_in and scan_out pins keep
their places, and the old links are taken apart before the new ones are made.

On m08's tree, with placement parasitics:

.. code-block:: text

   scan: chains in tree order, 827 leaf crossings, 79 gate crossings, 174 hop buffers, 67 scan repeaters removed
   before: fast hold WNS -48.5, 10033 endpoints under 15 ps
   after: fast hold WNS -48.5, 3766 endpoints under 15 ps

The 10,709 scan flops sit on 830 leaf nets, and the chains now cross from one leaf net to
another 827 times, 79 of them between clock gates. m08's chains crossed 7,389 times, 5,231
of them between gates, as the floorplan check counts them.

Two faults of the first versions were found at global route:

* x01 read setup at -330.0 ps at global route, against m08's -88.0 ps. A piece of the tree
  order can end anywhere on the die, so the last flop of a chain drove a wire of up to
  249 um back to its scan_out pin, on the same output that feeds its functional logic. A
  link longer than 20 um now leaves its flop through a BUFx4f beside it (174 on m08's
  tree).
* x02 read -148.0 ps. Its worst path ran from a new last flop through a repair buffer that
  the old last flop had shared between its functional loads and the scan_out path. The
  walk back from scan_out had passed through that buffer and moved it, with its functional
  loads, to the new flop. The walk now stops at the first repeater that drives anything
  else. A comparison of the driver behind every functional input pin and output port,
  before and after the reorder on m08's tree, found all 195,489 the same.

Delay cells
-----------

The kit's HB1xp67 to HB4xp67 are freed for the hold step alone and barred again after it.
Each endpoint gets the fewest cells whose delays at FF cover what it lacks, largest first.
Run x03 kept m08's hold margin of 15 ps:

.. code-block:: text

   hold: round 0, 3749 endpoints under 15 ps, 3749 pins, 4274 delay cells
   hold: round 1, 217 endpoints under 15 ps, 217 pins, 217 delay cells
   grt: 4505 hold cells after 1383 s
   grt repaired: slow  setup WNS    -36.5 ps, TNS    -4802.8 ps, hold WNS    25.0 ps
   grt repaired: fast  setup WNS    185.9 ps, TNS        0.0 ps, hold WNS    14.6 ps

That is 4,505 cells against m08's 18,933, with setup at global route 1.5 ps better.

The route gate
--------------

The worst setup paths of m08 at global route were read on its ``5_grt.odb`` (SS, the
stage's own routes). Of the 509 endpoints below zero, most lie in the half-sample stage's
tile, transform and source registers and in the lanes' plane sums. No violating path starts
or ends at an SRAM. Over the worst 50 paths the data path is 24.5 cells deep with 763 ps
of cell delay and 20 ps of wire delay, launch and capture arrive within 4 ps of each other,
and the capture clock's early and late arrivals lie 73 ps apart, of which CRPR returns 31.
Four causes stand out:

* The stage's repairs stop before they converge. Both passes end with RSZ-0062, and one
  more sizing pass on m08's final global route took setup from -38.0 to -16.8 ps, almost
  all of it by VT swaps.
* Every register is SDFHx1 LVT, and the dont-use list bars all SDF cells from sizing. The
  SLVT twin has the same outline and is 15 to 17 ps faster from clock to output at SS.
* The derates on the long unshared parts of the tree cost 46 ps on the worst paths, and
  the latency levelling pads the launching registers of the worst paths with 7 or 8
  buffers against 2 or 3 at their capture registers.
* One luma diagonal filter column, ``u_half_stage.u_vertical.luma_diagonal[1]``, was placed
  in the Cb macro channel about 100 um from its siblings, and its output net runs 88 um.
  It launches the five worst paths (-38.0 to -27.5 ps).

Trials on copies of m08's ``5_grt.odb`` (SS, global-route parasitics):

=============================================================== ======== ========== ===========
Trial                                                           WNS (ps) TNS (ps)   Hold SS/FF
=============================================================== ======== ========== ===========
m08 as built                                                    -38.0    -4,622.2   +18.3/+15.0
one more sizing pass, buffers kept, last gasp on                -16.8    -460.0     +18.3/+11.6
one more pass with buffering                                    -18.4    -590.7     +18.3/+12.7
useful skew by group (2 buffers on 2,313 capture clock pins,    -8.1     -12.7      -28.6/-20.6
two levelling buffers off 829 launch pins), then a sizing pass
4,004 launch registers swapped to SDFHx1 SLVT                   -20.1    -252.5     +6.1/+6.6
a BUFx6f at the drivers of three long nets                      -29.7    -4,503.1   +18.3/+15.0
=============================================================== ======== ========== ===========

The same sizing pass on x03's global route, with and without the SDFHx1 variants free:

.. code-block:: text

   flops barred: sized: slow  setup WNS    -18.4 ps, TNS     -637.6 ps, hold WNS    25.0 ps
   flops free:   sized: slow  setup WNS    -13.5 ps, TNS     -139.9 ps, hold WNS    19.6 ps
   flops free:   sized: fast  setup WNS    185.9 ps, TNS        0.0 ps, hold WNS    10.7 ps
   flops free:   trial: 464 SLVT scan flops

The global-route stage therefore sizes once more to convergence after its bounded setup
repair, with the three VT variants of SDFHx1 free, and bars the flops again before the hold
cells go in. Useful skew gave the most in the trials but moves hold on the skewed registers
by up to 28.6 ps, and a placement region for the filter column needs a new placement. Both
are left for a later release.

Hold margin
-----------

The margin now follows h01's comparison of global-route and extracted hold on m08. It is
10 ps, and 20 ps on SRAM pins and on paths from input ports, where m08 moved furthest
(-19.5 ps at the first percentile of SRAM pins).

x04: the converged pass and the new margin
------------------------------------------

Run x04 ran the stage with the converged sizing pass and the new margins, at 12 threads:

.. code-block:: text

   grt setup: slow  setup WNS    -57.0 ps, TNS   -18872.8 ps, hold WNS   -50.6 ps
   grt converged: slow  setup WNS    -34.1 ps, TNS    -3943.3 ps, hold WNS   -50.6 ps
   hold: round 0, 3051 endpoints under 10 ps, 3051 pins, 3468 delay cells
   hold: round 1, 177 endpoints under 10 ps, 177 pins, 177 delay cells
   hold: round 2, 23 endpoints under 10 ps, 23 pins, 23 delay cells
   grt: 3668 hold cells after 1924 s
   grt hold: slow  setup WNS    -34.1 ps, TNS    -3939.9 ps, hold WNS    18.4 ps
   grt hold: fast  setup WNS    185.9 ps, TNS        0.0 ps, hold WNS    10.0 ps
   grt repaired: slow  setup WNS    -20.6 ps, TNS     -456.2 ps, hold WNS    18.4 ps
   grt: 0 congested gcells, setup WNS -20.6 ps

The hold cells now cost no setup at all, since they go in after the converged pass. The
one sizing pass after them still gained 13.5 ps and left the gate missed by 0.6 ps, so
that pass became a loop of up to three passes, which stops once a pass gains under 2 ps.
The stage then failed to write its database, because its script was edited while it ran,
so x04 left no database behind. Its figures up to the gate are those of the committed
stage with one sizing pass at the end.

=============================================== ============ ============ ============
Figure at global route, m08's tree              m08          x03          x04
=============================================== ============ ============ ============
Hold cells                                      18,933       4,505        3,668
Hold margin (ps)                                15           15           10, 20 on
                                                                          SRAM and
                                                                          port paths
Setup WNS at SS (ps)                            -38.0        -36.5        -20.6
Setup TNS at SS (ps)                            -4,622.2     -4,802.8     -456.2
Hold WNS at SS / FF (ps)                        +18.3/+15.0  +25.0/+14.6  +18.4/+10.0
Stage time at 12 threads (min)                  30           31 (7        38
                                                             threads)
=============================================== ============ ============ ============

What was not checked
--------------------

None of these runs was routed. The shift mode and the TT corner were not read at global
route, and the floorplan check's new chain items were run on m08's final database and on a
copy with its chains grouped by leaf net, not on a reordered one. The release build m09 is
the first to carry the reorder through routing and sign-off.
