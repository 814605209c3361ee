Detailed routing at the register file pins
==========================================

Runs be-r1b, be-r2 and be-r3 took the same placed netlist (63,409 placed instances) through the clock tree, global
route and detailed routing with ``make cts route`` in their own flow variants. The clock tree and global route
were sound in all three: setup met by 18 to 26 ps at the slow corner, hold at the 10 ps margin in both modes, and
overflow of one to four gcell edges, each with free tracks.

Detailed routing of be-r1b stopped after five rounds with 1,708 faults, nearly all on M4: 655 metal spacing,
322 end-of-line spacing, 255 end-of-line keep-out, 164 corner spacing and 144 shorts. The router reported the
places as more nets than tracks, or as pins hemmed in, along x = 48.8 um. The router's own lines are kept in
``tools/logs/be-r1b-detailed-route.txt``.

Cause
-----

The faults sat on two of the six pin edges, the east tracker pair (x = 48.87 um) and the third column of two-clock
macros (x = 108.2 um), along their whole height. The macro pins are 24 nm squares on M4 at the edge, and the
macros were snapped to the 54 nm site grid only, so each edge had its own phase against the 48 nm M5 tracks. On
the two failing edges an M5 track ran within 2 to 6 nm of the macro's outline, and the router could not drop a via
onto the pins or leave them on M4 without breaking end-of-line and spacing rules. The supply straps near the edges
were checked and lie 2.2 to 2.8 um away on clean and failing edges alike.

Fix
---

The floorplan's macro placement (``flow/macro_place.tcl``) now moves each macro by up to four sites to a chosen
phase. Putting every edge midway between two tracks (be-r2) cured the east-facing edges but moved the faults to
the west-facing ones, which had routed clean in be-r1b with a track 18 nm inside the edge. be-r3 uses that phase for
west-facing edges and the midway phase for east-facing ones, and routed with no fault in 24 s.

=========  ===================  ============  ==================  ===============
Run        Edge phases          Faults left   Where               Channels (um)
=========  ===================  ============  ==================  ===============
be-r1b     site grid only       1,708         x = 48.9, 108.2     10.8
be-r2      all midway           953           x = 48.7, 80.7      10.6 to 10.7
be-r3      R0 18 nm, MY midway  0             none                10.6 to 10.7
=========  ===================  ============  ==================  ===============

The rule rests on six edges in three runs. A new macro, or a change of the track offsets, needs the phases checked
again at the first detailed route.
