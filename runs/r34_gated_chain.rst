.. ============================================================================
.. r34_gated_chain.rst -- make signoff with gated SRAM clocks, both levels
.. ============================================================================

=================================================
R34 Chain with Gated SRAM Clocks
=================================================

1 Run
=====

R34 started from an empty build folder, in a clean clone of the project at
``4859f5d``, and ran ``make signoff`` once, to its end, with no stage run
outside make and no restart. It is the first whole chain with each SRAM's
clock gated by its chip enable (R31), the partition's trunk spacing, the
ECO's slew swaps, the flop moves and the per-load tie cells (R31, R32 and
R33), the PLL's configuration checks and their exception, and the strip's
routed repair without buffering (R30). ``make handoff`` ran beside the
strip's sign-off. The table below lists what ran; the times are on
2026-12-25.

================================================================  ===========  ==================  ========================================
Command                                                           Commit       Wall time (UTC)     Result
================================================================  ===========  ==================  ========================================
``make -j2 signoff THREADS=8 STRIP_THREADS=10 SIGNOFF_JOBS=5``    ``4859f5d``  16:58 to 19:24      partition SIGNOFF FAIL (28 passed,
                                                                                                   ``electrical`` failed);
                                                                                                   strip SIGNOFF FAIL (28 passed,
                                                                                                   ``levels`` failed, ``goals`` open);
                                                                                                   own checks: keep-out failed
``make handoff HANDOFF_THREADS=4 STRIP_THREADS=4``                ``4859f5d``  18:32 to 18:46      every read-back passes
``make check-floorplan-pg``                                       ``4859f5d``  18:31               pass, utilization 52.5%
``make image-pg image-strip THREADS=4 STRIP_THREADS=4``           ``4859f5d``  18:50               routed pictures
================================================================  ===========  ==================  ========================================

The release bars (``signoff run --release``) were not run on R34, because
its partition failed a check. The floorplan check and the pictures ran
outside ``make signoff``, in the same clone after the stages that they
read.

2 Partition
===========

The partition was built from its synthesis (16:58) to GDS (17:25) and its
views (17:29). ``signoff run`` ended ``SIGNOFF FAIL sdd_port_group (not
signed off): 28 passed; failed: electrical`` (17:48)::

  fail slew/func/SS: 2 pins over; worst _41840_/A 0.3317 ns (at most 0.32), _41584_/A 0.3316 ns (at most 0.32)

Both pins are loads of ``net3608``, a ``BUFx2`` placement buffer with 28 fF
of wire whose detailed route gave 15% more slew than the global-route
stage's estimate. The ECO made nine drivers SLVT and could not help this
one, which already was. R35 rebuilt the partition with the global-route
stage's slew margin at 20% and passed ``electrical`` (R35's record). Every
other check passed, ``power`` and ``goals`` among them. The following table
compares the partition's sign-off figures with release 1.1 (R28).

=======================================  ===========  ===========  =========
Figure                                   R28          R34          Limit
=======================================  ===========  ===========  =========
Power, workload, SS (mW)                 31.07        22.99        27.0
Setup slack, SS (ps)                     +5.4         +4.4         0
Hold slack, FF (ps)                      +7.6         +8.7         0
Clock skew (ps)                          71.1         42.7
Port skew (ps)                           35.9         15.4         47.05
Clock slew, TT (ps)                      44.6         54.2         60
Static IR, worst net                     0.41% VSS    0.54% VDD    0.8%
Cells at synthesis                       26,013       26,018
Cell area (um2)                          3,932.7      3,863.8
Wire length (um)                         245,379      242,125
Die area (um2)                           19,897       19,897       20,400
Utilization after placement                           52.5%        50 to 56%
=======================================  ===========  ===========  =========

