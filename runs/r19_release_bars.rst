.. ============================================================================
.. r19_release_bars.rst -- band taps removed on R18's ECO database, the
.. strip's release bars run in full
.. ============================================================================

=============================================
R19 Band-Tap Fix and the Strip's Release Bars
=============================================

1 Run
=====

R19 made the strip's final stage again on R18's ECO database with the
final stage of commit ``9fcdce8`` (band taps that overlap another cell are
removed before the band taps are laid), streamed it, and ran the strip's
release bars in full, which R18 had stopped unfinished.

===================================================================  ===========  ===============
Command                                                              Commit       Wall time (UTC)
===================================================================  ===========  ===============
``make gds-strip image-strip`` (final stage, GDS and picture only)   ``46733b0``  02:50 to 03:07
``signoff run signoff/sdd_strip.toml --release -j 6``                ``f1bd489``  03:08 to 05:07
``make port-slack-strip RUN=R19``                                    ``46f5777``  03:10 to 03:47
===================================================================  ===========  ===============

The times are on 2026-12-24. The stages before the final one follow their
inputs' checksums and were not made again: the strip's results are those of
R18's flow with the final stage of ``9fcdce8``. Commits ``f1bd489`` and
``46f5777`` changed only flow scripts and documents that the release run does
not read (partition views, clock tree, shift session, own reports). The
release run shared the machine with R20's flow at eight threads.

The final stage removed the six band taps that overlapped a widened port
buffer by one site (``FLW-0110``, ``FLW-0111``: x 224.532, 474.012,
573.804 and 673.596 um in the north row, 498.96 and 598.752 um in the
south row) and laid 21 and 19 band taps.

2 Sign-Off
==========

The release run ended with ``SIGNOFF FAIL sdd_strip (not signed off): 29
passed; failed: drc, goals; not applicable: frozen, antenna, rebuilt``
(``build/signoff/r19_strip``).

``drc`` found no judged marker on the deck's 430 of 2,150 windows (``drc_violations
0``), and failed only because nothing failed under its pending row any
more: ``fail pending/*: nothing fails under the pending row sdd_strip:drc:
remove the row``. The row is removed. The four LIG.LISD.S.9A and four
NSELECT.PSELECT.AUX.1 markers of R18 had their cause in the overlapping band
taps.

``goals`` fails on the latency goal, which stays listed in
``signoff/pending``: ``fail bench_max_event_to_rank_cycles: 103 (at most
14)``. With ``--release`` an open item fails, so the strip's release bars
cannot pass while this goal is open; the plan's arithmetic (four or more
candidates at the merge exceed 14 cycles) is in ``doc/interface.rst``,
section 6.3.

Every other check passed, among them ``slack`` (setup +9.678 ps at SS in
func, hold +4.864 ps at FF in shift), ``electrical``, ``ir`` (1.18% on VDD),
``power`` (253.58 mW), ``lvs``, ``routing``, ``gatesim``, ``mutants``,
``faults`` (the planted tie-order fault is caught by the bench, 492 s),
``record`` (26 figures within 2% of ``runs/signoff.csv``) and ``levels``.
The figures equal R18's to the last digit given.

Without the drc row, a plain run on this layout would end ``SIGNOFF OPEN``:
all that fails is the latency goal on the pending list.

3 Own Checks
============

The own checks were not run again on R19. Its netlist (``6_final.v``) is
byte for byte R18's, and its parasitics (``6_final.spef``) differ from R18's
only in the names of six tap cells in the name map: every ``*D_NET``
section is the same. The final stage changed only tap cells, which have no
signal net. Flat timing, insertion and skew, the keep-out and the PLL
supply drop therefore read as in R18 (``runs/r18_release.rst``, section 5).

The new report ``make port-slack-strip`` (worst flat slack through each
partition port) ran on this layout and wrote ``doc/port_slack.rst``. It
shows the misses of R18's flat check at their ports: ``fev_valid`` -4.3 ps
and ``scan_in`` -17.9 ps in func setup at SS, ``fev_data`` -6.1 ps and
``crd_data`` -3.8 ps in shift hold at FF, and ``crd_valid`` at 0.0 ps there.

4 Hand-Off
==========

``make handoff`` built every view from R19's final database in the
project's own tree, 07:08 to 07:44 at two threads, at commit ``78687d1`` (its
hand-off scripts are those of ``9fcdce8``). Every read-back passes
(``PASS: 0 misses`` in ``gds_check``, ``lef_check``, ``netlist_check``,
``sdc_check`` and ``model_check``). The latency of ``pc_clk`` at the
strip's pins is 392.8 to 473.6 ps at SS and 267.5 to 324.4 ps at FF, with a
mean register arrival of 420.1 and 296.0 ps, as in R18.
