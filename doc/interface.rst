.. ============================================================================
.. interface.rst -- ports, registers and behaviour of the strip
.. ============================================================================

=====================================
Slow-Drain Detector Strip: Interface
=====================================

1 Overview
==========

The strip watches the 32 ports of one half of a 64-port Fibre Channel
director. Each of its eight ``sdd_port_group`` partitions serves four ports.
A partition times every zero-credit interval of each port, charges it to the
exchange of the next frame sent and adds it to the total of that frame's
initiator. When a total crosses a programmed threshold the partition sends a
candidate to the spine, where ``sdd_strip`` keeps a ranked list of the worst
initiators. Registers are reached over a ring on its own clock.

Everything a testbench needs to predict the outputs is given here. Times are
in core cycles (``clk_core``, 941 ps) unless stated. "Edge E" is a rising edge
of the clock named in the section.

2 Ports
=======

2.1 Partition
-------------

The partition's ports are listed in the following table. Port vectors are
indexed by the partition's port p (0 to 3), so ``fev_data[72*p +: 72]``
belongs to port p.

=====================  =====  ===========  =========  ====================================
Port                   Dir    Width        Clock      Function
=====================  =====  ===========  =========  ====================================
``clk``                in     1                       Core clock
``ring_clk``           in     1                       Ring clock, asynchronous to ``clk``
``rst_n``              in     1            async      Core reset, active low
``ring_rst_n``         in     1            async      Ring reset, active low
``fev_valid``          in     4            clk        Frame event valid, per port
``fev_data``           in     4 x 72       clk        Frame event, per port (section 3.1)
``fev_ready``          out    4            clk        Frame event accepted, per port
``crd_valid``          in     4            clk        Credit event valid, per port
``crd_data``           in     4 x 4        clk        Credit event, per port (section 3.2)
``alarm``              out    4            clk        Slow-drain alarm, per port
``pc_clk``             out    1                       Core clock forwarded to the port controllers
``cand_valid``         out    1            clk        Candidate valid
``cand_data``          out    64           clk        Candidate (section 5.4)
``cand_ready``         in     1            clk        Spine accepts the candidate
``ring_in_valid``      in     1            ring_clk   Ring beat valid from the previous hop
``ring_in_data``       in     8            ring_clk   Ring beat from the previous hop
``ring_out_valid``     out    1            ring_clk   Ring beat valid to the next hop
``ring_out_data``      out    8            ring_clk   Ring beat to the next hop
``test_mode``          in     1            static     Scan test mode
``scan_en``            in     1            scan_clk   Scan shift enable
``scan_in``            in     2            scan_clk   Chain inputs (0 core, 1 ring)
``scan_out``           out    2            scan_clk   Chain outputs (0 core, 1 ring)
=====================  =====  ===========  =========  ====================================

2.2 Strip
---------

The strip carries the port vectors of all 32 ports, with partition i serving
ports 4i to 4i+3. Partitions 0 to 3 sit north (ports 0 to 15) and 4 to 7 south
(ports 16 to 31). The ports that the partition table does not list are given
below.

=====================  =====  ===========  =========  ====================================
Port                   Dir    Width        Clock      Function
=====================  =====  ===========  =========  ====================================
``ref_clk``            in     1                       106.25 MHz PLL reference, scan clock in shift
``ring_clk``           in     1                       Ring clock, 100 MHz
``rst_n``              in     1            async      Core reset of the strip
``ring_rst_n``         in     1            async      Ring reset of the strip
``fev_*``, ``crd_*``   in     32 ports     clk_core   As at the partition
``fev_ready``          out    32           clk_core   As at the partition
``alarm``              out    32           clk_core   As at the partition
``pc_clk``             out    8            clk_core   Forwarded core clock, bit i from partition i
``ring_req_valid``     in     1            ring_clk   Host request valid
``ring_req_ready``     out    1            ring_clk   Host request accepted
``ring_req_write``     in     1            ring_clk   1 for a write
``ring_req_hop``       in     4            ring_clk   Target (section 7.3)
``ring_req_addr``      in     8            ring_clk   Register address
``ring_req_wdata``     in     32           ring_clk   Write data
``ring_rsp_valid``     out    1            ring_clk   Response strobe, one cycle
``ring_rsp_status``    out    2            ring_clk   Response status (section 7.2)
``ring_rsp_rdata``     out    32           ring_clk   Read data, 0 for writes and errors
``list_upd_valid``     out    1            clk_core   Ranked list written, one cycle
``list_upd_sid``       out    24           clk_core   S_ID of the entry written
``list_upd_rank``      out    5            clk_core   Its new position, 0 is the worst
``test_mode``          in     1            static     Scan test mode
``scan_en``            in     1            scan_clk   Scan shift enable
``scan_in``            in     10           scan_clk   Chain inputs (section 9)
``scan_out``           out    10           scan_clk   Chain outputs (section 9)
=====================  =====  ===========  =========  ====================================

