r02: routing of c02
===================

The routing stage (``flow/scripts/route.tcl``, eight threads, no repair at global route) ran
on c02's tree. Global routing left no congested gcell, and the detailed router ended clean
after seven iterations:

.. code-block:: text

   route: global route leaves 0 congested gcells after 177 s
   route global: slow  setup WNS    -58.6 ps, TNS   -33104.7 ps, hold WNS   -27.9 ps
   route global: fast  setup WNS    182.3 ps, TNS        0.0 ps, hold WNS   -36.9 ps
   [INFO DRT-0199]   Number of violations = 15371.     (iteration 0, 35 min)
   [INFO DRT-0199]   Number of violations = 1619.      (iteration 1, 50 min)
   [INFO DRT-0199]   Number of violations = 810.       (iteration 2, 21 min)
   [INFO DRT-0199]   Number of violations = 28.        (iteration 3, 12 min)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 6)
   [INFO DRT-0267] cpu time = 14:27:43, elapsed time = 02:00:53, memory = 35031.39 (MB), peak = 37997.69 (MB)
   route: 0 DRC violations
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took two hours against about one for r01, with 15,371 violations after the
first iteration. Pin access alone took 11 minutes. At 38 GB of the machine's 47 GB, nothing
else of size can run beside it.

The time decided the rest of this pass. A trial on a small block showed that a detailed route
after an ECO costs about as much as a full one, because every iteration passes over the whole
die. Two more hours would not have fitted before the sign-off run, so f02 finishes this routed
database without the ECO stage, and the ECO stage's repair was run on it as a probe that stops
before legalization (see f02).
