.. ============================================================================
.. r22_derated_views.rst -- the partition views with the constraints'
.. derates in their checks, the port delay cell ladder in the ECO, and a
.. strip run from the clock tree (R23), both stopped with the machine
.. ============================================================================

==================================================
R22 and R23 Derated Partition Views, Port Ladder
==================================================

1 Runs
======

R22 made the partition's timing views again with the derates of section 3
and the strip's ECO, final stage and GDS again on R20's routed database, in
the copy of the project and build folder of R20 and R21. R23 ran the strip
again from its clock tree with those views, in a second copy. Neither ended:
the machine was replaced while R22's sign-off run and R23's third make were
running, and their build folders and logs went with it. The figures below
were read from the runs' logs and reports while they ran; no file of either
run is left to show them, and none of them is in ``runs/signoff.csv``.

=============================================================  ===========  ====================================
Command                                                        Commit       Result
=============================================================  ===========  ====================================
``make views-pg`` (R22), three sessions a corner               ``6c88a5a``  derated views written
ECO on R20's routed database, func round (R22)                 ``954abeb``  as R21's (section 4)
ECO shift round, first (R22)                                   ``954abeb``  hold FF -5.2 ps, stopped
ECO shift round, second, final stage and GDS (R22)             ``61da4ff``  hold FF -0.2 ps, GDS written
``signoff run signoff/sdd_strip.toml --record -j 4`` (R22)     ``61da4ff``  stopped before its end   
``make gds-strip``, from the clock tree (R23, second make)     ``e20d871``  failed at the shift gate
``make gds-strip``, from global route (R23, third make)        ``99c6ea4``  not ended (machine replaced)
=============================================================  ===========  ====================================

The times were on 2026-12-24 between 15:30 and 17:55 UTC.

2 Cause
=======

R21's flat timing missed where sign-off, reading the partitions by their
timing views, passed: hold at FF in shift on ``crd_data`` into ``u_pg1``
and ``u_pg5`` (-9.7 ps flat), and setup at SS in func on port 3's
``fev_valid`` (-1.9 ps flat, +8.2 ps in sign-off). Both are checks inside
the partition's timing model.

OpenSTA's ``write_timing_model`` leaves the constraints' derates out of
every check that it writes. A model written from a session with the
partition's derates and one written after ``unset_timing_derate`` were
byte-identical. The strip applies the specification's derates to the
model's arcs as cell delays, but a check is no arc, so the check stands as
it was computed without derates. At FF, the hold check of
``crd_data[7]`` read 75.1 ps in the view, where the partition's own
internals, derated, need 87.2 ps; that 12.1 ps is most of the gap between
the view's hold at that pin and the flat figure. On the setup side the
view of ``fev_valid[23]`` into ``u_pg5`` was about 23.5 ps optimistic at
SS. The two read-outs also differ in their reference register for the port
budgets: flat timing's (``u_pg2/u_table.s3_row[458]``, 472.4 ps late) is
8.3 ps earlier than sign-off's (``u_list.g_shadow[15].total[16]``, 480.7
ps), which makes that setup path 8.3 ps better flat, not worse; the views'
missing derates are the larger part.

3 Changes
=========

Derated checks in the partition views (``6c88a5a``). ``flow/views.tcl``
runs a third session at each corner (``WRITE_MODEL=2``). It reads a copy of
the partition's SDC with ``[at_mean_arrival X]`` replaced by ``[list -clock
X]`` and the clocks propagated, sets each input's delay to 0 on each of its
related clocks in turn, and times each check with and without the derates
(``unset_timing_derate``, then the SDC's derate lines again), for max and
min, rise and fall, at each of the view's data slews. It writes the
differences to ``<model>.derates``, and ``flow/view_tables.py`` adds each to
its check. Every model has a derates file or none does, and
``scripts/view_tables_selftest.sh`` gains four cases (derates added,
missing, unread, partial), each of which the script rejects or applies as
it should. The differences reached 15.6 ps at FF, 19.7 ps at TT and 27.1
ps at SS. The strip's early views (``flow/strip/partition_views.tcl``,
from the placed partition) are not derated yet; doc/budgets.rst says so.

