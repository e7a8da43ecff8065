=========================================
p04: a one-pass guide for the filter columns
=========================================

Run p04 is the third attempt at the filter-column target of release 1.3: no luma diagonal
filter column of the half-sample stage launches one of the ten worst setup paths at global
route. Run p03 tried two fences (trials B and C). A fence held through the whole flow kept
the columns together but pushed a clock gate's enable logic out and missed the route gate,
and the installed placer offers no guide or inclusive region in its place. This run
emulates a guide: the region holds the columns for one global placement only and is then
removed, so that the timing-driven placement starts from the columns together and keeps
nothing out of their area afterwards.

Method
------

``flow/scripts/filter_columns.tcl`` finds the group (the columns' 600 ``tap`` registers and,
forward from them, every cell whose signal inputs all come from the group or a tie cell:
7,611 cells, 952.1 um\ :sup:`2` on the floorplan's netlist) and makes a square region of the
group's area times 1.2 over the stage density of 0.6, moved clear of macros and placement
blockages. ``runs/p04-filter-guide.patch`` makes the place stage run one more global
placement without pins inside that region right after its first one, remove the region and
group, and go on unchanged; it also makes the place and global-route stages report where
the columns lie, and the global-route stage list its ten worst endpoints with their start
points. Neither goes into the flow of release 1.3.

Each trial started from a copy of run m11's ``3_pdn.odb`` (commit d8a011a, whose stage
scripts up to this point equal those of the release commit), in a clone with the patch
applied and ``FLOW_DIR`` at the copy's folder::

   git apply runs/p04-filter-guide.patch
   openroad -threads 4 -exit flow/scripts/place.tcl     # cts.tcl and grt.tcl at 5 threads
   ODB=<copy>/5_grt.odb openroad -threads 3 -exit scripts/worst_paths.tcl

Trial G1 centres the region on the group where the first global placement left it; trial G2
centres it midway between the horizontal filters' and the tile's registers (the patch
passes ``group``; G2 passed ``midway``).

Results
-------

================================================  =================  =================  ===============
Figure                                            m11                G1                 G2
================================================  =================  =================  ===============
Region (um)                                       none               (160.7, 29.4) to   (97.9, 90.3) to
                                                                     (204.3, 73.1)      (141.5, 133.9)
Widest column after the guided placement (x, um)  \-                 41.5               41.5
Widest column after timing-driven placement (um)  152 (column 2,     109.3 (column 4)   102.5 (column 2)
                                                  at global route)
Place stage WNS / TNS (ps)                        -53.0 / -3,836.0   -13.5 / -800.9     -29.7 / -964.2
Worst ten at placement launched by a column       0                  1 (tenth)          4 (first)
Clock tree stage WNS / TNS (ps)                   -49.9 / -8,731.1   -37.3 / -11,094.3  \-
Global-route stage WNS (ps), overflow             +5.0, 0            +3.4, 0            \-
Hold at the global-route stage, SS / FF (ps)      +22.6 / +10.0      +22.2 / +7.7       \-
Worst ten in the stage's session from a column    not reported       2 (first and       \-
                                                                     second)
Fresh global route WNS / TNS (ps)                 -25.8 / -182.5     -1.5 / -1.5        \-
Worst ten on the fresh route from a column        10                 2 (second and      \-
                                                                     seventh)
================================================  =================  =================  ===============

The guided placement holds every column within 41.5 um, but the timing-driven placement
that follows, free of the region, spreads them again: column 4 of G1 runs from x 126.9 to
236.2 um and column 3 from 119.1 to 208.3 um at global route, and in G2 column 0 moved into
the first macro channel (x 2.5 to 52.7 um), next to the horizontal filters. The columns sit
in the middle of a pipeline about 140 um long between the horizontal filters and the tile,
and their registers follow whichever end their nets pull hardest once nothing holds them.

G1 still improves the timing of the half-sample stage: the place stage's WNS rose from -53.0 to
-13.5 ps, and a fresh global route of its database reads -1.5 ps against m11's -25.8 ps.
But two of the ten worst paths start at a column (``luma_diagonal[4].tap[10]`` and
``luma_diagonal[3].tap[10]`` in the stage's own session, ``luma_diagonal[4].tap[10]`` and
``luma_diagonal[2].tap[36]`` on the fresh route), so the target is missed, and the global-route stage ends 1.6 ps below m11's. G1 was not
taken into release 1.3: it misses the target, and a new release build would have had to
follow it. Its one-pass guide is a candidate for a later release, judged at sign-off.

With p03's two fences, three different attempts have missed the target, and it stays open
in ``signoff/pending`` with G1's figure as the best.

Not run: detailed route, extraction and sign-off of either trial, the ``shift`` mode and the
TT corner. The m11 column of the table comes from m11's own logs, except the fresh global
route (``scripts/worst_paths.tcl``) and the column widths, which a scratch script with the
same rule as the patch's column report measured on m11's ``5_grt.odb``.
