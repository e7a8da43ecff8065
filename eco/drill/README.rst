Drill d01: metal-only fix of the response error
===============================================

The drill shows that a fault found after masks can be mended in metal alone. It runs on a
copy of the design that is never released. The copy carries a planted fault in the
configuration registers and is built through the full flow to a final database, which
stands for the masks. The testbench fails on it, and the change list in ``changes.txt`` then
repairs it by rewiring spare cells that are already placed. No cell is added, removed or
moved.

====================  ============================================================
File                  Contents
====================  ============================================================
``fault.patch``       The planted fault in ``rtl/sme_cfg_regs.sv``
``revision.patch``    ``REVISION`` set to 0x02, so that the ID reads 0x534D_4502
``test.patch``        The testbench's ``ID_VALUE`` for revision 0x02
``changes.txt``       The change list, in the names of the faulty synthesised netlist
====================  ============================================================

Apply the patches with ``patch -p1`` in a copy of the repository, never in the repository
itself, because ``tb/`` is locked and the released RTL must stay as it is. The Python model
holds no ID value, so ``test.patch`` changes the testbench alone.

The fault
---------

The fault inverts ``select_status`` in the response error term of the configuration
registers. It is one of the control mutants that sign-off draws and the testbench catches.

.. code-block:: systemverilog

   // correct
   assign access_error = ~(select_lambda | select_status | (select_id & ~write));
   // faulty
   assign access_error = ~(select_lambda | ~select_status | (select_id & ~write));

The three selects decode one 12-bit address, so at most one of them is high. The faulty term
is therefore high exactly for STATUS, and synthesis reduces it to the STATUS decode. Every
STATUS access then ends with ``apb_pslverr``, while a write to ID and an access to an unmapped
address end without it. All twelve testbench runs fail on the faulty copy. The ``apb`` run
stops at its first STATUS read:

.. code-block:: text

   BENCH FAIL: STATUS after reset: read of 008 ends with apb_pslverr (test apb, cycle 376, 354.1 ns)

The other eleven stop at the STATUS read that follows their case, with the message
``STATUS after the case: read of 008 ends with apb_pslverr``.

Netlists
--------

In the correct netlist the D input of ``u_cfg_regs.resp_error`` is a NOR2 of two terms: the
ID read (``select_id & ~write``) and a NAND2 that gives ``select_lambda | select_status``.

In the faulty netlist the same D input is the net ``u_cfg_regs.access_error``, driven by
NOR2 ``_141286_`` from the address decode, and it equals ``select_status``. That net has
seven more loads in the STATUS clear and read data logic, which need exactly this function,
so the fix leaves the NOR2 and its other loads as they are. Every other term of the correct
function is still present, because the lambda write, the read data and the STATUS decode use
them:

==============  ==================  ================================================
Driver          Cell                Function
==============  ==================  ================================================
``_141286_/Y``  NOR2x1              ``select_status`` (address 0x008)
``_157386_/Y``  AND3x1              ``select_id & ~write`` (ID read)
``_141279_/Y``  INVx1               ``addr[2]``
``_141306_/Y``  AND5x1              ``addr[11:4]``, ``addr[3]``, ``addr[1]`` and ``addr[0]`` all 0
==============  ==================  ================================================

``select_lambda`` is the AND of ``addr[2]`` and ``_141306_/Y``. The combinational instance names come from
synthesis of the faulty copy, which gives the same names on every run of the same RTL.

The fix
-------

Three spares rebuild the correct term, and the response error register moves onto it. Below,
``id_read`` is ``_157386_/Y`` and ``rest_zero`` is ``_141306_/Y``.

.. code-block:: text

   spare nor2   = ~(select_status | id_read)
   spare inv1   =   select_status | id_read
   spare aoi21  = ~((addr[2] & rest_zero) | select_status | id_read)
                = ~(select_lambda | select_status | (select_id & ~write))

The last ``connect`` takes the D pin of ``u_cfg_regs.resp_error`` off
``u_cfg_regs.access_error``, which is the one broken connection. Each spare input leaves its
island's tie-low net when it is connected. The islands are the nearest to the register on
the faulty build's final database (``make nearest-spares``): the NOR2 and the inverter of
``spare_x155y011`` about 6 um away, and the AOI21 of the full island ``spare_x164y020``
about 24 um away.

The register captures D only when ``access`` is high, so the table gives D per access:

===================  ======  ======  =======  ==========  ==========
Access               LAMBDA  STATUS  ID read  Faulty D    Fixed D
===================  ======  ======  =======  ==========  ==========
Read of ID           0       0       1        0           0
Write to ID          0       0       0        0           1
LAMBDA, read/write   1       0       0        0           0
STATUS, read/write   0       1       0        1           0
Unmapped address     0       0       0        0           1
===================  ======  ======  =======  ==========  ==========

The fixed column matches the correct RTL in every row.

The line ``revision 0x02`` swaps the nets of two strap pairs. The net of bit 0 moves from
its strap's tie-high output to the tie-low partner beside it, and the partner's inverter
spare takes the strap's output instead. Bit 1 moves the other way. The ID then reads
0x534D_4502, and the testbench with ``test.patch`` accepts it.

Checks
------

The change list was applied by hand to the faulty synthesised netlist, with the three spares
added as new cells and the two strap partners as new tie cells. Each register's D and clock
pins, every output and every macro input were then compared as functions of the register and
macro outputs. Without its revision line, the fixed netlist equals the synthesised correct
RTL. With it, the fixed netlist equals the correct RTL with ``revision.patch``. The same
comparison of the unfixed faulty netlist against the correct one fails, and passes once the D
input of ``u_cfg_regs.resp_error`` is left out, so the fault touches that register alone.

The proof of record is sign-off's ``equiv`` of the repaired final netlist against the
resynthesised correct RTL, which passed in drill d01 (``runs/d01-metal-fix-drill.rst``). The path through the spares runs from the APB address register in
``pclk`` to ``u_cfg_regs.resp_error`` in ``clk``, under the one-period bound of that crossing,
and its slack must be read on the repaired database.
