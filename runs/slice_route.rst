Slice global route
==================

The slice does not route globally yet. Three floorplans were routed from the clock
tree of C2 (``slice_clock.rst``), and each failed with GRT-0116. The slice routes on M2
to M5, so M2 and M4 are its only horizontal layers, and every memory closes M1 to M4
over its whole area.

Macros as placed in S4 (G1)
---------------------------

::

    [INFO GRT-9038] Overflow of the first routes: 66335 tracks on 33175 gcell edges
    [INFO GRT-9038] Overflow: 8855 tracks on 5733 gcell edges, 2687 edges short of tracks.
    [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 207% near (38.8, 1.1) um.

Nearly all of it (8,856 of 9,888 units in the congestion report) is horizontal, and it
lies in the two corners below the bank pairs, between x = 20 and 60 um and between
x = 120 and 140 um, up to y = 60 um. The outer queue-state macros stand in those
corners and face the inner ones, and the outer banks face the outer columns. All of
their wires must pass the inner queue-state macros to reach the centre, and the only
horizontal way is the 10 um band between the register files and the banks. The
packet pins under the corners add to it.

Row lifted, wider band, central packet pins (G2)
------------------------------------------------

The register files stood 4.32 um above the core's edge, to open a channel under them,
the band grew to 13 um, and the lookup and response pins were held to the central
column. Placement timing improved (setup -2.1 ps) but the band above the banks shrank
to 3.6 um and took the overflow (12,830 tracks, 10% of the die, up to 160% above
bank 0).

Outer register files in the centre (G3)
---------------------------------------

The outer queue-state macros moved into the central column, each facing an inner one
across a 14 um strip, with the band at 10 um and the packet pins central. The trial
route at placement was worse (14% of the die, up to 253%), and global routing ended
at 10,847 tracks, 16% of the die over, up to 263% at the foot of bank 2, where the
outer bank's wires now meet the register files' strips.

=====================  =======  =======  =======
Figure                 G1       G2       G3
=====================  =======  =======  =======
First overflow         66,335   72,404   78,859
Final overflow         8,855    12,830   10,847
Die over capacity      10%      10%      16%
Worst gcell            207%     160%     263%
=====================  =======  =======  =======

The flow keeps the floorplan of G1, which overflowed least. No run reached detailed
routing, so the slice has no DRC count, no routed DEF and no GDS.

What follows
------------

The fault is horizontal capacity round the memories, not cell density. A taller
slice outline at the same area gives both bands more height (the bank pairs are
84 um tall in a 139 um core), but it makes the top's die taller, which the top's strip
height argues against (``top_floorplan.rst``, runs T1 and T3). Facing the outer banks
into the centre needs the pairs split and a logic column between each bank and the
centre. Both change the slice's outline or its abstract, and so the top's floorplan.
