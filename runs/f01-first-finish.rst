f01: finishing of r01 and the first sign-off run on the routed design
=====================================================================

The finishing stage (``flow/scripts/finish.tcl``, 8 threads) ran on r01's routed database
with the ECO stage left out: the routed database was taken as ``6_eco.odb`` unchanged. The
rows were filled with the kit's filler and decap cells in all three threshold flavours (the
first try stopped with DPL-0050, no filler for the LVT implant, and the stage now lists every
flavour), the wires were extracted with the platform's rules, and the stage wrote the final
database, DEF, netlist, SPEF and GDS:

.. code-block:: text

   finish: extracted after 167 s
   finish func: slow  setup WNS    -39.3 ps, TNS    -1533.6 ps, hold WNS   -30.8 ps
   finish func: fast  setup WNS    173.4 ps, TNS        0.0 ps, hold WNS   -16.7 ps
   finish: GDS written after 221 s

The stage then stopped in its scan-shift report (FLW-0073): the flow's setup refuses
``shift`` because ``check_setup`` finds 21,970 unconstrained endpoints in that mode. The GDS
and the final database were written before it, so the ``shift`` figures below come from
sign-off alone.

The ECO stage (``flow/scripts/eco.tcl``) ran twice on the same routed database and stopped
both times in ``repair_timing`` with RSZ-0074 (no global route to a net's 20 pins), the second
time after a fresh global route. Its extracted figures before repair equal the finishing
stage's (-39.3 ps setup at SS). The stage does not work yet.

Sign-off
--------

``signoff run signoff/sarnen_me.toml`` ran on this database and GDS in six groups side by
side, each with ``--only`` and its own ``--out``: function (lock, design, bench, coverage,
mutants, size, levels, goals, faults), logic (gatesim, equiv, rtl, structure, crossings,
frozen), layout (placement, macros, grid, routing, antenna, power, ir), decks (drc, lvs),
timing (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions) and
project (rebuilt, record). Every check ran in both modes at every corner that the limits
name. Verdict: SIGNOFF FAIL. Results by check:

.. code-block:: text

   PASS  lock, size, design, bench (16 of 16), coverage, mutants, goals
   N/A   levels (no hardened block), faults (none listed), frozen (nothing frozen),
         rebuilt (no view listed), antenna (the kit has no antenna rules)
   PASS  gatesim (24 of 24), equiv, rtl, crossings (6 of 6)
   FAIL  structure: 29 constant outputs (apb_prdata[17] and up) and 22 unread inputs
         (apb_pwdata[16] and up) not listed under [[allow]]
   PASS  placement, grid, macros, power, ir
   FAIL  routing: 5 of 23 items, mostly corner spacing (M2 439, M3 5,556, M4 1,096, M5 59,
         M6 1) and a few end-of-line rules on single nets
   FAIL  drc: 11 database wires missing from the GDS on M2; M2.S.6 157, M3.S.6 1,775,
         M6.W.2 163, V1.M2.EN.2 36,586, V1.S.3 8, V7.M7.EN.1 24 (94 of 468 windows)
   FAIL  lvs: 6 of 7 items, the same 11 missing M2 shapes
   PASS  corners, parasitics, constrained, clocks, exceptions, sdc
   FAIL  slack: setup func SS -39.3 ps (215 of 22,543 endpoints); hold -25.8 ps SS,
         -14.2 ps TT, -12.3 ps FF in both modes, on scan_in ports to SI pins
   FAIL  electrical: 188 to 334 pins over the 0.32 ns slew limit in each mode and corner,
         worst 0.47 ns on the scan-enable pins of u_seed_queue
   FAIL  record: a partial run gives no figures to record

The rest of the timing group finished after 24 minutes:

.. code-block:: text

   PASS  constrained  19 of 19 items
   PASS  clocks       16 of 16 items
   PASS  exceptions   3 of 3 items
   PASS  sdc          21 of 21 items

What the run shows. The logic views agree: the final netlist equals the synthesized one and
the RTL, and the bench passes on both. Setup misses by 39.3 ps at SS on 215 endpoints, 14 ps
better than at global route, on the same clock-gate enable and source-store paths; hold
misses only on the scan inputs, whose ports the flow did not repair. The largest open items
are the routing rule misses that the detailed router did not report (corner spacing and
via enclosure, which sign-off says stock blocks do not break), the scan-enable slew, and
the 11 M2 shapes that the stream left out. The layout picture drawn from this GDS showed no layers, so
it is not committed.

Own checks on the final design
------------------------------

Run on the same final database and netlist, outside ``make``:

.. code-block:: text

   python3 scripts/check_slvt.py build/flow/7_final.v
   slvt: 125479 cells counted, SLVT share 4.33 % against at most 25 %
   SLVT PASS

   ODB=build/flow/7_final.odb FLOORPLAN_ODB=build/flow/2_floorplan.odb openroad -exit scripts/check_floorplan.tcl
   check_floorplan: pass  no instance in the 17 x 17 um keep-out
   check_floorplan: pass  no supply wire on M1 to M5 in the keep-out
   check_floorplan: pass  max routing layer M7
   check_floorplan: pass  no signal wire above M7 on 126106 routed nets
   FLOORPLAN PASS

   ODB=build/flow/7_final.odb SDC=flow/constraints/sarnen_me_func.sdc openroad -exit scripts/check_clocks.tcl
   clocks: clk   slow   10664 registers, latency min 505.8 mean 521.1 max 542.3 ps, skew 36.5 ps
   clocks: clk   fast   10664 registers, latency min 306.3 mean 319.1 max 339.5 ps, skew 33.2 ps
   CLOCKS PASS

The floorplan check's utilization after placement reads 95.1% here because the final
database counts the filler and decap cells. The SRAM clocks lead their registers by 29.3 to
45.5 ps at SS. The four-state check and the scan shift simulation were not run on the final
netlist in this session.