``pc_clk`` is taken from the partition's clock tree next to its port pins.
The port controllers clock their event, credit and alarm registers from it,
which is what makes the port budgets of section 10 hold on the chip. Its
latency is given in the plan.

3 Port Controller Interface
===========================

3.1 Frame events
----------------

A frame event describes one frame sent by the port. Its fields are listed in
the following table.

=========  =======  ==============================
Bits       Field    Meaning
=========  =======  ==============================
71:48      S_ID     Source (initiator) address
47:24      D_ID     Destination address
23:8       OX_ID    Originator exchange identifier
7:0        SOF      Start-of-frame code, not used
=========  =======  ==============================

The exchange key is {S_ID, D_ID, OX_ID}, 64 bits with S_ID in the top bits.

A port controller raises ``fev_valid`` with ``fev_data`` and holds both until
a clock edge at which ``fev_ready`` is also high. That edge accepts the event.
Frame events of one port must be presented in the order of their frames, and
never before the credit event that reports the frame as sent. An event may be
presented in the same cycle as that credit event.

``fev_ready`` is registered. It is high for exactly one cycle per accepted
event and only for a port whose ``fev_valid`` was high in the previous cycle,
so a controller that drops ``fev_valid`` without acceptance can see a stray
``fev_ready`` only if it raised ``fev_valid`` again. The controller must not
withdraw an event once it has presented it.

3.2 Credit events
-----------------

A credit event reports, for one cycle, how many R_RDYs the port received and
how many frames it sent. It has no ready and is never refused.

=========  ===========================================
Bits       Meaning
=========  ===========================================
1:0        R_RDYs received in this cycle (0 to 3)
3:2        Frames sent in this cycle (0 to 3)
=========  ===========================================

3.3 Alarm
---------

``alarm[p]`` is high while port p is in a zero-credit interval that has
lasted longer than ``ALARM_THRESHOLD[p]`` cycles (section 4.2). It falls at
the edge that ends the interval, and at once when ``rst_n`` is asserted. A
threshold of 0xFFFFFFFF disables the alarm.

4 Credit Monitor
================

4.1 Credit count
----------------

Each port keeps a 16-bit credit count and a valid flag. A write of
``BB_CREDIT[p]`` loads the count with the written value and sets the flag,
or clears it when the value is 0, so a port with no credit configured is not
monitored. A write of 0 drops a running interval and the pending charge
without charging them or updating ``LONGEST_INTERVAL``. Bits 31:16 of the write are ignored.
Firmware must issue that write together with a link reset of the port, which
restores full credit, because nothing else tells the strip how many frames are
outstanding. A core reset clears the flag. While the flag is 0 the port
produces no interval, no alarm and no charge.

A credit event sampled at edge C is applied at edge C+1. With r R_RDYs and
s frames sent the count becomes clamp(count + r - s, 0, BB_CREDIT). The
clamps let a count that is off after a register write correct itself the next
time the link reaches zero or full credit. A register write of ``BB_CREDIT``
applies first and a credit event at the same edge after it.

4.2 Zero-credit intervals
-------------------------

A zero-credit interval starts at the edge S at which the count becomes 0
(with the flag set). It ends at the edge T at which the count leaves 0, or at
which an R_RDY is applied although frames sent in the same event keep the
count at 0. In the second case a new interval starts at T. Its length is
T - S, counted by a 32-bit saturating timer. The alarm is high after every
edge S + k with k greater than ``ALARM_THRESHOLD[p]``, up to T. At T the
length is added to the port's pending charge (32-bit, saturating), and
``LONGEST_INTERVAL[p]`` takes it if it is longer. A write of ``BB_CREDIT``
with a nonzero value ends a running interval like an R_RDY.

4.3 Charge queue
----------------

The charge of an interval belongs to the next frame that the port sends. When
a credit event that reports s frames sent is applied, s entries are pushed
into the port's 4-entry charge queue at that edge. The first takes the
pending charge, including an interval that ends at the same edge, and the
others take 0. The pending charge then becomes 0. The queue runs while the
count-valid flag is 0, with zero charges. A push into a full queue is lost. Each
accepted frame event pops one entry and carries its charge. A pop of an empty
queue gives charge 0. Both faults set the port's queue-error bit and count in
``QUEUE_ERRORS``. Every fault counts, so one edge can add more than 1. A pop and pushes at one edge see
the queue as it was before the edge for the pop, and the pushes follow it.
An accepted event pops at the edge after its acceptance edge, which is never
earlier than the edge that applies its frame-sent credit event, because
``fev_ready`` rises at least one cycle after ``fev_valid``. From release
1.4 the occupancy of each queue is read in ``PORT_STATUS[p]`` (section 8.1).

