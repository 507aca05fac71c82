.. ============================================================================
.. floorplan.rst -- floorplan, pins and power of the strip top level
.. ============================================================================

=====================================
Slow-Drain Detector Strip: Floorplan
=====================================

1 Outline
=========

The strip is a long, narrow block. Four ``sdd_port_group`` partitions sit in a
row north of a lengthwise spine and four more south of it, mirrored about the
x axis, so that every partition faces the spine with the same edge. The spine
holds the top-level logic and the core clock PLL. The partitions are hardened
and enter the top as their abstract and timing model. Inside each partition
the five SRAMs stand upright (R0 or MY) on the spine edge (plan, section
4.2), so in the mirrored copies they appear as MX or R180.

The main sizes are given in the following table. The partition's outline
is the size that its floorplan's sizing (cell area at 52% utilization, at
the strip's aspect) gave at RTL freeze, and it is frozen there, so that a
later change of the netlist leaves the strip's floorplan as it is. The rest
is derived from it below.

============================================  ======================
Item                                          Size
============================================  ======================
Partition (frozen outline)                    209.952 x 94.770 um
Spine between the partitions' edges           56.700 um
Port buffer band on each outer edge           0.810 um
Channel between partitions in a row           3.888 um
Strip                                         854.496 x 247.860 um
PLL                                           40 x 30 um
PLL keep-out                                  56 x 46 um
Channel above the keep-out                    5.47 um
Channel below the keep-out                    5.23 um
============================================  ======================

2 Derivation
============

2.1 Spine height
----------------

The spine must hold the PLL's 30 um side and an 8 um keep-out on both sides,
46 um, and channels above and below the keep-out for the signals of section
3. It is built from 208 rows of 0.27 um (56.16 um) with one empty row between
the rows and each partition, because the placement checker flags a block
whose edge touches a row. That gives 56.70 um between the partitions' edges.

The channels are 5.47 um above and 5.23 um below the keep-out, and the
floorplan stops below 5.2 um. In R16 four spine rows went to the port buffer
bands of section 5.2, which left 4.93 um and 4.69 um. Foreign nets then took
M5 jogs up to 1 um into the corridor's mouth, so the rows were given back and
the strip grew by 1.08 um (R17).

The PLL sits on the row just below the middle of the spine, so the upper
channel is the wider one. It carries the clock root and the PLL's own nets as
they leave the corridor.

2.2 Length
----------

The column pitch is the partition's width plus a channel of at least 3 um,
rounded up to 2.16 um, the pitch of the spine's M5 straps. Every copy then
sees the straps at the same place along its spine edge, so that one pin plan
fits all eight. The channels carry no signal and come out at 3.888 um, within
the specification's 10 um. End margins of at least 1.3 um complete the
854.496 um length, and the height of 247.86 um gives an aspect of 3.45.

2.3 Placement grid
------------------

Blocks are placed on 0.432 um in x, the common multiple of the site width
(0.054 um) and the M3 and M5 track pitches (0.036 and 0.048 um), so that
every block pin on M5 lands on a top-level track. In y every edge is on the
0.27 um row grid. ``place_macro`` places each block by query of its master
and refuses any position off the track grid.

3 PLL Keep-Out
==============

The PLL is placed unrotated at the middle of the spine, its pins facing north.
The keep-out is the PLL's outline grown by 8 um. It is implemented as
follows:

- A hard placement blockage covers it, and the rows that cross it are cut
  back to the sites outside it, so neither cells nor the followpin rails enter.
