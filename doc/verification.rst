.. ============================================================================
.. verification.rst -- testbenches of the partition and the strip
.. ============================================================================

======================================
Slow-Drain Detector Strip: Testbenches
======================================

1 Partition Testbench
=====================

1.1 Structure
-------------

``sdd_port_group_tb`` holds one partition as instance ``dut`` and plays the
four port controllers, the spine and the rest of the register ring around
it. The SRAMs are the project's own models. A reference model written from
the interface document follows every core edge: the credit monitors and
charge queues of the four ports, the exchange table and the initiator
totals in acceptance order, and the candidate queue. It applies a credit
event, and the pop of an event accepted at edge E0, at the edge after the
one that samples them, and it ignores the inputs sampled at the first two
edges after ``rst_n`` rises. Inputs change on the falling edge of ``clk`` or
``ring_clk``, and the monitor samples on the rising edge.

The bench consists of the files in the following table.

==============================  ==============================================================
File                            Content
==============================  ==============================================================
``sdd_port_group_tb.sv``        Clocks, design, run selection, watchdog, verdict
``sdd_port_group_ref_pkg.sv``   H3 hashes, colliding keys, exchange table, totals, candidates
``pg_credit_pkg.sv``            Credit count, interval timer, alarm, charge queue per port
``pg_report_pkg.sv``            Mismatch count and messages
``pg_monitor.sv``               Per-edge checks and the model's clock
``pg_port_driver.sv``           Port controllers and links, directed and random traffic
``pg_ring_master.sv``           Ring master and the rest of the ring, seven-beat packets
``pg_bench_control.sv``         Resets, register access with the model, run steps
``pg_traffic_tests.sv``         Runs on events, exchanges, totals and candidates
``pg_control_tests.sv``         Runs on alarms, charge queue, resets and registers
==============================  ==============================================================

1.2 Checks
----------

The monitor makes the checks below at every core edge of every run, from
the release of ``rst_n`` on. The release edge R is the first rising edge of
``clk`` with ``rst_n`` high.

* ``cand_valid`` and the queue head on ``cand_data`` equal the model's queue,
  in which an event's candidate enters at E0+5 and a second one at E0+6.
  Every candidate taken by the spine equals the next one the model made.
* ``alarm`` equals the model on each port in each cycle.
* ``fev_ready`` is one-hot, high only for a port that requested in the
  previous cycle, never in two cycles in a row, and follows the round robin
  from the last winner. It is first seen high at R + 258 or later, after the
  two synchronizer edges and the 256 clearing cycles. A frame that waits at
  two edges in a row sees ``fev_ready`` by the second, and no frame waits
  more than 8 edges (4 slots).
* ``pc_clk`` equals ``clk``.
* During ``rst_n``, ``fev_ready``, ``alarm`` and ``cand_valid`` are 0. They
  must fall within 0.1 ns of the assertion.

Register reads are compared with the model's values once the ports are
quiet. Each ring response must come back as seven consecutive beats with
done set, hop count 0, the address unchanged and the expected status, and no
beat may leave the node without a packet sent to it.

1.3 Runs
--------

Each run is selected by ``+test=NAME`` and may take ``+seed=N`` for the
random traffic. The runs are listed in the following table with the
sections of the interface document that they cover.

================  =============================================  ================================================  ==============
Run               Drives                                         Checks beyond the per-edge checks                 Sections
================  =============================================  ================================================  ==============
workload          Four ports of random exchanges with random     Intake over 100,000 cycles, every register at     3, 4, 5
                  S_ID, D_ID and OX_ID, stalls of 20 to 400      the end, intake of at least 500 events per 1000
                  cycles on three ports, frames sent on the      cycles
                  R_RDY that ends an interval, register reads
                  during traffic
four_ports        One to three frames on every port or a         Bursts taken in consecutive slots, equal shares   3.1, 5.1
                  random set of ports in one cycle, then all     of four busy ports, every slot for one busy
                  four and one port busy                         port
same_row          Four frames of one exchange in consecutive     Evictions after each step, a hit on the new       5.2, 5.3, 5.5
                  slots, a full set of four keys that share      row, the victim of the second of two
                  their rows, newcomers in consecutive slots,    newcomers taken from the first one's row,
                  24 frames of one exchange, then 32,800         step candidates of one initiator, hits after
                  without charge                                 the frame count saturates
totals_row        A resident of 20 units and a newcomer          Dropped charges, no candidate for a lowered       5.3, 5.4
                  starved four times on its row with steps of    total whose step index changes, the newcomer's
                  one unit, a second pair with a larger          takeover and candidate, the final candidate of
                  newcomer charge                                a resident above the threshold followed by the
                                                                 newcomer's
candidates        Charges around the threshold, steps of 1 and   Crossing at the threshold, step candidates,       5.4
                  4 units, a threshold of 0, a toggling          four waiting candidates, the drop count, no
                  ``cand_ready``, 16 events with ``cand_ready``  stall of the intake, ``DROPPED_CANDIDATES`` and
                  low, two initiators taking one row in turn     ``DROPPED_CHARGES`` past 4096
                  for 8,440 frames
