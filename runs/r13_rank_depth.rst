.. ============================================================================
.. r13_rank_depth.rst -- ranked list by single-partition total, depth choice
.. ============================================================================

=======================================
R13 Ranked List Change and List Depth
=======================================

1 Change
========

The ranked list was ranked by the sum of the eight partition totals and held
all eight in every entry. That cost about 2,300 cells an entry, which held
``RANK_DEPTH`` at 8, and a full list could leave out an initiator whose sum
was far above the last entry's (review item R10). The list now ranks by the
largest total that one partition has reported, which every candidate carries
complete. An entry holds valid, S_ID, that total and the partition and port
of the report that set it (interface, section 6.2).

The host reads the list through a snapshot bank that a ``LIST_COMMAND``
write captures at one core clock edge, with a capture count, and the same
register clears the list alone (interface, section 8.2). The live-list
register window that R12's worst setup paths ended on (merge selection to
``u_list.window_data``, -35.6 ps) is gone. The merge's idle flag, which
nothing read once the window went, was removed with it.

2 Depth
=======

The top was synthesized at four depths with the committed synthesis script,
the depth passed to the frontend as a parameter. The counts in the
following table are the top's own cells, the eight partitions and the PLL
left out.

=====  ==========  ===============  ===========  ================
Depth  Top cells   ``ranked_list``  Area (um2)   From 16,000
=====  ==========  ===============  ===========  ================
16     15,532      9,504            2,207.0      -468
17     16,253      10,153           2,299.5      +253
24     20,135      14,084           2,852.0      +4,135
32     24,499      18,444           3,481.2      +8,499
=====  ==========  ===============  ===========  ================

An entry costs 545 to 575 cells, about 124 of them flip-flops of the list and
its snapshot. Depth 17 comes nearest the top's estimate of 16,000 cells and
is the default of ``sdd_strip``. R12's top at depth 8 had 17,433 cells. The
rank port keeps five bits, and at depth 17 every bit switches.

3 Timing at Synthesis
=====================

Slack at SS with the functional constraints, ideal clocks and no wires is
given in the following table for depth 17, beside R12's RTL at the same
stage.

=====================================  =============  ==================
Path                                   Depth 17 (ps)  R12 RTL, depth 8
=====================================  =============  ==================
List entries to match registers        +393.2         +170.9
Merge selection to match registers     +328.8         +248.7 (to window)
Match registers to list entries        +685.7
Snapshot to register read data         +528.7
=====================================  =============  ==================

The list's two-cycle loop now registers the match, the compare and the span
of entries to move at the end of the first cycle, so the second cycle is a
shift alone. Whether the loop meets 941 ps after placement is read at the
strip's placement (R16).

4 Not Checked Here
==================

Placement, routing and the strip bench are not part of this record. The
existing bench runs failed on the new register map until the bench and the
reference model followed the specification (R16).
