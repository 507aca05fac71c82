.. ============================================================================
.. r20_views_trunk_eco.rst -- partition views with slew tables, trunk with
.. double spacing, delay cells costed by slack, strip rebuilt from the tree
.. ============================================================================

=========================================================
R20 Partition Views, Trunk Spacing and Port Delay Cells
=========================================================

1 Run
=====

R20 rebuilt the partition's timing views and the strip from its clock tree
on, in a copy of the project with a build folder of its own (the copy's
build folder began as a copy of R18's, so the partition and the strip's
placement are R18's). It ran beside R19's release run, at eight threads.

=================================================================  ===========  ===================
Command                                                            Commit       Wall time (UTC)
=================================================================  ===========  ===================
``make views-pg THREADS=4``                                        ``f1bd489``  02:58 to 03:05
``make gds-strip image-strip STRIP_THREADS=8`` (R20a)              ``f1bd489``  03:06 to 05:10, stopped
``make gds-strip image-strip STRIP_THREADS=8`` (R20b, from ECO)    ``9a2bbfe``  05:11 to 06:16
``signoff run signoff/sdd_strip.toml --record -j 6``               ``9a2bbfe``  06:19 to 08:07
``signoff run signoff/sdd_strip.toml --release -j 5`` (nice 15)    ``9a2bbfe``  06:19, stopped
``make -k flat-timing-strip clock-strip keepout-strip`` and more   ``9a2bbfe``  06:17 to 07:02
=================================================================  ===========  ===================

The times are on 2026-12-24. R20a ran the flow of ``f1bd489`` through the
ECO's functional round and its shift round's repair, and was stopped when
that round left a hold miss (section 3). R20b made the ECO, the final stage
and the GDS again with the ECO of ``9a2bbfe``; the earlier stages follow
their inputs' checksums and are R20a's.

2 Changes
=========

Partition views. ``write_timing_model`` gives each check at a partition pin
one value, computed at the input slews of the constraints, which were zero.
The views are now written at data slews of 5, 40, 100, 200 and 320 ps and
merged by ``flow/view_tables.py`` into checks that are tables over the
constrained pin's transition; the clock pins take the slews that R18's
routed strip gave them (``clk`` 59, 47 and 42 ps at SS, TT and FF,
``ring_clk`` the mean of 64 to 290 ps). Between the five models the other
tables differed by 0.46 ps at most. The checks moved with the slew by up
to 61.6 ps at SS over the range. At a data slew of 5 ps, against the old
views, the setup checks read 6.9 to 13.7 ps lower and the hold checks 6.7
to 13.4 ps higher at SS (2.4 to 7.2 and 2.2 to 7.1 ps at FF), from the
clock pin's slew: the partition's own tree starts later. The partition's tree latency in the view rose from 146.0 to
226.8 ps to 154.9 to 236.3 ps at SS.

Trunk spacing. In R18's extraction the west quarter net of the H-tree had
27.7 fF of coupling on its 213.6 um of M4, and the east one 2.7 fF on the
same length, so the west partitions' clock pins were reached 27 ps after
the east ones. The nine trunk nets from the root to the column taps now
carry a rule of double spacing on M4 to M7 at default width
(``FLW-0114``). Detailed routing ended with no violation.

Delay cells at the port buffers. The shift session after global routing
costs a delay cell by the larger of its extra delay and the fall of the
setup slack through the buffer, which now includes the higher setup check
that the cell's slower edge brings at the partition pin (``FLW-0115``: 878
buffers costed by slack). It took 874 ``HB2xp67`` and no ``HB4xp67`` (R18:
588 and 1,536), and left four of port 3's ``fev_valid`` buffers plain.

ECO delay cells. The ECO's functional round writes each port buffer's setup
slack on the routed extraction; the shift round makes a held port buffer on
a path within 5 ps of hold an ``HB2xp67`` where that slack, less the cell's
cost, keeps 5 ps (``FLW-0117`` to ``FLW-0119``).

3 Stages
========

=====================  ==========  ==========  ==========  =====================================
Stage                  Ended       Setup SS    Hold FF     Other
=====================  ==========  ==========  ==========  =====================================
Clock tree             03:45       -19.1 ps    +8.0 ps     R18: -21.7 / +8.2 ps
Global route, func     04:03       -68.8 ps    +8.0 ps     0 overflow; the four misses are idle
                                                           core scan outputs (``u_pg3``'s
                                                           ``scan_out[0]`` to ``scan_out[3]``)