alarms_credit     Intervals around four thresholds, a long       Live and sticky alarm, clear of the sticky bit    3.3, 4.1, 4.2
                  interval, clamps at 0 and BB_CREDIT, a core    during the alarm, LONGEST_INTERVAL and its
                  reset with three frames outstanding, the       clear, counts after the clamps, no alarm while
                  BB_CREDIT write with a link reset, four        the count is not valid, alarms, lengths and
                  rounds of intervals past 2^16 cycles on        charges past 2^16 in every queue slot, no
                  every port with thresholds above 2^16,         interval and zero charges after a write of 0,
                  BB_CREDIT writes of 0 outside and during an    the alarm ended by a write of 0
                  alarm
charge_queue      A frame held while the next interval ends,     Charges of the held and the delayed frame, pop    4.3
                  the same behind three ports, events without    of an empty queue, pop and push at one edge on
                  frames, frames without events, 1,050 frames    an empty and on a full queue, lost pushes,
                  without events on every port while it is not   ``QUEUE_ERRORS`` past 4096
                  monitored
reset_core        ``rst_n`` in random traffic with an alarm up,  Outputs fall at once, accesses during reset and   7.4, 9.1
                  a candidate waiting and ``fev_ready`` high;    clearing answer status 1 and never land, reset
                  ring accesses during reset and in the first    values, credit events at the first two edges
                  ring cycle after release, frames whose         after release ignored and the one at the third
                  credit events are sampled at the first,        applied, the frames taken after the clear, no
                  second and third edge after release,           exchange or total left from before the reset,
                  ``rst_n`` while a ring write waits for the     the write cut by the reset answers status 1
                  core                                           and is not replayed
reset_ring        ``ring_rst_n`` in random traffic after three   No replay of the last write, no partial write,    7.4, 9.1
                  writes, in the middle of a packet and just     an access in the first ring cycle after
                  after a complete write                         release, every register afterwards
ring_regs         Scan test mode with both resets held, every    Outputs low in test mode, reset values,           7.1, 7.2, 8.1,
                  register, twelve unmapped addresses, packets   widths, RW, W1C and RO behaviour, status 2,       9.2
                  for other hops and with done set, a            forwarding in one ring cycle with the hop count
                  sticky-bit clear during an alarm               decremented, no access at other hops
occupancy         Release 1.4 only. Random traffic on four       Count, flag and occupancy over the read window,   4.3, 8.1, 9.1
                  ports with 96 reads of ``PORT_STATUS``, full   occupancy 4 to 0 read exactly with credit events
                  queues on two ports emptied one event at a     held, occupancy kept by the ring reset, 0 at the
                  time, a ring reset, then a core reset with a   first access answered after the core reset, ID
                  full queue
threshold_write   A TOTAL_THRESHOLD write swept over 17 frame    No candidate where both values give none and a    5.4, 6.3, 8.1
                  delays from two ring edges, for a crossing     candidate where both give one, and a write that
                  that either value spares (STEP_LOG2 0 and 1)   lands between the event's stage-3 and stage-4
                  and one that either value sends (STEP_LOG2 2)  edges in every case
================  =============================================  ================================================  ==============

Release 1.4 adds the occupancy of each charge queue to ``PORT_STATUS`` bits
22:20 and reads ``ID`` as 0x53440002. Its bench is release 1.3's with
``eco/eco1_tb.patch`` applied, which sets both values in the models of both
testbenches and adds the occupancy run. The partition's monitor keeps every
port's ``PORT_STATUS`` after each of the last 1024 core edges. A read in
traffic must match the count, the count-valid flag and the occupancy held
before the third or the fourth core edge after the ring edge that follows
the one at which beat 6 is on ``ring_in_data``. A read with no credit or
frame event on its port from the first beat to the answer must match
exactly, and the reads at quiet times in the other runs compare the
occupancy exactly as well.

The workload run prints ``FIGURE events_per_kcycle N``, the events accepted
per 1000 cycles between the first and the last event of its steady-state
window. Every run prints ``FIGURE cycles N``, its length in core cycles.

1.4 Readings
------------

Where the interface document leaves an edge or an order open, the bench
predicts the outcome given below.

* The 256 clearing cycles start at the edge at which the core logic leaves
  reset, so ``fev_ready`` can first be high in the cycle after R + 257.
* ``BB_CREDIT`` holds bits 15:0, so a write of 0x00010000 is a write of 0.
* A write of 0 during an interval ends the interval and its alarm at the
  edge where it lands, one of two (interface, section 8.1). The bench
  therefore does not compare that port's ``LONGEST_INTERVAL`` until it is
  written again, sends no frame on the port while it is monitored with a
  charge pending, and does not compare the port's alarm from the start of
  the write until 20 cycles after its response.
* A nonzero ``BB_CREDIT`` is written only outside an interval, because the
  edge at which it lands, and so the length of the interval it ends, is not
  known.

The saturation flag of a candidate needs a total of 2^39 - 128 cycles and the
frame count of a row is not visible at the ports, so neither is checked.

2 Strip Testbench
=================

2.1 Structure
-------------