- Routing blockages cover it on every signal layer, M1 to M7.
- On M5, the PLL's pin layer, and on M4 below it, the band between the PLL's
  north edge and the keep-out's edge is left open over the span of the eleven
  signal pins and 0.6 um beyond the outer pins' centres. This is the
  corridor. It is closed on every other layer and ends at the PLL, so it
  leads nowhere but to a PLL pin. The detailed router can still take a
  foreign net into a free track of it when the channels are full (R45: one
  net down M5 and along the M4 band). The strip's closing stage
  (``flow/strip/closing.py``) routes such a net again along the keep-out's
  edge with the free corridor closed to it. With M5 alone open, the detailed
  router switched the lock net's track by an M4 jog 0.45 um above its pin,
  inside the M4 blockage, although the global route had given the net M5 in
  that column (one short, R12). The PLL's abstract keeps its own M5 obstruction 0.096 um from
  each pin's sides and 0.1 um below it.

  Three layouts were tried before this one (R12):

  - Lanes 0.12 um wide above each pin, with 0.036 um of obstruction clearance
    beside each pin in the abstract: the router found no access point
    (DRT-0073). An obstruction counts as a wide shape, and M5's spacing table
    asks 0.072 um between a wire and a shape wider than 0.025 um.
  - Lanes 0.216 um wide: the global router found no vertical capacity in a
    lane that straddled a routing cell's edge (84 overflows).
  - A corridor with 0.108 um beyond the outer pins: the same at the
    outermost pin (85 overflows). The margin is now more than one routing
    cell (0.57 um).
- The core mesh on M8 and M9 is generated with temporary blockages over the
  keep-out. ``VDDPLL`` and ``VSSPLL`` have M9 straps on the PLL's own supply
  pins only.

``scripts/check_keepout.py`` checks the result on a placed or routed
database, or on a DEF with its LEFs. It fails on any cell other than the PLL
inside the keep-out, on any wire, via or strap of a net that does not connect
to the PLL, on a missing placement blockage, and on any opening of the routing
blockages other than the corridor on the pin layer and the layer below it. Signal wires are
judged once the design is routed. It was seen to fail on a DEF in which one
flip-flop had been moved into the keep-out.

The channels beside the keep-out carry the signals listed in the following
table past it.

=================================================================  ========
Signals                                                            Wires
=================================================================  ========
Pre-merged east candidate and its order against the west           about 70
Ring hop ``u_pg1`` to ``u_pg2`` and ``u_pg6`` to ``u_pg5``         18
Ring scan chain over the same hops                                 2
Core scan chains of ``u_pg2``, ``u_pg3``, ``u_pg6`` and ``u_pg7``  8
Core clock branches from the root, ``ring_clk``                    3
Core and ring resets, ``test_mode``, ``scan_en``                   4
=================================================================  ========

The PLL's own nets (``ref_clk``, ``clk_out``, ``lock``, ``bypass``, ``pd`` and
``mult``) use the corridor and the upper channel only.

4 Top-Level Cells
=================

The top's cells are kept in fences in the spine, each found by query. The
fences are listed in the following table, with their sizes in the current
build.

======================  ==============================================  =======================
Fence                   Cells                                           Place
======================  ==============================================  =======================
``input_pg0`` to ``7``  Registers that a partition's candidate pins     20 rows along the
                        reach through at most two gates, and the gates  partition's spine edge,
                                                                        over its candidate pins
``ring_master``         Cells of ``ring_master``                        West end, 30 um
``ranked_list``         Cells of ``ranked_list`` and the final merge    Just west of the
                                                                        keep-out
``pre_merge``           Merge logic fed only by the east columns'       Just east of the
                        input registers                                 keep-out
======================  ==============================================  =======================

The input bands are at least 24 um wide and centred on the partition's
candidate pins. The other fences take the middle of the spine between the
bands and grow from their anchor edge until they hold their cells at 50%.

Synthesis flattens the top and keeps a unit's instance name on its registers
only, so a unit's gates are claimed through the netlist. Each gate joins the
unit of the registers that it feeds, found backwards from them, and a gate
that feeds no register joins the unit that drives it. The pre-merge is the
part of the merge that only the east columns' input registers feed. Buffers
added by design repair join the fence of their driver, or of most of their
loads.

5 Pins
======

5.1 Strip pins
--------------

Each port-controller pin of the strip lies on the die edge straight over the
partition pin that it feeds, on M5, so ports 0 to 15 are on the north edge and
16 to 31 on the south edge in port order from west to east. The ports are
found through their nets, not by name. The remaining ports enter at the west
end on M4, spread over the spine at a 0.384 um pitch in the groups given in the
following table, from north to south.

=====  =============================================
Group  Ports
=====  =============================================
1      ``list_upd_*``
2      ``ring_rsp_*``
3      ``ring_req_*``
4      ``ring_clk``, ``ref_clk``
5      ``rst_n``, ``ring_rst_n``
6      ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====  =============================================

