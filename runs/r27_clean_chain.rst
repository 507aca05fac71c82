.. ============================================================================
.. r27_clean_chain.rst -- both levels from an empty build folder by make
.. signoff and make handoff, the closing round's resizer stop mended on the
.. way
.. ============================================================================

===========================================================
R27 Clean Chain: make signoff and make handoff from a Clone
===========================================================

1 Run
=====

R27 started from an empty build folder on a new machine, in a clean clone
of the project at ``18cc004``, and ran ``make signoff`` and then ``make
handoff``. The chain stopped once, in the strip's closing ECO round, on the
resizer fault that had stopped R25 (section 3). ``26148a0`` mended it, the
clone was brought to that commit, and the same ``make signoff`` command,
run again, carried on from the changed stage; ``make handoff`` then ran beside the strip's
sign-off. No stage ran outside make: every database of R27 is make's.

=================================================================  ===========  ==================  =======================================
Command                                                            Commit       Wall time (UTC)     Result
=================================================================  ===========  ==================  =======================================
``make -j2 signoff THREADS=8 STRIP_THREADS=8 SIGNOFF_JOBS=5``      ``18cc004``  01:14 to 03:06      partition to GDS and SIGNOFF PASS (29
                                                                                                    passed); strip stopped in the closing
                                                                                                    ECO round (``RSZ-0074``, section 3)
``make handoff`` (same chain)                                      ``18cc004``  03:06               stopped at once: no final database
``.ci/run`` in a second clean clone, empty HOME                    ``18cc004``  01:40 to 01:53      11 passed, 0 failed
``signoff run signoff/sdd_port_group.toml --release -j 3``         ``18cc004``  01:58 to 02:21      SIGNOFF PASS, 30 passed
Trial closing rounds A to G outside make, own output names         ``18cc004``  03:26 to 04:10      section 3; G ran the closing round of
                                                                                                    ``26148a0``; no trial database is used
``make -j2 signoff THREADS=8 STRIP_THREADS=8 SIGNOFF_JOBS=5``      ``26148a0``  03:49 to 05:44      partition SIGNOFF PASS (29); strip
                                                                                                    SIGNOFF OPEN (29 passed, ``goals``
                                                                                                    open); own checks pass (section 5)
``make handoff HANDOFF_THREADS=4 STRIP_THREADS=4``                 ``26148a0``  04:36 to 04:55      every read-back passes (section 6)
``signoff run signoff/sdd_strip.toml --release -j 4``              ``26148a0``  06:16 to 07:37      SIGNOFF FAIL, 30 passed; failed
                                                                                                    ``goals`` (listed latency goal only,
                                                                                                    section 7)
=================================================================  ===========  ==================  =======================================

The times are on 2026-12-25. ``26148a0`` changes only the strip's ECO
script and its make rule, so the second ``make signoff`` started again at
the strip's ECO stage (its checksum covers ``flow/strip/eco.tcl``) and ran
the functional, port-setup and shift rounds again before the closing round;
every earlier stage, the partition included, was kept. The phony sign-off
target ran the partition's ``signoff`` again (same verdict). Peak memory of
the first ``make signoff`` was 8.9 GB; ``make handoff`` took 18 min 28 s.

CI on a clean clone took 13 minutes (``.ci/run``, ``THREADS=6``), while the
partition's flow ran beside it at eight threads.

2 Partition
===========

The partition was rebuilt from its synthesis (01:14) to GDS (01:55) and its
views (01:59), three sessions a corner. ``signoff run`` gave ``SIGNOFF PASS
sdd_port_group: 29 passed`` and the ``--release`` run ``SIGNOFF PASS
sdd_port_group: 30 passed`` (``build/signoff/r27_pg_release``). Its figures
equal R24's and R18's: 26,013 cells at synthesis, setup +5.4 ps at SS
(``setup_slack_ns=0.005373``) and hold +7.6 ps at FF (``0.007624``), 31.07
mW, 19,897 um2.

