.. ============================================================================
.. r29_power_breakdown.rst -- where the workload power of release 1.1 goes,
.. at both levels, before any change
.. ============================================================================

==========================================
R29 Power Breakdown of Release 1.1
==========================================

1 Run
=====

R29 reads R28's build of release 1.1 (``ab36111``) and changes nothing in
it. The SS figures are R28's, from each level's
``build/signoff/NAME/report.json`` and ``power/instances.tsv``. The TT
figures, the sums by unit and the estimates are R29's, made by
``scripts/power_breakdown.py`` and ``scripts/power_corner.tcl`` at
``830d7c0``::

  make power-breakdown RUN=R29 SIGNOFF_RUN=R28 POWER_BUILD=<R28 build> CHECKS_THREADS=1

The script ran four OpenROAD sessions of one thread each, partition and
strip at SS and at TT, from 14:40 to 14:48 on 2026-12-25 (7 min 06 s, peak
memory 2.9 GB). Each session reads what sign-off's power run of that level
read: the final database (``layout/final.odb``), the extraction
(``parasitics/``), the port loads
(``power/ports.sdc``) and the workload activity, which is read from
``build/signoff/NAME/activity/activity.tcl``. The cell libraries are the
kit's RVT, LVT and SLVT NLDM files of the session's corner, the files that
sign-off's ``power.tcl`` lists for SS.

- The kit has the SRAM views at one corner only, so both corners read the
  copies that sign-off's power run read (``power/macro0.lib`` and
  ``macro1.lib``), in which the clock-to-output arcs are made
  combinational. The strip's TT sessions read the partition's TT view
  (``build/sdd_port_group/views/sdd_port_group_tt.lib``) and
  ``views/core_pll_tt.lib`` with the same edit. At SS the edited views
  equal sign-off's copies byte for byte.
- The build has one extraction for each level. Sign-off's ``SS.spef``,
  ``TT.spef`` and ``FF.spef`` are one file (same checksum), extracted with
  the kit's rules, and the TT sessions read ``TT.spef``.
- At SS the session's instance table equals sign-off's for every instance
  (282,129 in the partition, 1,490,494 in the strip), and the script's sums
  of sign-off's table give each power figure of ``report.json`` within
  1e-6 mW. Both comparisons were seen to fail on a bad input: a copy of
  sign-off's table with one instance raised by 1% stopped the script with
  ``SS session gives 1.439e-06 W for u_hash.s1_key[0]$_DFFE_PP_, sign-off
  1.453e-06 W``, and a copy of ``report.json`` with the clock figure raised
  by 0.01 mW stopped it with ``sign-off's table sums to 2.538514 mW for
  clock_power_mw, its report says 2.548514``.

The TT figures are the project's own measurement, not the sign-off
command's, which measures power at SS only.

2 Power Groups
==============

The following table gives sign-off's power groups of the partition at SS
(R28) and the same groups from R29's own run at TT. Internal, switching and
leakage power are the Liberty figures of cells and SRAMs. The macro group
adds 1.5 mW for each SRAM (``macro_mw`` in
``signoff/sdd_port_group.limits.toml``) to the SRAMs' Liberty power.

==========================  ============  ============
Group                       SS, R28 (mW)  TT, R29 (mW)
==========================  ============  ============
Internal                    19.53         20.43
Switching                   3.07          3.82
Leakage                     0.98          0.69
Clock network               2.54          2.81
Sequential                  3.24          3.86
Combinational               2.46          2.94
Macro                       22.83         22.83
Macro, of which estimates   7.50          7.50
Total                       31.07         32.44
==========================  ============  ============

The macro group is 15.33 mW of Liberty power in the five SRAMs and the 7.50
mW of estimates. The SRAM views are the same at both corners, so the group
hardly changes with the corner. The cells themselves take 8.24 mW at SS and
9.61 mW at TT: the TT libraries are at 0.7 V against 0.63 V, and their
leakage at 25 C is lower than at 100 C.

The strip's groups are given in the next table.

============================  ============  ============
Group                         SS, R28 (mW)  TT, R29 (mW)
============================  ============  ============
Internal                      1.11          1.26
Switching                     0.38          0.49
Leakage                       0.50          0.07
Clock network                 1.20          1.10
Sequential                    0.62          0.65
Combinational                 0.17          0.07
Macro                         251.54        262.49
Macro, of which partitions    248.54        259.48
Macro, of which PLL estimate  3.00          3.00
Total                         253.53        264.30
============================  ============  ============

