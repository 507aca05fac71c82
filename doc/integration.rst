.. ============================================================================
.. integration.rst -- strip hand-off to chip integration
.. ============================================================================

=======================================
Slow-Drain Detector Strip: Integration
=======================================

1 Design
========

``sdd_strip`` is a hardened block of 854.496 x 247.860 um in ASAP7. It holds
eight ``sdd_port_group`` partitions, four north and four south of a
lengthwise spine, and the spine's own logic with the ``core_pll`` macro at
its centre. The chip carries two strips, one for each 32-port half. The strip
runs its core at 1.0625 GHz (941 ps) from its own PLL, its register ring at
100 MHz and its scan chains at 100 MHz. Its ports, registers and behaviour
are specified in ``doc/interface.rst``, and the PLL's views in
``doc/pll.rst``.

Each figure in this document names the run whose routed database
(``build/sdd_strip/6_final.odb`` and its netlist and parasitics) gave it. The strip is not signed off: the open items that
concern integration are listed in section 10.

2 Views
=======

``make handoff`` builds the views into ``build/handoff`` from the final
databases of both levels, reads each back in a fresh session and writes the
results to ``build/handoff/reports``. ``make handoff-selftest`` proves that
each read-back check fails on a deliberately bad input. The views are listed
in the following table.

=======================================  ==================================================================
File                                     Content
=======================================  ==================================================================
``gds/sdd_strip.gds``                    Layout, partitions merged from their own GDS, PLL as its outline
``lef/sdd_strip.lef``                    Abstract: outline, signal pins, supply pins on M9, obstructions
``lib/sdd_strip_{ss,tt,ff}.lib``         Timing model at each corner, functional mode (section 8)
``netlist/sdd_strip.v``                  Netlist with the partitions and the PLL as cells
``spef/sdd_strip.spef``                  Parasitics of the strip's own nets
``sdc/sdd_strip.{func,shift}.sdc``       Constraints of each mode, self-contained (section 4.3)
``scan/sdd_strip.chains.txt``            Every scan flop in chain order with its link polarity
``*/sdd_port_group*``                    Partition abstract, timing models, netlist and parasitics
``*/core_pll*``                          PLL abstract, timing models and behavioural model
``MANIFEST``                             Checksum of every file, written once every check has passed
=======================================  ==================================================================

The GDS holds every standard cell and wire of both levels, streamed with the
platform's layer map. The 40 SRAM macros and the PLL are drawn only as their
outlines on layer 100/0, because the kit's ``fakeram`` macros have no layout
and the PLL's layout belongs to its owner, so both must be merged in at chip
level.

The kit has one set of extraction rules, so one SPEF serves both the slow
(max RC) and the fast (min RC) corner. The partition's SPEF is read once for
each copy, by ``read_spef -path u_pgN``.

3 Outline and Pin Plan
======================

3.1 Blocks
----------

The partitions are placed on a 213.840 um column pitch as given in the
following table. The south copies are mirrored about the x axis, so both rows
keep the port order and face the spine.

=======================  ========  ================  ===========  =====
Instance                 Ports     Lower left (um)   Orientation  Side
=======================  ========  ================  ===========  =====
``u_pg0``                0 to 3    1.296, 151.740    R0           North
``u_pg1``                4 to 7    215.136, 151.740  R0           North
``u_pg2``                8 to 11   428.976, 151.740  R0           North
``u_pg3``                12 to 15  642.816, 151.740  R0           North
``u_pg4``                16 to 19  1.296, 0.270      MX           South
``u_pg5``                20 to 23  215.136, 0.270    MX           South
``u_pg6``                24 to 27  428.976, 0.270    MX           South
``u_pg7``                28 to 31  642.816, 0.270    MX           South
``u_clock_reset.u_pll``            407.376, 108.270  R0           Spine
=======================  ========  ================  ===========  =====

