=====================================
h04: the hold-cell floor of release 1.3
=====================================

Run h04 derived again the floor of hold cells for release 1.3, from run m11's own
databases. No flow stage ran and no database was written. Run h01 had derived the floor of
release 1.2 (about 3,590 cells) from m08's checks, with the scan pairs estimated from the
chain crossings of h02; release 1.3 adds six stitched spare flops and a new placement, so
that figure no longer applies.

Method
------

``scripts/measure_hold.tcl`` step ``cause`` reads m11's clock tree stage database
(``5_cts.odb``) with the flow's ``setup.tcl``. With ``HOLD_ORDER=1`` it first orders the scan
chains by the built tree with the global-route stage's own ``scan_order.tcl``, as that stage
does before it routes, and then routes globally and times both corners. Its first reading
equals the global-route stage's first reading in m11's log to the tenth of a picosecond::

   HOLD_ORDER=1 HOLD_STEP=cause FLOW_DIR=<m11>/build/flow HOLD_OUT=<scratch> \
     openroad -threads 1 -exit scripts/measure_hold.tcl
   python3 scripts/hold_floor.py --checks <scratch>/cause_checks.txt \
     --cells flow/scripts/hold_buffers.tcl

.. code-block:: text

   cause grt: slow  setup WNS   -106.5 ps, TNS   -65325.9 ps, hold WNS   -42.5 ps
   cause grt: fast  setup WNS    180.2 ps, TNS        0.0 ps, hold WNS   -42.1 ps
   grt global: slow  setup WNS   -106.5 ps, TNS   -65325.9 ps, hold WNS   -42.5 ps   (m11 log)
   grt global: fast  setup WNS    180.2 ps, TNS        0.0 ps, hold WNS   -42.1 ps   (m11 log)

``scripts/hold_floor.py`` takes the worst check of each endpoint over both corners, and for
each endpoint under the stage's margin (10 ps; 20 ps on port paths and SRAM pins) counts
the cells that the stage's own rule (``hold_cells_for`` in ``flow/scripts/hold_buffers.tcl``,
whose cell list and delays at FF it reads from that file) would put there. ``make
hold-floor-cases`` runs it on seven checks excerpted from this run, where it must count 11
cells, and on a copy with a line cut short, where it must stop; both behave so.

Results
-------

=========================== ============ ======= ======================================
Class                       Endpoints    Cells   h01 (release 1.2)
=========================== ============ ======= ======================================
D pins                      2,172        2,172   1,990 on 1,990
scan inputs                 229          229     about 294 (from chain crossings)
port paths                  434          822     829 on 438
SRAM pins                   543          728     476 on 474
clock gate enables, outputs 0            0       \-
**floor**                   **3,378**    **3,951** about 3,590
=========================== ============ ======= ======================================

The floor of release 1.3 is 3,951 cells. m11's global-route stage put 3,951 delay cells on
3,377 pins in its first round, which is this count, and then 308 and 51 more in two further
rounds on endpoints that the first round's cells had left under the margin, 4,310 in all:
9% over the floor. Those 359 cells are the miss; their cause, whether the cells' delay in
place falls short of the stage's figures or legalization moves the short paths, was not
traced. The floor rose by 361 cells against h01's, mostly on SRAM pins (+252) and D pins
(+182); the scan inputs, measured here and not estimated, need 65 fewer.

What was not checked
--------------------

Only ``func`` mode was measured, as the stage repairs it. The floor rests on the checks
before the stage's setup repair and on the stage's estimated in-place delays, so it is an
estimate and not a bound. The two later rounds were not run apart, so it is not known how
many of their endpoints the first round's cells had moved under the margin and how many
they had not reached.
