.. ============================================================================
.. r36_release_1_2.rst -- release 1.2: make signoff, release bars, hand-off
.. ============================================================================

==================================
R36 Release 1.2
==================================

1 Run
=====

R36 started from an empty build folder, in a clean clone of the project at
``52a09cd``, and ran ``make signoff`` once, to its end, with no stage run
outside make and no restart. Its flow is R34's with two changes: the
global-route stage's slew margin of 20% (``2508ebe``, R35) and the strip
floorplan's M4 opening limited to the lowest 1.2 um of the PLL corridor
(``52a09cd``). ``make handoff`` ran beside the strip's sign-off, and the
release bars of each level (``signoff run --release``) after that level's
recorded run, in the same clone. The table below lists what ran; the times
are on 2026-12-25.

=================================================================  ===========  ==================  ========================================
Command                                                            Commit       Wall time (UTC)     Result
=================================================================  ===========  ==================  ========================================
``make -j2 signoff THREADS=8 STRIP_THREADS=10 SIGNOFF_JOBS=5``     ``52a09cd``  19:55 to 22:14      partition SIGNOFF PASS (29 passed);
                                                                                (2 h 18 min)        strip SIGNOFF OPEN (29 passed,
                                                                                                    ``goals`` open on the listed item);
                                                                                                    own checks all passed
``signoff run signoff/sdd_port_group.toml --release -j 2``         ``52a09cd``  20:34 to 21:01      SIGNOFF PASS, 30 passed
``make handoff HANDOFF_THREADS=4 STRIP_THREADS=4``                 ``52a09cd``  21:20 to 21:34      every read-back passes
``signoff run signoff/sdd_strip.toml --release -j 12``             ``52a09cd``  22:14 to 22:48      SIGNOFF FAIL, 30 passed; failed
                                                                                                    ``goals`` (the listed item)
``make image-pg check-floorplan-pg THREADS=4``                     ``52a09cd``  20:23               pass, utilization 52.5%
``make image-strip STRIP_THREADS=2``                               ``52a09cd``  22:14               routed picture
``make power-breakdown RUN=R36 SIGNOFF_RUN=R36 CHECKS_THREADS=1``  ``52a09cd``  22:14 to 22:21      tables by group, unit and cause
``make port-slack-strip RUN=R36 CHECKS_THREADS=2``                 ``52a09cd``  22:30 to 22:40      every port non-negative
=================================================================  ===========  ==================  ========================================

Release 1.2 is R36's layout. Its figures are in ``runs/signoff.csv``, copied
from R36's clone after both recorded runs. The pictures are
``runs/sdd_port_group_routed_r36.png`` and ``runs/sdd_strip_routed_r36.png``.

2 Partition
===========

The partition was built from its synthesis (19:55) to GDS (20:19) and its
views (20:22). ``signoff run --record`` ended ``SIGNOFF PASS
sdd_port_group: 29 passed`` (20:34), and the ``--release`` run ``SIGNOFF PASS
sdd_port_group: 30 passed`` (``build/signoff/r36_pg_release``), with
``record`` (17 of 17 figures within their tolerance of
``runs/signoff.csv``) and ``faults`` (the planted late alarm caught by the
workload bench) passed. Its figures equal R35's, whose partition flow it
repeats. The following table compares them with release 1.1 (R28).

=======================================  ===========  ===========  =========
Figure                                   R28          R36          Limit
=======================================  ===========  ===========  =========
Power, workload, SS (mW)                 31.07        23.02        27.0
Setup slack, SS (ps)                     +5.4         +6.1         0
Hold slack, FF (ps)                      +7.6         +7.7         0
Clock skew (ps)                          71.1         42.2
Port skew (ps)                           35.9         16.0         47.05
Clock slew, TT (ps)                      44.6         58.0         60
Static IR, worst net                     0.41% VSS    0.47% VDD    0.8%
Cells at synthesis                       26,013       26,018
Cell area (um2)                          3,932.7      3,871.8
Wire length (um)                         245,379      242,096
Timed endpoints                          16,560       16,570
Die area (um2)                           19,897       19,897       20,400
Utilization after placement              52.5%        52.5%        50 to 56%
SLVT share of cells                                   5.16%        32%
Mutants, all / control                                27 of 30,
                                                      18 of 20