5 Partition Function
====================

5.1 Event slots
---------------

The partition takes at most one frame event every two cycles. Each accepted
event owns a two-cycle slot, in which it reads all five SRAMs in the first
cycle and its predecessor writes them in the second. The event arbiter looks
at the previous cycle's ``fev_valid`` and grants the next slot to one port,
in round-robin order starting after the last winner. A single busy port can
use every slot, so the partition sustains 500 events in 1000 cycles.
Acceptances are always two or more edges apart. The phase of the slots
depends on reset and on traffic, so a port controller follows the handshake
rather than predicting ``fev_ready``.

5.2 Exchange table
------------------

Open exchanges live in a four-way table, one 256-row SRAM per way. Way w is
indexed by the H3 hash h_w(key), in which bit b of the 8-bit index is the XOR
over the key bits i that are 1 of bit b of Q_w[i]. Q_w[i] is the low byte of
a 32-bit xorshift state s after i+1 steps from SEED_w, each step being
s ^= s << 13, s ^= s >> 17, s ^= s << 5 (shifts within 32 bits). The seeds
are given in the following table.

=====  ==============  ===========================
Hash   Seed            Input
=====  ==============  ===========================
h_0    0x9E3779B9      key bits 0 to 63
h_1    0x7F4A7C15      key bits 0 to 63
h_2    0x85EBCA6B      key bits 0 to 63
h_3    0xC2B2AE35      key bits 0 to 63
h_t    0x27D4EB2F      S_ID bits 0 to 23 (totals)
=====  ==============  ===========================

A row holds the fields in the next table.

=========  =================  ==================================================
Bits       Field              Meaning
=========  =================  ==================================================
127        valid
126:63     key                {S_ID, D_ID, OX_ID}
62:31      starvation         Sum of charges, saturating at 2^32 - 1
30:16      frames             Frames seen, saturating at 2^15 - 1
15:0       last activity      Bits 25:10 of a free-running cycle counter
=========  =================  ==================================================

An event whose key is in a valid row of way w (a hit) adds its charge to the
row's starvation, adds 1 to its frame count and sets its last activity. On a
miss in all four ways the event writes a new row with its key, its charge as
starvation and a frame count of 1, in the lowest-numbered way whose row is
invalid, otherwise in the way whose row has the least starvation, ties going
to the lowest way. Replacing a valid row counts in ``EVICTIONS``.

5.3 Initiator totals
--------------------

A 256x64 SRAM holds one initiator total per row, indexed by h_t(S_ID). Its
row holds valid (bit 63), S_ID (62:39) and the total in cycles (38:0,
saturating). Only an event with a nonzero charge reads and writes it. The
outcome of such an event is given in the following table.

=======================================  ==================================================
Row found                                Outcome
=======================================  ==================================================
Invalid, or valid with the same S_ID     Total += charge (row made valid with this S_ID)
Another S_ID, charge > its total         Newcomer takes the row with total = charge; a
                                         final candidate is sent for the resident if its
                                         units reach TOTAL_THRESHOLD
Another S_ID, charge <= its total        Resident total -= charge; the newcomer's charge
                                         is dropped and counted in DROPPED_CHARGES
=======================================  ==================================================

The subtraction keeps an old resident from holding its row for good. A
persistently starved newcomer wears the resident's total down and then takes
the row, while the ranked list keeps the resident's largest reported total.

5.4 Candidates
--------------

The units of a total are its bits 38:7 (128 cycles each). After an event
raises its own initiator's total, a candidate is sent when the new units
reach ``TOTAL_THRESHOLD`` and either the old units (0 for a newcomer that
takes the row) were below it or the step
index, (units - TOTAL_THRESHOLD) >> STEP_LOG2, has changed. A total that is
lowered by a losing newcomer sends no candidate. A candidate has the
following fields.

=========  ===========  ==================================================
Bits       Field        Meaning
=========  ===========  ==================================================
63:40      S_ID         Initiator
39:8       units        Total bits 38:7; all ones once the total saturates
7:6        port         Port of the event within the partition
5:0        flags        Bit 0 final (resident replaced), bit 1 saturated
=========  ===========  ==================================================

The saturated flag is set whenever the units are all ones. A final
candidate carries the port of the event that replaced the resident. An event
can send two candidates, the final candidate of a replaced resident and then
the newcomer's. They enter the candidate queue in consecutive cycles.
The queue holds four candidates. A candidate that finds it full, after any
transfer to the spine at the same edge, is dropped and counted in
``DROPPED_CANDIDATES``, so event intake never waits on the spine.

5.5 Collisions
--------------

Requests that meet on one resource have the outcomes given below.