The power by group at SS (sign-off) and at TT (``scripts/power_breakdown.py``
on R34's build, outside make) is given in the following table, against
R29's figures for release 1.1.

===========================  ==========  ==========  ==========  ==========
Group (mW)                   SS, R28     SS, R34     TT, R29     TT, R34
===========================  ==========  ==========  ==========  ==========
Internal                     19.53       11.76       20.43       12.62
Switching                    3.07        2.76        3.82        3.48
Leakage                      0.98        0.98        0.69        0.69
Macro estimates              7.50        7.50        7.50        7.50
Total                        31.07       22.99       32.44       24.29
Of which macros (SRAMs)      22.83       15.02       22.83       15.02
Of which clock network       2.54        2.44        2.81        2.69
Of which sequential          3.24        3.20        3.86        3.80
Of which combinational       2.46        2.33        2.94        2.77
===========================  ==========  ==========  ==========  ==========

The power by unit at SS is given in the following table (units as R29's
record defines them).

======================  ============  ============
Unit                    R28 (mW)      R34 (mW)
======================  ============  ============
Credit monitors         1.65          1.65
Ingress and arbiter     0.14          0.13
Hash                    1.31          1.29
Exchange table          1.94          1.78
Initiator totals        0.07          0.08
Candidate queue         0.30          0.30
Ring node               0.30          0.30
Clock tree              2.54          2.44
SRAMs, Liberty          15.33         7.52
SRAMs, estimate         7.50          7.50
Total                   31.07         22.99
======================  ============  ============

The SRAMs' Liberty power fell from 15.33 to 7.52 mW. Each macro's clock pin
now toggles only in the cycles where it is enabled, and its internal power
follows the enable's duty (way 0 at 0.707, ways 1 to 3 at 0.586, 0.527 and
0.512, the totals SRAM at 0.007). The five gates cost 9.9 uW. The exchange
table's own cells fell by 0.16 mW, with 7,373 cells against 7,759, and the
clock tree by 0.10 mW, in which the five gates replace R28's five SRAM
clock buffers. The cause of the exchange table's change was not traced. The hold slack and the clock
figures moved with the new tree (trunk spacing and moved flops): the
routed skew fell from 71.1 to 42.7 ps and the port skew from 35.9 to 15.4
ps, while the clock slew at TT rose to 54.2 ps, within its 60 ps. The
worst static drop rose from 2.58 to 3.42 mV. It lies on ``VDD`` at
x = 138.5 um, in the channel between the SRAM columns, where R28's worst
node also lay. The new tree put two ``BUFx16f`` branch buffers there, and
the cells within 8 um of the node draw 0.299 mW against R28's 0.255 mW,
while the partition's total fell by a quarter.

3 Strip
=======

The strip's stages ran from 17:30 (floorplan, on the partition's routed
views) to 18:30 (GDS). They are given in the following table, with the
figures of each stage's own timing summary.

=====================  ==========  ==========  ==========  =========================================
Stage                  Ended       Setup SS    Hold FF     Other
=====================  ==========  ==========  ==========  =========================================
Placement              17:35
Clock tree             17:45       +1.2 ps     -3.0 ps
Global route, func     17:51       +5.9 ps     +1.3 ps     after its repair
Global route, shift    17:52                   +4.5 ps     after its repair
Detailed route         18:05
ECO, functional        18:12       +5.6 ps     +6.5 ps     from -14.6 ps; 4 column delay buffers,
                                                           9 cells added, 10 resized, 33 nets routed
                                                           again
ECO, shift             18:17                   +6.5 ps     from -3.7 ps; 1 cell added, 4 nets routed
                                                           again
ECO, closing round     18:25       +5.7 ps     +6.5 ps     no stop: the routed repair skips buffering
Final stage and GDS    18:30
=====================  ==========  ==========  ==========  =========================================

