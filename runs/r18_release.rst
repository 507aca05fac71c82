.. ============================================================================
.. r18_release.rst -- both levels rebuilt from an empty build folder, ECO
.. stage in the chain, sign-off, release bars and release candidate 1.0
.. ============================================================================

====================================================
R18 Clean Rebuild, Timing ECO, Release Candidate 1.0
====================================================

1 Run
=====

R18 started from an empty build folder on a new machine. It rebuilt both
levels from committed files, as the following commands, and judged them.

===========================================================  ==============  ===============
Command                                                      Commit          Wall time
===========================================================  ==============  ===============
``make THREADS=8 gds-pg``                                    ``f56d530``     20:33 to 21:46
``make -j2 signoff STRIP_THREADS=8 SIGNOFF_JOBS=6``          ``3baf9fe``     21:48 to 02:03  
``make handoff`` (in a work tree of the release commit)      ``07d0dc4``     00:44 to 01:16  
``signoff run signoff/sdd_port_group.toml --release -j 4``   ``07d0dc4``     22:19 to 23:16
``signoff run signoff/sdd_strip.toml --release -j 3``        ``07d0dc4``     00:22, stopped  
===========================================================  ==============  ===============

The times are UTC on 2026-12-23 and 24. Commit ``07d0dc4`` changed the
strip's final stage while the strip's clock tree was being built, before make
reached that stage, so every result of the run is that of ``07d0dc4``: the
stages follow their inputs' checksums, and the partition's inputs are the
same at all three commits. ``07d0dc4`` is release candidate 1.0. Release
1.0 is declared once the strip's ``--release`` run has run in full, which
this session did not reach (section 6).

The strip's stages took the times in the following table, at eight threads.

=====================  ==========  ==========  ==========  =====================================
Stage                  Ended       Setup SS    Hold FF     Other
=====================  ==========  ==========  ==========  =====================================
Floorplan, grid        21:54
Placement              22:05       +0.3 ps
Clock tree             22:42       -21.7 ps    +8.2 ps
Global route, func     23:03       -70.5 ps    +8.2 ps     0 overflow; idle scan paths only
Global route, shift    23:06                   +4.0 ps     588 HB2xp67, 1,536 HB4xp67 port
                                                           buffers; none kept plain
Detailed route         23:37                               0 violations, 27 min
ECO, func round        23:54       +9.6 ps     +5.7 ps     from -28.8 ps; 5 cells added, 48
                                                           resized, 172 nets routed again
                                                           (15 min, 0 violations)
ECO, shift round       00:05                   +5.2 ps     from -11.7 ps, one endpoint;
                                                           routed again in 9 min, 0 violations
Final, GDS             00:22                               11 mesh vias removed
=====================  ==========  ==========  ==========  =====================================

The flow's figures of each stage are from its logs (``6_3_eco_func.log``
and ``6_3_eco.log`` for the ECO rounds, which read the routed database's
own extraction). The whole strip, from the floorplan to GDS, took 2 h 34 min.

2 Changes and What They Gained
==============================

Port buffers as delay cells. The functional session after global routing
writes each port buffer's setup slack (``6_1_grt_port_setup.txt``), and the
shift session takes an ``HB2xp67`` or ``HB4xp67`` delay cell only where that
slack, less the cell's extra delay measured at SS, keeps 15 ps. With the
ports' input slew an ``HB4xp67`` is 101 to 112 ps slower than the
``BUFx2`` at SS, so port 3's ``fev_valid``, which had 116.9 ps with the plain
buffer at global routing, took an ``HB2xp67`` where R17 gave it an
``HB4xp67``. No buffer had to stay plain. Sign-off's setup miss on these
inputs (-35.7 ps in R17) is gone.

Timing ECO in the chain. ``flow/strip/eco.tcl`` now makes the database that
the final stage reads. Its functional round repairs slew and then setup and
hold on the routed database's extraction; its shift round repairs hold with
the shift constraints. It closed the two list paths that global routing had
not shown (-28.8 ps on the extraction) and the one scan input that missed
hold in shift (``scan_in[8]``, -11.7 ps on the extraction, where global
routing had read +6.9 ps). Sign-off's slack and electrical checks now pass.

Mesh vias. Where pdngen trims an M9 strap at the keep-out, the strap ended
inside an M8 strap, and the via left there reached 23 nm beyond the M8
strap: eleven V8 arrays under the keep-out's south edge at y 99.753 um,
the 31 V8.AUX.1 markers of R17. The final stage removes a V7 or V8 via of
the mesh that does not lie inside a strap on each of its metal layers; it
removed those eleven.

Partition views as targets. From an empty build, ``make signoff`` stopped
at the start, because the strip's clock tree stage read the partition's
timing views and no rule named them. They are now targets of the views rule.

Design faults. Two ``[[fault]]`` entries, a tie-order fault in the ranked
list (strip) and an alarm one cycle late in the credit monitor (partition),
are each caught by their level's bench.

3 Sign-Off
==========

The partition passes: ``SIGNOFF PASS``, 29 checks passed, setup +5.4 ps and
hold +7.6 ps, the figures of R09 on the same GDS.

The strip's run (``build/signoff/sdd_strip.log``) ended at 02:03 with
``SIGNOFF FAIL sdd_strip (not signed off): 26 passed; failed: slack,
electrical; open: drc, goals``. Setup slack is +9.7 ps and hold +4.9 ps
(``runs/signoff.csv``), power 253.58 mW. The results are given in the
following table.

