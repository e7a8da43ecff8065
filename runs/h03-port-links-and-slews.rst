h03: the two sign-off misses of m09 at global route
===================================================

Run m09's sign-off failed on two items (``runs/m09-clean-build.rst``): hold at SS of
-0.34 ps from ``scan_in[14]`` to the first flop of chain 14, and 0.3282 ns of slew at FF
on nine pins of ``net36560`` against 0.32 ns. Run h03 reads both on m09's databases, finds
where the flow lost them, and tries the global-route stage of commit 2af974e on m09's tree.
Every session here is OpenROAD at three threads on copies of m09's databases, outside the
release build.

The scan_in path
----------------

Sign-off times the input port from the register at the mean clock arrival
(``active_diagonal[590]``, 410.5 ps early at SS) and the flop that captures it sits 72.4 ps
later on the tree (482.9 ps late). The port buffer drives the whole link to it:

.. code-block:: text

   sign-off, SS, extracted:
     scan_in_14_port_buffer/Y (BUFx4f_ASAP7_75t_R)   20.2 fF  slew  66.6  delay 33.3 ps
     active_diagonal[459]/SI                                  slew 163.5  wire  47.6 ps
     slack -0.3 ps
   m09's 5_grt.odb, SS, global routes:
     scan_in_14_port_buffer/Y (BUFx4f_ASAP7_75t_R)   28.9 fF  slew  85.7  delay 38.8 ps
     active_diagonal[459]/SI                                  slew 228.4  wire  66.1 ps
     slack +22.1 ps

Both tools take the port budget from a register at the same place on the tree (73.5 ps
before the capture at global route, 72.4 ps after extraction). The loss is the wire:
global route estimated this long link 18.5 ps slower than extraction found it, and the port
buffer 5.5 ps slower. At +22.1 ps the path was above the hold step's 20 ps margin for port
paths, so it got no cell, and the ECO's VT swaps cannot slow an RVT buffer.

The cure gives a chain's first link the hop cell that links from flops already get when
they are longer than 20 um (``flow/scripts/scan_order.tcl``). The cell's own delay does not
rest on the wire estimate. All 16 first links are longer than 20 um, so the stage now puts
in 190 hop cells (174 on m09). At the end of the trial stage the scan_in paths read, at
global route:

.. code-block:: text

   HOLD scan_in[4] 44.552113
   HOLD scan_in[11] 46.664116
   HOLD scan_in[14] 43.881649
   HOLD scan_in[15] 31.416834

m09 read +12.4, +17.2, -0.3 and +36.1 ps on the same four at sign-off.

The slew on net36560
--------------------

``place36561`` (BUFx16f SLVT, placed by the placement stage's repair) drives 49 loads in
two clusters about 20 um apart. Its output slew is 12.6 ps at the driver and 328.2 ps at
``place36559/A`` in the far cluster, at FF on sign-off's parasitics (297.1 ps at SS); the
path from the driver's output through the wire and the NAND2 ``_093651_`` takes 163.8 ps.
On m09's ``5_grt.odb`` the global routes gave 294.6 ps at FF.

The global-route stage mends slews once, right after the first global route, with a margin
of 15% (272 ps). The bounded setup repair that comes after it cloned two of the net's
loads (``clone39772`` and ``clone39966``: 47 loads in ``4_place.odb`` and ``5_cts.odb``, 49
in ``5_grt.odb``), and the sizing passes that follow enlarge loads, so the net outgrew the
margin with no repair left to see it.

A second repair placed after the hold cells (commit 2af974e) did not cure it. In the trial,
that repair found one other net, and at the end of the stage ``net36560`` read 305.7 ps at
FF: it had been within the margin when the repair ran, and the three sizing passes after it
took it up. ``repair_design -slew_margin 15`` on the trial's final database found the net
and split it (a BUFx16f RVT for 30 of the loads), which took the far pins to 212.6 ps:

.. code-block:: text

   emu before: slow  setup WNS    -11.0 ps, TNS      -31.5 ps, hold WNS    17.8 ps
   [INFO RSZ-0034] Found 1 slew violations.
   emu slews again: slow  setup WNS    -16.8 ps, TNS     -126.4 ps, hold WNS    17.8 ps
   emu sized: slow  setup WNS      5.0 ps, TNS        0.0 ps, hold WNS    17.8 ps
   place36559/A                          320.00  270.11   49.89 (MET)

The split cost 5.8 ps of setup, and one bounded sizing pass took it to +5.0 ps. That
session routed the database globally from scratch, so its first line reads -11.0 ps where
the stage's incremental routes ended at +3.3 ps. Commit 3c4dcd2 therefore moves the second
repair after the sizing passes and adds one bounded pass after it when setup falls below
zero. Run m10 builds it.

Other figures of the trial stage (2af974e on m09's tree): 3,685 hold cells (m09: 3,668),
setup +3.3 ps and hold +18.2 ps SS and +9.7 ps FF at global route, 0 overflow. Its figures
up to the hold cells equal those of m10's build of 3c4dcd2, which ran at twelve threads.

What was not run
----------------

The trial database was not routed in detail or extracted; the cures were judged at global
route, and m10 is their first sign-off.
