.. ============================================================================
.. plan.rst -- specification of the strip: structure, clocking, sizes
.. ============================================================================

==================================
Slow-Drain Detector Strip: Plan
==================================

1 Design
========

The strip is the slow-drain detector of one 32-port half of a 64-port Fibre
Channel director port ASIC. It is built in ASAP7 at 1.0625 GHz (941 ps) and
holds eight identical port-group partitions (``sdd_port_group``) around a
lengthwise spine, which is the top level (``sdd_strip``). Four partitions sit
north of the spine, west to east, and four mirrored copies sit south of it.
The chip carries two strips.

Each partition serves four 64GFC ports. It times every zero-credit interval
of a port, charges the interval to the exchange of the next frame sent and
adds it to the total of that frame's initiator. Open exchanges live in a
four-way hashed table of four 256x128 SRAMs, and initiator totals in one
256x64 SRAM. A total that crosses a programmed threshold sends a candidate to
the spine. The spine merges the eight candidate streams into a ranked list of
the worst initiators, holds the master of a register ring that runs on its
own clock through every partition, and carries the core PLL.

Ports, registers and behaviour are specified in the interface document. This
document gives the structure, the clocking, the floorplan and the budgets,
and derives the main sizes and margins.

2 Structure
===========

2.1 Partition units
-------------------

The partition contains the units in the following table, one module per
file.

========================  ======  ============================================================
Unit                      Count   Function
========================  ======  ============================================================
``port_ingress``          4       Ingress register, charge taken from the port's charge queue
``credit_monitor``        4       Credit count, zero-credit interval timer, alarm, charge queue
``event_arbiter``         1       Round robin, one slot every second cycle, registered ready
``exchange_hash``         1       Four H3 hashes of the exchange key, one per way
``exchange_table``        1       Read, compare, update and write of four ways with bypass
``initiator_totals``      1       Totals row update, replacement policy, crossing test
``candidate_queue``       1       Four-entry queue towards the spine
``ring_node``             1       Ring hop, register file, clock-domain crossings
Wrappers                          ``sram_256x128``, ``sram_256x64``, ``clock_gate``,
                                  ``sync_2ff``, ``reset_sync``
========================  ======  ============================================================

2.2 Spine units
---------------

The spine contains ``candidate_merge`` (eight two-entry input buffers, a
four-stream pre-merge east of the PLL and the final merge), ``ranked_list``,
``ring_master`` and ``clock_reset`` (PLL instance, lock synchronizer, bypass
control and the reset synchronizers).

2.3 Pipeline
------------

An event owns a two-cycle slot. All five SRAMs are single-port. They are read
in the first cycle of a slot and written in the second, so event k reads at
edge 2k and writes at 2k+3. Event k+1 reads at 2k+2, before that write, and
takes event k's new row from a one-deep bypass register per way when both hit
the same way and row. Event k+2 reads after the write. The stages from
acceptance to the ranked list are given in the interface document (section
6.3) and take 9 cycles without contention.

The ranked list's update is a two-cycle loop. In the first cycle the
candidate's S_ID is matched against every entry and the new sum is formed.
In the second the new sum is compared with every entry and the list shifts
and writes. The sums of all entries are kept in registers, so the second
cycle holds one 35-bit compare per entry and a one-hot shift select.

3 Clocking
==========

3.1 Clocks
----------

The clocks are given in the following table by their SDC names.

==============  ==========  ===========  ================================  ==================
Clock           Period      Modes        Source at the top                 At the partition
==============  ==========  ===========  ================================  ==================
``clk_core``    941 ps      func         Output pin of ``core_pll``        Port ``clk``
``ref_clk``     9.412 ns    func         Port ``ref_clk``                  None
``scan_clk``    10 ns       shift        Port ``ref_clk``, PLL bypass      Port ``clk``
``ring_clk``    10 ns       func, shift  Port ``ring_clk``                 Port ``ring_clk``
==============  ==========  ===========  ================================  ==================

Every clock has 28 ps of setup and 8 ps of hold uncertainty. ``clk_core`` is
ten times the 106.25 MHz reference. ``clk_core`` and ``ring_clk`` are
asynchronous, and every crossing between them is a two-flop synchronizer or
data held stable behind a four-phase handshake.

3.2 Core clock tree
-------------------

The core clock is an H-tree from the PLL output. Its root lies just north of
the keep-out at the spine's centre. The branches reach each quarter of the
strip and then each partition column, where a tap in the spine drives the
``clk`` pins of the north and south partitions and the top's registers
nearby.

Each SRAM is clocked through a clock gate of its own (``clock_gate`` in the
SRAM wrapper), enabled by the macro's chip enable and held open by
``test_mode``. The SRAM's timing view charges every clock edge whether the
macro is enabled or not, and at the sustained workload a way SRAM is enabled
in about five cycles of eight. The gate is placed beside the macro's clock
pin and fed from the net that feeds the nearest leaf buffer of the register
tree, so the macro is clocked at that leaf's depth plus the gate's delay. The
SRAM inputs need about 50 ps of hold at every corner, which the hold repair
meets against this later clock. The partition's nets between tree buffers
are routed with double spacing on M4 to M6, because coupling to neighbouring
wires is over half of their capacitance and would otherwise move the routed
branches apart.

The insertion delay, from the PLL output pin to any flip-flop, is limited to
595 ps at SS with the 5% late derate. It is shared as given in the following
table.