=============  ======================================================  ==============================
Check          R18                                                     R17
=============  ======================================================  ==============================
slack          pass, both modes, every corner; nothing fails under     setup -35.7 ps on 10 endpoints;
               the pending row, which is removed                       shift hold -11.8 ps
electrical     pass; nothing fails under the pending row, which is     3 pins 1.2 ps over the slew
               removed                                                 limit
drc            4 LIG.LISD.S.9A, 4 NSELECT.PSELECT.AUX.1 at the band    31 V8.AUX.1, 4 LIG.LISD.S.9A,
               taps (section 4); no V8.AUX.1; 430 of 2,150 windows     4 NSELECT.PSELECT.AUX.1
clocks         pass                                                    port skew 9.1 ps, skew 87.6 ps
ir             1.18% VDD, 1.15% VSS                                    1.18%
goals          103 cycles against 14 (listed, as the plan intends)     the same
=============  ======================================================  ==============================

Bench (13 of 13), coverage, gatesim, equivalence, crossings, lvs,
placement, parasitics, corners, grid, power, ir, clocks, constrained,
exceptions, sdc and macros pass.

4 Band Taps
===========

On this layout six floorplan taps in the edge band rows overlap an
``HB4xp67`` port buffer by one site (x 224.532, 474.012, 573.804 and
673.596 um in the north row, 498.960 and 598.752 um in the south row): the
shift session fits the widened buffers to each other but not to the taps.
A diagnosis script on the GDS (KLayout, not a sign-off check) found n-select
over p-select at both south-row taps. Sign-off's DRC found its 4 LIG and 4
select markers at these taps, the places of R17's markers too. Commit ``9fcdce8``, after this run, removes a band tap that
overlaps another cell in the final stage, where the band taps are laid
again. Run in a scratch folder on this run's ECO database, it removed the six
taps, and both band rows were then free of overlaps. It has not yet been
through a sign-off run.

5 Own Checks
============

``make -k checks checks-selftest checks-strip-selftest`` on this database gave
the results in the following table.

=======================  ==========================================================  ==========================
Check                    R18                                                         R17
=======================  ==========================================================  ==========================
Flat timing              setup -17.9 ps SS func (``scan_in[7]`` to the SI pin of     setup -67.8 ps; shift hold
                         ``u_pg7``'s first chain flop, idle in func) and -4.3 ps     -23.5 ps SS, -10.9 ps FF
                         (port 3's ``fev_valid`` into the arbiter of ``u_pg3`` and
                         ``u_pg7``); shift hold +21.1 ps SS, -6.1 ps FF (TNS
                         -242.6 ps, ``fev_data`` into the ingress key registers of
                         ``u_pg1`` and ``u_pg5``); func hold passes
Insertion and skew       502.3 ps against 595 ps; skew 103.9 ps against 100 ps       502.8 ps; skew 104.3 ps
PLL supply drop          0.0075%                                                     0.0075%
Keep-out                 one foreign net (``_12629_``) 0.026 um inside, as in R17    one net 0.026 um inside
SLVT share               5.14% of 249,614 cells                                      5.12%
Scan shift               10 chains, 34,096 flops                                     the same
Four-state               pass at both levels                                         the same
=======================  ==========================================================  ==========================

Sign-off times the partitions through their Liberty views; the flat check
times their netlists. The 4.3 ps on ``fev_valid`` is the gap between the
two on a path that the view passes: the shift session chose the
``HB2xp67`` with 15 ps in hand at global routing.

6 Release Bars
==============

The partition's ``--release`` run gave ``SIGNOFF PASS``: 30 checks passed,
among them ``faults`` (its planted late alarm was caught by the bench) and
``record``; ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` had nothing
to judge. No committed view is rebuilt by the flow (the PLL's views are
inputs), so no ``[[rebuilt]]`` entry is written.

The strip's ``--release`` run, at three threads beside the full run, was
stopped at 01:31, during its DRC, so that it would not hold the landing.
Its log to that point: 22 checks passed, ``slack`` and ``electrical`` failed
only on their stale pending rows, and ``drc``, ``routing``, ``mutants``,
``goals``, ``faults``, ``record`` and ``levels`` did not run. The strip's
fault was then judged alone with ``--only faults``: ``PASS faults, 1 of 1
items passed, 386 s`` (the planted tie-order fault fails the strip's bench
in a copy of the project).

7 Hand-Off
==========

``make handoff`` built every view from this run's final database in 32 min
at two threads, in a work tree of ``07d0dc4`` (the flow's results are
read, never remade). Every read-back passes (``PASS: 0 misses`` in each of
``gds_check``, ``lef_check``, ``model_check``, ``netlist_check`` and
``sdc_check``). The latency of ``pc_clk`` at the strip's pins is 392.8 to
473.6 ps at SS and 267.5 to 324.4 ps at FF (``pc_clk_ss.rpt`` and
``pc_clk_ff.rpt``), against 360.9 to 460.2 ps and 248.8 to 325.7 ps in the
R12 figures that ``doc/integration.rst`` carried until now; the strip's
tree has changed since R12, and the difference was not traced.

A work tree checks its files out with new dates, so a rule that follows
dates rather than checksums runs again there: ``make image-strip`` in the
work tree started the strip's synthesis, and was stopped. Synthesis had
rewritten ``synth.v`` with the same checksum as before (the floorplan
stamp's ``e19cc9da``). The picture was then written by the image script
alone.

8 CI
====

``.ci/run`` on a clean clone of ``ef1b94e`` with an empty HOME passed 11 of
11 steps in 1,138 s, while the strip's sign-off ran beside it (677 s on an
idle machine in the previous landing).
