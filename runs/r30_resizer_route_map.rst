.. ============================================================================
.. r30_resizer_route_map.rst -- the resizer's RSZ-0074 stop traced to the
.. global router's empty route map
.. ============================================================================

==============================================
R30 Resizer Stop: the Route Map Is Empty
==============================================

1 Run
=====

The closing ECO round stops once in every chain with RSZ-0074 on net
``_04367_``. R30 repeated the stop outside make, in sessions on a
copy of R28's shift-round database (``6_3_eco_shift.odb``, byte-identical
to R27's), with the flow's views and constraints. Each session took about
one minute on three threads and 2.4 GB, and none wrote a database that
make uses. The session script sourced the strip flow's ``common.tcl`` and
``corners.tcl`` and ran the round's steps. It was a diagnostic and is not
kept in the project. OpenROAD's source is not installed, so the resizer and the
global router were read in the public OpenROAD source at a revision
whose RSZ-0074 text and ``repair_timing`` Tcl match the installed 26Q2
binary. That revision need not be the binary's own.

The message is raised by ``Resizer::makeBufferedNetGroute``, which the
buffering move calls to build a net's tree. It takes the pins' grid
positions from the global router and the net's segments from
``GlobalRouter::getRoutes()``, then walks the segments from the driver's
grid cell and counts the loads that it reaches. ``repair_timing`` sets
the parasitics source to ``detailed_routing`` when the design is routed,
and that source takes the same global-route path. On the routed strip,
the global router's route map holds no route. Every one of the 22,918
signal nets has detailed wires, and the router's ``initNetlist`` gives
no net with wires to FastRoute. ``global_route -start_incremental``
builds the grid and the net list without filling the map, and nothing
in the round loads the stored guides into it. ``grt::write_segments``,
which writes the router's map, wrote an empty file after the
incremental start and again after the stop. ``write_guides`` writes the
database's stored guides (``dbBlock::writeGuides``), not the router's
map. The 12 boxes that R28 found for ``_04367_`` are therefore the
stored guides of the last global route, and they tell nothing about
what the resizer reads.

With no segment, the walk reaches only the loads in the driver's own
grid cell. If there is none, the tree is empty and the move is skipped
with the warning RSZ-0075. If some loads share that cell and others do
not, the partial tree raises RSZ-0074, which ends ``repair_timing``.
``_04367_`` is the first net of the latter kind on the worst path.
``rebuffer5316/A`` lies in the driver's cell, and ``place3299/A`` lies 14
cells east and 46 cells south of it. The smallest session that stops
reads the database, corners, extraction and SDC, starts the incremental
router, and runs the round's ``repair_timing -setup``. It has no held
nets and no slew pass, and it stops at the same move::

  TRACE design_is_routed 1 signal nets with wire 22918 without 0
  [DEBUG RSZ-repair_net] pin rebuffer5316/A grid (346275 122835) layer 1
  [DEBUG RSZ-repair_net] pin place3299/A grid (354255 96615) layer 1
  [DEBUG RSZ-repair_net] pin _20255_/Y drvr grid (346275 122835) layer 1
  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_20255_/Y' and net '_04367_' at grid (346275, 122835): found route to 1 pins, expected 2

The resizer prints one ``route`` debug line for every segment that it
reads, and it printed none. Limited to the buffering move, the session
looked up nine drivers and read no segment for any of them. The first
eight ended with RSZ-0075 (``_21952_/Y``, ``place3261/Y`` and others), and
the ninth was ``_20255_/Y`` with RSZ-0074. The sessions are listed in the
table below, each from the same database. Moves ``buffer`` means
``-sequence buffer`` and ``no buffer`` means ``-skip_buffering``. Lookups
counts the resizer's tree builds and Segments the route segments that
they read.

==================  ===========================  ==========  =======  ========  ===================================
Session             Router before the repair     Moves       Lookups  Segments  Result
==================  ===========================  ==========  =======  ========  ===================================
r30_plain_full      incremental start            all         1        0         RSZ-0074 on ``_04367_``
r30_plain_buffer    incremental start            buffer      9        0         8 RSZ-0075, RSZ-0074 on ``_04367_``
r30_full_buffer     full route, then start       buffer      9        0         as r30_plain_buffer
r30_guides_buffer   stored guides, then start    buffer      1        17        RSZ-0074 on ``u_list.at_or_below[16]``
r30_guides_full     stored guides, then start    all         0        0         no stop, 3 resized, +6.3 ps
r30_plain_held      start, ``_04367_`` held      all         0        0         no stop, 7 resized, +5.8 ps
r30_plain_nobuffer  incremental start            no buffer   0        0         no stop, 7 resized, +5.8 ps
==================  ===========================  ==========  =======  ========  ===================================

2 Hypotheses
============

The hypotheses were tested as follows.

- The net was not changed earlier in the round. R28's slew pass
  changed nothing (0 resized, 0 buffers), the stop is at the repair's
  first move, and R30 stops without the slew pass.
- A full global route ahead of the incremental start, as R27 tried,
  leaves the route map empty as well (r30_full_buffer), because nets
  with detailed wires are not routed.
- The route does not lie on layer 1 only. The stored guides run from M1
  up to M5 and back to M1, and the pins connect on M1 in both.
- Access points do not cause the stop in the flow. They matter once the
  stored guides are loaded into the router (``grt::have_routes`` ahead
  of the incremental start). Then ``_04367_`` has 12 segments that reach
  both loads, but ``u_list.at_or_below[16]`` stops instead, because the
  access point of ``place3234/A`` (y = 145,881) lies one cell below the
  guide's M1 box (145,920 to 146,490). The global route predates the
  detailed router's access points. With guides loaded, the repair also
  replaces the extracted parasitics of every changed net by estimates
  from the old guides (12 EST-0026 warnings), so loading them is no
  remedy.

3 Result
========

The fault is in the resizer, not in the flow. In OpenROAD 26Q2 the
resizer builds a routed net's buffer tree from the global router's
route map, which holds no route for a net that already has detailed
wires. Such a move is skipped with RSZ-0075, unless a load shares the
driver's grid cell, in which case RSZ-0074 ends ``repair_timing``. The
setup repair of the routed rounds therefore cannot insert a buffer on
any net with detailed wires. In R28 the functional and closing rounds
inserted no buffer for setup (the functional round's four buffers came
from its slew pass), and each closed with threshold swaps, sizing and
one clone.

The setup repair of the routed rounds now skips buffering
(``-skip_buffering`` in ``flow/strip/eco.tcl``), which drops the buffering
and split-load moves that cannot work on wired nets. In R30 the repair step
then closed to +5.8 ps without a stop, as the held repeat did. The flow's
rule that holds a stopped net and repeats the round stays as a fallback.
The change moves the round's layout, so it is judged by the next full run
and its sign-off, not here.

One further observation was not followed. When the resizer's
parasitics are updated, the incremental router destroys the detailed
wire of every net on a changed instance. After the held repair, 25
signal nets had lost their wires in the session, and 13 of them had
changed only in threshold flavour (for example ``_18188_``, AND5x1 R to
SL). The comment in ``flow/strip/eco.tcl`` says that a flavour swap
keeps the net's wires, but within the round those nets are routed
again by the detailed router. This may be why R24b's footprint rule
wrote a byte-identical database.

No flow file was changed, and no R30 session ran legalization,
routing or extraction. The source that was read may differ from the
installed binary's own revision in parts that these sessions did not
exercise.
