Metal window density on the closure chip
========================================

Sign-off's drc on the closure chip (``closure_pass_2``) failed on the kit's
800 um window rule alone: 14 windows under 25% on Metal2, 12 on Metal3 and 5
on Metal4, all over and around the two middle macro rows. Every other rule
of the main deck was clean, the kit's noted Pad.fR markers aside. The report gave, for the worst window:

::

   M2Fil.h  window_bbox_um    : (2000.000,1200.000) - (2800.000,2000.000)
            layer_area_um2    : 111588.738
            ratio_percent     : 17.436
            limit_percent     : 25.000 (min)

Cause
-----

We first checked the earlier reading that the deck sees the SRAMs as black
boxes. It does not. The density rules run on the streamed GDS itself, and
the finished GDS holds every ``RM_IHPSG13_*`` cell with its own layout
(the 512x64 macro has 38.0% Metal2, 41.3% Metal3 and 47.9% Metal4 over its
outline). The worst window, at (2000, 1200), holds no SRAM at all.

Each failing window was then measured by content on the GDS that sign-off
read, with the deck's own layer rule (drawing and filler, minus slits). Our
totals matched the deck's to 0.01% in all 31 windows. Routing (signal and
grid) took 6 to 13% of each window, SRAM metal 0 to 15% and fill 2 to 14%.
Between 27 and 41% of each window was free for fill and unfilled, counting
only area outside the SRAM outlines, 0.42 um from other metal and 1.0 um
from TRANS. So the windows were short because the fill covered little of
the room that it had.

Two things kept the fill out of that room:

- Both the flow's fill and ``flow/gds_finish.py`` drew 5 x 2 um boxes with
  the long side across the preferred direction (Metal2 and Metal4 are
  vertical, Metal3 horizontal). A box then needs a gap more than 5 um wide
  across the routed wires, and such gaps are rare in the routed core.
- The fill script's boxes sat on one grid from the die corner at a
  5.6 x 2.6 um pitch, 0.6 um from metal, so a gap that was wide enough
  still took a box only where a grid position fell inside it.

Fix
---