5.2 Port buffers
----------------

Every switching port of the strip has a ``BUFx2_ASAP7_75t_R`` of its own. The
port-controller pins' 2,568 buffers stand in a row along each outer edge,
each under its pin and its partition pin, at most 0.162 um off the pin in x,
and are fixed there by the floorplan. The band is three rows high: an empty
row toward the partition, for the same reason as beside the spine, the
buffer row, and an empty row at the die edge, because a cell's rail reaches
9 nm beyond its outline. The pins are 0.2 um deep, so they stay clear of the
rail vias. The band rows get their rails from the grid (section 6.1) and are
then removed, because the legalizer counts rows from the spine's lower edge.
Neither the buffers nor their two nets are touched by repair, since a repair
buffer would land in the spine and take the net across the partition twice.
In shift mode the partitions' clock pins lead the top's mean arrival, and an
input whose path to its partition pin misses hold at global routing gets a
delay cell in place of its buffer: ``HB2xp67_ASAP7_75t_R`` of the same width,
or ``HB4xp67_ASAP7_75t_R``, two sites wider, which is fitted in the band row
by moving its neighbours east where needed (R17: 580 and 1,544 cells).

The west-end ports' 133 buffers are placed with the ring master. ``ref_clk``
and ``ring_clk`` feed the clock tree's own buffers, and the scan stitch
places the buffers of ``scan_in[8]`` and ``scan_in[9]``, where the top's own
chains start.

5.3 Partition spine-edge pins
-----------------------------

The partition's spine-edge pins are placed on the top's M5 tracks by
``scripts/assign_pins.py``. The ideal position of a pin comes from the top
logic on its net in each copy: the median x of the placed cells' pins (or of
their fence centres before placement), of other partitions' pins and of ports.
A net with more than 16 terminals is a distribution net, whose tree will tap
the column, so it proposes the copy's middle. The proposal is clamped to the
copy's edge, and the pin's ideal position is the mean over the eight copies.
Mirrored copies see the same x.

The legal slots are every second M5 track along the edge, 1.08 um clear of the
corners and clear of the spine's M5 straps, so that each pin keeps a free
neighbour track. The pins are assigned to slots with the least total
displacement, formulated as the minimum-weight bipartite matching of
"Reinforcement Learning for Hybrid Bonding Terminal Legalization in 3D ICs",
Section II, and solved exactly by the Hungarian algorithm. The plan is
written to ``flow/strip/partition_pins.tcl`` as ``place_pin`` commands in the
partition's frame, which the partition's floorplan sources in place of its
own spine-edge pins.

6 Power
=======

6.1 Port buffer bands
---------------------

The port buffer rows lie outside the core, which is the spine, so each edge
band is a voltage domain of its own on ``VDD`` and ``VSS``. Its grid has
followpin rails on M1 and M2 and stacked vias from M2 to M7 under every M7
strap, at the same 0.078 um cut pitch as the M6 to M7 vias (section 7.3).
With pdngen's default pitch the V6 cuts of these stacks broke the 45 nm cut
spacing 721 times (R16). ``pdngen`` keeps 72 nm between a domain's M7 straps and the blocks',
so each band strap is joined to the strap in line with it by a short M7
piece. The grid and the bumps of the rest of the strip are derived in
section 7.

6.2 Drop budget
---------------

The core rail's 2% static drop is shared out as 0.8% inside the partition
and 1.2% at the top, because the two drops add. The top's share covers the
bumps, the M9 and M8 mesh, the M7 straps and the vias down to the partitions'
M6 pins and to the spine rails. The PLL supply is held to the top's 1.2%,
tighter than its own 2%, because the limit is one figure for each level.

7 Strip Power Grid
==================

The grid and bump plan are derived from the currents at the sign-off workload, the kit's
resistances as sign-off reads them and the feed points, and
``flow/strip/pdn.tcl`` computes every position from the floorplan: the
partitions' pins, the keep-out and the die.

7.1 Currents
------------

The static IR check runs at SS (0.63 V, 100 C). A hardened partition enters
with the power of its own sign-off run, and the solver ties that current to
the middle of each of the partition's M6 supply pins. Each partition therefore
draws its whole current from a line through its centre (x = 106.272 um plus
a multiple of the 213.84 um column pitch), one point on each pin. The loads
are given in the following table.