======================================================  ==========================================================
Case                                                    Outcome
======================================================  ==========================================================
Events k and k+1 on one exchange row                    k+1 sees k's update (bypass); both counted
Events k and k+1 of one initiator on one totals row     k+1 sees k's total (bypass)
Two new exchanges for one victim row in k and k+1       k+1 sees k's new row and picks its victim from it
Register write and an event changing the same counter   The write applies first, the increment after it
Ring read of a counter in the cycle it changes          Either value may be returned (the order is free)
======================================================  ==========================================================

6 Spine Function
================

6.1 Candidate merge
-------------------

Each partition's candidate stream ends in a two-entry input buffer of the
spine beside its column. The merge selects at every edge at which its
selection register is empty or the list takes the candidate in it. It takes
the oldest candidate that entered its input buffer at an earlier edge, ties
going to the lowest partition index, and adds the partition index. If that
candidate's buffer gives up an entry at the same edge, nothing is selected
then. The selected entry leaves its buffer at the next edge. The merge hands
one candidate to the ranked list every second cycle. ``cand_ready`` is high
after every edge that leaves the second entry of the input buffer empty.

6.2 Ranked list
---------------

The list holds ``RANK_DEPTH`` entries (17 as built), sorted by total with the
largest first. The fields of an entry are given in the following table.

=========  ====  ============================================================
Field      Bits  Content
=========  ====  ============================================================
valid      1     Entry in use
S_ID       24    Initiator
total      32    Largest units that one partition has reported for it
part       3     Partition of the report that set the total
port       2     Port of that report within its partition
=========  ====  ============================================================

The list takes one candidate every second cycle. In the first cycle the
candidate's S_ID is matched against every entry and its units u are compared
with every entry's total. In the second cycle the list shifts and writes.
The next candidate is matched only after that write, so back-to-back
candidates of one initiator always see each other. The outcome of a
candidate is given in the following table.

====================================  ============================================================
Case                                  Outcome
====================================  ============================================================
Match, u > total                      total = u, part and port from the candidate, and the entry
                                      moves up past every entry whose total is below u
Match, u <= total                     The entry keeps its fields and its place
No match, list not full               New entry inserted below every entry whose total is u or more
No match, full, u > last total        As above, and the last entry falls off the list
No match, full, u <= last total       Dropped and counted in ``LIST_DROPS``
====================================  ============================================================

Equal totals keep their order, so among them the entry whose total the list
took first stays ahead. Candidates that reach the merge in one cycle are
taken lowest partition index first (section 6.1).

The worst initiators are those with the largest single-partition total: the
largest units that any one partition has reported for the initiator in a
candidate that the list has taken since the last core reset or clear. An
entry's total never falls, so while the list is full the last entry's total
never falls either. The list therefore holds exactly the ``RANK_DEPTH``
initiators with the largest such totals among the candidates that it has
taken, equal totals ranked as above. An initiator that has left the list
returns only with units above the last entry's total. An initiator starved
in several partitions ranks by its worst partition, not by the sum.
Candidates that a partition drops on a full queue never reach the list and
are counted in that partition's ``DROPPED_CANDIDATES`` (section 8.1).

Every list write loads ``list_upd_valid``, ``list_upd_sid`` and
``list_upd_rank`` at the same edge. A matched candidate counts as a write
even when it raises nothing, with the entry's unchanged position as its
rank, and counts in ``LIST_UPDATES``. A dropped candidate loads no trace.

The host reads the list through a snapshot of all entries (section 8.2). A
write of ``LIST_COMMAND`` acts at one core clock edge E at which no list
write takes place, after the master accepts the request and before it
responds. With bit 0 set, every entry is copied into the snapshot at E and
``LIST_CAPTURES`` counts 1. The snapshot is then the list as left by every
write whose ``list_upd_valid`` was sampled at or before E, and every read
returns that one state until the next capture. With bit 1 set, every entry
becomes invalid at E, while the counters and the snapshot keep their values.
A clear also keeps the list from taking a candidate in the cycle before E,
so the first candidate after it is matched against an empty list. With both
bits set, the snapshot takes the list as it stood before the clear, at the
same edge. Bits 31:2 are ignored.

A core reset (``rst_n`` or the switch reset) clears the list, the snapshot
and the list counters. A ring reset alone leaves them as they are. A ring
reset during a ``LIST_COMMAND`` write lets the command act whole or not at
all, and the host sees status 1 (section 7.3).

6.3 Latency
-----------

The latency of an event is counted from the edge E0 that accepts it to the
edge that writes the list for the candidate that it caused. The bench sees
``list_upd_valid`` first at the next edge, so it measures that edge minus
E0 minus 1. The stages are given in the following table.