3 Closing Round: Resizer Stop (fault)
=====================================

The strip's stages to the shift round ran as in R24:

=====================  ==========  ==========  ==========  =========================================
Stage                  Ended       Setup SS    Hold FF     Other
=====================  ==========  ==========  ==========  =========================================
Placement              02:06
Clock tree             02:21       -51.4 ps    +4.8 ps     idle scan inputs of ``u_pg3``, ``u_pg7``
Global route, func     02:29       -121.6 ps   +7.1 ps     0 overflow; four idle scan paths only
                                                           (``FLW-0071``)
Detailed route         02:43                               0 violations
ECO, functional        04:02       +6.2 ps     +5.5 ps     9 cells added, 13 resized; 31 nets
                                                           routed again, 0 violations
ECO, shift             04:14                   +5.0 ps     1 cell added, 78 resized; 160 nets routed
                                                           again, 0 violations
=====================  ==========  ==========  ==========  =========================================

(The ECO rows give the second chain's times; the first chain's rounds read
the same figures.) The extraction of the functional round's routed result
read -21.4 ps of setup at SS in func (TNS -40.3 ps, four list endpoints,
worst ``u_list.match_change``), as in R24 (-18.6 ps there), and the closing
round stopped at its first move::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_20255_/Y' and net '_04367_' at grid (346275, 122835): found route to 1 pins, expected 2

This is the net on which R25's second closing round stopped. ``_04367_``
runs from ``_20255_/Y`` (``NOR2x2``, SL) to ``rebuffer5316/A`` and
``place3299/A``. A session on the shift round's database showed its 12
guides joined from the driver's routing-grid cell (x 345,990 to 346,560
nm, y 122,550 to 123,120 nm) to ``place3299``'s; ``rebuffer5316``'s pin lies
in the driver's cell, and the driver's output pin reaches from x 346,104 to
346,608 nm, across that cell's east edge. Why the resizer's tree builder
finds only one pin was not traced further.

Trials on the shift round's database, each a closing round run outside make with
its own output name (A to E and G at four threads, F at eight):

=====  ========================================================  =============================================
Trial  Change                                                    Result
=====  ========================================================  =============================================
A      retry on the error, net parsed from the Tcl error         the Tcl error carries only ``RSZ-0074``
B      placement estimates and the extraction read again,        ``RSZ-0074`` on the same net
       before the router's incremental start
C      a full global route ahead of the incremental start        ``RSZ-0074`` on the same net
D      placement estimates after the incremental start           ``RSZ-0074`` on the same net
E      on the error, hold the net's cells and repair again       second attempt started at -4.6 ps (the stopped
       in the same session                                       move was kept) and stopped on the same net
F      no incremental router: placement estimates, then a        the session ended in the repair with no
       full global route after the repair                        message (a crash)
G      the net and its cells held from the start                 repair to +5.8 ps at SS; 1 cell added, 5
                                                                 resized, 11 nets routed again, 0 violations
=====  ========================================================  =============================================

``26148a0`` makes G the flow's rule: when the closing round's setup repair
stops with ``RSZ-0074``, the session writes the net to
``6_3_eco_stopped_nets.txt`` (``FLW-0129``) and stops; make runs the round
again, up to four attempts, and each listed net is held with its cells from
the start (``FLW-0130``) and let go after the repair. In the second chain
the first attempt stopped on ``_04367_`` (04:15, ``6_3_eco_attempt1.log``)
and the second repaired to +5.8 ps at SS (``_17961_``, ``_21894_`` and
``_18188_`` sized or swapped, ``clone5341`` added; 11 nets routed again in
519 s, 0 violations), as G had.

4 Sign-Off
==========

The strip's run with ``--record`` ended ``SIGNOFF OPEN sdd_strip (not
signed off): 29 passed; open: goals; not applicable: frozen, antenna,
rebuilt, record`` (04:33 to 05:44). ``goals`` is open only on the listed
latency goal (``fail bench_max_event_to_rank_cycles: 103 (at most 14)``);
every other check passed. ``runs/signoff.csv`` holds its figures.

