.. ============================================================================
.. r45_flat_reference.rst -- PLL_CTRL reset order, flat reference, hand-off
.. ============================================================================

==================================================
R45 PLL_CTRL Reset Order, Flat Reference, Hand-off
==================================================

1 Run
=====

R45 rebuilt the strip from its synthesis with two repairs and reused R44's
partition up to its views, in a clean clone with R44's partition build
folder copied in. The stages whose inputs had not changed were reused by
their content stamps. The partition's views were written again, because
their session now also writes the register arrivals. The commands are
given in the following table, on 2026-12-26 and 27.

================================================================  ===========  ===============  ========================================
Command                                                           Commit       Time (UTC)       Result
================================================================  ===========  ===============  ========================================
``make -j2 signoff THREADS=4 STRIP_THREADS=7 SIGNOFF_JOBS=4``     ``0864887``  21:01 to 23:58   Partition SIGNOFF PASS (29); strip
                                                                                                SIGNOFF FAIL (28 passed, ``electrical``
                                                                                                failed on one pin's slew); own checks
                                                                                                fail the keep-out alone
``signoff run signoff/sdd_port_group.toml --release -j 3``        ``b69986b``  21:53 to 22:21   SIGNOFF PASS, 30 passed
``make handoff HANDOFF_THREADS=4 STRIP_THREADS=4``                ``b69986b``  22:41 to 22:57   every read-back passes (first layout)
``make -j2 signoff THREADS=4 STRIP_THREADS=8 SIGNOFF_JOBS=8``     ``bbde12b``  00:08 to 01:12   Partition SIGNOFF PASS (29); strip
                                                                                                SIGNOFF OPEN (29 passed, only the
                                                                                                listed latency goal open); own checks
                                                                                                stopped (see below)
``make handoff HANDOFF_THREADS=4 STRIP_THREADS=4``                ``bbde12b``  00:38 to 00:55   every read-back passes
``make -k checks checks-selftest checks-strip-selftest``          ``bbde12b``  00:59 to 01:55   every own check and self-test passed
================================================================  ===========  ===============  ========================================

The clone was brought to ``b69986b`` at 21:06 and to ``bbde12b`` before the
second ``make``. The changes in between that the flow reads are the closing
stage and its rule; the others are the bench, the PLL model and documents.
The partition's layout is R44's, unchanged. A first start of the second
``make`` at 00:07 was stopped at once, because the clone lacked the closing
stage's rule, but its own-check run was left behind and wrote into the same
folders as the second one's. Both were stopped at 00:58, and the own checks
ran again alone (last row).

2 PLL_CTRL Reset Order
======================

A reset of ``PLL_CTRL`` set bypass, power-down and multiplier at one ring
edge, so with the core on the PLL the ``pd`` pin rose at the edge at which
``bypass`` rose. Both paths are bounded to one ring period with no order
between them, so the PLL could be powered down while it still drove the
core clock. The RTL assertion on the rule was armed only out of ring
reset, where this reset acts. Power-down and multiplier now return one ring
edge after bypass, and the switch reset holds through those edges
(``6130528``). The bench's new monitor and run ``pll_reset_pins`` fail on
the old RTL and pass on the new one.

.. code-block:: text

   [24448.138 ns] MISMATCH PLL pd changed at 24448.137 ns with bypass 0 before and 1 after (pd 0 to 1, mult 10 to 10)
   PASS  bench        16 of 16 items passed, 64 s

The assertion, now armed through ring reset outside test mode, fails every
strip run of the old RTL at the power-up reset, where Verilator starts the
pins at 0.

3 Flat Reference of the Port Budgets
====================================

The port budgets count from the mean register arrival. In flat timing that
mean takes in the partitions' 29,944 registers, while the strip's sessions
see the partitions as models and count the spine's 3,649 alone. On R44 at
SS in shift, flat timing put the mean at 672.2 ps and the strip's reference
register at 689.2 ps (both midway between early and late), so the strip's
hold repair worked against a launch 17 ps later than flat timing's, and
``scan_in[8]`` missed by 3.8 ps. The partition's views session now writes
the number and mean arrival of the registers behind each clock pin, and the
strip's clock tree, global route and ECO sessions time the ports from the
spine register nearest the earlier of the two means, with each budget moved
to hold against the later one and a 4 ps guard (``0864887``). On R44's
routed strip the estimate gave 675.4 ps for flat timing's 672.2.

The sessions of R45 logged the two means as follows (SS, ps).

=================  ==================  ===========  =================
Session            Clock               Flat mean    Sign-off reference
=================  ==================  ===========  =================
Clock tree         ``clk_core``        439.6        446.1
Global route       ``scan_clk``        426.7        425.6
Global route       ``ring_clk``        333.2        443.9
ECO, functional    ``clk_core``        384.7        400.4
ECO, functional    ``ring_clk``        480.5        518.5
=================  ==================  ===========  =================

A port budget takes one value for both corners, counted from a register
4.1 to 5.4 ps off the earlier mean in R45's sessions, with the 4 ps guard,
so the budgets are up to about 9 ps stricter than either mean needs, and
the strip took more hold delay. Global
routing's shift session made 1,748 port buffers ``HB4xp67`` (R44: 1,477)
and the ECO's shift round 308 more (R44: 2). Flat timing of the first
layout passed: +27.3 ps of hold at SS in shift (R44: -3.8 ps), +7.1 ps at
FF in both modes, +5.1 ps of setup at SS.

4 Closing Stage
===============

The first layout failed two checks. Sign-off's ``electrical`` read 337.4 ps
of slew at SS on ``_25454_/Y``, an ``INVx1`` that drives the ring data into
``u_pg0`` (limit 320 ps), and the keep-out check found a foreign net in the
PLL's pin corridor.

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst _25454_/Y 0.3374 ns (at most 0.32)
   FAIL net net3179 has a M5 shape at (422.352 139.872) (422.376 146.952)

``net3179`` runs from a placement repair buffer at x 476 um to a gate at x
357 um, both level with the PLL, and the channels beside the keep-out were
full, so the router took it down M5 into the corridor and along the
corridor's M4 band. Rerouting it alone took the same path again, since the
global router keeps a net's guides unless its pins change. A closing stage
on the routed database (``flow/strip/closing.py``, ``bbde12b``) now resizes
the drivers that ``flow/strip/closing_resizes.txt`` lists, each checked
against its present cell, and routes every foreign net in the keep-out
again with its guides there replaced by a band along the keep-out's edge
and the free corridor closed to it. ``_25454_`` became an ``INVx2`` in
place, and ``net3179`` routed with no violation above the keep-out.

5 Results
=========

The partition's layout is R44's, and its sign-off runs on R45 gave R44's
figures (SIGNOFF PASS, 29 passed; ``--release`` 30 passed). The strip's
figures of the last attempt are given in the following table against the
first attempt, R44 and release 1.2.

==================================  ==============  ==============  ==============  ==============
Figure                              R45             R45, first      R44             R36
==================================  ==============  ==============  ==============  ==============
Strip ``signoff``                   OPEN (29)       FAIL (28)       OPEN (29)       OPEN (29)
Setup, func SS (ps)                 +8.4            +8.4            +10.1           +6.6
Hold, worst mode at FF (ps)         +7.1            +7.1            +5.3            +5.2
Slew, worst pin at SS (ps)          297.2           337.4           under 320       under 320
Static drop, VDD / VSS              0.87% / 0.85%   0.87% / 0.85%   0.87% / 0.85%   0.87% / 0.85%
Power, workload, SS (mW)            188.96          188.96          188.98          189.11
Flat hold, shift SS (ps)            +27.3           +27.3           -3.8            +5.4
Keep-out                            clear           one net         clear           clear
Cells at synthesis                  16,325          16,325          16,115          16,241
==================================  ==============  ==============  ==============  ==============

Sign-off read the same worst setup and hold slack on both layouts, and the
resized inverter's pin fell from 337.4 ps of slew to under the worst
remaining one (297.2 ps, ``place4049/A``). The extracted slack of
``net3179`` was not reported apart. Flat timing of the last layout passed
in all four sessions with the first layout's figures, and the keep-out
check found the keep-out clear.

.. code-block:: text

   SIGNOFF OPEN sdd_strip (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record
   setup/func/SS pass 0.008359 ns (at least 0), fev_valid[19] to u_pg4/fev_valid[3]
   slew/func/SS pass 0 pins over; worst place4049/A 0.2972 ns (at most 0.32)
   PASS flat_timing: setup and hold met in 4 mode and corner sessions
   PASS check_keepout: keep-out (399.376 100.810) (455.376 146.810) clear, routed

6 Not Run
=========

The strip's release bars (``signoff run --release``) were not run on R45,
for lack of session time after the last attempt. ``make
port-slack-strip`` and ``make power-breakdown`` were not run on R45, so
``doc/port_slack.rst`` and the power tables of the integration notes still
name R36. The first attempt's hand-off views were built and read back
(every read-back passed) before the closing stage changed the strip, and
were built again from the last attempt.