Each partition enters the strip as a hardened block whose view carries no
power. Sign-off adds to each of the eight copies the power of the
partition's own run, which is the default of ``macro_mw`` for a hardened
block (``signoff help layout``, ``[power]``), and says so in its report::

  "each sdd_port_group counts with the 31.07 mW of its own run",
  "the power of core_pll is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates"

The strip's macro group at SS is therefore 8 x 31.07 = 248.54 mW for the
partitions, the PLL's 3.00 mW estimate (``macro_mw`` in
``signoff/sdd_strip.limits.toml``) and 0.001 mW of switching power in the
PLL's view. The spine's own cells take 1.99 mW. The partitions count with
the partition bench's workload (49,108 events in 105,800 cycles), not with
the strip bench's traffic (3,000 events in 6,000 cycles for each partition).
R29's TT figure for the strip is built the same way, with R29's partition
figure at TT: 8 x 32.44 = 259.48 mW, 3.00 mW for the PLL and 1.82 mW for the
spine.

3 Power by Unit
===============

The instance tables were summed by unit. The netlist is flat, so the unit
of a cell was found as follows.

- Registers, clock gates and SRAMs keep hierarchical names and take the
  unit of their name's prefix (``g_credit[i]``, ``u_table`` and so on).
- The clock tree is every cell that sign-off's power run put in the clock
  group, as its ``power/clocks.log`` lists them: tree, leaf, delay and SRAM
  clock buffers, the spine's trunk and the clock gates.
- Fill, tap and decap cells are found by their cell.
- Every other cell (``_NNN_`` logic, ``place*``, ``hold*``, ``wire*`` and
  the like) takes the unit of the nearest named cell in its fan-out,
  counted in cells through the database's nets, clock pins left out. At
  equal distance the unit that most of its neighbours hold wins, then the
  first by name.
- A cell whose fan-out reaches no named cell, because it drives only output
  ports or partition pins, takes the unit of the nearest named cell in its
  fan-in by the same rule. Cells found neither way are the strip's buffers
  between its ports and the partitions' pins.

In the partition 3,788 cells were named, 24,317 went by fan-out and 169 by
fan-in. In the strip 3,871 were named, 13,042 went by fan-out, 196 by fan-in
and 2,637 are port buffers (2,304 of them on ``fev_data``). The script
writes each instance's unit and rule to ``NAME_units.tsv``. The partition's
units are given in the following table, at SS from R28's table and at TT
from R29's.

===================  ===========================  ======  =========  ============  ============
Unit                 RTL module                   Cells   Registers  SS, R28 (mW)  TT, R29 (mW)
===================  ===========================  ======  =========  ============  ============
Credit monitors      ``credit_monitor``           8,186   1,296      1.65          1.94
Ingress and arbiter  ``port_ingress``,            1,358   266        0.14          0.16
                     ``event_arbiter``
Hash                 ``exchange_hash``            3,047   107        1.31          1.62
Exchange table       ``exchange_table``           7,759   940        1.94          2.34
Initiator totals     ``initiator_totals``         2,836   373        0.07          0.07
Candidate queue      ``candidate_queue``          1,624   261        0.30          0.34
Ring node            ``ring_node``, ``sync_2ff``  3,449   536        0.30          0.34
Reset synchronizers  ``reset_sync``               10      4          0.00          0.00
Clock tree                                        366                2.54          2.81
SRAMs, Liberty       ``sram_256x128``,            5                  15.33         15.33
                     ``sram_256x64``
SRAMs, estimate                                                      7.50          7.50
Fill, tap, decap                                                     0.00          0.00
Total                                             28,640  3,783      31.07         32.44
===================  ===========================  ======  =========  ============  ============

The SRAMs take 22.83 of the partition's 31.07 mW (73%) and the clock tree
2.54 mW. Of the 5.70 mW in the units' own cells, the exchange table (its
pipeline, without the ways' SRAMs), the credit monitors and the hash take
4.90 mW. The credit monitors' power is mostly their registers' clock pins
(1.41 mW), although their registers hardly change in the workload
(section 6). The hash's is mostly logic: its 107 registers' clock pins take
0.13 mW of its 1.31 mW.

The spine's units are given in the next table.

====================  ==============================  ======  =========  ============  ============
Unit                  RTL module                      Cells   Registers  SS, R28 (mW)  TT, R29 (mW)
====================  ==============================  ======  =========  ============  ============
Merge                 ``candidate_merge``,            5,062   1,198      0.29          0.27
                      ``candidate_input``,
                      ``candidate_premerge``
Ranked list           ``ranked_list``                 10,112  2,391      0.37          0.33
Ring master           ``ring_master``, ``sync_2ff``   1,845   274        0.08          0.09
Clock and reset, PLL  ``clock_reset``, ``core_pll``,  90      8          0.00          0.00
                      ``reset_sync``