Coverage, lines / branches                            99.39%,
                                                      96.76%
=======================================  ===========  ===========  =========

The power by group at SS (sign-off) and at TT (``make power-breakdown``,
R36) is given in the following table, against release 1.1 (R28 at SS, R29
at TT).

===========================  ==========  ==========  ==========  ==========
Group (mW)                   SS, R28     SS, R36     TT, R29     TT, R36
===========================  ==========  ==========  ==========  ==========
Internal                     19.53       11.78       20.43       12.65
Switching                    3.07        2.76        3.82        3.49
Leakage                      0.98        0.98        0.69        0.69
Macro estimates              7.50        7.50        7.50        7.50
Total                        31.07       23.02       32.44       24.33
Of which macros (SRAMs)      22.83       15.02       22.83       15.02
Of which clock network       2.54        2.44        2.81        2.70
Of which sequential          3.24        3.20        3.86        3.80
Of which combinational       2.46        2.36        2.94        2.81
===========================  ==========  ==========  ==========  ==========

The power by unit at SS is given in the following table (units as R29's
record defines them).

======================  ============  ============
Unit                    R28 (mW)      R36 (mW)
======================  ============  ============
Credit monitors         1.65          1.64
Ingress and arbiter     0.14          0.13
Hash                    1.31          1.29
Exchange table          1.94          1.80
Initiator totals        0.07          0.08
Candidate queue         0.30          0.30
Ring node               0.30          0.30
Clock tree              2.54          2.44
SRAMs, Liberty          15.33         7.52
SRAMs, estimate         7.50          7.50
Total                   31.07         23.02
======================  ============  ============

What moved, and why:

- Power. The SRAMs' Liberty power fell from 15.33 to 7.52 mW, because each
  macro's clock pin now toggles only in the cycles where its chip enable is
  set (way SRAMs at duties 0.707, 0.586, 0.527 and 0.512, the totals SRAM
  at 0.007). The five clock gates cost 10.0 uW at SS. The exchange table's
  own cells fell by 0.14 mW with 7,400 cells against 7,759; the cause of
  that change was not traced. The clock tree fell by 0.10 mW, the gates
  replacing release 1.1's five SRAM clock buffers.
- Clock skew and port skew fell (71.1 to 42.2 ps, 35.9 to 16.0 ps) with
  the trunk spacing and the flops moved from branch nets to leaves (R31,
  R32).
- Clock slew at TT rose from 44.6 to 58.0 ps, within 60 ps, on the clock
  pin of the ring reset synchronizer's second stage. R34 read 54.2 ps on
  the same pin; the rise to 58.0 came with the slew margin of ``2508ebe``
  (R35 read the same). Its cause was not traced (section 7), and 2 ps is
  the least margin of any clock figure in the release.
- Static IR rose from 2.58 mV (0.41%) to 2.93 mV (0.47%), at a branch
  buffer in the channel between the SRAM columns (``clkbuf_4_15__f_clk_regs``
  at x = 138.1 um), where release 1.1's worst node also lay; the new tree
  put its branch buffers there (R34's record, section 2).
- Setup, hold, cell area, wire length and endpoints moved by small amounts
  with the new tree and the 104 buffers of the wider slew margin. The ten
  further timed endpoints were not itemized.

3 Strip
=======

The strip's stages ran from 20:22 (floorplan, on the partition's routed
views) to 21:19 (GDS). They are given in the following table, with the
figures of each stage's own timing summary.

=====================  ==========  ==========  ==========  =========================================
Stage                  Ended       Setup SS    Hold FF     Other
=====================  ==========  ==========  ==========  =========================================
Placement              20:27
Clock tree             20:36       +1.9 ps     -5.6 ps
Global route, func     20:42       -8.8 ps     +4.1 ps     after its repair
Global route, shift    20:43                   -4.4 ps     after its repair
Detailed route         20:55
ECO, functional        21:03       +6.9 ps     +5.1 ps     from -16.4 ps and -5.0 ps; 5 column delay
                                                           buffers, 34 cells added (26 for hold),
                                                           5 resized
