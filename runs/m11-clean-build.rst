m11: build of release 1.3
=========================

Run m11 is the release build of 1.3: the revision straps in the RTL, the spare step after
global placement, and the floorplan check's spare and strap items. A fresh clone of commit
d8a011a, with an empty build folder, ran one command with no override::

   make signoff THREADS=7 RECORD=1

It started at 11:01 UTC beside the drill's base build (run d01). At 12:40, 12 minutes into
the detailed route, the kernel's out-of-memory killer stopped the router (24 GB), because
the drill's route had started beside it, and make stopped with status 2. The drill's route
was stopped, and at 12:52 the same command, ``make signoff THREADS=10 RECORD=1``, ran again
in the same folder. Every earlier stage was kept by its stamp, so the second command began
at the detailed route, and it ended at 14:11 with status 2. The build therefore took two
commands, not one. Its stages up to global route are those of the first command, and the
detailed route and all that follows are those of the second.

Sign-off gave SIGNOFF PASS (27 checks passed, lock, frozen, antenna, rebuilt, levels,
faults and record not applicable). ``signoff run signoff/sarnen_me.toml --release -j 10``
on the same build, run from the repository with m11's figures in ``runs/signoff.csv``, gave
SIGNOFF PASS from 14:58 to 15:18 UTC: 29 checks passed, lock and record among them, and
frozen, antenna, rebuilt, levels and faults are not applicable. Of the project's checks, all passed but the broken
copy of the floorplan check, whose new break step stopped on ODB-0362: it removed spare
inverters without lifting their ``dont_touch`` first. Commit 1965c49 mended the break
script (and made it move the strap's tie partner, not its inverter), and ``make
check-floorplan-bad`` then passed on m11's databases: the check fails on all broken items.

================== ========= ==============================================================
Stage              Minutes   Result
================== ========= ==============================================================
synthesis          2         89,078 cells
floorplan, grid    1         8 revision straps kept
placement          21        204 dense, 35 full and 6 flop islands, 1,124 spare and strap
                             cells (86.8 um2, 0.66% of the cell area); setup -53.0 ps
clock tree         21        setup -49.9 ps
global route       42        chains in tree order (831 leaf crossings, 79 between gates, 177
                             hop cells); 4,310 hold cells; 0 overflow; setup +5.0 ps, hold
                             +22.6 ps SS and +10.0 ps FF
detailed route     49        (second command) 0 DRC, 0 unrouted; the gate passed without
                             GRT_ACCEPT
clock repeaters    1         no clock pin over 80 um from its driver
ECO                3         setup +12.8 ps, hold +3.9 ps SS and +3.0 ps FF; no cell changed;
                             SLVT 17.08%
finishing          4         setup +12.8 ps SS, hold +3.9 ps SS and +3.0 ps FF (func),
                             +31.6 ps SS and +8.4 ps FF (shift)
sign-off           20        SIGNOFF PASS
================== ========= ==============================================================

The global-route stage read:

.. code-block:: text

   scan: chains in tree order, 831 leaf crossings, 79 gate crossings, 177 hop buffers, 67 scan repeaters removed
   grt setup: slow  setup WNS    -43.4 ps, TNS   -15459.5 ps, hold WNS   -42.5 ps
   grt converged: slow  setup WNS    -30.1 ps, TNS    -2608.7 ps, hold WNS   -42.5 ps
   grt: 4310 hold cells after 1815 s
   grt: sizing pass 0, setup WNS -30.1 to -15.8 ps after 2121 s
   grt: sizing pass 1, setup WNS -15.8 to -5.1 ps after 2323 s
   grt: sizing pass 2, setup WNS -5.1 to 5.0 ps after 2408 s
   grt: 0 congested gcells, setup WNS 5.0 ps

Against m10
-----------

=========================================  ===============  ===============
Figure                                     m10 (1.2)        m11 (1.3)
=========================================  ===============  ===============
Setup at SS, sign-off                      +8.1 ps          +12.8 ps
Hold at SS / TT / FF, sign-off             +17.9 / +12.5 /  +3.9 / +5.2 /
                                           +2.7 ps          +3.0 ps
Global-route setup (stage's own reading)   +5.0 ps          +5.0 ps
Hold cells                                 3,685            4,310
Cells in the final netlist                 112,650          115,377
Spare and strap cells                      none             1,124
Cell area                                  14,424 um2       14,595 um2
Worst slew                                 0.3081 ns        0.2853 ns (SS)
Power, sustained workload, TT              73.70 mW         72.82 mW
SLVT share                                 17.65%           17.83%
IR drop VDD / VSS                          1.32% / 1.03%    1.22% / 1.02%
clk latency (latest) / skew, SS            468.5 / 47.2 ps  439.1 / 60.2 ps
Spare reach, farthest register             \-               17.8 um (limit 20)
=========================================  ===============  ===============

The power fell by 0.9 mW, which the
spares do not explain: they are idle, tied gates with open outputs and six flops on the
clock, with a few microwatts of clock and leakage power. The difference lies within the run
to run spread of placement and repair.

The final netlist holds 2,727 more cells than m10's, of which 1,124 are the spares, ties,
partners and their inverters. The other 1,603 (1.4%) are mostly hold cells (625 more) and
repair cells, so the target of m10's count plus the spares within 1% is missed by 0.4
points. The hold cells also exceed the floor again (see below). Neither cause was
investigated beyond this: the scan chains cross leaf nets as often as m10's (831 against
827), so the extra hold cells lie on D pins and port paths, whose count follows placement
and the tree.

Hold floor for 1.3
------------------

Run h01's floor counts each class of hold endpoint at the margins of the global-route stage.
Release 1.3 adds six spare flops to the chains, each a scan pair whose two sides may sit
under different clock gates, so the floor grows by at most about six cells, to about 3,600.
It was not derived again from m11's own checks. m11's 4,310 hold cells are 20% over it and
within the cap of 6,000.

The filter columns
------------------

m11 has no placement region for the filter columns (run p03). On a fresh global route of
m11's ``5_grt.odb`` (``scripts/worst_paths.tcl``, -25.8 ps against the stage's own +5.0 ps,
the same gap of a fresh route that m10 showed), all ten worst paths start at one register
of a filter column, ``u_half_stage.u_vertical.luma_diagonal[2].tap[8]``, and end at the
tile registers it feeds (-25.8 to -6.1 ps). The extracted sign-off setup is +12.8 ps, so
the routed design meets timing, but the target that no column launches one of the worst ten
paths at global route is missed.

Not run or not checked
----------------------

The run was not one command (see above). The hold floor was not derived again from the
checks. The column's paths were read on a fresh global route, not in the stage's own
session. ``m11-layout.png`` and ``m11-layout-small.png`` (``-rd width=400 -rd height=274``)
are drawn from this run's GDS by ``scripts/layout_picture.py``, and ``doc/spare_map.rst``
is written from its final database by ``make spare-map SPARE_MAP_RUN=m11``.