Tree (``88af2e7``). The ``ref_clk`` repeaters stand 10 um north of the
spine's middle, off the west trunk's M4 tracks, which they had pushed into
M2 and M3 jogs (R21, section 2).

Hand-off SDC read-back (``66efb90``). R21's read-back missed by 1.4 and 2.2
ps at TT and FF. The tolerance at each corner is now 1.0 ps plus the named
reference register's distance, at that corner, from the register that the
project's procedure picks, and the named register must be the one whose
largest distance from the mean over the three corners is least (read from
the arrival tables). Run again on R21's hand-off files it passes (the
distances were 1.2 ps at TT and 2.1 ps at FF). Its self-test's
``far_reference`` case now expects ``MISS func   reference: func:
reference``, and a new ``uncertainty`` case (setup uncertainty 28 to 40 ps)
expects ``MISS func   SS setup``; both failed on R21's files as expected.

Port delay cells in the ECO (``954abeb``, ``61da4ff``, ``e20d871``,
``99c6ea4``). The functional round had taken each port buffer's setup slack
before the routed extraction and the column balance (92.3 ps on
``fev_valid_23``); on the extraction a session of its own
(``ECO_MODE=port_setup``) reads 78.7 ps, and an ``HB2xp67`` there costs
87.0 ps, which would have left -8.3 ps. The shift round now moves a port
buffer on a path within 5 ps of hold one or two steps up the ladder
``BUFx2``, ``HB1xp67``, ``HB2xp67``, ``HB3xp67``, ``HB4xp67``, to the
slowest cell that the functional setup allows with 5 ps to spare, and puts
the buffer back on its master if the step fails (``FLW-0117``,
``FLW-0118``). The global-route shift session tries the ``HB1xp67`` where
the ``HB2xp67`` does not fit.

4 Figures
=========

R22 (R20's routed database, derated views):

====================================  ==========  ==========  ===========================================
Step                                  Setup SS    Hold FF     Other
====================================  ==========  ==========  ===========================================
ECO, func round                       +5.8 ps     +5.4 ps     from -24.6 ps; 9 balance buffers, 63 nets
                                                              routed again (1,866 s); as R21
Port setup session                                            ``fev_valid_7`` 79.0 ps, ``fev_valid_23``
                                                              78.7 ps of setup slack
Shift round, first (``954abeb``)                  -5.2 ps     579 ``HB2xp67`` swaps; the eight
                                                              ``fev_valid`` buffers left plain; stopped
Shift round, second (``61da4ff``)                 -0.2 ps     587 delay cells, the eight ``fev_valid``
                                                              buffers ``HB1xp67`` (about 65 ps); TNS
                                                              -0.4 ps (``RSZ-0064``); 1,178 nets routed
                                                              again (1,273 s, 0 violations); GDS, supply
                                                              check passed
====================================  ==========  ==========  ===========================================

A session on that final database showed the -0.2 ps endpoints:
``fev_data[342]`` and ``fev_data[1494]`` into ``u_pg1`` and ``u_pg5``,
behind port buffers that were already ``HB2xp67`` and that the second
round could not move. The ladder of ``e20d871`` is for those; it was not
run on R22.

R23 (from the clock tree, ``e20d871``): the tree stage read setup -19.1
ps and hold +21.2 ps at SS, with the four columns' clk pins within 1 to 6
ps. Global routing's functional repair ended at -83.0 ps at SS, on a path
that the gate let pass and that was not read further. The second make
stopped at the shift gate with hold -6.0 ps at FF, the eight
``fev_valid`` buffers left plain, because the global-route shift session
had only the ``HB2xp67`` to offer; ``99c6ea4`` adds the ``HB1xp67``. The
third make started from global routing and did not end. The west trunk's
via counts after the move of the ``ref_clk`` chain were not read.

5 Not Run
=========

No sign-off run, own check or hand-off ended on R22's or R23's layout.
R24 (``runs/r24_clean_rebuild.rst``) rebuilds both levels from an empty
build folder with these changes.
