.. ============================================================================
.. design_review.rst -- faults found in the plan and their fixes
.. ============================================================================

==============================
Slow-Drain Detector: Review
==============================

1 Findings
==========

The plan was read for faults in normal operation, at its limits, on errors
and on mode changes, and its budgets were recomputed. Each fault found is
given in the following table with its failing case, severity, fix and the
test or run that covers it. Runs are named as ``bench:run`` after the
testbench that holds them (``pg`` for ``sdd_port_group_tb``, ``strip`` for
``sdd_strip_tb``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four ports of one partition present a frame together. With one slot
       every two cycles the fourth waited 6 cycles inside the partition and
       reached the list after 18 cycles. Eight partitions crossing together
       gave 26. The limit had been applied to the uncontended path only.
     - High
     - The limit holds for every event. A frame is accepted only in the slot
       that it uses, the pipeline is 9 cycles and the merge serves the oldest
       candidate first. Four or more candidates in one cycle still exceed 14
       (interface, section 6.3; the plan said three, but three give 13), and
       that excess stays a listed miss.
     - ``strip:four_ports``, ``strip:burst8``, ``pg:four_ports``, the goal
       on the largest ``event_to_rank_cycles``
   * - R2
     - The kit's SRAM model ORs each write into the row. The second frame of
       an exchange writes count 2 over 1 and leaves 3, an evicted row keeps
       the OR of two keys, and the clear after reset changes nothing.
     - High
     - Own models of both macros in which a write replaces the row, a read
       during a write returns the old row and an idle cycle gives an unknown
       output. They are named as the macros' models at sign-off.
     - ``pg:same_row``, ``pg:reset_core``, the four-state run after reset
   * - R3
     - A toggle handshake across two independently reset domains. A ring
       reset alone clears the ring-side toggle and the core sees a new
       request. A core reset alone replays the last write after release.
     - High
     - Four-phase handshake on levels. Each end is reset by its own reset and
       held idle while the other side's synchronized reset is asserted. The
       core accepts a request only after it has seen the request low since
       its reset. The master's ring side is reset by ``rst_n`` as well,
       through the ring domain's view of the pin, and its core side comes up
       only after that release, so a core reset cannot let the core take a
       request that the ring side abandoned. The master loads the crossing
       fields one ring cycle before the request rises and keeps its read data
       through a core reset.
     - ``pg:reset_ring``, ``pg:reset_core``, ``strip:ring_reset``,
       ``strip:core_reset``, ``strip:master_reset``, the crossing assertion
       in ``ring_master.sv``
   * - R4
     - The PLL control register leaves bypass before lock, changes the
       multiplier and bypass on one edge, is reset by a ring reset alone and
       keeps scan data after shift mode.
     - High
     - Bypass clears only with lock and power-down 0, by a write that changes
       nothing else. The register is reset only while both resets are
       asserted, and a reset that finds the core running on the PLL holds it
       in the switch reset until the bypass pin has changed. The reset sets
       bypass first and power-down and multiplier one ring edge later.
       ``test_mode`` holds the configuration pins, and both resets follow
       scan test.
     - ``strip:pll_bringup``, ``strip:ring_reset``, ``strip:reset_pair``,
       ``strip:pll_reset_pins`` and the bench's pin monitor, the bypass and
       configuration pin assertions in ``clock_reset.sv``
   * - R5
     - BB_Credit 8 with 8 frames outstanding. A core reset reloads 8, the
       R_RDYs take it to 16 and the port never reaches zero credit again.
     - High
     - The count floors at 0 and saturates at BB_Credit. See also R11.
     - ``pg:alarms_credit``
   * - R6
     - Two initiators share a direct-mapped totals row and alternate. Each
       event evicted the other and no candidate was ever sent.
     - Medium
     - Only frames with a nonzero charge touch the totals. A newcomer takes an
       occupied row only when its charge exceeds the resident's total.
       Otherwise its charge is dropped and counted. A resident replaced above
       the threshold is sent as a final candidate. See also R9.
     - ``pg:totals_row``
   * - R7
     - Initiator A with 600,000 cycles in two partitions ranked below B with
       900,000 in one. The 32-bit candidate total in cycles saturated after
       4 s.
     - High
     - Each entry keeps the largest total reported by each partition and is
       ranked by their sum. Candidates carry total bits 38:7, which saturate
       after 517 s. The ranking by the sum was later reversed (section 3),
       and the candidate units stand.
     - ``strip:rank_sum``; saturation by a model test, because a total
       saturates only after 2^39 cycles, which no bench run reaches
   * - R8
     - Clock budgets of 300 ps and 260 ps, derated by 5%, left 7 ps of the
       595 ps insertion limit.
     - Medium
     - Budgets of 270 ps at the top and 245 ps in the partition, 541 ps
       derated, 54 ps of margin.
     - Insertion and skew script on flat timing of every routed run

2 Second Review
===============

A second reading of the plan found the cases in the following table. Each is
numbered on from the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - An old resident with a large total blocks its totals row for good.
       Every charge of a starved newcomer is compared alone with the whole
       resident total and dropped, so the newcomer never sends a candidate.
     - High
     - A losing charge is subtracted from the resident's total in the same
       read-modify-write, so a persistently starved newcomer wears it down
       and takes the row (interface, section 5.3).
     - ``pg:totals_row``, model test of the wear-down
   * - R10
     - An initiator with 100 units in each of eight partitions stays out of a
       full list whose last entry has a sum of 150, because each candidate is
       judged alone and nothing is remembered.
     - Medium
     - The list ranks by the largest single-partition total (section 3),
       which every candidate carries complete. The initiator enters with one
       report above the last entry's total, and one that stays below ranks
       below every entry, as the specification states.
     - ``strip:rank_sum`` (case 2 of section 3)
   * - R11
     - After a core reset the firmware reloads BB_Credit while frames are
       outstanding. A count that is too high clears only at full credit,
       which a stalled link never reaches, so the alarm never rises.
     - High
     - Every BB_Credit write must come with a link reset that restores full
       credit. A count-valid flag is cleared by reset and set by the write,
       and shows in ``PORT_STATUS`` (interface, section 4.1).
     - ``pg:alarms_credit``
   * - R12
     - The port controllers get no core clock, so the port budgets count
       from a latency that no pin delivers on the chip.
     - High
     - Each partition forwards its core clock to its port controllers on
       ``pc_clk``. Its latency is stated in the plan and the port budgets
       count from the same mean arrival.
     - Latency of ``pc_clk`` against the mean register arrival, reported
       by the partition's clock-tree stage; the flat clock script is not
       yet written
   * - R13
     - A frame event waits for its slot while an R_RDY ends the next
       interval, and takes the charge that belongs to the next frame.
     - High
     - Charges are queued per port at frame-sent and taken in order by
       accepted events, which are presented in order and not before their
       credit event (interface, sections 3.1 and 4.3).
     - ``pg:charge_queue``, model test
   * - R14
     - A bypass clear right after a multiplier change passes because lock
       has not yet fallen, and the bypass switch may give the core a short
       pulse.
     - High
     - Lock is ignored for ``PLL_SETTLE`` ring cycles after a change of
       power-down or multiplier, and the core is held in reset around every
       change of bypass (interface, section 8.3).
     - ``strip:pll_bringup``

3 Ranked List Change
====================

The ranked list now ranks by the largest total that one partition has
reported for an initiator (interface, section 6.2). This reverses the
ranking of R7, whose candidate units stand. The changed plan was read once
more, and the cases found are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - The host reads entry 0 and then entry 1 while an initiator from
       index 12 overtakes entry 1. The read of index 2 returns the old
       entry 1 again, and one entry's S_ID can be read with another's total.
     - High
     - A ``LIST_COMMAND`` write captures the whole list into a snapshot bank
       at one core clock edge and counts the capture. Every list register
       reads the snapshot.
     - ``strip:burst8``, ``strip:workload``, the sweeps checked against the model's list at
       the capture edge
   * - R16
     - All eight partitions send a candidate every slot. Each partition's
       queue drops candidates, and a dropped final candidate is never sent
       again, so the list cannot hold the exact top initiators.
     - Medium
     - The exactness is stated over the candidates that the list has taken.
       Drops stay counted at the partition (``DROPPED_CANDIDATES``).
     - ``strip:burst8`` against a model fed from the merge's output, with the
       drop counters read
   * - R17
     - About 300 cells an entry put the top well under its 16,000-cell
       estimate at depth 16.
     - Medium
     - ``RANK_DEPTH`` is set from the counted cells of the top, 17 (R13).
     - Synthesis record R13
   * - R18
     - Two candidates with equal totals reach the merge out of report order,
       and the later one takes the last place.
     - Low
     - Among equal totals the candidate that the list took first stays
       ahead, and candidates that reach the merge in one cycle are taken
       lowest partition index first.
     - ``strip:rank_sum``
   * - R19
     - Once ``RANK_DEPTH`` initiators reach saturated totals no newcomer can
       enter until a core reset, which also clears the partitions.
     - Medium
     - ``LIST_COMMAND`` clears the list alone, and the exactness holds since
       the last clear.
     - ``strip:rank_sum``, the first candidate after a clear in mid-traffic

4 Spare Cells and the First Metal-Only ECO
==========================================

The plan for the spare cells of release 1.3 and for ECO 1 of release 1.4 was
read against the requirements and the rest of the plan. The faults found
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The patched RTL is synthesized again and its read logic is remapped
       under new names, while release 1.3's netlist also holds scan flops,
       resized cells and repair buffers. The two netlists differ in hundreds
       of cells, far more than the islands near the ring node hold.
     - High
     - ECO 1 is a written gate change on release 1.3's netlist
       (``flow/eco1.tcl``), which finds its nets by the register names that
       synthesis keeps and takes 43 spares. Equivalence proves it against the
       synthesis of the patched RTL in functional mode.
     - The equivalence and frozen checks of ``signoff/sdd_port_group_eco1.toml``,
       and the spare count in the ECO's run record
   * - R21
     - A ring read of ``PORT_STATUS[p]`` arrives while port p pushes and
       pops. The core edge that takes the value depends on the ring
       handshake's synchronizers and the phase of the two clocks, so a bench
       that expects one exact edge fails when it is one cycle off.
     - Medium
     - The field is taken at the same edge as the credit count. The interface
       document gives the window of core edges in which that edge falls
       (section 8.1), and the bench checks the field over it, and exactly at
       0 and at 4 with credit events held.
     - The patched bench's reads in mid-traffic, at a full queue and at an
       empty one (``eco/eco1_tb.patch``)
   * - R22
     - The ECO is judged against a clean rebuild of release 1.3. If a tool or
       setting changes between the releases, the rebuild can place a few cells
       differently, the frozen check still passes against it, and the ECO's
       metal no longer fits release 1.3's base masks.
     - High
     - Release 1.3's base is committed as a digest (``eco/release_1_3.digest``:
       cell masters, names, places and orientations, a hash of the layers
       below the first metal, and the tool versions), and the ECO's make rule
       stops unless the rebuild gives the same digest.
     - The digest comparison in ``flow/eco.mk``, and its self-test
       (``scripts/base_digest_selftest.sh``), which fails a cell moved by one
       site in the DEF and in the GDS
   * - R23
     - 2% of the partition's cells with their ties adds about one point of
       utilization to the 52.5% of release 1.2. In the spine, 56 um high and
       about 794 um long outside the keep-out, a 20 um reach needs about 46
       islands, 3.4% of its cells, while 2% gives about 27 islands and a reach
       of about 30 um.
     - Medium
     - The outline and its die-area goal stay. The partition's utilization is
       reported with and without the spares and must stay within the
       floorplan check's band. The spine's pitch is derived from its 2% pool
       and the reach that results is stated.
     - The floorplan check on release 1.3, and the spare table in its run
       record and in the floorplan document (section 8)
   * - R24
     - A later ECO uses an island flop near the ring node. The nearest leaf
       may be on ``ring_clk`` (an unsynchronized crossing) or behind an SRAM
       clock gate (missed edges), and a plain flop would sit on no chain,
       against the plan's rule that every flop is a scan flop.
     - Medium
     - The island flop is a scan flop with its clock, scan enable and scan
       input tied. An ECO clocks it from the nearest ungated leaf of its own
       logic's clock and stitches it into that clock's chain in metal.
     - The island mix in the floorplan document (section 8) and the scan
       shift simulation on every release
