.. ===========================================================================
.. 005_first_route.rst  First clock tree and routing
.. ===========================================================================

===================================
Run 10 and 11: first routed design
===================================

The first run of the clock tree, routing and ECO stages on the real
placement stopped in global routing with two gcell edges one track over
capacity, at x = 115 um and y = 6 um. That is the outer corner of the west
message memory, which stood flush on the core's south edge with its pins
facing west. The detailed router had also refused about 1,700 memory pins
(DRT-0073) on a development run, because the row-aligned memories left
their M4 pin stubs between tracks.

The floorplan now moves each memory by less than half an M4 pitch so that
its clock pin sits on a track, and stands the north and south memories one
halo (5 um) off the core edge. The next run routed with no overflow and no
detailed-route violation.

The following table gives the figures of run 11 after the ECO stage, from
the flow's own extraction.

==========================  ========  ========
Figure                      SS        FF
==========================  ========  ========
Setup WNS (ps)              +27.7     +219.8
Hold worst (ps)             +22.1     +9.2
Clock insertion (ps)        289.4     n/a
Skew, registers (ps)        19.2      n/a
Skew with memories (ps)     46.9      n/a
==========================  ========  ========

Hold repair added 2,307 buffers, of which 1,474 drive scan inputs and 66
drive memory inputs. Detailed routing took 10 s on 8 threads.
