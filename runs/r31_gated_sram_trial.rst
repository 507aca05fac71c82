.. ============================================================================
.. r31_gated_sram_trial.rst -- partition trial with gated SRAM clocks
.. ============================================================================

=============================================
R31 Partition Trial with Gated SRAM Clocks
=============================================

1 Run
=====

R31 built the partition from synthesis to its final database with the SRAM
clocks gated by their chip enables (commit ``6848e8f``), in the project's
own build folder, by ``make final-pg THREADS=8`` from 14:18 to 14:56 on
2026-12-25. The sign-off command then ran its power, IR, slack, clock and
electrical checks on it (``signoff run signoff/sdd_port_group.toml --only
power,ir,slack,clocks,electrical,goals``, outside make). The trial decided
whether the gating meets the partition's power goal and what the layout
needs besides.

Each SRAM wrapper clocks its macro through a ``clock_gate`` enabled by the
macro's chip enable, with ``test_mode`` on the test enable. R29 found that
the SRAMs' clock pins take 14.28 of the partition's 31.07 mW at SS, because
the kit's view charges every clock edge whether the macro is enabled or
not, while the workload enables the way SRAMs in 51% to 71% of the cycles
and the totals SRAM in 0.7%. The tree stage hangs each gate where R28 hung
the SRAM's own clock buffer: beside the macro's clock pin, fed from the net
that feeds the nearest leaf buffer.

2 Results
=========

The following table compares R31's figures with R28's (release 1.1). The
sign-off figures are at SS unless a row says otherwise.

=======================================  ===========  ===========  =========
Figure                                   R28          R31          Limit
=======================================  ===========  ===========  =========
Power, workload (mW)                     31.07        23.12        27.0
Macro group (mW)                         22.83        15.02
Clock network (mW)                       2.54         2.50
Sequential (mW)                          3.24         3.20
Combinational (mW)                       2.46         2.40
Leakage (mW)                             0.98         0.97
Setup slack (ps)                         +5.4         +6.3         0
Hold slack (ps)                          +7.6         +5.4         0
SRAM clock arrival, tree stage (ps)      245 to 258   257 to 264
Register mean, tree stage (ps)           232.7        233.5
Clock skew, routed (ps)                  71.1         101.0
Port skew (ps)                           35.9         54.3         47.05
Slew over the limit (pins)               0            3            0
Static IR, worst net                     0.41% VSS    0.49% VDD    0.8%
=======================================  ===========  ===========  =========

The gating took 7.95 mW off the partition, close to R29's estimate of
7.59 mW, and the power goal passes. Two checks failed::

  fail slew/func/SS: 3 pins over; worst _37389_/B 0.3332 ns (at most 0.32)
  fail port_skew/func/SS/clk_core: 0.054256 ns (at most 0.04705),
       g_credit[3].u_credit.alarm$_SDFF_PN0_/CLK at 0.2882, mean 0.2339

3 Causes and Fixes
==================

The tree stage gave the same skew as R28 on its estimates (47.3 against
46.8 ps at SS), but the routed skew rose from 71.1 to 101.0 ps. The
alarm register of port 3 is reached 27 ps later than in R28 through the
same topology. Its root net carries 28.9 fF in R31 against 20.2 fF in R28,
of which 16.9 and 10.1 fF are coupling to neighbouring wires, and the
branch buffer behind it took 69.6 ps against 56.6 ps. Coupling is over half
of every trunk net's capacitance in both runs, and the tree builder does
not see it. The tree stage now gives the 35 nets between tree buffers
double spacing on M4 to M6 and holds them, as the strip does for its trunk
(``flow/cts.tcl``, commit ``b11afec``). A session of the changed tree stage
on R31's placed database gave the same tree and 35 spaced nets. Whether the
routed port skew returns within its window is judged by R32.

The three slew misses are the loads of one net (``_14956_``, an
``AND3x1`` driving 18.3 fF of wire), whose detailed route came out longer
than the global route that the slew repair saw with its 10% margin. The
routed ECO now gives the SLVT flavour to each driver of a net within 5% of
the 320 ps limit, which keeps the footprint and the wires
(``flow/eco.tcl``). A session of the changed ECO on R31's routed database
swapped the three drivers of nets within the margin, and a second round
found none.

The worst VDD node lies in the channel at x = 138 um between the SRAM
columns, beside a tree buffer and the gates of ways 2 and 3, where R28's
worst node also was (at 0.35%). The partition's total current fell by a
quarter, but the gates and their buffer add local current in that channel.

4 Not Run
=========

R31 ran no other sign-off check, and its database is not a release. The
fixes of section 3 were not routed in R31. R32 builds both levels with
them from a clean checkout.