``sdd_strip_tb`` holds the strip as instance ``dut``, with the behavioural
model of the PLL, and reaches it through its ports only. The model shows the
PLL's configuration pins to the bench through its settings package
(``tb/core_pll_sim_pkg.sv``). The inputs of each
partition's port controllers change at the falling edge of that partition's
``pc_clk``, where its outputs are also sampled. The register host drives
``ring_req_*`` at the falling edge of ``ring_clk``, which runs at 10 ns with
a phase of 3.137 ns against ``ref_clk``. Every run starts from both resets
and checks that a partition answers status 1 while it clears its SRAMs.
The runs other than ``pll_bringup``, ``rank_sum`` and ``long_interval`` then
bring the PLL up through the ring as firmware does, with ``PLL_SETTLE`` at 32
and a lock time of 300 ns, so that the core runs at 941 ps. ``rank_sum`` and
``long_interval`` keep the core on ``ref_clk`` to save simulation time.

The depth of the ranked list is a parameter of ``sdd_strip`` and not a port,
and a netlist keeps no parameters, so the bench learns it after the first
clear. Port 0 of every partition sends four candidates of one unit, each of
its own initiator, so that every one goes to the end of the list. The number
written before the first one that is not written is the depth, which must lie
within 8 to 32, and ``LIST_DROPS`` must count the rest. A core reset then
returns the strip to its state after power-up.

A reference model written from the interface document follows every core
edge: the credit count, interval, alarm and charge queue of all 32 ports, the
exchange table, initiator totals and candidates of each partition in
acceptance order, and the ranked list with its counters. The bench consists
of the files in the following table.

================================  ============================================================
File                              Content
================================  ============================================================
``sdd_strip_tb.sv``               Clocks, design, port and spine processes, clock and ring
                                  checks, register host, runs, watchdog, verdict
``strip_model_pkg.sv``            Register map, H3 hashes, credit monitor and charge queue,
                                  exchange table, totals, candidates, ranked list, snapshot,
                                  exact top of the candidates taken
``strip_port_driver_pkg.sv``      Port controller state and traffic settings
``strip_scoreboard_pkg.sv``       Per-edge port and partition steps, grant checks, matching of
                                  the list trace, random and directed stimulus
================================  ============================================================

2.2 Checks
----------

The checks below are made at every core edge of every run, from the end of
the first clear after power-up.

* ``alarm`` equals the model on every port.
* ``fev_ready`` is one-hot in each partition, high only for a port that
  presented an event in the previous cycle, never in two cycles in a row,
  never within 256 edges of the release of ``rst_n``, and follows the round
  robin from the last winner.
* Every write on ``list_upd_*`` belongs to a candidate that the model sent
  and carries the rank that the model's list gives. The write falls no
  earlier than E0+9 and no earlier than two cycles after the previous
  candidate that the list took, written or dropped, and exactly then in the
  directed runs outside an overload burst.
* After every list write the model's list equals, entry by entry with S_ID,
  total, partition and port, the exact top of every report that the list has
  taken since the last core reset or clear: the ``RANK_DEPTH`` initiators
  with the largest single-partition totals, the one whose total was set
  first ahead among equal totals. The model takes only what the list took,
  so a candidate that a partition drops never enters it.
* No candidate reaches the list while an older one still waits, unless the
  list drops the older one. A candidate enters its spine input register at
  E0+6 unless its partition's previous candidate still waits there. The
  bench knows the entry edge only in the first case and judges the order of
  those candidates alone, ties going to the lower partition.
* ``pc_clk`` of every partition keeps the expected period within 1%
  (9.412 ns in bypass, 0.941 ns on the PLL), never stops and has no phase
  shorter than 0.3 ns, except while a change of bypass is under way.
* ``ring_req_ready`` is low in ring reset and from acceptance to the
  response. There is one response per request, one cycle long, and its read
  data is 0 for writes and errors.
* While ``rst_n`` is asserted, ``fev_ready`` and ``alarm`` are 0, and they
  have fallen 1 ps after the assertion. ``list_upd_valid`` is 0 at every
  falling core edge while the bench holds the core in reset, so a list write
  loaded at the edge before the assertion would fail the check. The runs do
  not reach that case.

Register reads are compared with the model once the ports are quiet and no
candidate is in flight. The list is read through a capture and a sweep of
the snapshot, which must equal the model's list in every field, entry
``RANK_DEPTH`` reading 0, and ``LIST_CAPTURES`` must count the capture. A
capture while the list moves is judged against every state that the model's
list held between the request and its response, and must equal one of them.
``PLL_STATUS`` must keep its raw lock after every refused write. From the end
of the power-up reset, outside test mode, every change of ``pd`` or ``mult``
at the PLL model's pins must find ``bypass`` at 1 in the time step before it
and 1 ps after it.

2.3 Runs
--------

Each run is selected by ``+test=NAME`` and may take ``+seed=N`` for the
random traffic and ``+pll=0`` or ``+pll=1`` to override the core clock.
``+ring_trace`` and ``+candidate_trace`` print the host interface and every
predicted candidate and list write, and ``+messages=N`` raises the number of
mismatches printed from 60. The runs are listed in the following table with
the sections of the interface document that they cover.

