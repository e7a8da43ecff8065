m13: build of release 1.4
=========================

Run m13 built the design of release 1.4 on a new machine, from a fresh clone of commit
4c25468 with an empty build folder, in one command with no override, and no other job beside
it but two short testbench runs of run t01::

   make signoff THREADS=10 RECORD=1

It ran from 03:46:31 to 07:36:13 UTC, 3 h 50 min of wall time, and ended with status 0; the
router's resident memory peaked at 35.3 GB. Sign-off gave SIGNOFF PASS (27 checks passed;
lock, frozen, antenna, rebuilt, levels, faults and record not applicable), and every project
check passed: floorplan on the placed and on the final database, both broken copies failing
as they must, scan shift through all 16 chains, SLVT share, four-state reset, the mutant
equivalence proof, clocks and the load of every view. The figures that it wrote to
``runs/signoff.csv`` equal the committed ones (m11's), so the file did not change.

Release 1.4 is commit e1cd522. Its flow inputs (RTL, constraints, flow scripts and their
configurations) equal 4c25468's and 1.3's commit e5c3897's; the commits from 4c25468 to
e1cd522 change documents, add the ``z_scan`` case, the bench runner's ``--plusargs`` and
``make bench-z-scan``, and add the ``z_scan_rate`` row to ``signoff/pending``.

=============== ========= ==========================================================
Stage           Minutes   Result
=============== ========= ==========================================================
synthesis       3         89,078 cells
floorplan, grid 1         8 revision straps kept
placement       27        204 dense, 35 full and 6 flop islands, 1,124 spare and strap
                          cells; setup -53.0 ps
clock tree      24
global route    57        831 leaf crossings, 79 between gates, 177 hop cells; hold
                          cells 3,951 + 308 + 51 = 4,310; 0 overflow; setup +5.0 ps
detailed route  76        0 DRC; the gate passed without ``GRT_ACCEPT``
clock repeaters 2         no clock pin over 80 um from its driver
ECO             5         setup +12.8 ps, hold +3.9 ps SS and +3.0 ps FF; no cell changed
finishing       6         views and GDS written
sign-off        30        SIGNOFF PASS, beside the project's checks
=============== ========= ==========================================================

Every stage's figure above equals m12's, and so do the sign-off figures: setup +12.8 ps at
SS in ``func`` and +2,380 ps in ``shift``, hold +3.9 / +5.2 / +3.0 ps at SS / TT / FF,
115,377 cells, 72.82 mW, IR drop 1.22%, clock skew 60.2 ps, bench 1,734 cycles a block. The
layout picture drawn from m13's GDS by ``scripts/layout_picture.py`` equals
``runs/m11-layout.png`` byte for byte. The stages took 1.6 times as long as m12's on the
earlier machine at the same thread count.

``signoff run signoff/sarnen_me.toml --release -j 12`` on m13's build, run from the
repository at commit e1cd522, gave SIGNOFF PASS from 07:40 to 08:14 UTC: 29 checks passed,
lock and record among them, and frozen, antenna, rebuilt, levels and faults are not
applicable.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sarnen_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not checked
----------------------

The drill (``make eco-drill``) is not part of ``make signoff`` and did not run. The
filter-column target, the hold floor and the cell count are open as in m12, and the block
rate in z-scan order as in run t01.