==========================================================  ========
Stage                                                       Edge
==========================================================  ========
Ingress register                                            E0
Hash indices (SRAM addresses) registered                    E0+1
SRAM read                                                   E0+2
Rows registered, bypass applied, ``TOTAL_THRESHOLD`` taken  E0+3
Tag compare, victim, new row and total                      E0+4
SRAM write, crossing test, candidate on ``cand_data``       E0+5
Merge input buffer                                          E0+6
Merge selection                                             E0+7
List match and total compare, results registered            E0+8
List shift and write                                        E0+9
==========================================================  ========

Every compare of the crossing test uses the ``TOTAL_THRESHOLD`` taken at
E0+3, so a write of it meets an event with either the old or the new value.
``STEP_LOG2`` is used as it stands at E0+5.

The total compare sits in the first list cycle beside the S_ID match, so
the second cycle only shifts and writes. Without contention the latency is 9 cycles. Every older candidate
waiting at the merge adds 2 cycles, because the list takes one candidate
every second cycle. The limit of 14 cycles therefore holds with at most two
older candidates waiting. When n partitions send a candidate in the same
cycle, the last is written at 9 + 2(n - 1) cycles, so four or more exceed
the limit and eight give 23. A final candidate and its newcomer's candidate
from one event add 2 cycles to the second. A clear command adds at most 1
cycle to the candidates waiting when it acts, and a capture alone adds none.

7 Register Ring
===============

7.1 Packets
-----------

The ring carries one 8-bit beat and a valid bit per ``ring_clk`` cycle. The
order of hops is the master, ``u_pg0``, ``u_pg1``, ``u_pg2``, ``u_pg3``,
``u_pg7``, ``u_pg6``, ``u_pg5``, ``u_pg4`` and the master again. Every packet
has the seven beats given in the following table, sent in consecutive cycles.

=====  ==================================================
Beat   Content
=====  ==================================================
0      Bit 7 write, bit 6 done, bits 3:0 hop count
1      Register address
2-5    Data, least significant byte first
6      Bits 1:0 status
=====  ==================================================

A node that receives a packet with done 0 and hop count 0 performs the
access, sets done, puts the read data and status in place and forwards the
packet. With done 0 and a nonzero hop count it decrements the count and
forwards the packet a cycle later. With done 1 it forwards the packet
unchanged.

7.2 Status
----------

The status values are given in the following table.

=======  ===================================================================
Status   Meaning
=======  ===================================================================
0        Done
1        Error: the core is in reset or clearing, or a PLL write was refused
2        No such register, or a write to a read-only register
3        No node answered (hop count 9 to 15)
=======  ===================================================================

7.3 Host interface
------------------

The host raises ``ring_req_valid`` with the other request fields and holds
them until an edge of ``ring_clk`` at which ``ring_req_ready`` is high. The
master accepts one request at a time. ``ring_req_ready`` stays low from
acceptance until the edge that raises ``ring_rsp_valid`` for one cycle with
the status and the read data. A request to hop 9 to 15 travels the whole ring
and returns with status 3. If ``ring_rst_n`` is asserted while a request is
outstanding, ``ring_rsp_valid`` is high with status 1 for the one cycle
that follows the first ``ring_clk`` edge after the assertion, and
``ring_req_ready`` rises after the release. Hop numbers 0 to 7 address the ring positions
in order (0 is ``u_pg0``, 4 is ``u_pg7``, 7 is ``u_pg4``) and 8 addresses the
master's own registers.

7.4 Core access
---------------

A node's registers are in the core domain. The ring side raises a request
level, two flip-flops synchronize it into the core, the core performs the
access and raises an acknowledge level, which is synchronized back. The ring
side then lowers the request and the core lowers the acknowledge. Address and
write data are held from at least one ring cycle before the request rises
until the acknowledge is seen, and read data from the core edge that raises
the acknowledge until the request falls, through a core reset as well.

If the node's core is in reset or clearing its SRAMs, the access completes
at once with status 1, no request is raised and it never takes effect later.
A core reset in the middle of an access abandons it with status 1, unless
the ring side has already seen the acknowledge, in which case the access
completes with status 0 and the data read before the reset. An abandoned
access never takes effect after the reset. A ring
reset in the middle of an access loses the packet, and the core completes no
partial write. The core accepts a request only after it has seen the request
level low since its own reset, so neither reset alone can start, repeat or
replay an access.

8 Registers
===========

8.1 Partition
-------------

The partition's registers are 32 bits wide and listed in the following
table, with their reset values. Registers per port are at the base address
plus p. Release 1.4 is a metal-only change of release 1.3 that adds one
field to ``PORT_STATUS`` and a new ``ID`` value, so that firmware can tell
whether the field is present. Every other register is the same in both
releases.

