===================
Sarnen-ME interface
===================

Sarnen-ME takes a reference window, a source block and a stream of seed vectors on three
valid/ready input ports, and returns two result words a block on a valid/ready output port.
All four ports run on ``clk``. The configuration registers are reached through an APB port on
``pclk``, which is asynchronous to ``clk``. In ``func`` mode ``clk`` must run at least four
times as fast as ``pclk``, and ``pclk`` may stop between accesses. This document gives
everything that is seen at the ports and registers, with the outcome wherever two requests
meet on one resource. The search itself is specified bit for bit in ``specification.rst``.


Ports
=====

The ports are listed in the order of the module header.

================================== ===== ===== ====== ==================================================
Port                                Dir   Bits  Clock  Meaning
================================== ===== ===== ====== ==================================================
``clk``                             in    1            Core clock
``rst_n``                           in    1            Core reset, active low, asserted asynchronously
``pclk``                            in    1            APB clock
``presetn``                         in    1            APB reset, active low, asserted asynchronously
``win_valid``                       in    1     clk    Window word offered
``win_ready``                       out   1     clk    Window word taken when both are high at an edge
``win_data``                        in    128   clk    Window word
``src_valid``                       in    1     clk    Source word offered
``src_ready``                       out   1     clk    Source word taken when both are high at an edge
``src_data``                        in    240   clk    Source word
``seed_valid``                      in    1     clk    Seed-stream word offered
``seed_ready``                      out   1     clk    Seed-stream word taken when both are high
``seed_data``                       in    32    clk    Header or seed
``stall``                           in    1     clk    Downstream stall
``res_valid``                       out   1     clk    Result word offered
``res_ready``                       in    1     clk    Result word taken when both are high
``res_data``                        out   64    clk    Result word
``apb_psel``                        in    1     pclk   APB select
``apb_penable``                     in    1     pclk   APB enable
``apb_pwrite``                      in    1     pclk   APB direction, 1 for a write
``apb_paddr``                       in    12    pclk   Byte address
``apb_pwdata``                      in    32    pclk   Write data
``apb_prdata``                      out   32    pclk   Read data
``apb_pready``                      out   1     pclk   Access complete
``apb_pslverr``                     out   1     pclk   Access failed
``scan_en``                         in    1            Scan shift enable
``test_mode``                       in    1            Bypasses the reset synchronizers
``scan_in``                         in    16           Scan chain inputs
``scan_out``                        out   16           Scan chain outputs
================================== ===== ===== ====== ==================================================

In functional use ``scan_en`` and ``test_mode`` are held at 0. ``scan_in`` is not used by the
RTL and ``scan_out`` is tied to 0 there. The chains are stitched by the flow.

Port timing
-----------

Every signal of an interface carries its interface's budget as an external delay in both
directions, counted from the mean clock arrival at the registers. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

=========================== ================================ ====================================
Interface                    Ports                            Budget
=========================== ================================ ====================================
window fill                  ``win_*``                        424 ps
source fill                  ``src_*``                        424 ps
seeds                        ``seed_*``                       377 ps
stall                        ``stall``                        519 ps (input)
results                      ``res_*``                        472 ps
configuration                ``apb_*``                        4.0 ns (40% of 10 ns)
test                         ``scan_*``, ``test_mode``        40% of the clock's period, per mode
=========================== ================================ ====================================


Word formats
============

Samples are unsigned 10-bit values. Sample *k* of a word lies at bits ``[10k+9:10k]``.

Window word
-----------

=========== ============ ==================================================================
Bits         Field        Meaning
=========== ============ ==================================================================
119:0        samples      Twelve samples of one plane, sample 0 the leftmost column
120          start        1 on the first word of a transfer
121          kind         0 for a load (72 rows, 1,296 words), 1 for a slide (16 rows,
                          288 words). Read only on a start word.
127:122      reserved     Sent as 0 and ignored
=========== ============ ==================================================================

A transfer sends its rows in order, top to bottom. Within a row it sends plane Y words 0 to 5,
then Cb words 0 to 5, then Cr words 0 to 5, and word *w* of a plane row holds columns
12w to 12w + 11. Word *n* of a transfer is therefore row n / 18, plane (n % 18) / 6, word
n % 6. A load sends window rows 0 to 71. A slide sends 16 new rows, which become window
rows 56 to 71.

Source word
-----------

=========== ============ ==================================================================
Bits         Field        Meaning
=========== ============ ==================================================================
79:0         y            Y samples 0 to 7
159:80       cb           Cb samples 0 to 7
239:160      cr           Cr samples 0 to 7
=========== ============ ==================================================================

A word is one half-row of the 16x16 block. Word *n* is row n / 2, columns 8(n % 2) to
8(n % 2) + 7, and every 32 words form one block. There is no framing bit, so block boundaries
follow from the count alone.