The spine spans y = 95.31 to 151.47 um. The PLL's keep-out is its outline
grown by 8 um (399.376 to 455.376 um in x, 100.270 to 146.270 um in y), and
no cell or signal wire of the strip lies in it apart from the PLL's own nets.

3.2 Port-controller edges
-------------------------

Ports 0 to 15 leave on the north edge and ports 16 to 31 on the south edge,
on M5. Every pin is a 0.024 um wide shape, 0.4 um deep, centred on the edge,
so that 0.2 um of it lies outside the outline where the port controller's
pin meets it. Each pin lies straight over the partition pin that it feeds, and
the port order runs west to east on both edges. The pins of one port lie in
the order of the following table, on a 0.576 um pitch (12 M5 tracks).

==================  ======  ===============================
Pins of port p      Count   x of port 0 and port 16 (um)
==================  ======  ===============================
``fev_valid[p]``    1       4.764
``fev_data``        72      5.340 to 46.284, bit 72p first
``fev_ready[p]``    1       46.860
``crd_valid[p]``    1       47.436
``crd_data``        4       48.012 to 49.740, bit 4p first
``alarm[p]``        1       50.316
==================  ======  ===============================

Port p+1 of the same partition starts 52.512 um east of port p, and the first
port of the next partition 213.840 um east of the first port of this one,
with a step of 0.048 um after the second port. The first pin of each port is
given in the following table. A south port lies at the same x as the north
port 16 below it.

=====  ===========  =====  ===========  =====  ===========  =====  ===========
Port   x (um)       Port   x (um)       Port   x (um)       Port   x (um)
=====  ===========  =====  ===========  =====  ===========  =====  ===========
0      4.764        4      218.604      8      432.444      12     646.284
1      57.276       5      271.116      9      484.956      13     698.796
2      109.740      6      323.580      10     537.420      14     751.260
3      162.252      7      376.092      11     589.932      15     803.772
=====  ===========  =====  ===========  =====  ===========  =====  ===========

``pc_clk[i]`` leaves partition i between its second and third port, at
x = 106.284, 320.124, 533.964 and 747.804 um, north for i = 0 to 3 and south
for i = 4 to 7.

3.3 West end
------------

The other 138 ports enter at the west end on M4, 0.4 um long and 0.024 um
wide at x = 0 to 0.4 um, on a 0.384 um pitch from y = 150.492 um (north)
down to 97.884 um. They are placed in the groups of the following table, from
north to south, each group in ascending bit order.

=======================================  ====  ==================
Group                                    Pins  y (um)
=======================================  ====  ==================
``list_upd_rank``                        5     150.492 to 148.956
``list_upd_sid``                         24    148.572 to 139.740
``list_upd_valid``                       1     139.356
``ring_rsp_rdata``                       32    138.972 to 127.068
``ring_rsp_status``, ``ring_rsp_valid``  3     126.684 to 125.916
``ring_req_addr``, ``ring_req_hop``      12    125.532 to 121.308
``ring_req_ready``, ``ring_req_valid``   2     120.924 to 120.540
``ring_req_wdata``, ``ring_req_write``   33    120.156 to 107.868
``ring_clk``, ``ref_clk``                2     107.484, 107.100
``rst_n``, ``ring_rst_n``                2     106.716, 106.332
``test_mode``, ``scan_en``               2     105.948, 105.564
``scan_in``                              10    105.180 to 101.724
``scan_out``                             10    101.340 to 97.884
=======================================  ====  ==================

3.4 Layers and abutment
-----------------------

The strip routes signals on M1 to M7 and carries its supply mesh on M8 and
M9. The abstract obstructs M1 to M8 over the whole outline and M9 everywhere
except its supply pins, so the chip routes nothing across the strip. The
port-controller rows abut the north and south edges. Only a 0.27 um margin,
one placement row, separates a partition's outer edge from the strip's
edge, so each controller pin must sit at the x of the strip pin that it
meets, on M5, and no buffer can lie between them on the strip's side. The
nets from these pins to the partition pins are held without buffers, and
their hold is closed inside the partition.

