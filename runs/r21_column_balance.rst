.. ============================================================================
.. r21_column_balance.rst -- the four columns' clk pins balanced on the
.. routed extraction, strip ECO and sign-off again
.. ============================================================================

=====================================
R21 Column Balance on the Routed Tree
=====================================

1 Run
=====

R21 made the strip's ECO, final stage and GDS again on R20's routed
database, in the same copy of the project and build folder as R20, with the
ECO of commit ``bbc5ed0``. The stages before the ECO follow their inputs'
checksums and are R20's.

=================================================================  ===========  ===================
Command                                                            Commit       Wall time (UTC)
=================================================================  ===========  ===================
Trial session on R20's final database (balance, no routing)        ``3de5545``  11:15 to 11:27
``make gds-strip image-strip STRIP_THREADS=8`` (R21a)              ``3de5545``  11:16 to 11:50, failed
``make gds-strip image-strip STRIP_THREADS=8`` (R21)               ``bbc5ed0``  11:58 to 12:40
``signoff run signoff/sdd_strip.toml --record -j 6``               ``bbc5ed0``  12:41 to 13:58
``make -k flat-timing-strip clock-strip`` and three more checks    ``bbc5ed0``  12:41 to 13:06
``make handoff STRIP_THREADS=8``                                   ``bbc5ed0``  14:25 to 15:06, failed
=================================================================  ===========  ===================

The times are on 2026-12-24. The own checks were ``flat-timing-strip``,
``clock-strip``, ``keepout-strip``, ``pll-ir-strip`` and ``slvt-strip``, at
``CHECKS_THREADS=4``. R21a stopped in the final stage's supply
check: ``supplies: 18 supply pins on no net, first clk_balance_0_05400/VDD``.
The column balance had marked its new buffers as held before the ECO's
``global_connect``, and ``global_connect`` leaves held instances alone (a
session on R21a's database connected the pin once the mark was lifted).
``bbc5ed0`` joins each buffer's supplies before holding it; R21 then ran
the ECO again from its start and gave the same balance and repair figures.

2 Cause
=======

R20's own clock script found 133.0 ps of skew across the partitions, with
the east partitions' clk pins 24 to 30 ps earlier than the west ones,
while the tree stage and global routing had estimated the taps within 3.8
and 6.4 ps. The routed database's DEF shows why (R20, length by layer and
via count of each trunk net, read by a scratch script):

==========================  ===================================  ======
Net                         Length by layer (um)                  Vias
==========================  ===================================  ======
``clk_repeat_west_out``     M2 5.8, M3 2.7, M4 96.9, M5 2.1,     152
                            M6 4.4
``clk_quarter_west_out``    M2 7.5, M3 7.2, M4 204.3, M5 1.7,    157
                            M6 2.2
``clk_repeat_east_out``     M3 0.3, M4 106.3                     8
``clk_quarter_east_out``    M3 0.3, M4 213.8                     10
==========================  ===================================  ======

The west trunk runs along the spine's middle beside the ``ref_clk``
chain, whose repeaters stand on the same row from the west end to the PLL
(``ref_clk_repeat_1_out``: 105.8 um of M4, 58 vias). With the trunk's
double spacing, the router took the west nets down to M2 and M3 in short
jogs. On R20's routed extraction the columns' clk pins arrived at 226.9,
246.9, 194.5 and 193.8 ps at SS (nominal, mean of early and late), a
spread of 53.1 ps. In R19, without the spacing rule, the west nets were
straight and the east quarter net had 58 vias.

3 Change
========

The ECO's functional round now measures each column's clk pins on the
routed extraction and puts ``BUFx2_ASAP7_75t_SL`` delay buffers behind the
tap of each early column, driving the tap's former loads, until the column
is within half a buffer of the latest one (``FLW-0121``, ``FLW-0122``,
report ``6_3_eco_func_balance.txt``). The latest column, column 1, holds
661 of the top's 697 tree sinks and is not moved, so the insertion and
the top's mean arrival stay. The cause in the tree stage (the ``ref_clk``
chain on the trunk's row) is not changed in this run: that needs the strip
from its clock tree again, about three hours before sign-off.

======  ========  =======================  =========================
Column  Buffers   Left at SS               Left at FF (against col 1)
======  ========  =======================  =========================
0       1         3.9 ps early             9.1 ps early
1       0         (target, 246.9 ps)
2       4         6.9 ps late              11.3 ps early
3       4         6.2 ps late              12.2 ps early
======  ========  =======================  =========================

The west delay is mostly wire and the buffers' is mostly cell, so the two
corners balance differently; the skew limit is judged at SS.

4 Stages
========