Seed-stream words
-----------------

Bit 31 selects the kind. A header (bit 31 = 1) opens a block:

=========== ============ ==================================================================
Bits         Field        Meaning
=========== ============ ==================================================================
9:0          pred_x       Vector predictor, signed, in half-sample units
19:10        pred_y       Vector predictor, signed, in half-sample units
25:20        count        Number of seeds that follow, 0 to 32 (33 to 63 is an error)
26           new_window   The block needs a newly transferred window
30:27        tag          Returned in the block's result words
31           1            Header
=========== ============ ==================================================================

A seed (bit 31 = 0) carries one integer vector:

=========== ============ ==================================================================
Bits         Field        Meaning
=========== ============ ==================================================================
7:0          seed_x       Signed integer vector component
15:8         seed_y       Signed integer vector component
30:16        reserved     Sent as 0 and ignored
31           0            Seed
=========== ============ ==================================================================

Result word
-----------

=========== ============ ==================================================================
Bits         Field        Meaning
=========== ============ ==================================================================
23:0         cost         Distortion plus rate, saturated at 2^24 - 1
31:24        mv_x         Signed, in half-sample units
39:32        mv_y         Signed, in half-sample units
40           kind         0 for the integer result, 1 for the half-sample result
44:41        tag          The tag of the block's header
63:45        zero         0
=========== ============ ==================================================================


Data ports in normal operation
==============================

A word is transferred at a ``clk`` edge at which its valid and ready are both high. The block
takes no word and offers no result during a stall (from the edge at which ``stall`` is sampled
high to the edge at which it is sampled low) or while the clk domain is in reset.
``win_ready``, ``src_ready``, ``seed_ready`` and ``res_valid`` are low then, whatever the state
behind them.

Window transfers
----------------

A transfer starts with a word whose start bit is 1 and ends with its last word (1,296 or 288
words). The window is a ring of 72 rows. A load sets the ring base to 0, and a slide
overwrites the oldest 16 rows and moves the base by 16, so the window then shows rows 16 to 71
of the old window as rows 0 to 55 and the new rows as 56 to 71.

The flag ``fresh`` is set when a transfer completes, and cleared when a block whose header has
``new_window`` = 1 is taken for search. A block holds the window from the edge at which it
claims it, one cycle before its header is taken, until its half-sample stage has made its last
read. ``win_ready`` is high when no block holds the window and either a transfer is in progress
or ``fresh`` is 0. A completed transfer must therefore be taken by a block with ``new_window`` = 1
before the next transfer can start.

Source fill
-----------

The source macro holds two banks of 32 words. The fill bank takes words in order, and after 32
words it is full and the fill moves to the other bank. A bank is released when the half-sample
stage of its block has made its last read. ``src_ready`` is low while both banks are full. With
no block reading, the port takes 65 words: 64 into the banks and one that waits in the input
register.

Seed stream and block start
---------------------------

The seed queue holds one header and 32 seeds behind an input register. A seed word is
kept at its used width (16 bits), and the header apart. ``seed_ready`` is high while the word
in the input register can move on: a seed while the seeds have room, a header while no other
header waits. A second header therefore waits in the input register, with ``seed_ready`` low,
until the block of the first one is claimed. In the normal order a block's header and seeds
arrive while the block before it searches, so this costs no cycles. When all of the following hold and no block is in progress, the block claims the
window, and its header is taken at the next edge:

* a header is at the head of the seed queue,
* the source bank to be read is full,
* no window transfer is in progress,
* the header has ``new_window`` = 0, or ``fresh`` is 1.

A block is in progress from its claim until its half-sample result has entered the result
queue.

The block then takes its seeds from the queue in order, one every 32 cycles. If the next seed
has not arrived yet, the integer stage waits for it.

Results
-------

Each block gives exactly two result words, the integer result first and then the half-sample
result. Blocks come out in header order. The words pass through a 2-entry result queue with
registered outputs, and ``res_valid`` is high while the queue is not empty. Each stage pushes
its word as soon as it ends.

Required block order
--------------------

The throughput of the specification holds only in this order. Within each 64x64 region, send
the sixteen blocks as four columns of four, each column top to bottom. The first block of a
column takes a load and the other three a slide, each slide serving the block directly below
the previous one. Every one of these headers has ``new_window`` = 1. Any other order is legal
and gives the same results, but in plain z-scan order every block needs a load and two blocks
carry only 26 frames per second of 3840x2160.


Configuration registers
=======================

The registers live in the clk domain and are 32 bits wide at 12-bit byte addresses.