===============  ==============================================  ================================================  ==============
Run              Drives                                          Checks beyond the per-edge checks                 Sections
===============  ==============================================  ================================================  ==============
workload         All 32 ports with random exchanges of 24        Intake of each partition over 6,000 cycles of     3 to 6, 8.1,
                 initiators; per partition two fast ports        steady state, latency of every list write in      8.2
                 (BB_CREDIT 8) and two stalling ports            that window, a snapshot captured and swept
                 (BB_CREDIT 3, stalls of 40 to 340 cycles,       during it, counters of every partition, port
                 alarm thresholds of 60 to 116 cycles)           status and longest interval of one port per
                                                                 partition, list counters and every list entry
pll_bringup      Writes to ``PLL_CTRL`` before power-up, before  Refused writes answer status 1 and change         8.2 to 8.4,
                 lock, while settling, right after a multiplier  nothing, ``PLL_STATUS`` at each step, the settle  9.1, 9.2
                 change, with other fields, during the switch    time of 1024 ring cycles, ``fev_ready`` low from
                 reset; bypass cleared with traffic on two       8 ring cycles before the clock switch until the
                 ports; writes on the PLL; back to bypass;       clear after it ends, configuration and list at
                 ``test_mode`` raised while the PLL clocks the   reset afterwards, clock unchanged by refused
                 core, both resets in test mode, then power-up   writes, width of ``LIST_SELECT``, ``PLL_CTRL``
                                                                 and ``PLL_STATUS`` in test mode, outputs low at
                                                                 once on the resets in test mode, registers at
                                                                 reset after the scan test
ring_reset       Random traffic, two writes in flight to         Status 1 at the first ring edge after the         7.2 to 7.4,
                 ``u_pg6`` when ``ring_rst_n`` is asserted, 12   assertion, ready low until release, the lost      8.2, 9.1
                 and 22 ring cycles after acceptance, a read in  write lands whole or not at all, ring registers
                 the first ring cycle after each release, of     at reset, ``PLL_CTRL`` and core configuration
                 ``ALARM_THRESHOLD`` after the first and of      kept, core traffic, list writes, alarms and
                 ``LIST_SID`` after the second, with a snapshot  clock unchanged, the snapshot kept and read at
                 captured in traffic before it                   entry 0, status 2 for the retired list
                                                                 addresses and the read-only list registers,
                                                                 status 3
core_reset       Random traffic with alarms and a snapshot       Outputs fall at once, accesses to partitions and  7.4, 8.2,
                 captured in it, ``rst_n`` asserted and          to the list answer status 1 in reset and while    9.1
                 released alone, a ring write at release, a      clearing and never land, status 2 in reset, the
                 frame event in the first cycle after the        ring side keeps ``PLL_CTRL``, list, snapshot and
                 synchronizer; ``rst_n`` asserted 4 to 15 ring   configuration at reset, the held frames taken
                 cycles after a write to ``u_pg0`` was accepted  after the clear with empty charge queues, the
                 and 0 to 7 after a list read was, a reset of    earliest reset of each sweep cutting the access
                 two core cycles 0 to 5 ring cycles after a      and the latest finding it done with one change
                 list read was accepted; traffic again, a core   between them, the list read after a short reset,
                 reset in it and a capture in the first ring     the capture at release either done on the empty
                 cycle after its release                         list or refused with status 1 and no effect
burst8           One frame in each partition on one edge, each   One acceptance edge for all, latencies 9, 11,     6.1 to 6.3,
                 crossing the threshold; one candidate from      ..., 23 in partition order, list contents; 9      8.1, 8.2
                 each partition alone; after a core reset, a     cycles from every partition; in the overload,
                 resident of one unit on every port, then a      the list's writes in the model's order, a
                 frame on all 32 ports at once whose charge      snapshot captured during it, and drops by count
                 evicts the resident, so that each partition     (section 2.5)
                 sends a final and a new candidate in each of
                 eight cycles
four_ports       All four ports of partition 5 valid together,   Acceptances two cycles apart in round-robin       5.1, 5.2, 6.3
                 first with four initiators, then with one;      order, latency 9 for each, back-to-back updates
                 32,800 frames of one exchange on port 0         of one entry, counters of partition 0 after the
                                                                 frame count of the exchange's row saturates
rank_sum         The cases of section 2.5 in order: ranking by   Ranking by the largest single report, its         5.3, 6.2,
                 the largest report, back-to-back candidates,    source, writes that raise nothing, order among    8.2
                 equal totals, a clear in traffic, and after a   equal totals, the snapshot taken with a clear,
                 core reset the full list of 150 units; then a   the first candidate after it, admission to and
                 report for eight entries from every partition   return into a full list, ``LIST_DROPS``, every
                 and a smaller one after a newcomer wears the    entry after each step
                 partition's total down
long_interval    One zero-credit interval of 106,290 cycles      Alarm at the reset value of ``ALARM_THRESHOLD``,  3.3, 4.1 to
                 with the reset thresholds; then on all 32       live and sticky alarm, longest interval and       4.3, 5.3,
                 ports credit events of three frames after each  their clears, a candidate of 830 units; a         5.4, 8.1
                 interval, ``BB_CREDIT`` of 0 followed by an     charged and a zero entry in every position of
                 R_RDY and a frame, and one interval of 4,096    every charge queue, flag cleared by a write of
                 to 32,767 cycles over a lowered threshold,      0 with no alarm or charge after it, sticky
                 charged to a later frame; six frames reported   alarm and longest interval of every port,
                 sent without frame events, then five frame      charges of up to 15 bits ranked in the list;
                 events that no credit event reported            lost pushes and pops of an empty queue in
                                                                 ``PORT_STATUS``