==========================================  ==========  ==================
Segment                                     Nominal     With 5% derate
==========================================  ==========  ==================
PLL output pin to partition ``clk`` pin     270 ps      283.5 ps
Partition ``clk`` pin to any flip-flop      245 ps      257.3 ps
Sum                                         515 ps      540.8 ps
Margin to the 595 ps limit                              54.2 ps
==========================================  ==========  ==================

Skew across partitions, the spread of late arrivals at SS between flip-flops
of different partitions, is limited to 100 ps. The top tree's tap-to-tap
mismatch is budgeted at 30 ps, which leaves 70 ps for the spread inside the
partitions.

The tree stage balances the taps on estimated wires. The routed wires can
differ: in R20 the west trunk nets ran through M2 and M3 jogs (157 and 152
vias, against 10 and 8 on the east ones) where the ``ref_clk`` chain shares
their M4 tracks along the spine's middle, and the columns' clk pins arrived
at 226.9, 246.9, 194.5 and 193.8 ps at SS. The ECO's functional round
therefore measures the four columns on the routed extraction and puts delay
buffers behind the taps of the early columns until each is within half a
buffer of the latest one, which holds nearly all of the top's registers and
is not moved (``flow/strip/eco.tcl``, report ``6_3_eco_func_balance.txt``).

3.3 Forwarded clock
-------------------

Each partition forwards its core clock to the port controllers beside it on
``pc_clk``, taken from its tree next to the port pins. The port budgets of the
interface document count from the mean clock arrival at the strip's
registers. ``pc_clk`` must therefore arrive within the port-skew window of
that mean (5% of the period or 30 ps on ASAP7), so that the controllers'
registers see the same edge as the partition's port registers.

4 Floorplan
===========

4.1 Sizes
---------

The partition's area follows from its measured cell and macro area at 52%
utilization, and its aspect from the strip's 3.5:1. The macro area of one
partition is 4 x 16.72 x 84.0 + 16.72 x 42.0 = 6,320 um2. The planned sizes
are given in the following table.

==========================================  ======================
Item                                        Size
==========================================  ======================
Partition                                   about 208 x 93 um
Spine height                                about 56 um
Channels between partitions                 at most 10 um
Strip                                       about 850 x 243 um
PLL with its 8 um keep-out                  56 x 46 um
Channels above and below the keep-out       at least 5 um
==========================================  ======================

The height of 2 x 93 + 56 = 242 um is fixed by the port-controller rows above
and below. Four partitions and three channels take 4 x 208 + 3 x 6 = 850 um.
The floorplan document gives the placement, pin plan and power plan in
detail.

4.2 Partition layout
--------------------

In the north copy the port pins lie on the north edge in port order, port 0
westmost. The ingress registers, the arbiter and the credit monitors form a
band along that edge. Every SRAM is placed upright on the spine edge, because
the router found no access point on the first pin of a rotated SRAM in any of
the four rotated orientations (run R07). The four way SRAMs stand in two
facing pairs, each around its own 18 um lookup channel, on either side of a
free middle region over the candidate pins. Ways 0 and 2 are placed MY with
their pins to the east, and ways 1 and 3 R0 with their pins to the west. The
totals SRAM stands west of way 0, placed MY. The candidate queue and the
clock root lie in the middle region, and the ``clk`` pin is at the middle of
the spine edge. The south copies are the north copy mirrored about the x
axis, so there the SRAMs placed R0 appear as MX and those placed MY as R180.

4.3 Spine layout
----------------

The PLL sits at the spine's centre with its 40 um side along the spine and
its pins facing north. Its keep-out is a hard placement blockage plus a
routing blockage on every signal layer, except for a corridor at the pin edge
used only by the PLL's own nets. The ranked list and the final merge lie just
west of the keep-out and the four-stream pre-merge just east of it. The ring
master and the west-end pins lie at the west end. Each partition column has
its merge input registers in the spine beside its pins.

5 Power
=======

Each partition has M1 and M2 rails, M5 and M6 straps, and its supply pins on
M6. The SRAMs' M4 supply pins are joined from M5 and M6. The top adds rails
and straps in the spine, M7 straps onto the partitions' M6 pins and an M8 and
M9 mesh. Each rail is fed by flip-chip bumps on a 50 um grid, each modelled
across its 16 um pad on M9. ``VDDPLL`` and ``VSSPLL`` are separate nets fed
from their own bump pair above the PLL.

The core rail's 2% static drop is shared out as 0.8% in the partition and
1.2% at the top, because the drops of the two levels add. The PLL supply is
held to 1.2% at the top, tighter than its own 2%. Power is analysed at SS
(0.63 V, 100 C) with 1.5 mW added to each SRAM and 3 mW to the PLL. These
macro figures are estimates.

6 Targets
=========

The targets and where each is measured are given in the following table.
Measured results are in the README with the run that gave each.

==========================================  ======================  ==================================
Target                                      Limit                   Measured by
==========================================  ======================  ==================================
Setup and hold, both modes, SS and FF       no negative slack       ``signoff``, each level
Flat timing across both levels              no negative slack       Flat timing script
Insertion delay, PLL output to any flop     595 ps                  Clock script on flat timing
Skew across partitions                      100 ps                  Clock script on flat timing
SLVT share of cells                         32%                     Cell script
Partition utilization                       52%                     Floorplan check
Channels between partitions                 10 um                   Floorplan check
Static IR                                   0.8% partition, 1.2%    ``signoff``
                                            top
PLL supply drop at its pins                 2%                      ``signoff`` at 1.2%, own script
Keep-out clear of cells and other nets      none inside             Keep-out check
Event to ranked-list update                 14 cycles, every event  Strip testbench
Events per partition                        500 per 1000 cycles     Both testbenches
==========================================  ======================  ==================================
