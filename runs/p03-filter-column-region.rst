==============================================
p03: a placement region for the filter columns
==============================================

Run h02 found one luma diagonal filter column, ``u_half_stage.u_vertical.luma_diagonal[1]``,
placed in the Cb macro channel about 100 um from its four siblings on m08, with an 88 um
output net, launching the five worst paths at global route. This run tried to keep the five
columns together by a placement region. It started from copies of m10's ``3_pdn.odb``
(commit 37092b2) with a trial script, ``filter_columns.tcl``, that is not in the flow.

Method
------

The group holds the five columns' 600 ``tap`` registers, found by name, and every cell whose
signal inputs all come from the group or a tie cell (6,876 cells, 944.6 um\ :sup:`2`). The
region is made after the first global placement, around the columns' registers there, with
the group's area times 1.2 (m10's growth to global route) over the stage density of 0.6,
2,325 um\ :sup:`2` from (154.2, 27.8) to (202.3, 76.1) um. Before each detailed placement of
the place, tree and global-route stages, every movable cell that lies inside the region
(spares, repair and hold cells, tree buffers) joins the group.

OpenROAD 26Q2 reads no region type. Global and detailed placement treat INCLUSIVE, EXCLUSIVE
and SUGGESTED alike, as a fence: on a 20 x 20 um trial region all three types moved the 120
members in and pushed 1,525 other movable cells out, and in global placement only 131 other
cells stayed inside a 40 x 40 um region. A true guide or inclusive region is therefore not
available, and the joining step before each legalization is what keeps later cells in.
Global placement also counts every placement blockage of the core against the region, which
stopped a 400 um\ :sup:`2` region with GPL-0305.

Results
-------

Trial B ran the region through placement, clock tree and global route. Trial C centred the
region midway between the columns' sources and loads and ran placement only.

=================================================  ===============  ===============  ===============
Figure                                             m10              B                C
=================================================  ===============  ===============  ===============
Place stage WNS / TNS                              -9.5 / -524.7    -23.3 / -670.1   -10.7 / -579.8
Worst ten at placement launched by a column        5 (column 1)     0                6
Clock tree stage WNS                               -39.5            -89.4            \-
Global route stage WNS / TNS                       +5.0 / 0         -36.7 / -40.0    \-
Worst ten at global route launched by a column     3 (column 3)     0                \-
Longest net of columns 0 to 4 (um)                 58.8 / 121.1 /   56.5 / 89.8 /    \-
                                                   94.4 / 86.3 /    62.9 / 53.7 /
                                                   79.9             76.4
=================================================  ===============  ===============  ===============

In trial B every column's registers lie inside the region, and column 1's registers moved
from the Cb channel (70 to 94 um in x) beside the others (154 to 179 um). No column launches
one of the worst ten paths at global route. The region costs elsewhere, though. At placement,
nine of the worst ten paths run from the horizontal filter registers into the first taps of
columns 3 and 4, which press against the region's west edge. At the clock tree and global
route the worst path is new: ``res_ready`` to the enable of the result queue's clock gate,
which the fence pushed from x 118 to x 168 um (-89.4 ps at the tree, -36.7 ps at global
route, where one sizing pass gained 0.6 ps). Global route then misses the gate of -20 ps for
detailed routing. Trial C keeps the inputs' timing but leaves the columns launching six of
the worst ten at placement.

Conclusion
----------

Neither region goes into release 1.3. The columns sit in the middle of a pipeline about
140 um long from source to load registers, and a fence, the only region this tool version
offers, takes room from the logic around it. Release 1.3 is built without a region, and its
global route (run m11) shows where the columns land. The trial script is not kept, so these
figures cannot be rebuilt from the repository. Not run: detailed route, the shift mode and
the TT corner of either trial.