=====================  ========  ===========  ===================================
Load                   Power mW  Current mA   Feed
=====================  ========  ===========  ===================================
Partition, each        31.07     49.3         2.90 mA at each of 17 ``VDD`` pins,
                                              2.74 mA at each of 18 ``VSS`` pins
Spine cells            3.13      5.0          Spine rails
``VDD`` and ``VSS``    251.67    399.5        62 ``VDD`` and 78 ``VSS`` bumps
PLL                    3.0       4.8          Own bump pair, own nets
=====================  ========  ===========  ===================================

7.2 Resistances
---------------

Sign-off sets the kit's resistances whatever the database holds. They are
given in the following table with the figures that follow for the straps and
via arrays used here. A net's sheet resistance across a layer is that of its
straps at their pair pitch in um.

=====  ============  ========  ======  =============  ====================================
Layer  Sheet ohm/sq  Width um  ohm/um  Net ohm/sq     Via array
=====  ============  ========  ======  =============  ====================================
M6     0.38          0.288     1.32                   Block pin
V6     8.2 a cut                                      28 cuts on 0.544 x 0.288: 0.29 ohm
M7     0.401         0.544     0.74
V7     8.2 a cut                                      147 cuts on 0.544 x 1.6: 0.056 ohm
M8     0.401         1.6       0.25    1.35 at 5.4
V8     6.3 a cut                                      196 cuts on 1.6 x 1.6: 0.032 ohm
M9     0.401         1.6       0.25    1.39 at 5.556
=====  ============  ========  ======  =============  ====================================

M7 takes only the widths of its width table, so 0.544 um is its widest strap.
M8 and M9 stay at 1.6 um, so a pair packs at the 1.0 um wide-metal spacing
into 5.2 um at least.

7.3 Grid
--------

The grid is given in the following table. Pitches are those of a ``VDD`` and
``VSS`` pair.

=====  ======================  ========  ========  ===========================================
Layer  Where                   Width um  Pitch um  Position
=====  ======================  ========  ========  ===========================================
M1-M2  Spine and band rows     0.018     0.54      Followpin rails
M5     Spine                   0.12      2.16      Vertical
M6     Spine                   0.288     4.32      Horizontal
M7     Spine                   0.544     10.8      Vertical
M7     Each block              0.544     2.16      ``VDD`` centred on the feed line, ``VSS``
                                                   0.616 um east of it
M7     Port buffer bands       0.544     10.8      In line with every fifth pair of the block,
                                                   joined to it
M8     Spine                   1.6       10.0      Horizontal
M8     Each block              1.6       5.4       The pins' pitch, each pin at most 1.159 um
                                                   from a strap of its net
M9     Whole strip             1.6       5.556     A bump column midway between a pair
=====  ======================  ========  ========  ===========================================

M6 to M7 vias take a cut pitch of 0.078 um, which keeps the kit's 45 nm cut
spacing and puts 28 cuts on each crossing of a block pin, against 6 at the
earlier 0.34 by 0.08 um. M7 to M8 vias are pdngen's arrays, and M8 to M9
vias take a 0.114 um cut pitch. The spine keeps M8 pairs 10 um apart, because
a pitch that puts a whole M8 strap into the channels beside the keep-out,
where M7 is cut, leaves pdngen a channel that it cannot repair (PDN-0179). No
strap of the core nets enters the keep-out, since pdngen runs with temporary
obstructions over it on every metal.

7.4 Vias onto the partition pins
--------------------------------

Each ``VDD`` pin has a via array exactly on its feed point, so its current
needs only the array (0.29 ohm) in parallel with the pin's run to the vias
2.16 um to either side, 0.25 ohm in all, or 0.7 mV at 2.90 mA. Each ``VSS``
pin has its nearest array 0.616 um east (0.81 ohm of pin) and the next one
1.544 um west (2.04 ohm), 0.74 ohm in all with the arrays beyond, or 2.0 mV at
2.74 mA. The M8 strap of a net then lies at most 1.159 um from each pin, and
the V7 array spans the strap, so a pin's current runs at most 0.36 um of M7
(0.27 ohm) before it reaches M8.