=========  ======================  ======  ============  ==================================================
Address    Name                    Access  Reset         Function
=========  ======================  ======  ============  ==================================================
0x00+p     BB_CREDIT               RW      0             Bits 15:0; a write loads the count (section 4.1)
0x04+p     ALARM_THRESHOLD         RW      0x00019F0A    Cycles (106,250, 100 us)
0x08+p     PORT_STATUS             RO/W1C  0             See below
0x0C+p     LONGEST_INTERVAL        RO/W    0             Longest interval; any write clears it
0x10       TOTAL_THRESHOLD         RW      0x0000206C    Units of 128 cycles (8,300, about 1 ms)
0x11       STEP_LOG2               RW      13            Bits 4:0
0x12       EVENTS_ACCEPTED         RO      0             Frame events accepted, wrapping
0x13       EVICTIONS               RO      0             Valid exchange rows replaced, wrapping
0x14       DROPPED_CHARGES         RO      0             Charges dropped by the totals, saturating
0x15       DROPPED_CANDIDATES      RO      0             Candidates dropped on a full queue, saturating
0x16       QUEUE_ERRORS            RO      0             Charge-queue faults, saturating
0x17       ID                      RO      0x53440001    Partition identifier, release 1.3
0x17       ID                      RO      0x53440002    Partition identifier, release 1.4
=========  ======================  ======  ============  ==================================================

The fields of ``PORT_STATUS[p]`` are given in the following table. Writing
1 to bit 18 or 19 clears it, and the other bits ignore writes. Any address
not in the register table answers status 2, as does a write to a read-only
register, even while the partition is in reset or clearing.

=======  ======  ===========================================================
Bits     Access  Field
=======  ======  ===========================================================
15:0     RO      Credit count (section 4.1)
16       RO      Count-valid flag
17       RO      Live alarm
18       W1C     Sticky alarm, set at every edge after which the live alarm
                 is high, so a clear during an alarm has no lasting effect
19       W1C     Sticky queue error (section 4.3)
22:20    RO      Release 1.4: occupancy of the charge queue, 0 to 4 entries
                 (section 4.3). Release 1.3: 0
31:23    RO      0
=======  ======  ===========================================================

All fields of one read are taken at the same core edge, the edge at which
the node's core side performs the access (section 7.4). Each field is the
register value held before that edge, so a credit event applied or a queue
entry pushed or popped at that edge is not yet seen. The occupancy is taken
in the same way as the credit count.

That edge follows the ring handshake and does not show at the ports, but it
lies in a window of two core edges fixed by ring edges that do. Let E be the
``ring_clk`` edge at which the packet's last beat (beat 6) is on
``ring_in_data``, and let T_ring and T_core be the ring and core clock
periods. The node decides at E + T_ring and raises its request, provided the
acknowledge of its previous access has fallen, as it has whenever the ring
master issues one access at a time. The request passes two synchronizer
flip-flops on ``clk`` and the access is performed at the next edge, which in
RTL simulation is the third core edge after E + T_ring. A first stage that
misses the request, because of its clock-to-output delay or metastability,
adds one core cycle. The read's fields are therefore taken at the third or
the fourth core edge after E + T_ring, that is, later than
E + T_ring + 2 T_core and no later than E + T_ring + 4 T_core. A write takes
effect one core edge later (the fourth or fifth after E + T_ring, the fourth
in RTL simulation), and events at that edge already see the new value.

The acknowledge rises at the same core edge and passes two synchronizer
flip-flops on ``ring_clk``, whose second stage rises at the second ring edge
after the access. The node loads the read data at the next ring edge and
launches the answer's first beat on ``ring_out_data`` at the one after
that. With 4 T_core shorter
than T_ring, the first beat therefore leaves at E + 5 T_ring, or at
E + 6 T_ring if a ring-side stage misses the acknowledge. The window for the
testbench clocks is given in the following table.

==========================================  ============================
Quantity                                    Value
==========================================  ============================
``ring_clk`` period T_ring                  10 ns
Core clock period T_core                    0.941 ns
Earliest sampling edge                      later than E + 11.882 ns
Latest sampling edge                        at or before E + 13.764 ns
Core edges in the window                    2 (the third and fourth
                                            after E + T_ring)
First beat of the answer on ``ring_out``    launched at E + 50 ns, or
                                            E + 60 ns
==========================================  ============================

The times in ns follow from the nominal periods. A testbench that counts core
edges after E + T_ring does not depend on how its simulator rounds the
period (at a resolution of 1 ps, two half periods of 0.4705 ns make a
0.942 ns clock).

A testbench checks the occupancy, like the credit count, against the
reference model over this window. The value read must equal the occupancy
that the model gives before one of the core edges in the window. When the port reports no frame sent on
``crd_data`` and has no frame event accepted from the packet's first beat
until its answer, the occupancy cannot change during the access, so the read
returns it exactly. This holds in particular for an empty queue after a core
reset and for a full queue of four entries.