4 Clocks
========

4.1 Clock pins
--------------

The strip's clocks are given in the following table.

==============  ========================  =============  =====================================
Pin             Frequency                 Mode           Use
==============  ========================  =============  =====================================
``ref_clk``     106.25 MHz                func           PLL reference; the core runs at ten times it
``ref_clk``     100 MHz                   shift          Scan clock, through the PLL bypass
``ring_clk``    100 MHz                   func, shift    Register ring, asynchronous to the core
``pc_clk[i]``   1.0625 GHz, out           func           Core clock forwarded to port controllers
==============  ========================  =============  =====================================

The constraints give every clock 28 ps of setup and 8 ps of hold
uncertainty.

4.2 Forwarded clock
-------------------

Each partition forwards its core clock on ``pc_clk``, taken from its tree
next to its port pins, and the port controllers clock their event, credit and
alarm registers from it. The latency of its rising edge at the strip's pins,
counted from the PLL's ``clk_out`` with the 5% derates, is given in the
following table. It was measured in flat timing of both levels by their
netlists and parasitics, one corner a session, on the final database of R45
(the hand-off, ``make handoff``, ``build/handoff/reports/pc_clk_ss.rpt`` and
``_ff.rpt``).

=============  ======================  ======================
Pin            SS early to late (ps)   FF early to late (ps)
=============  ======================  ======================
``pc_clk[0]``  375.8 to 425.7          252.5 to 285.6
``pc_clk[1]``  379.2 to 429.6          255.4 to 289.0
``pc_clk[2]``  378.4 to 429.7          251.5 to 285.1
``pc_clk[3]``  377.8 to 429.0          250.1 to 283.4
``pc_clk[4]``  375.7 to 425.6          252.4 to 285.5
``pc_clk[5]``  378.8 to 429.1          255.1 to 288.6
``pc_clk[6]``  378.9 to 430.3          252.1 to 285.7
``pc_clk[7]``  377.9 to 429.1          250.2 to 283.6
All pins       375.7 to 430.3          250.1 to 289.0
=============  ======================  ======================

The hand-off run of R45 reads the mean register arrival of the flat design
as 390.1 ps at SS and 266.8 ps at FF. Release 1.2 (R36) read the following.

=============  ======================  ======================
Pin            SS early to late (ps)   FF early to late (ps)
=============  ======================  ======================
``pc_clk[0]``  396.7 to 451.2          265.9 to 301.9
``pc_clk[1]``  387.5 to 440.5          265.9 to 302.0
``pc_clk[2]``  391.1 to 445.8          260.4 to 296.2
``pc_clk[3]``  391.4 to 446.1          260.8 to 296.6
``pc_clk[4]``  396.8 to 451.4          266.0 to 302.1
``pc_clk[5]``  383.1 to 435.4          261.5 to 296.8
``pc_clk[6]``  391.1 to 445.8          260.5 to 296.2
``pc_clk[7]``  391.2 to 446.0          260.7 to 296.5
All pins       383.1 to 451.4          260.4 to 302.1
=============  ======================  ======================

The hand-off run of R36 reads the mean register arrival of the flat design
as 397.3 ps at SS and 273.1 ps at FF. Release 1.1 (R27) read 379.3 to 447.0
ps at SS and 255.8 to 299.0 ps at FF, with the mean at 399.2 and 276.9 ps.
The release 1.0 layout (R18, R19) read 392.8 to 473.6 ps at SS and 267.5 to
324.4 ps at FF, with the mean at 420.1 and 296.0 ps; its routed columns lay
further apart, since the ``ref_clk`` chain then shared the trunk's row. The R12 figures of the next paragraph
are kept for the derivation; they were not measured again.

