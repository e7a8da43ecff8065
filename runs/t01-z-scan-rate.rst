=====================================
t01: cycles a block in z-scan order
=====================================

Run t01 measured the block rate of release 1.3's RTL in the encoder's own coding order. The
requirement asks that two blocks carry 3840x2160 at 30 frames per second with window refill,
and names no block order; the specification derives 2,181 cycles a block from it, the locked
goal on ``bench_block_cycles``. The sign-off bench measures that goal on the ``workload``
case, which sends one 64x64 region as four columns of four blocks, one load and three slides
a column.

Method
------

``model/gen_cases.py`` writes the ``z_scan`` case from the same picture, block vectors,
noise and 32 seeds a block as ``workload``, with the sixteen blocks in z-scan order. No
block in that order lies directly below the one before it, so every block takes a load
(16 transfers, 20,736 window words). ``make bench-z-scan`` builds the testbench on the RTL
and runs ``+test=workload +case=z_scan``: the workload test's traffic (random stall, result
port always ready) and its measure, cycles a block with stalled cycles left out. The same
build ran ``+test=workload`` for comparison. Both use the testbench's seed for the test
name ``workload``; the clock period is 0.943 ns. Only the RTL was simulated; no flow stage
ran.

Results
-------

.. code-block:: text

   test=workload,case=z_scan: FAIL
   all 32 result words match at cycle 41725
   inputs taken: window 20736 of 20736, source 512 of 512, seeds 528 of 528
   FIGURE block_cycles 2490
   FIGURE half_cycles 163
   BENCH FAIL: 2490 cycles a block, above 2181 (test workload, cycle 42093, 39694.1 ns)

   test=workload: PASS
   FIGURE block_cycles 1734
   FIGURE half_cycles 163

================ ============= ============================= ==================
Order             Window        Cycles a block (goal 2,181)   Two blocks
================ ============= ============================= ==================
column            4 loads,      1,734                         37.7 frames/s
                  12 slides
z-scan            16 loads      2,490 (14% over)              26.3 frames/s
================ ============= ============================= ==================

Two blocks carry 2 x 1.0604 GHz / cycles / 32,400 blocks a frame. Every result in z-scan
order matches the model; only the rate misses. The measured 2,490 lies below the
specification's 2,498 because the half-sample stage takes 163 cycles, not its limit of 168.

Conclusion
----------

The goal holds only in the column order, which the interface asks for. In z-scan order,
where every block needs a load and the window takes a load only between searches, it is
missed by 309 cycles a block. The miss is listed in ``signoff/pending`` as ``z_scan_rate``.
The column order also changes which neighbouring blocks have been searched when a block's
seeds are formed; whether the encoder can search in that order is not settled here.
``make bench-z-scan`` fails on this figure and is not part of CI.