8.2 Master
----------

The master's registers are listed in the following table. Those from 0x10
up, and writes of ``LIST_COMMAND``, reach the top's core domain as in section
7.4.

=========  ======================  ======  ============  ==========================================================
Address    Name                    Access  Reset         Function
=========  ======================  ======  ============  ==========================================================
0x00       PLL_CTRL                RW      0x00000A03    Bit 0 bypass, bit 1 power-down, bits 13:8 multiplier
0x01       PLL_STATUS              RO      0             Bit 0 lock as used, 1 settling, 2 switch reset, 3 raw lock
0x02       PLL_SETTLE              RW      1024          Bits 15:0, ring cycles for which lock is ignored after a change
0x03       LIST_SELECT             RW      0             Bits 4:0, the snapshot entry read at 0x10 to 0x12
0x04       LIST_COMMAND            WO      none          Bit 0 capture, bit 1 clear (section 6.2); reads 0
0x10       LIST_SID                RO      0             Bits 23:0 S_ID, bit 31 valid
0x11       LIST_TOTAL              RO      0             Total in units of 128 cycles
0x12       LIST_SOURCE             RO      0             Bits 2:0 partition, 5:4 port of the report that set the total
0x13       LIST_CAPTURES           RO      0             Captures since core reset, wrapping
0x20       LIST_DROPS              RO      0             Candidates dropped by a full list, saturating
0x21       LIST_UPDATES            RO      0             List writes, wrapping
0x22       CAND_TOTAL              RO      0             Candidates received by the merge, wrapping
=========  ======================  ======  ============  ==========================================================

``LIST_SID``, ``LIST_TOTAL`` and ``LIST_SOURCE`` read entry ``LIST_SELECT``
of the snapshot, 0 being the worst. An index at or beyond ``RANK_DEPTH``, or
an invalid entry, reads 0 in every field. A write of ``LIST_COMMAND`` is
answered with status 0 only after the core has acted on it, and a read of it
returns 0 with status 0. ``CAND_TOTAL`` counts the candidates loaded into the
merge input buffers, up to eight in a cycle. ``LIST_DROPS`` and
``LIST_UPDATES`` count one cycle after the list write, ``LIST_CAPTURES`` at
the capture edge. An unknown address (0x18 to 0x1F among them), or a write
to a read-only register, answers status 2 even while the core is in reset. A
read from 0x10 up or a write of ``LIST_COMMAND`` during a core reset or a
switch reset answers status 1, as can one decided shortly after the release
(section 9.1).

8.3 PLL control
---------------

``PLL_CTRL`` drives the PLL's pins as bypass = ``test_mode`` or bit 0,
power-down = ``test_mode`` or bit 1, and multiplier = 10 in test mode,
otherwise bits 13:8. Its writes follow the rules in the next table, and a
refused write changes nothing and answers status 1.

==================================================  ========================================================
Write                                               Accepted only if
==================================================  ========================================================
Changes power-down or multiplier                    Bypass is 1 and the write leaves it 1
Clears bypass                                       Lock as used is 1, power-down is 0, and the write
                                                    changes nothing else
Any other                                           Always
==================================================  ========================================================

An accepted change of power-down or multiplier restarts the settle timer,
which runs for the ``PLL_SETTLE`` ring cycles written before the change. Lock as used is the synchronized
lock with the timer stopped. An accepted change of bypass holds the core
logic of the whole strip in reset (the switch reset) from the edge that
accepts the write. The bypass pin changes 8 ring cycles later, and the switch
reset ends 16 ring cycles after that, because the PLL does not promise a
clean switch. The core then comes out of reset as after ``rst_n``. While the
switch reset runs, a write that would change any field is refused with status
1. ``test_mode`` masks the switch reset.

``PLL_CTRL``, the settle timer and the switch sequence are reset only while
``rst_n`` and ``ring_rst_n`` are both asserted, as at power-up, so a ring
reset alone leaves the clock running. Both are judged at ring edges, and each
counts as asserted until the second ``ring_clk`` edge after its pin rises.
The reset acts from the second of consecutive ring edges at which both are
seen asserted. At each edge at which it acts, bypass is set, and power-down
and multiplier return to 1 and 10 at the next ring edge, so that they change
only while the bypass pin is 1.

One reset can end while the other is still seen, so the core may be running
when both are first seen together. If the bypass pin is 0 at that edge, the
switch reset is asserted there, and it lasts until two ring edges after the
last edge at which the reset acts, so no pin changes while the core logic
runs. The core is then reset again and comes out of reset as after
``rst_n``. If both are seen at one edge only, the register keeps its value
and the core has had a switch reset of one ring cycle.