The port budgets count from the mean ``clk_core`` arrival at the registers,
which is 440.2 ps at SS and 302.3 ps at FF as sign-off reads the strip (the
spine's registers, with the partitions by their timing models), and 416.6 ps
at SS and 294.0 ps at FF over every register of both levels in flat timing.
On R12 the late ``pc_clk`` arrivals at SS lay from 30.8 ps before to 20.0 ps after
the first of these means, against the 30 ps port-skew window
(``doc/plan.rst``, section 3.3), so the chip
must time the port-controller paths with the ``pc_clk`` latency of this
table rather than assume that ``pc_clk`` equals the mean.

4.3 Constraints
---------------

``sdc/sdd_strip.func.sdc`` and ``sdd_strip.shift.sdc`` in the hand-off are
the project's own SDC of each mode with the sign-off helper taken out, so
they source nothing. The project's files compute each port budget's
reference with ``at_mean_arrival``, which picks, in the session that reads
them, the register nearest the mean clock arrival at that corner. The
hand-off copies were made by reading the project's SDC once for each mode
and corner (SS, TT, FF) on the routed strip, writing every register's
arrival, and naming the one register that lies nearest the mean at all three
corners as a fixed ``-reference_pin``. The helper's other effect, propagating
every clock once the tree is built, is written out as
``set_propagated_clock [all_clocks]``. Each file states its register's and
the mean's arrival at each corner. The registers chosen on R45's layout
(``build/handoff/reports/sdc_func_pins.rpt`` and ``sdc_shift_pins.rpt``)
are given in the following table.

=====  ============  ===========================================================  ==========================
Mode   Clock         Reference pin                                                Off the mean, worst corner
=====  ============  ===========================================================  ==========================
func   ``clk_core``  ``u_merge.g_stream[0].u_input.head_sid[13]$_DFF_P_/CLK``     0.2 ps
func   ``ring_clk``  ``u_clock_reset.u_lock_sync.stages[0]$_SDFF_PN0_/CLK``       0.9 ps
shift  ``scan_clk``  ``u_merge.g_stream[0].u_input.head_sid[13]$_DFF_P_/CLK``     0.2 ps
shift  ``ring_clk``  ``u_clock_reset.u_lock_sync.stages[0]$_SDFF_PN0_/CLK``       0.9 ps
=====  ============  ===========================================================  ==========================

The registers chosen on R36's layout
(``build/handoff/reports/sdc_func_pins.rpt`` and ``sdc_shift_pins.rpt``)
are given in the following table; in shift mode the register is now picked
over every register (see below).

=====  ============  ===========================================================  ==========================
Mode   Clock         Reference pin                                                Off the mean, worst corner
=====  ============  ===========================================================  ==========================
func   ``clk_core``  ``u_merge.g_stream[5].u_input.spare_units[6]$_DFF_P_/CLK``   0.2 ps
func   ``ring_clk``  ``u_clock_reset.u_ring_reset.stages[0]$_DFF_PN0_/CLK``       3.5 ps
shift  ``scan_clk``  ``u_merge.g_stream[5].u_input.spare_units[6]$_DFF_P_/CLK``   0.2 ps
shift  ``ring_clk``  ``u_clock_reset.u_ring_reset.stages[0]$_DFF_PN0_/CLK``       3.5 ps
=====  ============  ===========================================================  ==========================

The read-back check (``reports/sdc_check.rpt``) first requires each named
register to be the one whose largest distance from the mean over the three
corners is least, from the project's arrival tables. It then reads each
hand-off file in a fresh session without the helper and requires the worst
setup and hold slack at each corner to lie within 1 ps of the project's own
file, plus the named register's distance from the one that the helper picks
at that corner: every port path moves by that difference. On R21's layout
the register chosen for ``clk_core`` in func lay 1.2 ps after the helper's
at TT and 2.1 ps at FF, and setup slack moved by 1.5 and 2.2 ps; with the
1 ps limit alone the read-back failed there. Total slack is reported beside
it and not judged, since every violating port path moves with the register. The files still set
``set_driving_cell`` unless ``::model_without_drivers`` is 1, as the timing
model's session sets it.

In shift mode plain OpenSTA passes no clock edge through a clock gate whose
test enable is held at 1, because the kit's clock gates enable their clock
arc only when ``(ENA) + (!ENA * SE)``; it then clocks only 947 of the
spine's 4,523 core registers. The hand-off sessions therefore read the
sequential libraries from run-time copies without that condition, as the
sign-off command and the flat timing check read them, so that the
shift-mode mean and reference pin come from every register. Until commit
``1a2088f`` they did not: on R24's database the shift-mode mean at FF lay
at 464.8 ps, 17.1 ps before the mean over every register (481.9 ps), and
the read-back session gave hold at FF in shift -10.9 ps on ``fev_data``
into ``u_pg3`` where sign-off read +5.0 ps; with the copies the same
session reads +5.0 ps, and func is unchanged, since the gates' SE is held
at 0 there (sessions by ``flow/handoff/arrivals.tcl`` on R24's database,
2026-12-24). A chip team that times the strip in shift mode with the kit's
libraries as shipped must do the same.

5 Supplies
==========

5.1 Bump plan
-------------

The chip's bump plan was not given, so the strip assumes flip-chip bumps on
a 50 um grid for each core rail, centred on the PLL at (427.376, 123.270) um,
with ``VSS`` offset from ``VDD`` by half a pitch in x and y. The ``VSS`` site
over the PLL is taken by the PLL's own pair. The bumps are listed in the
following table. Each bump is modelled at sign-off by feed points on the M9
straps of its net under its 16 um pad (``signoff/sdd_strip.sources.toml``,
written by ``flow/strip/bump_sources.tcl``).

==========  ==========================================================================  =====  ===========
Net         Bump centres (um)                                                           Bumps  Feed points
==========  ==========================================================================  =====  ===========
``VDD``     x = 2.376 + 50i, y = 48.27 + 50j, where a ``VDD`` strap lies under the pad  68     398
``VSS``     x = 27.376 + 50i, y = 23.27 + 50j, except the PLL's site                    84     504
``VDDPLL``  (417.376, 122.270), over the PLL's M9 pad                                   1      18
``VSSPLL``  (437.376, 122.270), over the PLL's M9 pad                                   1      18
==========  ==========================================================================  =====  ===========

The M9 straps of ``VDD`` and ``VSS`` are 1.6 um wide and alternate on a 5 um
pitch, so every bump column has straps of its own net. The abstract's supply
pins are exactly these M9 straps and the two PLL pads.

5.2 Current
-----------

The sign-off power of release 1.2 (R36) at SS (0.63 V, 100 C) with the
workload's activity was 189.11 mW, of which 3.0 mW is the PLL's estimate.
The currents that follow from it are given in the following table, beside
release 1.1's (R28, 253.53 mW).

==========  ===========  ===============  ==================  ==================
Net         Power, R36   Current, R36     Per bump, R36       Per bump, R28
==========  ===========  ===============  ==================  ==================
``VDD``     186.1 mW     295 mA           4.3 mA (68 bumps)   5.9 mA
``VSS``                  295 mA           3.5 mA (84 bumps)   4.7 mA
``VDDPLL``  3.0 mW       4.8 mA           4.8 mA, estimate    4.8 mA, estimate
==========  ===========  ===============  ==================  ==================

Each SRAM counts in this power with its kit view's power (1.50 mW on
average at SS in R36, with its clock gated by its chip enable; 3.07 mW in
R28) and the specification's estimate of 1.5 mW. Both, and the PLL's 3 mW,
are estimates.

