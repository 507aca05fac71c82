.. ============================================================================
.. r32_stopped_chains.rst -- two chains stopped on partition misses
.. ============================================================================

=================================================
R32 and R33 Chains Stopped on Partition Misses
=================================================

1 Runs
======

R32 and R33 were each started as the release chain, ``make -j2 signoff``
in a clean clone from an empty build folder, and each was stopped once the
partition's sign-off showed a miss that the flow could remove. The table
below lists them. The times are on 2026-12-25.

=====  ===========  ==============  ===============================================
Run    Commit       Wall time       Command and end
=====  ===========  ==============  ===============================================
R32    ``b11afec``  15:17 to 16:57  ``make -j2 signoff THREADS=8 STRIP_THREADS=8
                                    SIGNOFF_JOBS=5``; partition SIGNOFF FAIL on
                                    ``clocks``, strip stopped in global route
R33    ``01bf80e``  16:11 to 16:57  ``make -j2 signoff THREADS=8 STRIP_THREADS=10
                                    SIGNOFF_JOBS=5``; stopped once ``electrical``
                                    failed on the partition (own ``--only`` run)
=====  ===========  ==============  ===============================================

2 R32
=====

R32 carried the trunk spacing and the slew swaps of R31's record. The
partition's sign-off run ended ``SIGNOFF FAIL sdd_port_group (not signed
off): 28 passed; failed: clocks``, with power at 23.03 mW, setup +10.9 ps
and hold +7.9 ps. The port skew now passed, and the ECO's slew round made
three drivers SLVT and found none left. ``clocks`` failed on one flop::

  fail slew/func/TT: 88.646 ps (at most 60), u_table.s3_row[286]$_DFF_P_/CLK; 9 of 3783 pins over

The tree builder had left this flop on a branch net of the gated stage-3
tree, among the inputs of nine leaf buffers, 23 um from the branch
buffer. Its routed wire gave it 28.8 ps of wire delay behind that buffer,
where R31's route gave 7.7 ps. One more flop (``g_credit[3]``'s
``timer[18]``) hung on a branch of the free tree. The tree stage now moves
each flop that the builder leaves on a branch net to the nearest leaf
below that branch (``flow/cts.tcl``, ``01bf80e``). The stage's estimate of
the skew at SS fell from 47.3 to 41.8 ps.

The strip's tree stage of R32 ended at -124.4 ps of setup at SS in func
(R28: -51.4 ps), on ``scan_out[3]`` behind the partition's scan output, and
the chain was stopped during the strip's global route, so the strip's
routed figures were not reached in R32.

3 R33
=====

R33 carried the flop move. An own ``signoff run --only clocks,electrical``
on its final partition passed ``clocks`` (16 of 16) and failed
``electrical``::

  fail slew/func/SS: 20 pins over; worst _35509_/A 0.7556 ns (at most 0.32)

The 20 pins are every load of one constant net, ``_00001_``, driven by the
block's only ``TIELOx1`` from the south-west corner (4, 5 um) to loads at
x = 104 to 108 um and at (72, 77 um), over 45.6 fF of wire. R32's route
of the same net had 34.9 fF, under the limit. Synthesis maps each constant
to a single tie cell (``hilomap -singleton``), and no repair buffers a
constant. The global placement stage now gives every tie load its own tie
cell beside it (``repair_tie_fanout``, as the strip's flow does;
``flow/global_place.tcl``, ``4859f5d``), which gave 28 tie cells in a
session on R31's database. R33 was stopped, and R34 started from an empty
build folder at that commit.

4 Not Run
=========

Neither run reached the strip's routing or sign-off, the hand-off or the
release bars, and neither layout is a release.
