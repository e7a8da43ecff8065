m02 to m05: clock repeaters on m01's routed design
==================================================

m01's one open item is the clock slew at ``u_cfg_regs.status[1]``'s clock pin, 78.84 ps at
TT against 60 ps. These runs mend it with a scripted stage on m01's routed database,
``flow/scripts/clock_eco.tcl``, and redo every stage after it. Each ran in m01's build
folder, where the stamps of synthesis to the detailed route matched the committed scripts,
so make started at the new stage. Twelve threads, pinned.

Cause, read on m01
------------------

A probe session read m01's final database in OpenSTA at TT with sign-off's TT parasitics.
The register sat at (126, 89) um. The other twelve loads of its leaf net ``net38910`` lay
within 8 um of the driver, the latency-levelling buffer ``clock_level_delay38911`` at
(151.1, 18.5) um, so the far load was 95.6 um away (Manhattan distance). A stronger driver on
the same wires barely moved the slew, since the wire's resistance sets it:

.. code-block:: text

   BUFx12f_ASAP7_75t_L (as built)  78.84 ps
   BUFx12f_ASAP7_75t_SL            77.89 ps
   BUFx16f_ASAP7_75t_L             77.41 ps
   BUFx16f_ASAP7_75t_SL            76.68 ps
   BUFx24_ASAP7_75t_SL             76.17 ps

A VT swap or a resize therefore cannot mend it, and the wire has to be split. The same
probe listed the clock pins farthest from their drivers. Two register pins lie beyond 80 um:
this one, and ``u_half_stage.u_tile.incoming_horizontal[248]`` at 86.4 um with 57.66 ps,
the second-worst register clock slew at TT.

The probe also read two weaknesses that sign-off's clock slew item does not count, since it
judges register and macro clock pins: the clock input of the source SRAM's gate,
``u_source_store.u_sram.u_clock_gate.u_icg/CLK``, at 80.98 ps (the tree stage hangs that
gate 164 um from its tap to set the macro's lead), and tree-buffer inputs of the
``u_half_stage`` gated branch at up to 120.7 ps. Both lie under the kit's 320 ps
transition limit, which sign-off's electrical check passes. They are left as they are.

The stage
---------

Each register or macro clock pin farther than 80 um from its net's driver gets a tree buffer
(BUFx12f) of its own halfway along the way, legalized with every other cell locked. The
nets that changed lose their wires and are routed globally again, and then the detailed
router runs. The ECO stage reads the stage's database, and the flow runs on from there.

.. code-block:: text

   clock_eco: 2 register clock pins farther than 80.0 um from their drivers
   clock_eco: u_cfg_regs.status\[1\]$_SDFF_PN0_/CLK 95.6 um from clock_level_delay38911 on net38910, clock_reach60778 at (138.5, 53.7) um
   clock_eco: u_half_stage.u_tile.incoming_horizontal\[248\]$_DFFE_PP_/CLK 86.4 um from clock_level_delay38646 on net38645, clock_reach60779 at (188.7, 85.2) um
   clock_eco: clock_reach60778 legalized at (127.7, 53.7) um
   clock_eco: clock_reach60779 legalized at (188.9, 85.0) um
   clock_eco: 4 nets routed globally after 150 s

The detailed router does not stay near the changes. It passes over the whole die, about
29 minutes a pass at twelve threads, and it lists violations in the wires that the stage
left alone:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 477.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      1      0      3      0      0
   Metal Spacing       48    393      2      0      5      0      0      0
   Recheck              0      0      0      0      4      0      5      0
   Short                0      2      1      0      5      1      0      1
   eolKeepOut           0      3      0      0      3      0      0      0
   [INFO DRT-0199]   Number of violations = 445.
   Viol/Layer          M1     M2     M3     V5
   CutSpcTbl            0      0      0      2
   Metal Spacing       48    393      2      0

The second pass mended the shorts and left all 441 M1 and M2 spacing violations of the
first. Sign-off's drc found no class beyond a stock block's in the same wires on m01's GDS.

Runs
----

============ ==================================== ==========================================
Run          Detailed route of the stage          Result
============ ==================================== ==========================================
m02          unbounded                            stopped by hand in the third pass: 477,
                                                  then 445 violations, 441 of them the same;
                                                  at about 29 minutes for each of the first
                                                  two passes the router would not end
m03          through pass 2                       stopped in pass 2 with DRT-1231 on the
                                                  scan input of an untouched register, after
                                                  the same 477 and 445
m04          through pass 1, then judged on the   the route ended after its two passes (477,
             touched nets and the new buffers     then 445 violations, 71 minutes for the
                                                  stage), and the judge stopped on a
                                                  bracket slip in the line that gathered the
                                                  new buffers' names
m05          as m04, with the slip mended         the route ended after two passes (477,
                                                  then 445, 68 minutes for the route), and
                                                  the judge failed the stage (FLW 92) on 2
                                                  V5 cut-spacing violations of net38910
============ ==================================== ==========================================

m03's stop is the one the sign-off command's notes on closing describe for an ECO's detailed
route on a routed block: the router computes pin access for the pins near the changes
alone, and a later pass that rips up a net elsewhere finds a pin without an access point:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_half_stage.u_vertical.luma_sample_row\[105\]$_DFFE_PP_/SI does not have access point

m04 and m05 stop the router after its second pass. The stage fails on any violation whose
sources name a touched net or a new buffer, and counts the rest for sign-off's drc on the
GDS. The judge was run on a report written by hand, with a violation on a touched net, one
on a new buffer's pin and two elsewhere, and sorted them as intended; in m04 it never ran,
since the line before it failed.

m05's judge:

.. code-block:: text

   clock_eco: detailed route done after 4074 s
   clock_eco: Lef58CutSpacingTable on net:net38910
   clock_eco: Lef58CutSpacingTable on net:net38910
   clock_eco: 443 Metal Spacing violations in untouched wires, left to sign-off's drc
   clock_eco: 2 DRC violations on the touched nets and the new buffers
   [ERROR FLW-0092] 2 DRC violations on the touched nets or the clock repeaters

Both lie on V5 at y = 53.5 um, at x = 138.6 and 142.6 um, on the rerouted leaf net beside
the new buffer ``clock_reach60778`` (legalized at 127.7, 53.7 um). The router's later
passes, which would mend them, are the ones that stop on DRT-1231. No database was written,
so the clock item stays open at m01's figure. Next steps, not yet run: compute pin access
for every pin (``pin_access``) before the router, so that a third pass can rip up nets away
from the changes, or route the new clock nets below V5 (M4 alone); or give the tree stage's
levelling buffers a location, which mends the cause and needs a rebuild from the tree stage.

The cure that landed is the third of these in another form: the tree stage now splits
every register clock pin over 60 um from its driver before legalization, and run m06
(``m06-clean-build.rst``) signed off with no clock pin over the slew limit. The repeater
stage stays in the chain and found nothing to do there.