Port buffers                                          2,637              0.04          0.03
Clock tree                                            721                1.20          1.10
PLL estimate                                                             3.00          3.00
Partitions            ``sdd_port_group``              8                  248.54        259.48
Fill, tap, decap                                                         0.00          0.00
Total                                                 20,475  3,871      253.53        264.30
====================  ==============================  ======  =========  ============  ============

Of the spine's own 1.99 mW at SS, the clock tree takes 1.20 mW. Its 721
cells include 491 tree buffers (0.49 mW), 97 trunk and port buffers (0.26
mW) and 50 clock gates. At SS 0.24 mW of the tree buffers' power is
leakage.

4 SRAM Enables
==============

Each SRAM's enable duty is the static probability of its ``ce_in`` pin in
the workload annotation (``activity.tcl``). The workload runs without cell
delays, so ``ce_in`` changes only at clock edges, and the fraction of time
for which it is high equals the fraction of edges at which it is high. The
clock pin's power is what the SRAM loses in R29's session when the
activity of its ``clk`` pin is set to zero. The following table gives both.

===================================  ===============  ==========  ==========  ===============  ==============
SRAM                                 Cell             ``ce_in``   ``we_in``   ``clk`` pin      Liberty total
                                                      duty        duty        SS and TT (uW)   SS (uW)
===================================  ===============  ==========  ==========  ===============  ==============
``u_table.g_way[0].u_sram.u_macro``  fakeram_256x128  0.707       0.242       2,855.6          3,145.8
``u_table.g_way[1].u_sram.u_macro``  fakeram_256x128  0.586       0.122       2,855.6          3,120.7
``u_table.g_way[2].u_sram.u_macro``  fakeram_256x128  0.527       0.063       2,855.6          3,032.4
``u_table.g_way[3].u_sram.u_macro``  fakeram_256x128  0.512       0.048       2,855.6          3,042.6
``u_totals.u_sram.u_macro``          fakeram_256x64   0.007       0.005       2,855.6          2,984.8
===================================  ===============  ==========  ==========  ===============  ==============

The kit's view charges 1.345 pJ on every rising and every falling edge of
``clk``, whatever ``ce_in`` is: 2.69 pJ a cycle at the workload's 0.942 ns
gives 2,855.6 uW for each SRAM. The five clock pins take 14.28 mW, which is
93% of the SRAMs' Liberty power and 46% of the partition's 31.07 mW. The
rest is leakage (128.9 uW each) and the pins' switching.

A way SRAM is enabled in a read (``s1_valid``) or in its own write
(``s4_write[w]``), which never fall on the same edge, and on every edge
while the table is cleared after reset. ``ce_in`` minus ``we_in`` is 0.464
in each way, which equals the workload's event rate (49,108 events in
105,800 cycles). Each event writes exactly one way, and the four write
duties add up to 0.475 (0.465 from events, 0.010 from the 256 clearing
cycles). The design's 5 of 8 assumes an event in every slot (0.5) and
writes spread evenly (0.125 a way). The workload fills 93% of the slots,
and new exchanges take the lowest invalid way while a hit keeps its way, so
way 0 takes 52% of the writes: the ways run at 0.71, 0.59, 0.53 and 0.51,
0.58 on average. The totals SRAM is enabled only for an event whose charge
is nonzero (``s1_touch``) and for its write back. This workload has few
(0.2% of edges each), so it runs at 0.007.

5 Annotation
============

Sign-off's power run writes ``power/unannotated.txt``, the pins that were
left without activity from the workload. The file is empty at both levels:
0 of 104,080 pins in the partition and 0 of 73,127 in the strip (``power``
item ``annotated``: ``100 % (at least 95)``). Every signal and clock pin of
every cell with a Liberty view, the partitions' pins in the strip among
them, has the activity that the workload gave it, and none was propagated
or set by default. The spine's 1.99 mW therefore comes from the strip
bench's activity on the spine's own pins. R29's sessions counted 0 such pins
too, at SS and at TT.

6 Causes and Estimated Savings
==============================

The following table gives what each cause takes now and what removing it
could save, before any change, at SS from R28's tables and at TT from
R29's. A bound (<) assumes that every edge without a change can be stopped.

===========================  =========  =======  ======  =============  ======  =============
Cause                        Level      Cells    SS now  SS saving      TT now  TT saving
                                                 (mW)    (mW)           (mW)    (mW)