merge_order      A totals row worn down by a newcomer, then      ``DROPPED_CHARGES``, the final candidate at 9     5.3, 5.4,
                 taken; one frame per partition on successive    and the newcomer's at 11 cycles, age order at     6.1 to 6.3
                 edges, partition 7 first; the same in every     the merge over partition order, final
                 partition, taken back by the resident; each     candidates of every partition that leave the
                 partition in turn sends six frames two edges    list totals unchanged, the sixth candidate of a
                 after one in every other partition, the first   partition through the last queue entry (behind
                 two of them held at its port; then seven        the two entries of the spine input) with
                 frames in partition 0 in the same way           complementary S_IDs and none dropped; the
                                                                 seventh dropped and counted in
                                                                 ``DROPPED_CANDIDATES``, the others written
master_reset     A capture and a LIST_CAPTURES read of the       A capture answered with status 1 never counts,    7.4, 8.2, 9.1
                 master, each met by a core reset of 0.5 ns, 3   LIST_CAPTURES reads 0 after every reset, a read
                 and 35 core cycles starting 0.3 to 44.4 ns      answers status 1 or status 0 with the count from
                 after acceptance in steps of 0.9 ns, core on    before the reset
                 the PLL
reset_pair       rst_n released 1 to 16 ns before ring_rst_n is  No core clock source change while the core runs:  8.3, 9.1
                 asserted, and 2 ns pulses of rst_n 3 and 6 ns   fev_ready of a waiting port rises no earlier
                 after ring_rst_n is released, core on the PLL   than the 258th edge of the new source
pll_reset_pins   Core on the PLL at multiplier 10 or 8, then     ``pd`` and ``mult`` at the PLL macro's pins       8.3, 9.1
                 both resets together for three ring cycles,     change only with ``bypass`` 1 in the time step
                 ring_rst_n asserted 1, 5 and 7 ns after rst_n   before and 1 ps after, in every run outside test
                 is released, and 2 ns pulses of rst_n 3 and 6   mode; ``PLL_CTRL`` reads 0x0A03 after the
                 ns after ring_rst_n is released, with a         resets, and the pins show bypass 1, power-down 1
                 bring-up before each trial                      and multiplier 10
===============  ==============================================  ================================================  ==============

The figures that the runs print are given in the following table.

=============================================  ==========  ==========================================================
Line                                           Runs        Value
=============================================  ==========  ==========================================================
``FIGURE event_to_rank_cycles``                All         Largest latency of section 6.3 over every event whose
                                                           candidate wrote the list (-1 if none did)
``FIGURE events_per_kcycle``                   workload    Lowest partition's events accepted per 1000 core cycles
                                                           over 6,000 cycles of steady state at 941 ps
``FIGURE workload_event_to_rank_max``          workload    Largest latency of the list writes in those 6,000 cycles
``FIGURE workload_event_to_rank_median``       workload    Median latency of the same writes
``FIGURE uncontended_event_to_rank_west``      burst8      Largest latency of a candidate from partition 0, 1, 4 or
                                                           5 alone
``FIGURE uncontended_event_to_rank_east``      burst8      The same for partitions 2, 3, 6 and 7
``FIGURE eight_at_once_event_to_rank_cycles``  burst8      Largest latency of the eight candidates of one edge
``FIGURE overload_event_to_rank_cycles``       burst8      Largest latency of a list write in the overload burst
``FIGURE burst_partition_drops``               burst8      Candidates of the overload dropped in partition queues
``FIGURE burst_list_drops``                    burst8      Candidates of the overload dropped by the list
``FIGURE rank_depth``                          All         ``RANK_DEPTH`` as learnt from the first fill
=============================================  ==========  ==========================================================

A latency above the specification's limit of 14 cycles does not fail a run.
It is judged by the sign-off goal on the largest figure.

2.4 Readings
------------

Where the interface document leaves an edge or an order open, the bench
predicts the outcome given below.

* The slots of all eight partitions have one phase when they have seen the
  same traffic since reset, so the frames of ``burst8`` are accepted at one
  edge. The run fails if they are not, because its latencies assume it.
* The port controllers send a frame only with credit and room in the charge
  queue, so no run reaches an R_RDY applied at zero credit together with a
  frame sent. Lost pushes are reached only at the end of ``long_interval``,
  whose credit events report frames that never come, and on a port whose
  ``BB_CREDIT`` is 0, which is not monitored.
* A port controller may present a frame event later than the credit event
  that sends the frame, as long as the order of its frames is kept.
  ``merge_order`` holds up to three frames back this way to send six or
  seven frames of one partition in consecutive slots.
* Raising ``test_mode`` switches the core clock without the switch sequence,
  so the core state is not predicted from then until both resets have been
  applied.
* ``BB_CREDIT`` is written, 0 included, only while the port is at full
  credit and outside an interval.
* A candidate that the list drops takes its two cycles at the list like one
  that it writes, because the list takes one candidate every second cycle.
* When the oldest waiting candidate of an initiator is one that the list
  drops and a later one of the same initiator is written, the write belongs
  to the later one.