====================  ==========  ==========  =========================================
Stage                 Setup SS    Hold FF     Other
====================  ==========  ==========  =========================================
Routed (R20's)        -24.6 ps    -5.4 ps     routed database's own extraction
Columns balanced      -24.6 ps    +4.3 ps     9 delay buffers
ECO, func round       +5.8 ps     +5.4 ps     15 cells added, 13 resized, 63 nets
                                              routed again (17 min, 0 violations)
ECO, shift round                  +5.1 ps     1 cell added, 2 resized, 8 nets routed
                                              again (7 min, 0 violations)
Final, GDS                                    12:40
====================  ==========  ==========  =========================================

The trial session on R20's final database, with the same balance and no
repair, read setup +8.2 ps and hold +5.4 ps in func after the balance, as
before it.

5 Sign-Off
==========

The full run with ``--record`` ended ``SIGNOFF OPEN sdd_strip (not signed
off): 29 passed; open: goals``. ``runs/signoff.csv`` now holds its figures.

=======  ======  ==========  ==========
Mode     Corner  Setup       Hold
=======  ======  ==========  ==========
func     SS      +8.2 ps     +28.4 ps
func     TT      +182.9 ps   +13.9 ps
func     FF      +243.4 ps   +5.4 ps
shift    SS      +4239.9 ps  +27.4 ps
shift    TT      +4367.0 ps  +13.9 ps
shift    FF      +4440.3 ps  +3.2 ps
=======  ======  ==========  ==========

``electrical``, ``clocks``, ``constrained``, ``lvs``, ``routing``,
``drc`` (no judged marker on the deck's 430 of 2,150 windows), ``ir`` (1.18%),
``power`` (253.56 mW), ``faults``, ``mutants`` and ``levels`` pass. The
only open check is the listed latency goal. The ``--release`` run was not
made on R21 (section 7).

6 Own Checks
============

=======================  =================================================  ==========================
Check                    R21                                                R20
=======================  =================================================  ==========================
Flat timing              **fails**: setup -1.9 ps at SS in func (TNS        setup +6.2 ps; hold -4.6
                         -3.7 ps) on port 3's ``fev_valid`` into            ps FF func, -15.2 ps SS
                         ``u_arbiter.last[0]`` of ``u_pg1`` and ``u_pg5``;  shift, -24.9 ps FF shift
                         hold -9.7 ps at FF in shift (TNS -1,662.5 ps) on   (TNS -10,335 ps)
                         ``crd_data`` into ``g_credit[1].u_credit.sent``
                         of ``u_pg1`` and ``u_pg5``; hold +3.6 ps FF func,
                         +13.3 ps SS shift
Insertion and skew       **pass**: insertion 519.0 ps against 595 ps;       505.7 ps; skew 133.0 ps
                         skew 89.1 ps against 100 ps (latest in ``u_pg6``,
                         earliest in ``u_pg5``); tap to tap 13.2 ps
                         nominal against the plan's 30 ps
Keep-out                 pass, clear                                        clear
PLL supply drop          pass, 0.0075%                                      0.0075%
SLVT share               pass, 5.10% of 249,607 cells                       5.09%
=======================  =================================================  ==========================

Worst flat paths across the partition boundary (``flat_timing.py``,
slack in ps):

::

  func   SS  setup     -1.9  fev_valid[23] -> u_pg5/u_arbiter.last[0]$_SDFFE_PN1P_/D
  func   SS  setup     -1.9  fev_valid[7] -> u_pg1/u_arbiter.last[0]$_SDFFE_PN1P_/D
  func   SS  hold      29.4  u_pg1/u_queue.entries[37]$_DFFE_PP_/QN -> u_merge.g_stream[1].u_input.spare_units[29]$_DFF_P_/D
  func   FF  hold      10.6  crd_data[23] -> u_pg1/g_credit[1].u_credit.sent[1]$_SDFF_PN0_/D
  shift  SS  hold      13.3  fev_valid[27] -> u_pg6/u_arbiter.ready[3]$_SDFF_PN0_/D
  shift  FF  hold      -9.7  crd_data[23] -> u_pg1/g_credit[1].u_credit.sent[1]$_SDFF_PN0_/D
  shift  FF  hold      -9.6  crd_data[87] -> u_pg5/g_credit[1].u_credit.sent[1]$_SDFF_PN0_/D

The balance closed the skew and most of the flat hold gap: R20's gap
between flat timing and sign-off came partly from the mean register
arrival, which flat timing takes over every register of both levels, and
with the columns within 7 ps the partitions' registers and the top's now
share one mean. Both remaining flat misses fall on column 1's partitions
(``u_pg1`` and ``u_pg5``), which the balance did not move and whose clk
pins stay the latest at FF by 9 to 12 ps (section 3): port 3's
``fev_valid`` setup at SS, and the ``crd_data`` hold at FF in shift,
where sign-off's view of the same pins reads +3.2 ps. Not measured
alone: how much of each is the FF imbalance and how much the flat
reference. The next steps are to move the ``ref_clk`` chain off the
trunk's row in the tree stage, so that the routed trunk matches its
estimate at both corners, and to balance the columns at FF as well as SS.

The routed strip's picture is ``runs/sdd_strip_routed_r21.png``, written
by the flow (``6_image.log``).

7 Hand-Off and Not Run
======================

``make handoff`` on R21's database (build folder of the copy) ended with
``FAIL: 2 misses`` in the SDC read-back; the GDS, LEF, netlist and model
read-backs passed (``PASS: 0 misses``). The self-contained SDC is judged
against the project's own within 1.0 ps of worst slack, and it missed on
setup at TT and FF in func, where the slack is large:

::

  MISS func   TT setup WNS    181.5 ps (own SDC    182.9)
  MISS func   FF setup WNS    245.6 ps (own SDC    243.4)
  ok   func   SS setup WNS      8.2 ps (own SDC      8.2)
  ok   shift  FF hold  WNS    -10.8 ps (own SDC    -11.0)  TNS -3847.4 ps (own SDC -4131.9)

The self-contained SDC names one reference register for the port budgets,
where the procedure that the project's SDC sources picks the register nearest
the mean at every corner. The differences of 1.4 and 2.2 ps came with the
column balance, which moved the arrivals at FF and TT differently from SS;
this was not traced further. The read-back's session also reads hold at FF
in shift at -10.8 ps with the hand-off SDC and -11.0 ps with the project's,
near the flat figure of section 6 (-9.7 ps) and below sign-off's +3.2 ps;
how that session times the partitions was not checked in this run. R19's
hand-off (release 1.0) passed every read-back.

The strip's ``--release`` run and a ``make signoff`` from a clean checkout
were not made on R21: the session had no room for another two-hour run
after the record run.