======= =========== ======== =============== =============================================
Offset   Name        Access   Reset           Contents
======= =========== ======== =============== =============================================
0x000    ID          RO       0x534D_4501     Block identifier
0x004    LAMBDA      RW       0x0000_0100     Lambda for the cost, unsigned 8.8 (1.0 at reset)
0x008    STATUS      RW1C     0x0000_0000     Sticky protocol error flags
======= =========== ======== =============== =============================================

=========== ================ ================================================================
Register     Bits             Field
=========== ================ ================================================================
LAMBDA       15:0             lambda, 8 integer and 8 fraction bits
LAMBDA       31:16            Read as 0, writes ignored
STATUS       0                SEED_COUNT, a header claimed more than 32 seeds
STATUS       1                SEED_FRAMING, a seed word arrived where a header was expected
STATUS       2                SEED_SHORT, a header arrived before the block's last seed
STATUS       3                WIN_RESTART, a start word abandoned a window transfer
STATUS       4                WIN_FRAMING, a word without the start bit arrived outside a
                              transfer
STATUS       31:5             Read as 0
=========== ================ ================================================================

A STATUS bit is set by its event and cleared by writing 1 to it. Writing 0 leaves a bit as it
is.

APB accesses
------------

* Every access takes at least one wait state, except the error completion while the core is
  in reset (see below).
* ``apb_pready`` is high for exactly one cycle per access, in its access phase.
* ``apb_prdata`` holds the read data in the cycle in which ``apb_pready`` is high for a read,
  and is 0 in every other cycle, on writes and on errors.
* An access to any other address (for example 0x001, 0x00C or 0x104) and a write to ID
  complete with ``apb_pslverr`` = 1, no effect and ``apb_prdata`` = 0. The whole 12-bit
  address is decoded, so no register appears at a second address.

The address, write data and direction are registered in the setup phase. The access is carried
to the clk domain by a four-phase request and acknowledge, so an access takes six pclk cycles,
the setup phase and five access cycles, when no stall or reset holds it.


Where requests meet
===================

Window fill and search
----------------------

A block never reads the window while a transfer is in progress, and no transfer starts while
a block holds the window. When a start word is taken at the same edge at which a block claims
the window, the transfer goes first. The block gives up its claim at the next edge, so
``win_ready`` is low for the one cycle after the start word, and starts only after the
transfer has completed, so a header with ``new_window`` = 0 then searches the newly transferred
window. A header with ``new_window`` = 1 waits for a transfer in progress to complete. The next
transfer can start while the half-sample costs of the current block are still being compared.

A start word that arrives while a transfer is in progress abandons that transfer and starts a
new one, and STATUS.WIN_RESTART is set. A word without the start bit that arrives while no
transfer is in progress is taken and dropped, and STATUS.WIN_FRAMING is set. While ``fresh`` is
1 no such word is taken, because ``win_ready`` is low. After an abandoned transfer, and after
``rst_n``, the window contents are undefined until a complete load, so you must send a load
before the next block that reads the window.

Source fill and source reads
----------------------------

The source macro has one port. A search read wins over a fill write in the same cycle, and the
fill word waits in the input register. ``src_ready`` is low while a taken word still waits, so
no word is lost or reordered. The integer stage reads the macro in every cycle while it has
seeds, so the fill proceeds during window transfers, between blocks and in the half-sample
stage, which leaves four of every eight cycles free. A block starts only when its bank holds
all 32 words.

Seed stream protocol errors
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Case
     - Outcome
     - STATUS
   * - A seed word is at the head of the queue where a header is expected
     - The word is popped and dropped as soon as no block is in progress.
     - SEED_FRAMING
   * - A header claims 33 to 63 seeds
     - The block takes 32 seeds. Further seeds of that header then arrive where a header is
       expected and are dropped as above.
     - SEED_COUNT, then SEED_FRAMING
   * - A header reaches the head while the block still expects seeds
     - The block's seed list ends early, and the header stays in the queue for the next
       block. If the block took no seed, it searches the rounded predictor as for a count
       of 0.
     - SEED_SHORT
   * - A header with a count of 0
     - The block searches the rounded predictor as its only seed.
     - none

Results while ``res_ready`` is low
----------------------------------

The result queue holds two words. While it is full, the search waits before its next push,
so the block stays in progress and the next block cannot start. The seed queue and the source
banks then fill, and ``seed_ready`` and ``src_ready`` fall. No word is
lost and no result changes. ``res_data`` holds its word until the word is taken.

LAMBDA and the header take
--------------------------

A block copies LAMBDA when its header is taken and keeps the copy for both stages. A write
performed in the same cycle as a header take applies to the next header. An APB write has been
performed in the clk domain before its ``apb_pready``. To give a block its own lambda, write
LAMBDA after the previous block's integer result has been offered at the result port and before
you send the block's header. The write then applies to that block and to no earlier one.

Stall
-----