* A capture or clear acts at one edge between the request and the response,
  which the ports do not show, so a capture in traffic is judged against
  every list state in that window. Clears are made only while no candidate
  is on its way to the list.

The saturation of a total needs 2^39 cycles and the candidate flags are not
visible at the strip's ports, so neither is checked. A partition total of
2^23 units in the list needs 2^30 cycles of charge in one partition, so bits
23 to 31 of ``LIST_TOTAL`` are never set. The frame count of an exchange row
is not visible at the ports, so its saturation in ``four_ports`` is reached
but not checked. Shifting the chains is left to the scan shift simulation.

2.5 Ranked List Cases
---------------------

The directed cases of the ranked list are given in the following table with
the run that holds each. Every case ends with a capture and a sweep of every
entry and ``LIST_DROPS``, ``LIST_UPDATES``, ``CAND_TOTAL`` and
``LIST_CAPTURES``.

===  ==================================================  ===========  ==========================================
No.  Case                                                Run          Expected
===  ==================================================  ===========  ==========================================
1    A full list whose last total is 150 units, an       rank_sum     Eight drops, a drop for 150, then entry
     initiator with 100 units in each partition, its                  at the last place with 151 and the
     report of 150 from one partition and of 151 from                 source of that report
     another
2    The entry pushed off by case 1 reports 151 and      rank_sum     Dropped at 151, written at rank
     152 from two other partitions                                    ``RANK_DEPTH`` - 2 at 152, pushing off
                                                                      the initiator of case 1
3    Equal totals from partitions 6 and then 2, three    rank_sum     The one taken first ahead, and in one
     cycles apart, and from partitions 7 and 1 in one                 cycle the lower partition ahead
     cycle
4    Two candidates of one initiator in one partition,   rank_sum     The second matched against the first's
     and two from partitions 4 and 5 in one cycle                     write, one entry each
5    A report equal to the total from another            rank_sum     Written at the entry's own rank, total
     partition, and reports below the totals of eight                 and source unchanged, counted in
     entries from every partition                                     ``LIST_UPDATES``
6    A capture during the overload burst, during the     burst8,      The snapshot equals the list at one edge
     workload's measurement window, before a core        workload,    between request and response, and reads
     reset and before a ring reset                       core_reset,  that state until the next capture
                                                         ring_reset
7    Capture and clear in one write while eight ports    rank_sum     The snapshot holds the list before the
     send frames, then one candidate of 2 units                       clear, the list holds only the new entry
                                                                      at rank 0, the counters are kept
8    A final and a new candidate from every partition    burst8       Drops at the partitions and at the list
     in each of eight cycles                                          by count, as below
9    ``rst_n`` alone in traffic with a capture in the    core_reset,  Capture done on the empty list or status
     first ring cycle after release; ``ring_rst_n``      ring_reset   1 without effect; after the ring reset,
     alone in traffic with a read of ``LIST_SID`` in                  ``LIST_SELECT`` at 0 and the snapshot
     the first ring cycle after release                               taken before it read with status 0
===  ==================================================  ===========  ==========================================

In case 8 the bench cannot see which candidates a full partition queue
drops, so a candidate of the burst that is never written is counted apart:
as lost for certain when the list would have written it, and as open when
the list would have dropped it too. Each partition's ``DROPPED_CANDIDATES``
must rise by at least its certain count and at most its certain and open
counts together. The open candidates that the partitions did not drop must
be exactly the rise of ``LIST_DROPS`` and of ``CAND_TOTAL`` beyond the
model's. List writes in the burst are checked for rank and order but not for
their exact edge.

2.6 Power-up from a Random Start
--------------------------------

Both resets are low from time 0. A reset synchronizer clears at once only on
a falling edge of its input, and a pin that starts low gives none, so from a
random start (``+verilator+rand+reset``) every synchronized reset reads as
released until the first rising edge of its clock. At that edge the
assertions behind it sample random state and fire. A random ``PLL_CTRL`` can
also run the core from the PLL at a random multiplier, which puts the first
core edge as early as 0.1 ns. The failures of the earlier benches fell at
the first core edge (0.1 ns or 4.7 ns) and at the first ring edge (8.1 ns).
A falling edge given to the pins at time 0 does not help, because the core
synchronizers sit behind the switch reset gate, whose output takes no edge
in the first time step of a Verilator run.

Both benches therefore hold every assertion off from time 0 until both
clocks have risen twice, which clears every synchronizer, and then turn them
on. This happens well inside the power-up reset, and a run fails if the
reset ends first. From then on each assertion is disabled only by the
synchronized reset of its own domain. An assertion planted to fail after
release (the arbiter's one-hot check, and the ring node's check) still fired
after release from every start, at 136 ns and 128 ns in the strip and at
34 ns in the partition.

3 Results
=========

3.1 Runs
--------

The results below come from the ``signoff`` runs (version 1.6d) in the
following table, made with two processes each on the RTL before the SRAM
clock gates, except where a table names R34. R34's sign-off runs at
``4859f5d`` repeated every function check on the gated RTL at both levels
(bench, gate-level runs, coverage and mutants), and every one passed.
R36's sign-off runs (release 1.2, ``52a09cd``, the same RTL) passed them
again, and their mutant tables (``mutants/mutants.csv``) equal R34's at both
levels, line for line.