Global route, shift    04:06                   +1.2 ps     874 HB2xp67, 0 HB4xp67, 4 plain
Detailed route         04:38                               0 violations, 28.8 min
ECO, func round        05:35       +5.8 ps     +5.4 ps     from -24.6 / -5.4 ps; 10 cells added,
                                                           13 resized, 58 nets routed again
                                                           (21 min, 0 violations)
ECO, shift round       05:56                   +3.7 ps     R20a: -1.7 ps left by the resizer
                                                           (RSZ-0064) on port 3's fev_valid; R20b:
                                                           152 port buffers made HB2xp67, 306 nets
                                                           routed again (18 min, 0 violations)
Final, GDS             06:16
=====================  ==========  ==========  ==========  =====================================

The ECO's figures read the routed database's own extraction. Global
routing's clock report gave a tap mismatch of 6.4 ps at the partitions'
clock pins and 87.8 ps of skew across partitions, estimated.

4 Sign-Off
==========

The full run with ``--record`` (``build/signoff/sdd_strip``, 06:19 to 08:07)
ended with ``SIGNOFF OPEN sdd_strip (not signed off): 29 passed; open:
goals``. Setup is +8.2 ps at SS in func and hold +1.1 ps at FF in shift,
every corner passing; ``electrical``, ``ir`` (1.18% on VDD), ``power``
(253.55 mW), ``lvs``, ``routing``, ``drc`` (no judged marker on the deck's 430 of
2,150 windows), ``faults`` and ``levels`` pass. Its figures are now in
``runs/signoff.csv``. The ``--release`` run beside it, at nice 15, was
stopped at 08:08 during its DRC, after 27 checks had passed, so that the
session could land.

5 Own Checks
============

The own checks (flat timing, insertion and skew, keep-out, PLL supply
drop, SLVT share) on R20b's final database gave the results in the following
table.

=======================  ============================================================  =============================
Check                    R20                                                           R18 (release layout)
=======================  ============================================================  =============================
Flat timing              setup +6.2 ps SS func (boundary paths +28.8 ps, port 3's      setup -17.9 and -4.3 ps;
                         ``fev_valid``); hold -4.6 ps FF func (TNS -362.8 ps),          hold -6.1 ps FF shift
                         -15.2 ps SS shift (``scan_in[8]``), -24.9 ps FF shift (TNS
                         -10,335 ps), on ``fev_data`` into the ingress key registers
                         of ``u_pg1`` and ``u_pg5``
Insertion and skew       505.7 ps against 595 ps; skew 133.0 ps against 100 ps,        502.3 ps; skew 103.9 ps
                         latest in ``u_pg1``, earliest in ``u_pg3``
Keep-out                 clear                                                         one net 0.026 um inside
PLL supply drop          0.0075%                                                       0.0075%
SLVT share               5.09% of 249,601 cells                                        5.14%
=======================  ============================================================  =============================

Setup. The view tables did what they were for: the strip's repair now sees
the slew at the partition pins, and flat setup passes, the idle
``scan_in[7]`` path included.

Hold. The flat hold misses are new. Sign-off reads +3.7 ps in shift at FF
on the same layout (ECO figure), flat timing -24.9 ps. Two causes were
found, neither measured alone. The port budgets count from the mean
register arrival (``at_mean_arrival``), which flat timing takes over every
register of both levels (its reference register at FF arrives at 267.8 ps,
``u_pg4/u_ring.bb_credit[2]``) and sign-off and the flow over the spine's
registers alone (``u_merge.g_stream[4].u_input.head_units[16]``), so flat
timing launches every input earlier. And R20's port buffers are
``HB2xp67`` where R18's were mostly ``HB4xp67``, so the margin that hid the
difference in R18 is gone. The next step is a hold repair at the strip that
counts from the flat reference.

Skew. The double spacing took the west quarter net's coupling from 27.7 to
6.9 fF (total 37.0 to 23.4 fF; the east one 18.3 to 17.6 fF), but the
partitions' clk pins spread further: nominal arrivals 233.4, 253.9, 200.7
and 200.0 ps in columns 0 to 3 (R18: 246.0, 251.1, 230.7 and 224.4 ps), the
east columns 24 to 30 ps earlier. The cause was not traced.

Keep-out. No foreign shape lies inside; the router took another path for
the net that reached 0.026 um in. No change was aimed at it.

6 CI
====

``.ci/run`` on a clean clone with an empty HOME passed 11 of 11 steps on
``9a2bbfe`` (ended 05:38, beside R20b's ECO) and on ``78687d1`` in 1,538
s (07:09 to 07:34, beside two sign-off runs of the strip and ``make
handoff``). On an idle machine it took 677 s in an earlier landing; no idle
run was made this session.