5.3 Static drop
---------------

The core rail may drop 2% in all. The specification shares it out as 0.8%
inside the partition and 1.2% at the top, and the top's share runs from the
bumps down to the partitions' pins, so the chip's own grid and package are
given no share of the limit: the supply must reach each bump at its nominal
voltage. The R36 sign-off read 0.87% on ``VDD`` (5.50 mV, worst in
``u_pg5``) and 0.85% on ``VSS`` (5.38 mV, in ``u_pg2``) at the top with the
assumed bumps, within the top's 1.2% (release 1.1, R28: 1.18% and 1.15%).
The PLL supply may drop 2% at the PLL's pins, of which the strip holds
itself to 1.2%, so by the budget the chip's path to the PLL's bump pair may
add 0.8%. The strip's own drop there read 0.0075% (own script, R36's
database, as R28's).

6 Reset, PLL Bring-Up and Ring Host
===================================

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each is synchronized with asynchronous assertion inside the strip, and each
reset alone leaves the other domain running (``doc/interface.rst``, section
9.1). The asynchronous inputs are bounded by one period of their clock in
the constraints: ``rst_n`` by 941 ps in functional mode, ``ring_rst_n`` by
10 ns.

After power-up the PLL is bypassed and powered down, and the core runs on
``ref_clk``. Firmware then writes ``PLL_CTRL`` = 0x0A01, reads
``PLL_STATUS`` until bit 0 is 1, and writes 0x0A00. The switch to the PLL
runs behind a switch reset of the core, and the ring master refuses any
change of the power-down or multiplier while bypass is 0
(``doc/interface.rst``, sections 8.3 and 8.4). ``PLL_CTRL`` is reset only
while both resets are asserted, so a ring reset alone keeps the core clock.
The PLL's views check ``bypass``, ``pd`` and ``mult`` on ``ref_clk`` with
assumed figures, and the functional constraints bound every path to them
from ``ring_clk`` to one ring period, with no hold check
(``doc/pll.rst``, sections 4 and 6).