7.5 Bumps
---------

The chip's bump plan is not given, so each rail is assumed to have bumps on
a 50 um grid with 16 um pads. ``VDD`` and ``VSS`` share the columns and
alternate every 25 um down each one. The four feed lines lie 13.84 um apart
modulo the bump pitch (213.84 = 4 x 50 + 13.84 um), so no column phase serves
all of them. The phase that keeps the farthest line nearest to a column puts
the columns at 52.032 um plus multiples of 50 um. The feed lines of
``u_pg0``, ``u_pg3``, ``u_pg4`` and ``u_pg7`` then lie 4.24 um from a column
and those of ``u_pg1``, ``u_pg2``, ``u_pg5`` and ``u_pg6`` 18.08 um.

The north and south partitions' pin spans are centred 151.5 um apart, about
three pitches, so the ``VDD`` rows run through both (y = 48.388 um plus
multiples of 50 um, within 2.1 um of each centre) and the ``VSS`` rows lie
halfway between. A site whose pad would come within 9 um of the PLL's own
pads, the gap between the pads of one column, is left out. The M9 pair pitch
of 50/9 um puts every column midway between a ``VDD`` and a ``VSS`` strap,
so each pad covers three whole straps of its net. A bump is modelled by feed
points that tile those straps under the pad in 1.6 um squares, because the
pad's via array joins the whole overlap. ``flow/strip/bump_sources.tcl``
writes them to ``signoff/sdd_strip.sources.toml``, with the counts given in
the following table.

==========  =====  ===========
Net         Bumps  Feed points
==========  =====  ===========
``VDD``     62     1,836
``VSS``     78     2,340
``VDDPLL``  1      100
``VSSPLL``  1      100
==========  =====  ===========

7.6 Drop by level
-----------------

The drop at each level of the worst partition is given in the following table
as the largest drop on that level within the partition, in mV. The figures
come from the solver's own current and resistance files: a node's drop is the
shortest path from a feed point with each resistor weighted by its current
and resistance, which reproduces the solver's figure at every partition.

================================  ===========  ===========  ===========  ===========
Level                             R12 ``VDD``  R12 ``VSS``  R14 ``VDD``  R14 ``VSS``
================================  ===========  ===========  ===========  ===========
Worst partition                   ``u_pg1``    ``u_pg3``    ``u_pg5``    ``u_pg2``
Bumps through the M9 mesh         13.87        10.56        5.96         4.72
M8                                14.03        11.17        6.27         4.98
M7                                15.36        14.21        6.90         6.15
Feed point on the M6 pins         24.47        21.79        7.28         7.25
================================  ===========  ===========  ===========  ===========

In R12 the nearest M7 strap of ``u_pg1`` stood 4.9 um from the feed line with a
6-cut via, so 9.1 mV built up in the pin alone, and each bump reached its
mesh through a single M9 strap and one or two M8 crossings. Most of what
remains lies in the mesh between a bump column and a feed line 18.08 um
away. The partitions 4.24 um from a column drop 3.2 to 3.8 mV on either net.

7.7 Result
----------

The static drop of the strip is given in the following table against the
strip's share of 1.2%. R12 is the sign-off run. R14 is this grid built by
``flow/strip/pdn.tcl`` on R12's placed database, with its supply wiring
removed, and judged by R12's own IR scripts with only the database and the
feed points replaced. The same set-up gives 3.88% and 3.46% on the R12 grid.
The 1.8 mW of clock tree and hold buffers that are added after placement are
absent from R14 (249.89 of 251.67 mW).

========  ================  ================  =====
Net       R12               R14               Limit
========  ================  ================  =====
``VDD``   3.88% (24.5 mV)   1.16% (7.28 mV)   1.2%
``VSS``   3.46% (21.8 mV)   1.15% (7.25 mV)   1.2%
========  ================  ================  =====

The margin is 0.3 mV, and it rests on the feed-line distance of 18.08 um,
which only the partitions' column pitch can change. Not yet checked: the
drop on a routed database in a sign-off run, the kit's DRC on the 0.078 um V6
arrays and on the 50% M7 density over the blocks, and the band straps'
connection to the port buffers' rails.

