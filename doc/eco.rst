.. ============================================================================
.. eco.rst -- metal-only ECO 1 on release 1.3
.. ============================================================================

=============================================
Slow-Drain Detector: ECO 1 (Release 1.4)
=============================================

1 Change
========

ECO 1 is a metal-only change of the partition on release 1.3's base
layers. It adds the occupancy of each port's charge queue to
``PORT_STATUS[p]`` and raises the partition's ``ID``, as given in the
following table (interface, section 8.1).

==============================  ============  ===============================================
Register                        Release 1.3   Release 1.4
==============================  ============  ===============================================
``PORT_STATUS[p]`` bits 22:20   0             Occupancy of port p's charge queue, 0 to 4
``ID``                          0x53440001    0x53440002
==============================  ============  ===============================================

The ECO's base is R41's layout, which the sources of commit ``10563e8``
build. Later sources repair four defects of the RTL and build a different
layout, so the ECO's rules run at that commit only, outside ``make
signoff``, ``make handoff`` and CI. At that commit release 1.3's RTL, model,
bench and scripts are as the ECO expects, so that ``make`` rebuilds its
layout. The RTL, model and bench changes are the
patches ``eco/eco1_rtl.patch``, ``eco/eco1_model.patch`` and
``eco/eco1_tb.patch``, which ``scripts/eco_source.py`` applies to a copy of
the sources in ``build/eco1/src`` (``make eco1-source``). The copy's design
files name the patched RTL and bench, and the ECO's sign-off
configurations (``signoff/sdd_port_group_eco1.toml`` and
``signoff/sdd_strip_eco1.toml``) read them.

2 Base
======

The ECO starts only from release 1.3's base. ``eco/release_1_3.digest``,
written by ``scripts/base_digest.py`` from release 1.3's layout, holds each
level's cell masters, names, places and orientations as one hash, a hash
over the GDS cell tree of every layer below the first metal (wells, fins,
gates, cuts, diffusion, local interconnect, V0 and the threshold implants),
and the tool versions. Each level, once rebuilt, is held to it by
``make digest-pg`` and ``make digest-strip``, and the ECO's rules stop on
any difference. ``scripts/base_digest_selftest.sh`` shows the compare
failing on a cell moved by one site in the DEF and in the GDS.

3 Logic
=======

The change is a gate change on release 1.3's netlist, written in
``flow/eco1.tcl``, and not the difference of two syntheses, which would
differ in hundreds of cells after scan insertion and repair. Its sources
are found by the register names that synthesis keeps. Every flop is a scan
flop with a QN output only, so each source is a register's inverted value.

=======================================  ==============================================
Source                                   Registers
=======================================  ==============================================
Access condition                         ``u_ring.u_request_sync.stages[1]``,
                                         ``u_ring.ack``, ``u_ring.seen_low``,
                                         ``u_ring.core_ready``,
                                         ``u_ring.u_ring_ready_sync.stages[1]``
Address                                  ``u_ring.packet_address[7:0]``
Occupancy                                ``g_credit[p].u_credit.occupancy[2:0]``
Read data                                ``u_ring.core_rdata[0]``, ``[1]``, ``[20]`` to ``[22]``
=======================================  ==============================================

The access condition of ``ring_node`` is rebuilt from its registers, and
the addresses of ``PORT_STATUS`` (0x08 to 0x0B) and ``ID`` (0x17) are
decoded from ``packet_address``. Each read data flop's new data is its old
data combined with the new term under access:

- bits 20 to 22: old data OR (access AND ``PORT_STATUS`` address AND the
  occupancy bit of the port that address bits 1:0 select), one AO22 each;
- bit 1: old data OR (access AND ``ID`` address), one AO22;
- bit 0: old data AND NOT (access AND ``ID`` address), one OA22.

The old data path, which holds the flop outside an access, is kept as it
is. The selects of ports 0 and 1 run 65 um from the address decode in the
middle region to the OR-AND gates beside those ports' registers, so each
leaves its NAND gate through a spare buffer. The change takes 43 spares:
14 NAND2, 10 NOR2, 6 inverters, 2 buffers, 7 OA22 and 4 AO22.

4 Layout
========

Each gate takes the nearest free spare of its kind to the centre of its
inputs' drivers, or to its flop for a gate that feeds a read data flop,
in the order of the list. A spare is free while all its inputs are on its
island's tie net. The script removes the spare's dont-touch mark, detaches
its inputs from the tie net, connects them and its output, and moves each
read data flop's data pin to the new net. The global router runs in
incremental mode while the nets change. Every net whose pins changed loses
its wires and is routed again: the new nets, the registers' outputs that
gain a load, the old data nets and the tie nets. No cell is added, moved,
resized or removed, and fill stays.

The detailed router can stop on a pin without an access point (DRT-1231)
on a net that the change did not touch, after it has ripped up wires around
the change. The make rule then starts a new attempt from the base, in which
those pins' nets are routed again too. The router also rewrites the clock
nets' wires: their shapes stay, while the taper marks on their pin
segments are dropped.

The script writes the database, DEF, netlist and parasitics of
``build/sdd_port_group_eco1``. The GDS and the views follow as for the
base. The strip keeps release 1.3's database and is streamed again with
the ECO's partition (``build/sdd_strip_eco1/6_final.gds``).

5 Checks
========

Both ECO configurations include the locked limits. Each freezes release
1.3's routed database: at the partition the placement, the base layers,
the pins and the outline, with no routing layer among those kept, since
the ECO may rewire M1 to M6; at the strip all of it. Goals hold ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` at 0 and record ``nets_rerouted`` (0 at the strip).
Equivalence compares the ECO's netlist with the synthesis of the patched
RTL (``make eco1-synth``). ``make eco1-paths`` reports the worst setup and
hold paths through the new nets at SS and FF. The own checks run on the
ECO's layout (``make checks-eco1``): the strip's flat timing, insertion
delay and skew, the keep-out, scan shift through every chain and the
four-state run of the patched RTL.