ECO, shift             21:08                   +5.1 ps     from -14.3 ps; 2 cells added, 23 resized
ECO, closing round     21:13       +6.6 ps     +5.1 ps     no change, no stop
Final stage and GDS    21:19
=====================  ==========  ==========  ==========  =========================================

The global-route stage ended 8.8 ps short of setup at SS (R34: +5.9 ps),
and the routed ECO recovered it; its cause was not traced. The strip's run
with ``--record`` (21:19 to 22:14) ended ``SIGNOFF OPEN sdd_strip (not
signed off): 29 passed; open: goals``: ``goals`` is open only on the listed
latency goal (``bench_max_event_to_rank_cycles``, 103 cycles against 14,
``signoff/pending``), and both power goals passed. The following table
compares the strip's figures with release 1.1 (R28).

=======================================  ===========  ===========  =========
Figure                                   R28          R36          Limit
=======================================  ===========  ===========  =========
Power, workload, SS (mW)                 253.53       189.11       221
Of which partitions (mW)                 248.54       184.17
Of which PLL estimate (mW)               3.00         3.00
Of which spine's cells (mW)              1.99         1.94
Setup, func SS (ps)                      +6.9         +6.6         0
Hold, func FF (ps)                       +5.3         +5.4         0
Hold, shift FF (ps)                      +5.0         +5.2         0
Static IR, VDD                           1.18%        0.87%        1.2%
Static IR, VSS                           1.15%        0.85%        1.2%
Worst slew, SS (ps)                      303.9        310.2        320
Cell area, spine (um2)                   3,123.8      3,083.0
Wire length (um)                         285,304      271,176
Signal nets                              23,706       23,527
Opens, violations, shorts                0            0            0
Timed endpoints                          20,563       20,571
Exceptions                               25           27
Mutants, all / control                                30 of 30,
                                                      19 of 20
Coverage, lines / branches                            99.70%,
                                                      98.20%
=======================================  ===========  ===========  =========

The strip's groups at SS (sign-off) and TT (``make power-breakdown``) are
given in the following table.

============================  ============  ============  ============  ============
Group (mW)                    SS, R28       SS, R36       TT, R29       TT, R36
============================  ============  ============  ============  ============
Internal                      1.11          1.10          1.26          1.25
Switching                     0.38          0.37          0.49          0.48
Leakage                       0.50          0.46          0.07          0.06
Clock network                 1.20          1.18          1.10          1.08
Sequential                    0.62          0.62          0.65          0.64
Combinational                 0.17          0.14          0.07          0.07
Macro, of which partitions    248.54        184.17        259.48        194.60
Macro, of which PLL estimate  3.00          3.00          3.00          3.00
Total                         253.53        189.11        264.30        199.40
============================  ============  ============  ============  ============

The spine's units at SS are given in the following table.

====================  ============  ============
Unit                  R28 (mW)      R36 (mW)
====================  ============  ============
Merge                 0.29          0.28
Ranked list           0.37          0.36
Ring master           0.08          0.08
Clock and reset, PLL  0.00          0.00
Port buffers          0.04          0.03
Clock tree            1.20          1.18
PLL estimate          3.00          3.00
Partitions            248.54        184.17
Total                 253.53        189.11
====================  ============  ============

What moved, and why:

- Power and static IR fell with the partitions' power (8 x 23.02 against
  8 x 31.07 mW), since the partitions draw nearly all of the current
  through the strip's grid. The spine's own cells moved by 0.05 mW.
- The two new exceptions and eight new timed endpoints are the PLL's
  configuration pins (``doc/pll.rst``).
- The worst slew rose from 303.9 to 310.2 ps, within 320 ps, and the wire
  length fell by 14,128 um; both moved with the new placement and routing
  around the changed corridor and were not traced further.