8 Spare Cells
=============

8.1 Island
----------

Both levels carry spare cells for metal-only changes. They sit in islands of
one fixed mix, placed by ``flow/spares.tcl`` on a regular grid after global
placement and before legalization, so that the other cells are legalized
around them. Each island holds the RVT cells in the following table, in two
rows of 0.27 um, about 3.5 um wide.

==================  =====  ==========================================
Cell                Count  Use
==================  =====  ==========================================
``NAND2x1``         2      Two-input NAND
``NOR2x1``          2      Two-input NOR
``INVx1``           2      Inverter
``BUFx2``           1      Buffer
``AO22x1``          1      AND-OR of two pairs
``OA22x2``          1      OR-AND of two pairs
``XOR2x1``          1      Exclusive OR
``HB2xp67``         1      Delay cell, for a hold repair
``SDFHx1``          1      Scan flop
``TIELOx1``         2      Tie cells of the island
==================  =====  ==========================================

Every input of a spare is on one of its island's tie nets and every output
is open, so nothing reads a spare and equivalence sees none. The first tie
cell holds the gates and is marked, with its net and the gates, so that no
later step moves, sizes, buffers or removes them. The flop has the second
tie cell, which holds its clock, data, scan input and scan enable. It stays
unmarked, because the tree builder refuses a marked flop, and is fixed in
place like the others. The flop joins no chain and no clock net. An ECO that
uses it clocks it from the nearest ungated leaf of its own logic's clock and
stitches it into that clock's chain in metal. Every spare is named
``spare_<island>_<n>`` and its tie cells ``spare_<island>_tie_<k>``.

8.2 Partition
-------------

The pool is about 2% of the partition's cells. Release 1.2 placed 27,825
cells (R36), so 2% is 557 spares, or 46 islands of twelve. The grid points
step by 12.96 um (24 rows by 240 sites) in both directions from half a pitch
inside the core, which gives 16 by 7 points. A point is dropped where its
island would touch an SRAM with its 2 um halo, a lookup channel between
facing SRAMs (a gap under 25 um, taken with the halos), or the port band
above the SRAMs, where the ingress logic and the port buffers fill the rows.
47 points remain, west of the ways, in the middle region and east of the
ways, with 564 spares (2.0%) and 94 tie cells.

The spares take 69.9 um2, so they raise the partition's utilization by 0.3
points to 52.8% of the 19,244 um2 core (52.5% without them), within the
floorplan check's band of 50% to 56% (R38's placement, which R41
repeats). The ASAP7 cells of the mix are small, so the rise is a third of
the one point that an average cell size would give.

The reach that results is given in the following table, as the distance
from each placed cell to its nearest island (R38's placement, repeated
by R41). Within the grid a cell lies at most half a diagonal, 9.2 um,
from an island. The lookup channels and the port band hold 11,308 of the 25,852 cells and no
island, so a change there takes spares from the nearest island beside the
channel or below the band, up to 41.4 um away. The plan's reach of about
20 um is met only outside those areas.

================================  ===========  ==========  ===============
Cells                             Count        Largest     95th percentile
================================  ===========  ==========  ===============
Outside the channels and band     14,544       9.1 um      7.6 um
Every cell                        25,852       41.4 um     32.7 um
================================  ===========  ==========  ===============

8.3 Spine
---------

The spine is 56.16 um high and 798.5 um long outside the keep-out. Its pool
is about 2% of the spine's cells, about 27 islands, so the islands stand on
one line along the spine's middle, 29.7 um apart, with the keep-out and the
corridor inside it avoided by a margin of 4 um. An island in a fence joins
the fence. A cell is then at most half the pitch along the spine and half
the spine's height across it from an island, 31.8 um. The placement of R41
gave the reach in the following table. The 324 spares are 2.0% of the
16,469 cells in the spine's rows. Cells beside the keep-out lie further
from an island, because the line of islands stops 4 um short of it.

================================  ===========  ==========  ===============
Cells                             Count        Largest     95th percentile
================================  ===========  ==========  ===============
Outside the keep-out and margin   16,260       31.1 um     27.2 um
Every cell of the spine           16,469       45.8 um     27.3 um
================================  ===========  ==========  ===============
