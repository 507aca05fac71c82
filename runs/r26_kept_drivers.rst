.. ============================================================================
.. r26_kept_drivers.rst -- the strip's closing ECO round with the drivers of
.. large nets kept, on R24's shift-round database
.. ============================================================================

=================================================
R26 Closing ECO Round with Large-Net Drivers Kept
=================================================

1 Run
=====

R26 ran the strip's closing ECO round again on R24's shift-round database
(``6_3_eco_shift.odb`` and its extraction), in the copy of R24's build
folder used for R24b and R25, with the ``eco.tcl`` of ``7c94cbf``; then the
final stage and GDS by make, a sign-off run of the timing checks alone and
the flat timing check. The round was run outside make with make's command, and
the stage's checksum brought up to date, as in R24.

===============================================================  ===========  ===================  =================================
Command                                                          Commit       Wall time (UTC)      Result
===============================================================  ===========  ===================  =================================
Closing round (``ECO_MODE=close``), 10 threads                   ``7c94cbf``  22:49 to 22:58       +6.4 ps on its own timing
``make gds-strip STRIP_THREADS=10``                              ``7c94cbf``  22:58 to 23:06       GDS
``signoff run --only slack,electrical -j 6`` (own ``--out``)     ``7c94cbf``  23:06 to 23:12       ``slack`` and ``electrical`` pass
``make -k flat-timing-strip CHECKS_THREADS=6``                   ``7c94cbf``  23:06 to 23:18       pass
===============================================================  ===========  ===================  =================================

The times are on 2026-12-24. The commit differs from R24a's flow only in
the closing round (this change) and in which nets a round routes again
(``2126986``, which R24b showed leaves that round's database as it was).

2 Change
========

In R24 the closing round sized ``fanout5256``, the driver of a 33-load list
net, from ``BUFx3`` to ``BUFx4f``; the wider cell moved a row, the net was
routed again from scratch, and one load took 27 ps more than the round had
timed, which left -13.3 ps at SS in func (``runs/r24_clean_rebuild.rst``,
section 5). The closing round now holds the driver of every signal net with
more than 16 loads while it repairs (``FLW-0128``: 383 drivers), and lets
them go afterwards. The round then resized 2 cells and cloned 1
(``clone5341``, a ``BUFx2``), and routed 10 nets again (443 s, 0
violations). Its own timing read the same +6.4 ps as R24a's round.

3 Figures
=========

Sign-off's timing checks (``--only slack,electrical``), worst slack of each
mode and corner from ``build/signoff/r26_timing/timing``:

=======  ======  ==========  ==========
Mode     Corner  Setup       Hold
=======  ======  ==========  ==========
func     SS      +7.2 ps     +26.8 ps
func     TT      +172.6 ps   +12.9 ps
func     FF      +233.2 ps   +5.3 ps
shift    SS      +4195.7 ps  +26.8 ps
shift    TT      +4331.6 ps  +12.9 ps
shift    FF      +4408.6 ps  +5.0 ps
=======  ======  ==========  ==========

``PASS  slack        36 of 36 items passed``, ``PASS  electrical   13 of 13
items passed``. Flat timing (``flat_timing.py``): ``PASS flat_timing: setup
and hold met in 4 mode and corner sessions``, setup +6.2 ps at SS in func,
hold +26.8 ps SS func, +4.8 ps FF func, +21.1 ps SS shift, +4.8 ps FF shift.

4 Not Run
=========

The other sign-off checks (DRC, LVS, routing, IR, power, clocks and the
rest) were not run on R26's layout, nor the other own checks or ``make
handoff``; R24a's figures stand for them, on a layout that differs in 10
routed nets and 3 cells. The run was made in a copy from R24's database,
not from a clean checkout, and ``runs/signoff.csv`` keeps R24a's figures.