- Setup and hold moved within 0.5 ps. The worst setup path is inside the
  spine (``u_merge.select_units[3]`` to ``u_list.match_change``), the worst
  hold path inside the ring master at FF in func and, in shift, from
  ``fev_data[1016]`` into ``u_pg3``.

4 Own Checks
============

Own checks (``make -k checks checks-selftest checks-strip-selftest``,
``CHECKS_THREADS=5``, in ``make signoff``) all passed, and each self-test
rejected its bad inputs. The results are given in the following table.

=======================  ===================================================
Check                    R36
=======================  ===================================================
Flat timing              pass in all four mode and corner sessions
Insertion and skew       pass: insertion 450.6 ps against 595 ps; skew
                         across partitions 61.5 ps against 100 ps (R28:
                         475.8 and 91.9 ps)
Keep-out                 pass: no cell, strap or foreign signal wire inside
                         (R34 failed on one foreign net)
PLL supply drop          pass, 0.0075%
SLVT share               pass, 5.23% of 242,887 cells; partition 5.16% of
                         27,825
Scan shift               pass, 10 chains, 34,096 flops; partition 2 chains,
                         3,779 flops
Four-state run           pass at both levels
Partition floorplan      pass, utilization 52.5% of 19,244 um2
=======================  ===================================================

The keep-out passed with the corridor's new M4 opening. In R34 the foreign
net ``net3185`` ran on M4 along the last track inside the keep-out's north
edge (y = 146.784 to 146.808 um, over 3.1 um of the corridor's mouth), with
an M5 jog there; M4 was open over the whole corridor then. The floorplan
now opens M4 only in the lowest 1.2 um, where the PLL's nets jog above
their pins (the lock net at y = 138.9 um in R27 and R34), and the check
read no foreign shape inside on R36.

5 Hand-Off
==========

``make handoff`` (21:20 to 21:34) passed every read-back (``PASS: 0
misses`` in ten reports: GDS, LEF, netlist, SDC and model checks) on R36's
final databases.

6 Release Bars of the Strip
===========================

``signoff run signoff/sdd_strip.toml --release -j 12 --out
build/signoff/r36_strip_release`` ran on R36's layout after the strip's
recorded run, in the same clone (22:14 to 22:48). It ended::

  FAIL  goals        3 of 4 items passed, 0 s
          fail bench_max_event_to_rank_cycles: 103 (at most 14) [open: ...]
  PASS  faults       1 of 1 items passed, 160 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF FAIL sdd_strip (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt

With ``--release`` an item listed in ``signoff/pending`` fails instead of
staying open, so the latency goal, and only it, fails, as in release 1.1:
every other check passed, ``faults`` and ``record`` (26 figures within
their tolerance of ``runs/signoff.csv``) among them.

The port slack table (``doc/port_slack.rst``) was made again on R36's
layout by ``make port-slack-strip RUN=R36 CHECKS_THREADS=2`` (22:30 to
22:40): every partition port has non-negative flat slack in both modes, the
least +5.7 ps of hold at FF in shift on ``fev_data`` (R27: +8.8 ps).

7 Open
======

- The latency goal stays listed (``signoff/pending``); the strip is not
  signed off.
- The partition's clock slew at TT (58.0 ps against 60 ps) has the least
  margin of the release. The pin's leaf net ``clknet_3_2_0_ring_clk``
  runs from a ``BUFx12`` at (81.2, 22.7) um to five ring registers and to
  the ring reset synchronizer's two stages at the south edge, 82 um of
  wire, 41 um of it on M3. R34 and R36 placed and routed it alike (81.8
  and 81.6 um of wire, read from both final databases after the run), so
  the 3.8 ps between them come from elsewhere; that was not traced.
- The strip's global-route stage ended 8.8 ps short of setup, which the
  routed ECO recovered; the cause was not traced.
- The register banks, the clock tree's drive and the leakage off critical
  paths, which R29 lists as further causes (together under 2 mW a
  partition, ``make power-breakdown``'s causes table), were not taken up,
  since the first attempt met both power goals.