The host reaches every register through the ring master on ``ring_clk`` with
a valid and ready handshake on ``ring_req_*`` and a one-cycle response on
``ring_rsp_*`` (``doc/interface.rst``, section 7.3). Host ports have 4 ns of
the 10 ns ring period outside the strip each way.

7 Scan
======

The strip has ten chains, all stitched by location after placement. The
chains are given in the following table.

=======  ============  ======  =========================================================
Chain    Clock         Flops   Contents
=======  ============  ======  =========================================================
0 to 7   ``scan_clk``  3,709   Core domain of ``u_pg0`` to ``u_pg7``, one chain each
8        ``scan_clk``  4,521   Core domain of the spine
9        ``ring_clk``  769     Ring domain: the spine's flops, a lockup latch, then
                               ``u_pg0``, 1, 2, 3, 7, 6, 5, 4
=======  ============  ======  =========================================================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The scan clock is the
100 MHz clock on ``ref_clk``, which reaches the core tree through the PLL's
bypass. No chain mixes clocks. Chain 9 passes the lockup latch
``ring_scan_lockup`` (DLLx1) where it leaves the spine's ``ring_clk`` tree
for ``u_pg0``'s, whose insertion delay is the larger. The scan flops
(SDFHx1) have only an inverted output, so each link inverts, and chains 0 to
8 deliver the complement of the shifted data. ``scan/sdd_strip.chains.txt``
gives each flop's position and polarity. The scan shift simulation of the
R18 netlists (own script) passed through all ten chains (34,096 flops),
each bit out after exactly the chain's length.

The control pins in each mode are given in the following table.

=============  =============  ===========  ============================================
Mode           ``test_mode``  ``scan_en``  Clocks
=============  =============  ===========  ============================================
Functional     0              0            PLL on ``ref_clk``, ``ring_clk``
Shift          1              1            ``scan_clk`` on ``ref_clk``, ``ring_clk``
Capture        1              0            As in shift; not a constrained mode
=============  =============  ===========  ============================================

A flush needs ``rst_n`` and ``ring_rst_n`` high. Both resets must be applied
after scan test. In shift mode every scan port has half of the 10 ns period
outside the strip on each side. In functional mode the idle core scan ports
keep 150 ps before an input and 100 ps after an output, because the chains
run the length of the spine (``doc/interface.rst``, section 10).

8 Timing Model
==============