``flow/gds_finish.py`` now fills each lower metal in passes of 5 x 5, 2 x 5,
1 x 5, 1 x 2 and 1 x 1 um boxes, with the long side along the layer's
routing direction. Each polygon of the free area gets its own fill origin,
and each pass fills what the pass before left. Boxes keep 0.425 um from
other metal, 0.43 um from each other and 1.005 um from TRANS, and stay off
the SRAM outlines. The kit asks for 0.42 and 1.0 um (MnFil.b, MnFil.c,
MnFil.d), and the extra 5 to 10 nm is room for the grid snap below. The passes stop once the
layer meets its global minimum and every window holds 28% (25% plus the
script's margin), so fill goes only where it is needed. Activ, GatPoly and
the top metals are filled as before.

The script now also measures every 800 um window itself before fill, on
the same window grid as the deck, by summing 400 um tiles that KLayout's
tiling processor merges in parallel. It fails when a window ends outside
25 to 75% (MFil.h, MFil.k) or a layer outside its global range. The first
two trials stopped on the script's own grid check, because the per-polygon
origins put Metal1 boxes off the 5 nm grid. Every box is now snapped to the
grid, which moves it by at most half a grid step.

Result
------

We ran ``flow/gds_finish.py`` with 3 threads on the closure chip's
``6_final.gds`` and then ``signoff run signoff/palmchat_bf.toml --only drc
-j 3`` on the result, with the closure chip's ``6_final.odb`` as the
database. This was done twice, at commit 97236d8 and again at 07597e6,
which adds the 5 nm of spacing to metal and TRANS. Both GDS files gave the
same window and global figures to 0.1%, and in both the drc check found no
marker:

::

   FAIL  drc          3 of 4 items passed, 2291 s
           fail pending/*: nothing fails under the pending row palmchat_bf:drc: remove the row
           note: not counted: 846 markers inside black boxes, where a bond pad meets its I/O cell (...)

The second run took 2067 s. In both, the front, wells and density reports
are empty, and the back report holds the same 846 Pad.fR markers as before
(Pad.fR reads drawn metal only), so no marker of another rule appeared. The database check passed as well (no
shape of the database missing from the GDS, no cell different).

The table gives each failing window before and after, in percent of the
window, with the after figures from the GDS of 97236d8. Before, SRAM, routing, fill and free are from the closure chip. Free
is the unfilled room defined above. After, fill and free are from the new
GDS. Sign-off prints no figure for a window that passes, so the after
column is our own measurement, which agrees with the fill script's log to
0.1% in every window.

=======  ============  ======  =====  =======  =====  =====  =====  =====  =====
rule     window (um)   before  SRAM   routing  fill   free   after  fill   free
=======  ============  ======  =====  =======  =====  =====  =====  =====  =====
M2Fil.h  (400, 800)      20.9    1.8      7.9   11.1   39.1   31.6   21.9   23.5
M2Fil.h  (400, 1200)     20.4    0.1      8.1   12.1   41.0   31.7   23.5   24.6
M2Fil.h  (800, 800)      19.3    6.3      8.3    4.7   36.2   28.8   14.2   22.3
M2Fil.h  (800, 1200)     20.9    9.0      7.7    4.2   33.2   29.2   12.5   20.9
M2Fil.h  (800, 1600)     21.5    7.8      7.9    5.8   32.9   29.6   14.0   20.9
M2Fil.h  (1200, 400)     24.6   14.6      5.9    4.0   27.2   31.8   11.3   16.3
M2Fil.h  (1200, 800)     20.8   10.5      7.7    2.7   31.5   29.7   11.5   17.7
M2Fil.h  (1200, 1600)    21.7   11.9      7.6    2.2   29.3   30.0   10.4   16.5
M2Fil.h  (1600, 800)     17.9    6.1      8.9    2.9   36.6   30.1   15.1   17.1
M2Fil.h  (1600, 1200)    19.4    8.4      8.6    2.3   33.5   30.1   13.1   16.2
M2Fil.h  (1600, 1600)    18.6    7.5      9.0    2.1   34.3   29.6   13.2   16.6
M2Fil.h  (2000, 800)     18.4    1.0      8.6    8.9   41.4   32.0   22.4   20.5
M2Fil.h  (2000, 1200)    17.4    0.0      9.7    7.8   41.0   30.5   20.8   20.2
M2Fil.h  (2000, 1600)    17.5    2.6      9.7    5.3   38.5   30.0   17.7   18.8
M3Fil.h  (400, 800)      22.4    2.2      9.4   10.8   37.3   33.0   21.4   21.8
M3Fil.h  (400, 1200)     22.2    0.2      9.3   12.7   39.1   34.4   24.9   21.2
M3Fil.h  (800, 800)      21.7    7.1     10.7    3.9   32.3   31.8   14.0   17.4
M3Fil.h  (800, 1200)     23.3    9.9      9.9    3.4   29.8   32.4   12.6   16.3
M3Fil.h  (800, 1600)     24.3    8.7     10.6    5.0   28.2   32.6   13.4   16.1
M3Fil.h  (1200, 800)     23.8   11.7     10.0    2.1   27.3   31.8   10.2   15.5
M3Fil.h  (1600, 800)     20.4    6.8     10.6    3.0   34.2   30.5   13.1   19.2
M3Fil.h  (1600, 1200)    22.0    9.3     10.6    2.1   30.7   30.8   10.9   17.6
M3Fil.h  (1600, 1600)    21.9    8.3     11.2    2.3   30.4   30.5   11.0   17.5
M3Fil.h  (2000, 800)     21.4    1.2      9.2   11.0   39.5   32.9   22.5   22.4
M3Fil.h  (2000, 1200)    19.8    0.0     11.4    8.3   38.5   30.5   19.1   22.6
M3Fil.h  (2000, 1600)    21.3    3.0     12.0    6.3   33.4   30.4   15.4   20.0
M4Fil.h  (400, 800)      23.6    2.7     10.2   10.7   35.9   34.0   21.1   22.6
M4Fil.h  (400, 1200)     23.6    0.2     12.3   11.2   34.4   32.7   20.3   22.7
M4Fil.h  (2000, 800)     23.7    1.5      8.6   13.6   38.1   33.5   23.4   25.4
M4Fil.h  (2000, 1200)    21.4    0.0     12.8    8.6   34.8   29.0   16.2   24.9
M4Fil.h  (2000, 1600)    23.8    3.6     12.4    7.8   31.0   30.1   14.1   22.7
=======  ============  ======  =====  =======  =====  =====  =====  =====  =====

Global densities from the deck after fill, against the closure chip:

=========  =======  =====
layer      before   after
=========  =======  =====
Metal1     48.1     51.4
Metal2     40.1     49.1
Metal3     45.6     51.3
Metal4     38.4     41.2
Metal5     40.2     40.4
=========  =======  =====

The lowest window is now 28.8% on Metal2, 30.4% on Metal3, 29.0% on Metal4
and 28.3% on Metal5, and the highest on any layer is 64.9% (Metal3).
The seal stage took 16.0 and 13.8 min with 3 threads and 3.8 GB, against
15.1 min with 8 threads before. Measuring the windows takes 4.6 min of that
and the metal fill 8.6 min, most of it the first pass over the whole die on
Metal1 and Metal2, which miss their global minimum before fill.

Open
----

- Only drc was run on the new GDS. LVS was not, although the fill is on the
  kit's filler datatype as before.
- The fill is added to the GDS alone, so the extracted parasitics and the
  timing do not see it. The new fill is denser next to the routed wires
  than the old (0.42 against 0.6 um), so its coupling is larger than
  before.
- The deck checks only fill spacing to metal and the largest box (MFil.c,
  MFil.a2). Fill spacing and width (MFil.b, MFil.a1) hold by construction.
  A scratch KLayout check on the new GDS found no fill box under 0.42 um
  apart, under 1.0 um or over 5.0 um wide, or off the 5 nm grid, on Metal1
  to Metal5 (68,913 to 225,860 boxes a layer, the flow's own included),
  after it had flagged each fault in a small layout drawn to break them.
- A 5 x 5 um pass in open area reaches about 77%, above the 60% global and
  75% window maxima. On this chip the passes stop at 51.4% and 64.9%, and
  the script fails the stage when a layer or window goes over. A small test
  layout with NoMetFiller over its die showed the stage failing on its
  window and global checks.
- A pass that places no box now deletes its unused pattern cell, which
  otherwise stayed as a second top cell and stopped the stage. The small
  test layout found this. No pass on this chip placed no box.
- The pending row ``palmchat_bf:drc`` now has nothing under it and must go
  before the next whole run.