The closing round ran once, without ``RSZ-0074``, for the first time in a
chain since R25. The strip's run with ``--record`` (18:31 to 19:24) ended
``SIGNOFF FAIL sdd_strip (not signed off): 28 passed; failed: levels; open:
goals``. ``levels`` failed because the partition's report says FAIL;
``goals`` is open only on the listed latency goal, and both power goals
passed. The figures that it wrote to ``runs/signoff.csv`` in R34's clone
were not committed, since R34 is no release. The table below compares the
strip's figures with release 1.1 (R28).

=======================================  ===========  ===========  =========
Figure                                   R28          R34          Limit
=======================================  ===========  ===========  =========
Power, workload, SS (mW)                 253.53       188.89       221
Of which partitions (mW)                 248.54       183.96
Of which PLL estimate (mW)               3.00         3.00
Of which spine's cells (mW)              1.99         1.94
Setup, func SS (ps)                      +6.9         +5.7         0
Hold, func FF (ps)                       +5.3         +6.5         0
Hold, shift FF (ps)                      +5.0         +6.5         0
Static IR, VDD                           1.18%        0.87%        1.2%
Static IR, VSS                           1.15%        0.85%        1.2%
Worst slew (ps)                          303.9        301.9        320
Signal nets                              23,706       23,532
Opens, violations, shorts                0            0            0
Timed endpoints                          20,563       20,571
Exceptions                               25           27
=======================================  ===========  ===========  =========

The strip's power fell with its partitions' (8 x 22.99 against 8 x 31.07
mW), and its static drop with it, since the partitions draw nearly all of
the current through the strip's grid. The spine's own cells moved by 0.05
mW. The worst setup path is inside the spine
(``u_merge.select_units[30]`` to ``u_list.match_change``), the worst hold
path inside the list at FF in both modes. The two exceptions and eight
timed endpoints are the PLL's configuration pins (``doc/pll.rst``).
Mutants 30 of 30 and 19 of 20 in control logic, coverage 99.70% of lines
and 98.20% of branches, DRC without a judged marker and every bench run
passed.

4 Own Checks
============

Own checks (``make -k checks checks-selftest checks-strip-selftest``,
``CHECKS_THREADS=5``, in ``make signoff``) failed on the keep-out alone;
each self-test rejected its bad inputs. The results are given in the
following table.

=======================  ===================================================
Check                    R34
=======================  ===================================================
Flat timing              pass in all four mode and corner sessions
Insertion and skew       pass: insertion 454.0 ps against 595 ps; skew
                         across partitions 61.6 ps against 100 ps (R28:
                         475.8 and 91.9 ps)
Keep-out                 fail: ``net3185`` has an M5 shape at (422.064,
                         146.784) to (422.088, 146.952) um, 0.026 um inside
                         the corridor's north edge
PLL supply drop          pass, 0.0075%
SLVT share               pass, 5.28% of 242,508 cells; partition 5.22% of
                         27,777
Scan shift               pass, 10 chains, 34,096 flops; partition 2 chains,
                         3,779 flops
Four-state run           pass at both levels
=======================  ===================================================

The skew across partitions fell by 30 ps with the partition's trunk
spacing, which brought each partition's routed tree close to its
estimate. The keep-out miss is the kind that R18 found (one foreign net
0.026 um inside the corridor's mouth). ``net3185`` runs from a ``BUFx3``
placement buffer at x = 476.5 um to a load at x = 357.6 um, both at
y = 133 um, and passes over the keep-out's north edge. Its M5 shape there
is 0.024 um wide and 0.168 um long and starts 0.026 um below that edge. The corridor is open on M4 and M5
at its north edge for the PLL's nets, and a foreign net's M5 shape can end
just inside it. No change was made for it in this run.

5 Hand-Off
==========

``make handoff`` (18:32 to 18:46) passed every read-back (``PASS: 0
misses`` in ten reports). It ran on a layout whose partition failed
``electrical``, so it is no release.

6 Not Run
=========

The release bars were not run, and R34 is not a release. A release at the
flow of ``2508ebe`` (R35's slew margin) needs one ``make signoff`` from an
empty build folder, then ``signoff run --release`` at both levels.