``lib/sdd_strip_{ss,tt,ff}.lib`` are written one corner a session from the
functional-mode constraints without drivers, with the partitions by their
timing models and the strip's SPEF. Because a Liberty arc needs a clock pin
and ``clk_core`` starts at the PLL's output, the model's core-domain arcs are
related to ``ref_clk``, which stands for ``clk_out``: the session creates
``clk_core`` on ``ref_clk`` and gives the input repeaters and the PLL's
bypass arc zero delay, so that every arc counts from ``clk_out`` as sign-off
does. The ring-domain arcs are related to ``ring_clk``. A chip analysis with
the model must therefore create the core clock (941 ps) on the strip's
``ref_clk`` pin.

``write_timing_model`` gives the model's ports, pin capacitances, bus types
and the set of arcs. Its arc values are replaced from a characterization in
the same session (``flow/handoff/model.tcl`` and ``liberty.py``), in which
the derates of the constraints stay in force and the clock uncertainty is
zero. The arcs are given in the following table.

======================  ===================================================================================
Arc                     Content
======================  ===================================================================================
Input setup and hold    Period less the port's setup slack, and its hold slack negated, at zero input delay
Output, late            Late arrival from the clock pin against the external load, 1.44 to 92.16 fF
Output, early           Early arrival, one timing group for each transition
======================  ===================================================================================

A timer takes the larger of the two output arcs for setup and the smaller
for hold. The early arcs stand in groups of their own because OpenSTA drops
a timing group that repeats another's pins, type and transitions. The output
pins have zero capacitance, because the tables already hold the port net's
wire. The model thus carries the strip's derates (0.95 and 1.05 on cells and
nets, 0.90 and 1.10 on the SRAMs), and the chip must hold the model's own
cell at 1.0 (``set_timing_derate -cell_delay`` and ``-cell_check``, early and
late, on ``sdd_strip``) while it derates its own cells and nets. The arcs of
``rst_n`` and ``ring_rst_n``, the clock pins' insertion delays and the
``pc_clk`` arcs are ``write_timing_model``'s own, nominal and not checked.
The ``pc_clk`` latency is therefore taken from section 4.2. There are no
arcs for ``test_mode`` or ``scan_en``.

The plain ``write_timing_model`` output failed the read-back with 370 port
slacks over the tolerance on the R16 database. Its faults and their size at
SS are given in the following table, where a positive figure means that the
plain model is optimistic.

=================================================  ============================================================
Fault of the plain model                           Effect at SS, R16 database
=================================================  ============================================================
Derates moved aside while the model is written     Derated setup and hold +11.6 to +15.1 ps at the
                                                   port-controller inputs, +29.0 to +40.0 ps at ``ring_req_*``
Late arrival alone at an output                    Hold +117.9 to +288.5 ps at ``ring_rsp_*`` and
                                                   ``ring_req_ready``, up to +22.1 ps at ``list_upd_*``,
                                                   up to +14.7 ps at core ``scan_out``, +3.3 to +3.7 ps at
                                                   ``alarm`` and ``fev_ready``
Output table from the driver cell alone            Setup up to +5.5 ps at ``list_upd_*``, whose port nets
                                                   carry about 20 fF of wire
=================================================  ============================================================

A check arc is not scaled by ``-cell_delay``, so a nominal model derated as
a cell cannot follow the late data against the early clock inside the strip.
Note that OpenSTA keeps a port net's parasitics as reduced with the first
load that it saw, so the characterization reads the SPEF again at every load
point.