A ring reset during a ``PLL_CTRL`` write lets it act whole or not at all, and
the host sees status 1, so firmware reads ``PLL_CTRL`` back.

8.4 Bring-up
------------

After power-up the PLL is bypassed and powered down, and the core runs on
``ref_clk``. Firmware writes ``PLL_CTRL`` = 0x0A01 (power up, keep bypass),
reads ``PLL_STATUS`` until bit 0 is 1, then writes 0x0A00. The core clock
then becomes 1.0625 GHz behind a switch reset.

9 Resets and Test
=================

9.1 Resets
----------

The effect of each reset alone is given in the following table.

====================  ==================================================  ==================================================
Event                 Core logic                                          Ring logic
====================  ==================================================  ==================================================
``rst_n`` asserted    ``fev_ready``, ``alarm`` and ``cand_valid`` fall     Keeps running; accesses to a partition in reset
                      at once; state and configuration return to reset     or clearing complete with status 1
                      values; candidates in flight are lost; after
                      release the five SRAMs are cleared in 256 cycles
                      with ``fev_ready`` low
``ring_rst_n``        Keeps running with its configuration; an access in  State cleared, ``PLL_SETTLE`` and ``LIST_SELECT``
asserted              flight is abandoned without a partial write; the    included; a packet in flight is lost and the host
                      PLL is not touched                                  sees status 1 if a request was accepted;
                                                                          ``ring_req_ready`` stays low until release and
                                                                          until the master sees its core side up (about
                                                                          five ring cycles after the ring logic leaves
                                                                          reset, at most 15, also while the core is in
                                                                          reset)
====================  ==================================================  ==================================================

The spine's core logic behaves as the partitions' on ``rst_n`` and on a
switch reset. ``list_upd_valid`` falls at the first core edge in reset, so a
list write loaded at the edge before the assertion is shown until then.
``cand_ready`` of the spine is a register. It falls at the
first edge after the spine's core reset is asserted and stays low until after
the release. Every partition's ``cand_valid`` falls at once on the same reset,
so no candidate is transferred while either side is in reset.
Each reset is synchronized by a two-stage synchronizer with asynchronous
assertion, so the logic behind it leaves reset at the second edge of its
clock after the pin rises, and the core logic in the same way after a switch
reset ends. Inputs sampled at those first two edges are ignored, among them
credit events. A partition answers core accesses with status 1 until its
SRAMs are cleared. The ring side sees the core's state through synchronizers
on ``ring_clk``, so a core access that is decided within nine ring cycles
after the core logic leaves reset (seven with the core on the PLL; for a
partition, within three after its clear) can still answer status 1. Such an access never takes effect. Counters
and status bits may trail the event that changes them by up to two edges,
which no ring read can resolve.

9.2 Scan
--------

In shift mode ``test_mode`` is 1, the PLL is bypassed and ``ref_clk`` carries
the 100 MHz scan clock. The reset synchronizers are bypassed by
``test_mode``. Core-domain and ring-domain flip-flops are in separate chains.
The strip's chains are given in the following table.

=========  ==============================================================
Chain      Flip-flops
=========  ==============================================================
0 to 7     Core domain of ``u_pg0`` to ``u_pg7``
8          Core domain of the spine
9          Ring domain: the spine's, then ``u_pg0``, 1, 2, 3, 7, 6, 5, 4
=========  ==============================================================

Both resets must be applied after scan test.

10 Timing at the Ports
======================

The port budgets at the strip are given in the following table. Each counts
from the mean clock arrival at the strip's registers, which ``pc_clk``
delivers to the port controllers. The first three rows are the
specification's. The trace port goes to a neighbour clocked like the port
controllers and takes the same budget as the alarms.

========================================  ==========  ===========  ============
Ports                                     Clock       Input delay  Output delay
========================================  ==========  ===========  ============
``fev_valid``, ``fev_data``, ``crd_*``    clk_core    380 ps
``fev_ready``, ``alarm``                  clk_core                 420 ps
``ring_req_*``, ``ring_rsp_*``            ring_clk    4 ns         4 ns
``list_upd_*``                            clk_core                 420 ps
``scan_in[0]`` to ``scan_in[8]``          clk_core    150 ps
``scan_out[0]`` to ``scan_out[8]``        clk_core                 100 ps
``scan_in[9]``, ``scan_out[9]``           ring_clk    5 ns         5 ns
========================================  ==========  ===========  ============

The scan ports carry nothing in functional mode, because ``scan_en`` is held
low, and are still timed there. The core chains enter and leave at the west
end and run up to 850 um along the spine to and from the east partitions,
which takes about 430 ps at SS. The last flop of an east partition's chain
is clocked about 450 ps into the period, so the logic outside keeps 150 ps
before a scan input and 100 ps after a scan output. In shift mode every scan port takes half of the 10 ns
scan period on each side.
