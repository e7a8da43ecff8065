d01: metal-only fix drill
=========================

Drill d01 proves the metal-only fix path on a copy that is not released. ``make eco-drill``
builds a copy of the repository with ``eco/drill/fault.patch`` through the whole flow, and
that copy's final database stands for the masks. The planted fault is control mutant 92 of
the sign-off draw: ``select_status`` inverted in the response error term of the
configuration registers, so that every STATUS access ends with ``apb_pslverr`` and writes
to ID and unmapped accesses end without it. ``eco/drill/README.rst`` gives its logic in both
netlists and the truth table of the fix.

Base build
----------

The base was built from a clone of commit d8a011a (the commit of run m11) with
``make drill-base``. Its stages up to global route ran beside m11 from 11:02 UTC (global
route +5.0 ps, 3,795 hold cells). Its detailed route was stopped twice: by hand at 12:52,
after the out-of-memory killer had stopped m11's route beside it, and at 13:53 by a memory
watch that kept m11's sign-off alive. It ran alone from 14:11 and the base was final at
15:09 (setup +1.3 ps at SS, hold +15.5 ps at SS and +2.2 ps at FF). The stages' inputs did
not change between the starts, so each restart went on from the route by its stamps. The
wall time from the first start to the final database was 4 hours 7 minutes, of which about
1 hour 55 minutes was spent waiting or in stopped routes.

The testbench fails on the faulty copy: ``make bench`` in it gave 0 passed and 12 failed,
the first at the STATUS read after reset::

   BENCH FAIL: STATUS after reset: read of 008 ends with apb_pslverr (test apb, cycle 376, 354.1 ns)

Change list
-----------

``eco/drill/changes.txt`` was written by hand from the faulty and the correct RTL. A NOR2
and an inverter of island ``spare_x155y011`` (about 6 um from the register) rebuild
``select_status | (select_id & ~write)`` from the faulty netlist's STATUS decode and ID read,
and an AOI21 of the full island ``spare_x164y020`` (about 24 um away) adds the LAMBDA decode
and inverts. The D pin of ``u_cfg_regs.resp_error`` is taken off ``u_cfg_regs.access_error``
(the broken connection) and put on the AOI21. ``revision 0x02`` swaps the tie outputs of
bits 0 and 1. The fix stage read:

.. code-block:: text

   metal_fix: line 14: u_cfg_regs.resp_error$_DFFE_PP_/D from u_cfg_regs.access_error to metal_fix_net_3
   metal_fix: line 17: revision bit 0 from 1 to 0, u_cfg_regs.g_revision\[0\].u_strap.value from u_cfg_regs.g_revision[0].u_strap.g_high.u_tie/H to spare_revision_0_tielo/L
   metal_fix: line 17: revision bit 1 from 0 to 1, u_cfg_regs.g_revision\[1\].u_strap.value from u_cfg_regs.g_revision[1].u_strap.g_low.u_tie/L to spare_revision_1_tiehi/H
   metal_fix: 13 changed nets
   metal_fix: 114009 nets held, 1634544 shapes as special wiring
   metal_fix: 0 violations in the router's report
   metal_fix: slow  setup WNS      1.3 ps, TNS        0.0 ps, hold WNS    15.5 ps
   metal_fix: fast  setup WNS    170.3 ps, TNS        0.0 ps, hold WNS     2.2 ps
   metal_fix: done in 236 s

The 13 nets are the two island tie nets, the four existing nets that gain a spare input,
the three new nets between the spares and the register, the old D net, and for each flipped
bit the bit's net and the partner inverter's tie net. The longest new route is 31.2 um.

Result
------

The drill's sign-off (``eco/drill/sarnen_me_drill.toml``, with the locked limits, a
``[frozen]`` table started from the faulty base's final database, and goals of no cell
changed and exactly 13 rerouted nets) gave SIGNOFF PASS from 15:32 to 15:53 UTC: 28 checks
passed, lock, antenna, rebuilt, levels, faults and record not applicable. Bench and gatesim
ran on the fixed netlist with ``test.patch``, which expects 0x534D_4502, ``equiv`` proved
the fixed netlist against the resynthesized release RTL with ``revision.patch``, and
frozen, routing, DRC, LVS, slack and electrical passed on the fixed layout. The frozen check
read:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 266 s
   base_layers, placement, clock_tree, pins, pin_order, outline, ports: 0 changes
   layer/M8, layer/M9, layer/V7, layer/V8: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13

``nets_rerouted`` equals the 13 nets that the fix stage changed, and no shape of the M8 and
M9 grid or of their vias moved. Sign-off read setup +1.3 ps at SS and hold +15.5, +7.9 and
+2.2 ps at SS, TT and FF on the fixed layout; ``runs/signoff.csv`` holds its figures under
``sarnen_me-drill``.

=========================================  ===============  ===============
Figure                                     faulty base      after the fix
=========================================  ===============  ===============
Setup at SS (fix stage, extracted)         +1.3 ps          +1.3 ps
Hold at SS / FF (fix stage, extracted)     +15.5 / +2.2 ps  +15.5 / +2.2 ps
cells_added / removed / resized / moved    \-               0 / 0 / 0 / 0
nets_rerouted                              \-               13
Testbench (faulty RTL, and the fixed       0 of 12          16 of 16 items
netlist with the test patch)
ID                                         0x534D_4501      0x534D_4502
=========================================  ===============  ===============

The new path runs from the APB address and write registers in ``pclk`` to
``u_cfg_regs.resp_error`` in ``clk`` under the crossing's one-period bound, and the spares'
short routes leave setup and hold where the base had them. Hold after the fix needed no
cell.

Wall time of the fix round: 4 minutes in the fix stage, about 5 minutes for the testbench
on the faulty copy, and 21 minutes of the drill's sign-off.

Not run or not checked
----------------------

The lock check was not applicable, because the drill ran from a clone outside the project
folder. The patched testbench is read only through ``build/drill/design.json``, and the
repository's ``tb/`` stays as locked. The base
build was not one uninterrupted command (see above). A first ``make eco-drill`` at 15:20
stopped before its sign-off, because the local bench runner had lost the SRAM models when
the sign-off configuration was split; commit e53c08e mended the runner, and the second
``make eco-drill`` from that commit is the run of record.
