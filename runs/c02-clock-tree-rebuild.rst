c02: clock tree rebuilt from the committed scripts
==================================================

The whole flow was rebuilt from a clean build folder: synthesis, floorplan, power grid and
placement (four threads, identical figures to p01), then the tree stage with eight threads.
The tree stage differs from c01 in one step. ``repair_design`` now runs after setup repair
with ``scan_en`` and ``test_mode`` released from case analysis and a slew margin of 20%,
because f01 read scan-enable slews of up to 0.47 ns against the 0.32 ns limit.

.. code-block:: text

   cts before repair: slow  setup WNS   -161.6 ps, TNS   -57540.3 ps, hold WNS   -77.1 ps
   cts: setup repaired after 5119 s
   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0038] Inserted 23 buffers in 14 nets.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 673 hold buffers.
   cts: slow  setup WNS    -30.5 ps, TNS     -260.1 ps, hold WNS   -25.4 ps
   cts: fast  setup WNS    146.7 ps, TNS        0.0 ps, hold WNS   -29.9 ps
   cts: done in 7100 s

The tree itself came out as in c01 (the same 2,069 levelling buffers and SRAM clock leads of
26 to 39 ps). Setup repair took 85 minutes this time against about 26 in c01, all of it in
the first phase on the clock-gate enable ``_160470_/ENA``, which it cannot mend, and ended at
-21.8 ps on four endpoints. Hold repair stopped with RSZ-0064 after 673 buffers. Its worst
endpoints are scan inputs (``u_window_store.column_word_a[2]`` SI, -29.9 ps at FF) and the
window write-data registers fed from ``win_data`` (-43.2 ps at FF on bit 112), whose clock
arrives 68 ps after the mean arrival that the port budget counts from.

A trial on this database showed that one delay buffer in front of each failing pin, in four
rounds, takes the estimate at FF from -29.9 ps to +1.7 ps in two minutes (2,089 buffers) with
no setup path touched. The ECO stage now mends hold that way on the extracted wires, and its
setup repair is bounded in iterations.
