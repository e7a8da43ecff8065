e02: VT-swap ECO and short-branch hold buffers, probed on earlier databases
===========================================================================

Two probes at four threads tried the stage scripts of commit 83ed969 on databases of the
previous build before the rebuild started. Neither probe's database is used further.

ECO by VT swaps on e01's routed database
----------------------------------------

``flow/scripts/eco.tcl`` ran on e01's output (the design that f03 finished), which it read
as its routed input. It extracts the routed wires, then changes threshold voltages only, so
that cell outlines, pins and wires stay as routed and no legalization or detailed route
runs. Setup first takes each cell on a failing path one VT step faster where its hold keeps
5 ps; hold then takes each cell on a short path one VT step slower where its setup keeps
room (30 ps in this probe, 15 ps in the committed script).

.. code-block:: text

   eco before: slow  setup WNS    -21.2 ps, TNS     -336.1 ps, hold WNS     3.9 ps
   eco before: fast  setup WNS    181.2 ps, TNS        0.0 ps, hold WNS    -9.7 ps
   setup: round 0, 679 drivers on failing paths, 553 sped up, WNS -691.5 ps
   eco setup: slow  setup WNS   -691.5 ps, TNS   -11761.7 ps, hold WNS     3.9 ps
   hold: round 0, 44 drivers on short paths, 24 slowed, WNS -1.8 ps
   hold: round 1, 2 drivers on short paths, 0 slowed, WNS -1.8 ps
   eco estimate: slow  setup WNS      0.7 ps, TNS        0.0 ps, hold WNS     6.9 ps
   eco estimate: fast  setup WNS    181.2 ps, TNS        0.0 ps, hold WNS   -1.8 ps
   eco: done in 615 s

The -691.5 ps read right after the swaps is not the design's timing: a new session that
read the written database and the same parasitics gave the figures below, equal to the
stage's own estimate. The committed script therefore reads the parasitics again after each
round of swaps.

.. code-block:: text

   verify slow setup 0.6744604901547937 tns 0.0 hold 6.940670288480178
   verify fast setup 181.22636797041255 tns 0.0 hold -1.8359758231588188
   u_half_stage.u_sequencer.win_rd_row[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  361.20  359.37   -1.84 (VIOLATED)

On the same wires, the swaps took setup from -21.2 ps to +0.7 ps and FF hold from -9.7 ps
to -1.8 ps in about ten minutes, against e01's two hours with its whole-die route. The
last short path's gate had 29.8 ps of setup, under the probe's room of 30 ps; the committed
room of 15 ps covers one VT step at SS. A first version that called ``repair_timing``
estimated each touched net again from placement and judged its swaps to reach +0.2 ps
where the extracted wires read -14.9 ps, and was replaced by these swaps.

Hold buffers on the short branch, on r03's global-route database
----------------------------------------------------------------

``insert_hold_buffers`` (``flow/scripts/hold_buffers.tcl``) now puts the buffers on the
input of the short path nearest the endpoint that has setup room for them. One round at a
margin of 10 ps ran on r03's ``5_grt.odb``, which already held r03's 16,162 hold buffers,
timed on the placement estimate:

.. code-block:: text

   before slow hold 8.751277515424944 setup -34.61586586771085
   before fast hold -17.985890626551765 setup 156.83165939745248
   hold: round 0, 425 endpoints under 10 ps, 425 pins, 434 delay buffers
   after slow hold 13.796241981782801 setup -34.61586586771085
   after fast hold 9.532069616188092 setup 156.83165939745248

The worst endpoint, ``u_half_stage.u_sequencer.win_rd_row[6]``, had 29.8 ps of setup at its
D pin, where the old script placed its buffers, and 761 ps at the input ``_093558_/A1`` by
which its short path from ``u_search_ctrl.center_mv_y[6]`` enters the last gate. Setup did
not move.
