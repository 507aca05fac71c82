.. ============================================================================
.. r35_slew_margin_trial.rst -- partition trial with the wider slew margin
.. ============================================================================

==============================================
R35 Partition Trial with a 20% Slew Margin
==============================================

1 Run
=====

R34's partition failed ``electrical`` on two pins of one net (R34's
record, section 2). R35 built the partition again with the global-route
stage's slew margin raised from 10% to 20%, by ``nice make final-pg
THREADS=4`` in the project's own build folder, from 17:37 to 18:11 on
2026-12-25, beside R34's strip stages. It started from global placement,
since the placement stage's inputs had changed with the tie cells of
``4859f5d``. The sign-off command then ran ``--only
clocks,electrical,slack`` and ``--only power,ir,goals`` on it, outside make.

2 Cause
=======

The missing pins are the loads of ``net3608``, a ``BUFx2`` placement
buffer that drives 28 fF of wire to five loads spread over 50 um. Its
detailed route gave 331.7 ps at SS where the global-route repair had aimed
at no more than 288 ps (10% under the 320 ps limit). R31's miss was of the
same kind (333.2 ps), and both are 15% to 16% above the estimate. The
ECO's flavour swap cannot help a driver that is already SLVT, and a larger
driver changes the footprint, which the partition's ECO does not route. The
margin of the global-route stage's slew repair is now 20%
(``flow/global_route.tcl``), so that the routed slew of such a net stays
under the limit.

3 Results
=========

The following table compares R35 with R34's partition. Both are at SS
unless a row says otherwise.

=====================================  ===========  ===========  =========
Figure                                 R34          R35          Limit
=====================================  ===========  ===========  =========
Slew over the limit (pins)             2            0            0
ECO slew round, drivers within 5%      9            0
Buffers added by the slew repair       61           104
Setup slack (ps)                       +4.4         +6.1         0
Hold slack, FF (ps)                    +8.7         +7.7         0
Clock skew (ps)                        42.7         42.2
Port skew (ps)                         15.4         16.0         47.05
Clock slew, TT (ps)                    54.2         58.0         60
Power, workload (mW)                   22.99        23.02        27.0
Static IR, worst net                   0.54%        0.47%        0.8%
=====================================  ===========  ===========  =========

``electrical`` (13 of 13), ``slack`` (42 of 42), ``clocks`` (16 of 16),
``power`` and ``ir`` passed. The wider margin added 43 buffers for 0.03 mW.

4 Not Run
=========

R35 ran no other sign-off check, no strip stage and no hand-off, and its
database is not a release. A release at this flow needs one ``make
signoff`` from an empty build folder, which was not run.
