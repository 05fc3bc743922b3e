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

G1 to G3 share the fault: horizontal capacity round the memories, not cell density.

Banks under the north edge (G4)
-------------------------------

The bank pairs moved up to 3 um below the north edge, which leaves the whole band
under them (about 18 um above the register files) free of macros, and the inner
queue-state macros and the parking macro moved into the south of the central column.
The outline and the pins' edges stayed as they were. Global routing closed::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill,
    up to 135% near (85.5, 0.0) um. With 456 tracks over 115% and 0 gcell edges
    short of free tracks (0.1 tracks a crowded gcell), most such dies close.

Detailed routing stopped with 661 faults, 461 of them within 10 um of one macro's
pins: queue-state macro 1, which faced the parking macro's pins across the central
column. The other register files, in the same orientation, had a handful each.

Arrangements tried from G4
--------------------------

=====  ==========================================  ========  =========  ==========
Run    Change from G4                              Placed    Global     Faults
                                                   WNS (ps)  route WNS  left by
                                                             (ps)       the router
=====  ==========================================  ========  =========  ==========
G4     none                                        -66.5     -89.5      661
G5     memories clocked from the net above their   -66.5     -159.5     not routed
       leaf                                                          
G6     queue-state macros as facing pairs across   -48.1     -270.6     not routed
       14 um lanes at the central column's edges
G7     inner queue-state macros under the inner    -59.8     -177.6     800
       banks
G8     G7, with the parking macro facing east      -53.5     -187.6     916
G9     G4, every macro on a 0.432 um grid          +25.6     -159.1     439
G10    G7, every macro on a 0.432 um grid          +36.1     -51.1      368
=====  ==========================================  ========  =========  ==========

G4 to G8 ran on the netlist of the 15:59 synthesis, G9 and G10 on the current RTL
(registered slice inputs), which accounts for the better placed slack. Global-route
slack moves by tens of picoseconds between runs that differ only in pin places, so
only large differences decided.

- G5 hung each memory's clock pin one level up the tree, to clock the queue-state
  reads earlier. The long wires that this added to upper tree nets slowed the leaves
  under them, and register skew rose from 34 to 84 ps. The change was dropped.
- G6 put the register files' pins into two shared lanes. Both lanes' wires then met
  the update stage, and global-route slack fell to -270.6 ps.
- In G7 and G8 the faults followed queue-state macro 1 to its new place, which showed
  that the macro, not the spot, drew them. Its ``x`` was not a whole number of sites
  and M3 and M5 pitches away from queue-state macro 0, which had few faults in the
  same orientation. With every macro's ``x`` on a grid of 0.432 um from the core's
  edge (G9, G10), the cluster at its pins was gone.

The flow keeps G10. Its remaining faults were spread, and three rounds of routing
the faulty nets again (``flow/common/route_repair.tcl``: take up their wires, route
them from their guides) brought them from 368 to 47: 11 north pins on M5 beside a
supply strap, 24 faults among packet pins on M4 at the south edge, and single ones
beside the parking macro. The pin script now keeps pins off the M5 straps.