=====  ==============================================================================
Run    Command
=====  ==============================================================================
V1     ``signoff run signoff/sdd_port_group.toml --only lock,design,bench,mutants``
V2     ``signoff run signoff/sdd_port_group.toml --only coverage``
V3     ``signoff run signoff/sdd_strip.toml --only lock,design,bench,mutants``
V4     ``signoff run signoff/sdd_strip.toml --only coverage``
V5     ``signoff run signoff/sdd_port_group.toml --only gatesim``
=====  ==============================================================================

Each gave SIGNOFF PARTIAL with every group that it ran passed.

3.2 Benches
-----------

The bench results are given in the following table. The time is the sum of
the runs' own simulation times, against the limit of 40 s.

==================  =====  ==========  =========  ==============================
Level               Run    Runs        Time       Figures
==================  =====  ==========  =========  ==============================
``sdd_port_group``  V1     10 of 10    3.4 s      ``events_per_kcycle`` 500
``sdd_strip``       V3     9 of 9      15.5 s     ``events_per_kcycle`` 500,
                                                  ``event_to_rank_cycles`` 9 to
                                                  23 by run
==================  =====  ==========  =========  ==============================

Every partition run also passed on the synthesized netlist and on the final
netlist of the routed partition, each from three random starts and from all
ones (V5, 20 of 20 items). Every run of both benches also passed with
``+seed=2`` and ``+seed=3``, run from Verilator builds of the same sources
outside ``signoff``.

The strip's runs failed on both of its netlists from three of their four
starts in the sign-off run of R12, as section 2.6 describes. With the change
of section 2.6, every strip run passed on the R12 synthesized and final
netlists from seeds 1 to 3 and all ones, 18 of 18 items, and every partition
run on its netlists, 20 of 20 items (R14). Those netlists
carry the earlier ranked list, so that run used the bench before the list
change.

On the RTL with the new ranked list (``RANK_DEPTH`` 17), 12 of the 13 bench
items passed at first. ``ring_reset`` failed: the read of ``LIST_SID`` in the
first ring cycle after the release of ``ring_rst_n`` answered status 1, where
section 9.1 of the interface document requires an access in that cycle to be
handled normally. The ring master abandoned every core access until its
core side had been seen up again, some five ring cycles. It now holds
``ring_req_ready`` low until then (at most 15 ring cycles), and all 13 items
pass (R16).

The largest latency is 103 cycles, from the overload burst of ``burst8``, in
which every partition sends a final and a new candidate in each of eight
cycles. The eight candidates of one edge give 23 cycles, the workload 11
cycles at most with a median of 9, and a partition alone 9 cycles on both
sides. These miss the limit of 14 cycles whenever four or more candidates
meet at the merge, as the interface document derives, and stand as an open
item of the goal ``bench_max_event_to_rank_cycles``.

3.3 Mutants
-----------

The mutant scores are given in the following table, against bars of 26 of 30
over all modules and 14 of 20 in control logic.

==================  =====  ================  ================
Level               Run    All modules       Control logic
==================  =====  ================  ================
``sdd_port_group``  R34    27 of 30          18 of 20
``sdd_strip``       R34    30 of 30          19 of 20
==================  =====  ================  ================