``stall`` is registered at the pin. When it is sampled high at edge E0:

* ``win_ready``, ``src_ready``, ``seed_ready`` and ``res_valid`` are low from E0 until the edge
  at which ``stall`` is sampled low again, so no transfer completes at E1 or later in the
  stall.
* No register, clock gate or SRAM changes at E1 or later in the stall. ``res_data`` holds its
  value.
* The first edge that updates state again is the one after ``stall`` is sampled low.

The state therefore holds from E1, one cycle after the pin is sampled, against the limit of
three cycles in the specification. ``res_valid`` can fall during a stall without the word being
taken, and the same word is offered again after the stall, so a receiver must not read a
falling ``res_valid`` as a withdrawal. A word offered on an input during a stall is taken after
it. The stall changes neither the results nor their order.

APB and stall
-------------

The configuration registers and the clk side of the handshake freeze with the stall. An access
that has not been acknowledged when the stall begins waits with ``apb_pready`` low and is
performed at the first edge after the stall. An access acknowledged just before the stall
completes normally, because its acknowledge is held, not masked. The next access then waits
until the stall ends and the acknowledge has dropped, and is performed after it. Two
back-to-back writes around a stall are both performed, in order. The STATUS events of the
frozen units do not occur during a stall. When an event and a write of 1 to the same STATUS
bit meet in one cycle, the event wins and the bit stays set.

APB and ``rst_n``
-----------------

``rst_n`` reaches the pclk domain through its own reset synchronizer and two more pclk
registers, which give the flag ``core_in_reset_p``. In ``func`` mode the flag rises at the
second pclk edge after ``rst_n`` falls and falls at the fourth pclk edge after ``rst_n`` rises.
Each count can be one edge later, because the change crosses a synchronizer.

* An access set up while the flag is high completes in its first access cycle with
  ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect. Any other access that is open while
  the flag is high completes in the same way in the cycle after the flag's first high cycle,
  and its request is withdrawn.
* An access acknowledged by the clk domain before ``rst_n`` fell can still complete with
  ``apb_pslverr`` = 0 before the flag rises. Its write took effect before the reset and is then
  cleared by it, and a read returns the value from before the reset.
* After the flag falls, ID, LAMBDA and STATUS read their reset values, and an access whose setup
  phase begins in the first cycle after the flag falls is performed normally.

APB and ``presetn``
-------------------

``presetn`` clears the APB bridge only. Its synchronized reset is low from ``presetn`` falling
until the second pclk edge after it rises (the third if the synchronizer resolves late). From
the first pclk edge in that time until the bridge leaves reset, ``apb_pready``, ``apb_pslverr``
and ``apb_prdata`` are 0, and an access that starts waits and completes after the bridge leaves
reset. An access can therefore start in the first cycle after
``presetn`` rises.

A write in flight when ``presetn`` asserts is either performed exactly as issued or not at all.
If it is performed, that happens before any access that starts after ``presetn``. It is never
turned into a write of other data, because the address, data and direction registers have no
reset. Read back the register to see which happened. An access that the master keeps open
through ``presetn`` is performed after the bridge leaves reset and then completes, so a write
performed before ``presetn`` is performed twice.

The acknowledge synchronizer is never cleared by ``presetn``. If a stall holds an old
acknowledge high across ``presetn``, a new access after ``presetn`` waits until the stall ends
and the acknowledge has dropped, and is then performed. It never completes on the old
acknowledge.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - What
     - ``rst_n`` alone
     - ``presetn`` alone
   * - clk-domain state
     - Cleared: window flags and ring base, source banks, seed queue, result queue, search and
       the configuration registers
     - Unaffected
   * - SRAM contents
     - Not cleared, and undefined after the reset
     - Unaffected
   * - ``win_ready``, ``src_ready``, ``seed_ready``, ``res_valid``
     - Low from ``rst_n`` falling until the second clk edge after it rises (the third if the
       synchronizer resolves late)
     - Unaffected, traffic goes on
   * - APB port
     - Error completions while ``core_in_reset_p`` is high (see above)
     - Accesses wait, registers unaffected
   * - LAMBDA and STATUS
     - 0x0000_0100 and 0
     - Unaffected

``rst_n`` must stay low for at least 8 clk cycles and 4 pclk cycles, and ``presetn`` must
stay low for at least one pclk cycle. After ``rst_n`` the block expects a load before the
first block, the source stream from word 0 of a block and the seed stream from a header. Blocks in progress at the reset give no results.

First transfers after a reset
-----------------------------

A data word offered in the first cycle in which the clk domain has left reset is taken at the
next edge, so with its valid held high it is taken at the third clk edge after ``rst_n`` rises.
The first APB accesses after each reset are given above. Words offered while the clk domain is
in reset are not taken.