=======  ======  ==========  ==========
Mode     Corner  Setup       Hold
=======  ======  ==========  ==========
func     SS      +6.9 ps     +26.9 ps
func     TT      +172.6 ps   +13.0 ps
func     FF      +233.2 ps   +5.3 ps
shift    SS      +4195.7 ps  +26.9 ps
shift    TT      +4331.6 ps  +13.0 ps
shift    FF      +4408.6 ps  +5.0 ps
=======  ======  ==========  ==========

Worst paths (sign-off's reports, ``build/signoff/sdd_strip/timing``; the
partitions are timed by their views)::

  func   SS  setup  +6.9 ps  u_merge.select_sid[4]$_DFFE_PP_ -> u_list.match_span[7]$_SDFF_PN0_
  func   SS  setup  +7.3 ps  fev_valid[27] -> u_pg6
  func   FF  hold   +5.3 ps  ring_req_wdata[10] -> u_ring_master.request_wdata[10]$_SDFFCE_PN0P_
  shift  FF  hold   +5.0 ps  fev_data[1072] -> u_pg3

``electrical``, ``clocks``, ``constrained``, ``lvs``, ``routing``, ``drc``
(no judged marker on the deck's 430 of 2,150 windows), ``ir`` (1.18% on ``VDD``,
1.15% on ``VSS``, 0.00% on the PLL's supplies), ``power`` (253.53 mW),
``gatesim``, ``mutants``, ``faults`` and ``levels`` passed. The figures
equal R24's but for setup at SS in func (R24 -13.3 ps, R26 +7.2 ps) and
hold at FF in shift (+5.03 ps in R24, +4.97 ps here), which the closing
round's 6 cells and 11 routed nets account for; 16,241 top cells at
synthesis, 211,795 um2.

5 Own Checks
============

Own checks on R27 (``make -k checks checks-selftest checks-strip-selftest``,
``CHECKS_THREADS=5``, in ``make signoff``); the self-tests passed, each
rejecting its bad inputs. The step ended ``all passed``.

=======================  ===================================================
Check                    R27
=======================  ===================================================
Flat timing              pass: setup +6.2 ps at SS in func; hold +26.9 ps SS
                         func, +4.8 ps FF func, +21.1 ps SS shift, +4.8 ps FF
                         shift; across the partition boundary setup +13.5
                         ps, hold +12.7 ps FF func, +8.8 ps FF shift
Insertion and skew       pass: insertion 475.8 ps against 595 ps; skew across
                         partitions 91.9 ps against 100 ps (latest in
                         ``u_pg7``, earliest in ``u_pg5``); tap to tap 15.6
                         ps against 30 ps
Keep-out                 pass, clear
PLL supply drop          pass, 0.0075%
SLVT share               pass, 5.06% of 249,546 cells; partition 4.91% of
                         28,635
Scan shift               pass, 10 chains, 34,096 flops; partition 2 chains,
                         3,779 flops
Four-state run           pass at both levels
=======================  ===================================================

Worst flat paths (``flat_timing.py``, slack in ps):

::

  func   SS  setup     13.5  fev_valid[11] -> u_pg2/u_arbiter.last[0]$_SDFFE_PN1P_/D
  func   SS  hold      30.3  u_pg5/u_queue.entries[54]$_DFFE_PP_/QN -> u_merge.g_stream[5].u_input.spare_sid[14]$_DFF_P_/D
  func   FF  hold      12.7  u_pg5/u_queue.entries[54]$_DFFE_PP_/QN -> u_merge.g_stream[5].u_input.spare_sid[14]$_DFF_P_/D
  shift  SS  setup   3784.4  rst_n -> alarm[30]
  shift  FF  setup   4228.6  rst_n -> alarm[30]

(These are the worst paths across the partition boundary; the worst of all
in func at SS, +6.2 ps, is inside the spine.)

The routed strip's picture is ``runs/sdd_strip_routed_r27.png``, written by
``make image-strip`` from R27's final database after the chain
(``flow/strip/image.tcl``, 05:03).

``make port-slack-strip RUN=R27 CHECKS_THREADS=4`` ran after the chain, at
``1ef4f8d`` (05:48 to 05:59), and wrote ``doc/port_slack.rst`` from R27's
layout: every partition port has non-negative flat slack in both modes; the
least are +8.8 ps of hold at FF in shift on ``fev_data`` (``u_pg3``) and +10.2
ps on ``crd_data`` and ``fev_valid`` (``u_pg6``), +12.7 ps of hold at FF on
``cand_data`` (``u_pg5``) and +13.5 ps of setup at SS on ``fev_valid``
(``u_pg2``). R19's table had -17.9 ps on ``scan_in``, -4.3 ps on
``fev_valid`` and -6.1 ps on ``fev_data``.

6 Hand-Off
==========

``make handoff`` passed every read-back (``PASS: 0 misses`` in the GDS,
LEF, netlist, SDC and model checks, ten reports). The timing model against
flat port timing: 4,872 slacks compared at each corner, the largest
difference 0.1 ps. The SDC read-back, with the hand-off sessions reading
the sequential libraries without the clock gates' condition (``18cc004``):

=======  ======  ===================  ===================
Mode     Corner  Setup, hand-off/own  Hold, hand-off/own
=======  ======  ===================  ===================
func     SS      +6.5 / +6.9 ps       +26.9 / +26.9 ps
func     FF      +233.2 / +233.2 ps   +5.5 / +5.3 ps
shift    SS      +4196.5 / +4195.7    +26.9 / +26.9 ps
shift    FF      +4408.6 / +4408.6    +5.0 / +5.0 ps
=======  ======  ===================  ===================

Hold at FF in shift, which the same session read at -10.6 and -10.9 ps on
R24 with the kit's libraries as shipped, now reads +5.0 ps with both SDCs,
as sign-off does. The reference registers named in the hand-off SDC are
``u_list.g_shadow[15].sid[18]`` for ``clk_core`` and ``scan_clk`` (0.2 ps
off the mean at the worst corner) and ``u_ring_master.cross_index[0]`` for
``ring_clk`` (0.5 ps).

The latency of ``pc_clk`` at the strip's pins: 379.3 to 447.0 ps at SS,
255.8 to 299.0 ps at FF, with the register mean at 399.2 and 276.9 ps, as
in R24.

7 Release Bars of the Strip
===========================

``signoff run signoff/sdd_strip.toml --release -j 4 --out
build/signoff/r27_strip_release`` ran on R27's layout after the chain, in
the same clone (flow of ``26148a0``; 06:16 to 07:37, 1 h 21 min, peak
memory 15.0 GB, while R28 ran beside it). It ended::

  FAIL  goals        2 of 3 items passed, 0 s
          fail bench_max_event_to_rank_cycles: 103 (at most 14) [open: ...]
  PASS  faults       1 of 1 items passed, 172 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF FAIL sdd_strip (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt

With ``--release`` an item listed in ``signoff/pending`` fails instead of
staying open, so the latency goal, and only it, fails: every other check
passed, ``faults`` (the project's planted faults, each caught) and
``record`` among them. The figures equal those of the plain run (section
4). ``drc`` passed on the same 430 of the die's 2,150 windows, with
1,026,511 markers in 22 rules that stock blocks break too, which it does not
judge.

Not run: one uninterrupted ``make signoff`` at ``26148a0`` from an empty
build folder (the stages before the strip's ECO ran at ``18cc004``, whose
flow differs from ``26148a0``'s only in the closing round and its make
rule); R28 makes that run.


8 Open
======

- The listed latency goal (``signoff/pending``).
- The cause of ``RSZ-0074`` inside the resizer was not traced; the flow
  holds the net it names and runs the round again.