The read-back check (``reports/model_check.rpt``) gives the model and the
strip, read flat with the partitions by their models as sign-off reads it,
the same clocks, loads and zero port delays in fresh sessions. The flat side
takes the specification's derates, the model side the chip's derates with
the model's cell at 1.0, and the setup and hold slack at every port must
agree within 3 ps. ``make handoff-selftest`` plants four faults in copies of
the SS model (a setup arc 20 ps short, the early arcs left out, the port
net's capacitance put back on an output, and the plain model) and requires
the check to name each. The result on the R17 database is given in the
following table.

======  =============  ===============  ========================  ========================  ======
Corner  Ports timed    Slacks compared  Worst setup (ps)          Worst hold (ps)           Misses
======  =============  ===============  ========================  ========================  ======
SS      2,692          4,872            +0.1 (``scan_out[5]``)    -0.1 (``scan_out[9]``)    0
TT      2,692          4,872            +0.1 (``scan_out[0]``)    -0.0 (``scan_out[9]``)    0
FF      2,692          4,872            -0.1 (``scan_out[0]``)    -0.0 (``scan_out[5]``)    0
======  =============  ===============  ========================  ========================  ======

The 512 remaining port slacks have no path on either side, because those
``fev_data`` bits end at unconnected partition pins.

``make handoff-flat-check`` compares the same model against both levels by
their netlists and parasitics (``reports/model_flat.rpt``). The partition's
own model is written by ``write_timing_model``; since R22 its checks are
tables over the input slew with the constraints' derates added (``write_timing_model``
leaves the derates out of every check), but its arcs keep the faults that
the strip's model has mended, so the strip's model is optimistic at the
partition's boundary. The figures that follow were read before that change
and were not measured again. On the R16 database at SS the hold at ``fev_ready`` reads 128.6 to 186.7 ps and at ``alarm``
31.1 to 118.9 ps optimistic, and the port-controller inputs 7.0 to 28.5 ps,
while the spine's own ports (``list_upd_*``, ``ring_*``) agree within 0.2 ps
at every corner. The port controllers' hold against the strip must therefore
be signed off in flat timing until the partition's model is written the same
way.

9 Estimates
===========

The figures in the next table rest on estimates or assumptions and are to be
refreshed when better data arrive.

=====================================================  ===============================================================
Figure                                                 Basis
=====================================================  ===============================================================
SRAM timing (``fakeram_256x128``, ``fakeram_256x64``)  Typical view only, with a 10% derate either way at every corner
SRAM power                                             1.5 mW each, estimate
PLL pins, abstract, timing and model                   Assumed by the project (``doc/pll.rst``)
PLL power                                              3 mW, estimate
Bump plan                                              Assumed 50 um grid (section 5.1)
Port-controller pin order                              Assumed west to east on both rows
=====================================================  ===============================================================

10 Open Items
=============

The hand-off is R45's layout (release 1.2 was R36's, release 1.1 R27's).
The strip's sign-off run (R45) passed every check but the latency goal, and
every own check passed on it, flat timing across both levels at SS and FF in
both modes among them. The items that the chip team meets are the following.

- The event-to-list latency exceeds 14 cycles when four or more candidates
  meet at the merge (``doc/interface.rst``, section 6.3).
- Flat timing on R45 passes with +5.1 ps of setup at SS in func and +7.1
  ps of hold at FF in both modes. The port slack that follows was read on
  R36 and not again on R45.
- Flat timing on R36 passed with +6.1 ps of setup at SS in func (inside
  the spine) and +5.4 ps of hold at FF in both modes; across the partition
  boundary the worst setup is +22.0 ps (``fev_valid[11]`` into ``u_pg2``)
  and the worst hold at FF in shift +5.7 ps (``fev_data[1016]`` into
  ``u_pg3``). The margins are a few picoseconds: the chip's own flat timing
  should include these paths.
- The timing model's ``pc_clk``, reset and insertion-delay arcs are nominal
  (section 8); the partition's checks are tables over the input slew with
  the derates added (``doc/budgets.rst``, section 5).
- The SRAMs and the PLL are outlines in the GDS (section 2).

The following were not checked: the GDS against the kit's DRC and LVS decks
as a whole (sign-off sampled DRC in windows and ran LVS on the strip), the
abstract in a chip-level router, the model with a chip-level clock on
``ref_clk``, the constraints in any tool but OpenSTA, and the port
controllers' side of every interface.