===========================  =========  =======  ======  =============  ======  =============
SRAM clock on every edge     partition  5 SRAMs  14.28   7.59           14.28   7.58
Registers with an enable     partition  1,446    1.60    < 1.51         1.94    < 1.85
Registers with an enable     spine      397      0.30    < 0.30         0.37    < 0.36
Registers without an enable  partition  687      0.76    < 0.73         0.93    < 0.89
Registers without an enable  spine      250      0.19    < 0.19         0.23    < 0.23
Clock tree, leaf buffers     partition  199      1.57    not estimated  1.79    not estimated
Clock tree, leaf buffers     spine      69       0.40    not estimated  0.45    not estimated
Clock tree, other cells      partition  167      0.97    not estimated  1.02    not estimated
Clock tree, other cells      spine      652      0.80    not estimated  0.65    not estimated
Hold buffers                 partition  2,217    0.11    < 0.11         0.14    < 0.14
Hold buffers                 spine      190      0.00    < 0.00         0.00    < 0.00
LVT and SLVT leakage         partition  7,267    0.19    0.12 to 0.17   0.02    0.02
LVT and SLVT leakage         spine      6,159    0.19    0.12 to 0.18   0.03    0.02
===========================  =========  =======  ======  =============  ======  =============

Each estimate was made as follows.

- SRAM clock. Gating each SRAM's clock with its ``ce_in`` saves (1 -
  ``ce_in`` duty) of its clock pin's power, less the gate's own. The gate is
  taken at the power of the busiest ICGx4 SLVT in the partition now
  (``u_table.u_s3_gate``, 3.0 uW at SS and TT). The five SRAMs give 0.84,
  1.18, 1.35, 1.39 and 2.84 mW. Over the eight partitions this is 60.7 mW
  of the strip's 253.53 mW at SS (24%).
- Registers. The clock pin's power of each register was measured as for the
  SRAMs, by setting its clock's activity to zero. Synthesis folded each
  enable into a multiplexer ahead of its register, so the enable's activity
  could not be read, and the output's change rate stands in for it. It is
  at most the load rate, so the saving is an upper bound, less one gate for
  each unit's bank. Registers already behind a clock gate (1,650 in the
  partition, 3,224 in the spine) are left out. The largest banks with an
  enable that do not change at all in the workload are the candidate
  queue's entries (256 registers, 0.27 mW) and each credit monitor's
  ``entries`` (128, 0.14 mW) and its ``longest`` and ``ended_length``
  (64, 0.07 mW). Registers without an enable load on every edge in the RTL
  and need an enable there first. Among them each credit monitor's
  ``accrued``, ``timer`` and ``pending`` (96, 0.11 mW) do not change in the
  workload either.
- Clock tree. Not estimated. The leaf buffers' switching power (0.71 mW of
  1.57 mW in the partition at SS) is set by the clock pins and wire they
  drive, and their internal power by their number and size. A figure needs a
  tree built with other settings and timed against the insertion and skew
  targets.
- Hold buffers. All 2,217 in the partition are RVT. Removing them is the
  bound, which needs the hold margin from elsewhere.
- Leakage. R29's session swapped each LVT and SLVT cell outside the clock
  tree to its RVT twin and read the leakage again. The upper figure is every
  cell swapped; the lower counts only the cells with more than 100 ps of
  setup slack in the session (5,858 in the partition, 5,403 in the spine).
  The session's slack is not sign-off's (below), so timing after a swap is
  not known.

At the strip, the partition's figures count eight times. Gating the SRAM
clocks is the only cause worth more than a few percent: the register banks
with an enable give at most 8 x 1.51 + 0.30 = 12.4 mW at SS, and the
leakage and hold buffers together less than 2.6 mW.

7 Not Run or Unchecked
======================

- No change was made, timed or signed off. Each saving is an estimate on
  R28's netlist, extraction and workload activity.
- The SRAM saving is a saving in the kit view's model, which charges every
  clock edge. How a compiled SRAM spends power with ``ce_in`` low is not
  known here, and the 1.5 mW estimate for each SRAM stays in sign-off's
  figure whatever the gating.
- The register and totals figures follow the workload. The credit monitors,
  the candidate queue and the totals SRAM are nearly idle in it, so their
  savings are larger than heavier slow-drain traffic would give.
- The timing of a gate's enable (``ce_in`` ahead of the gate's latch) is not
  checked.
- The session's setup slack is not sign-off's. With sign-off's written mode
  constraints but without its library edits and its handling of the
  constraints, the session's worst setup slack at SS is -50.1 ps in the
  partition (sign-off +5.4 ps) and -449.0 ps in the strip (sign-off +6.9
  ps). The slack screen in the leakage estimate is rough for that reason.
- Glitch power is not counted, as in sign-off (its activity comes from a
  run without cell delays).
