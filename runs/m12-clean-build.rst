m12: one-command build of release 1.3
======================================

Run m12 is the release check of 1.3. Run m11 had built commit d8a011a in two commands,
because the out-of-memory killer stopped its detailed route. m12 built commit e5c3897,
whose flow inputs equal d8a011a's (the commits between change the broken copy of the
floorplan check, the drill's stage and targets, the bench runner and documents), from a
fresh clone with an empty build folder, in one command with no override. Trial p04's
placement, clock tree and global route ran beside it at four and five threads, and no second
detailed route ran at the same time::

   make signoff THREADS=10 RECORD=1

It ran from 16:23:08 to 18:47:48 UTC, 2 h 25 min of wall time, and ended with status 0.
Sign-off gave SIGNOFF PASS (27 checks passed, lock, frozen, antenna, rebuilt, levels,
faults and record not applicable), and every project check passed: floorplan on the
placed and on the final database, both broken copies failing as they must, scan shift
through all 16 chains, SLVT share, four-state reset, the mutant equivalence proof, clocks
and the load of every view.

=============== ========= ==========================================================
Stage           Minutes   Result
=============== ========= ==========================================================
synthesis       2         89,078 cells
floorplan, grid 1         8 revision straps kept
placement       18        204 dense, 35 full and 6 flop islands, 1,124 spare and strap
                          cells; setup -53.0 ps
clock tree      18        setup -49.9 ps
global route    37        831 leaf crossings, 79 between gates, 177 hop cells; 4,310
                          hold cells; 0 overflow; setup +5.0 ps
detailed route  45        0 DRC; the gate passed without ``GRT_ACCEPT``
clock repeaters 1         no clock pin over 80 um from its driver
ECO             3         setup +12.8 ps, hold +3.9 ps SS and +3.0 ps FF; no cell changed
finishing       3         views and GDS written
sign-off        16        SIGNOFF PASS, beside the project's checks
=============== ========= ==========================================================

m12's final netlist and DEF are equal byte for byte to m11's, and so is the layout picture
drawn from its GDS (``runs/m11-layout.png``). Its sign-off figures equal m11's in all 97
but the bench's simulation time, and the figures that it wrote to ``runs/signoff.csv``
equal those recorded from m11. The flow therefore repeats exactly at ten threads, and m11's
interrupted detailed route, which began again from the global-route database, did not
change its result. All of m11's figures, and the comparison with m10 in
``runs/m11-clean-build.rst``, stand for m12.

=========================================  ===============  ===============
Figure                                     m10 (1.2)        m12 (1.3)
=========================================  ===============  ===============
Wall time of the build, one command        1 h 43 min       2 h 25 min
                                           (12 threads)     (10 threads)
Setup at SS, sign-off                      +8.1 ps          +12.8 ps
Hold at SS / TT / FF, sign-off             +17.9 / +12.5 /  +3.9 / +5.2 /
                                           +2.7 ps          +3.0 ps
Global-route setup (stage's own reading)   +5.0 ps          +5.0 ps
Hold cells                                 3,685            4,310
Cells in the final netlist                 112,650          115,377
Power, sustained workload, TT              73.70 mW         72.82 mW
=========================================  ===============  ===============

``signoff run signoff/sarnen_me.toml --release -j 12`` on m12's build, run from the
repository at commit 09b24b4 with the figures in ``runs/signoff.csv``, gave SIGNOFF PASS
from 18:55 to 19:11 UTC: 29 checks passed, lock and record among them, and frozen, antenna,
rebuilt, levels and faults are not applicable.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sarnen_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not checked
----------------------

The drill (``make eco-drill``) is not part of ``make signoff`` and did not run. The
filter-column target, the hold floor and the cell count are open as in m11 (runs p04 and
h04).
