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
rounds, 4,310 in all: 9% over the floor. Those 359 cells are the miss.

To find their cause, the global-route stage ran once more at ten threads on a copy of
m12's ``5_cts.odb``, in a clone with ``runs/h04-hold-trace.patch`` applied, which makes the
hold step write each round's endpoints and the cells it puts on each pin to
``hold_trace.txt`` and stops the stage after it. ``scripts/hold_trace.py`` reads that file.
The copy repeated m11's rounds exactly:

.. code-block:: text

   hold_trace: round 0, 3377 endpoints, 3951 cells, D 2609, sram 543, SI 225
   hold_trace: round 1, 308 endpoints, 308 cells, sram 158, D 150
   hold_trace: round 2, 51 endpoints, 51 cells, sram 50, D 1
   hold_trace: round 1, 168 seen before (short by median 0.5 ps, at most 3.4 ps), 140 new: sram 139, D 1
   hold_trace: round 2, 39 seen before (short by median 1.1 ps, at most 5.3 ps), 12 new: sram 12

The D counts include the port paths, which end on D pins. Of the 308 endpoints of the
second round, 168 had been mended in the first round and were still under the margin by a
median of 0.5 ps, so those cells' delay in place fell just short of the stage's figures.
The other 140, all but one of them SRAM pins, had been above their 20 ps margin in the
first round and fell under it after the first round's cells were legalized and routed.
Which of those cells and wires took their hold was not traced. The floor rose by 361 cells against h01's, mostly on SRAM pins (+252) and D pins
(+182); the scan inputs, measured here and not estimated, need 65 fewer.

What was not checked
--------------------

Only ``func`` mode was measured, as the stage repairs it. The floor rests on the checks
before the stage's setup repair and on the stage's estimated in-place delays, so it is an
estimate and not a bound. No change to the stage's cell figures or to its SRAM margin was
tried.