Both rows come from R34's sign-off runs, on the RTL with the SRAM clock
gates, whose wrapper lines moved the draw. At the partition, R34's mutant
10 (a gate's test enable stuck at 1) was set aside by the command's rule
for clock gates' test pins, and the earlier survivor on the clock enable of
the totals' stage 4 is no longer drawn. At the strip, the earlier survivor
on bit 23 of a list entry's total is no longer drawn, and the lost reset of
``s4_update`` is drawn as number 100. Two of the partition's caught mutants
are caught by a hang (``clearing`` inverted at the arbiter stops every
grant, and so does an inverted bit of the arbiter's last grant). An earlier strip run left a stuck bit of the last candidate queue entry of
``u_pg7`` alive, because ``merge_order`` reached only three queue entries
behind the two of the spine input. The run now sends six frames per
partition and catches it. The survivors that remain are listed in the
following table. None of them can be seen at the ports within the limits of
a bench run, so none has a test.

=====  ==================  ====================================================  ====================================================
No.    Level               Mutant                                                Why no run catches it
=====  ==================  ====================================================  ====================================================
2      ``sdd_port_group``  One key bit inverted in one hash term (bit 5 of a     Inverts one row address bit of one way at every
                           way index)                                            access, which only renames rows
19     ``sdd_port_group``  A constant bit of one hash column inverted (bit 3     The same, for bit 3
                           of a way index)
24     ``sdd_port_group``  Bit 12 of the new frame count taken from the wrong    The frame count of a row reaches no output
                           way
90     ``sdd_port_group``  ``seen_low`` of the ring node toggles while the       A core reset keeps ``core_ready`` low for 256
                           request is high                                       cycles, so the ring side has dropped its request
                                                                                 before the core can take one
104    ``sdd_port_group``  Slot phase of the event arbiter inverted              The interface document leaves the slot phase free
100    ``sdd_strip``       Lost reset of the totals' ``s4_update`` in            Changes the register only during the first edge
                           ``u_pg6``                                             of a reset, whose results the reset then clears
=====  ==================  ====================================================  ====================================================

3.4 Coverage
------------

The coverage of all runs together is given in the following table, against
the bar of 90% of lines and of branches.

==================  =====  =========================  =========================
Level               Run    Lines                      Branches
==================  =====  =========================  =========================
``sdd_port_group``  V2     99.4% (488 of 491)         96.8% (239 of 247)
``sdd_strip``       V4     99.7% (988 of 991)         98.4% (482 of 490)
==================  =====  =========================  =========================

One exclusion stands in both configurations. The ring node would wait in
its decision state while the acknowledge of the previous access is still
high. That never happens, because the acknowledge falls within four ring
cycles of the request (the core clock is never slower than ``ref_clk``),
while the response and the next packet take fourteen.

The points that no run reaches at either level are the saturation of the
32-bit interval timer and charge (``credit_monitor``), of the 32-bit
starvation of a row (``exchange_table``), of the 39-bit total
(``initiator_totals``) and of ``QUEUE_ERRORS`` (``ring_node``). Each needs
more than 2^32 cycles or events, far beyond a bench run.

3.5 Scan Shift
--------------

The scan shift simulation (``scripts/scan_shift.py``, target
``scan-shift-strip``) flushed the strip's chains on its placed database
(``4_place.odb``), again after its clock tree (``5_cts.odb``) and on its
routed netlist (``6_final.v``, R12), with the partition's final netlist
standing in for each partition. The results, the same for all three, are
given in the following table.

=========  ==============  =========  ==========  ======
Chain      Clock           Length     Polarity    Result
=========  ==============  =========  ==========  ======
0 to 7     ``clk_core``    3,709      inverted    pass
8          ``clk_core``    4,521      inverted    pass
9          ``ring_clk``    769        direct      pass
=========  ==============  =========  ==========  ======

Every chain shifted out after exactly its listed length, 34,962 flops in
all. Its self-test opened the scan input of one flop in the middle of chain
8 and, in a second netlist, bypassed that flop, and the check failed on both.
The partition's own run (``scan-shift-pg``) on its final netlist passed with
its core chain of 3,709 flops and its ring chain of 70, and its self-test
failed the same two faults in chain 0. The check needs the chain description
that the stitch stage writes, because tracing the chains through the netlist
stops at the reset gate in front of each synchronizer's second stage.

3.6 Limits of the Newest Runs
-----------------------------

The runs ``threshold_write``, ``master_reset`` and ``reset_pair`` and the
two RTL assertions of the crossing fields and of the bypass pin were added
for four defects of the RTL. Each failed on the RTL of commit ``10563e8``
and passes on the repaired RTL (R43). Their limits are the following.

* ``threshold_write`` places the write's landing edge at the third core
  edge after the node's decision, which holds in RTL simulation. It uses
  port 0 only and writes no ``STEP_LOG2`` during an event.
* ``reset_pair`` judges the clock source change at the ports, from the
  period of ``pc_clk[0]`` and the rise of ``fev_ready``. The repaired RTL
  gives 259 and 260 edges of the new source against the bound of 258. One
  of its eight timings (``rst_n`` pulsed 6 ns after ``ring_rst_n`` is
  released) gives 258 edges with the old RTL as well, so only the bypass
  assertion catches that case. Power-down and multiplier are not seen at
  the ports. The pin monitor and their assertion, armed through ring reset,
  judge them.
* With the master of ``10563e8`` the crossing assertion failed in all 11
  strip runs, and the bypass assertion in ``reset_pair``.
* In ``master_reset`` the latest core access answered with status 1 was
  decided at the fourth ring edge after the core logic left reset, with the
  core on the PLL. Interface section 9.1 gives seven ring cycles there, and
  nine on ``ref_clk``, which allow for a missed stage in each synchronizer.
  No run resets the master's core on ``ref_clk`` in an access.

``pll_reset_pins`` and the pin monitor were added for the ``PLL_CTRL`` reset
of commit ``dc8aec3``, which set power-down to 1 and the multiplier to 10 at
the ring edge that set the bypass pin. On that RTL the run failed in all
seven trials and ``reset_pair`` failed through the same monitor. The RTL
assertion on the same rule, then armed only out of ring reset, stayed
silent there. Armed through ring reset, it fails every run of that RTL at
the power-up reset. Both pass on the repaired RTL (``6130528``). The limits
of the run are the following.

* The monitor reads the pins as the PLL model receives them, through the
  model's settings package, so it depends on that model being the one
  simulated.
* Bypass is judged in the time step before each change of ``pd`` or
  ``mult`` and 1 ps after it. The monitor is armed in every run from the end
  of the power-up reset, and it skips a change in a time step in which
  ``test_mode`` is 1 or changes.
* The trials start from the PLL at multipliers 10 and 8 only. Timings in
  which both resets are seen at one ring edge only, so that the register
  keeps its value, are not run.

3.7 Not Run
-----------

The following were not run for this revision:

* The mutant draw at a seed other than the default.
* Mutants and coverage of the strip on the new ranked list. Sections 3.3 and
  3.4 give the results on the earlier list.
* ``gatesim`` of the strip with the new ranked list, which needs netlists of
  the new RTL.

The four-state run after reset of the own checks passed at both levels in
R12 (``fourstate-pg``, ``fourstate-strip``).
