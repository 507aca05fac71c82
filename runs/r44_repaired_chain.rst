.. ============================================================================
.. r44_repaired_chain.rst -- both levels rebuilt with the repaired RTL
.. ============================================================================

==============================================
R44 Both Levels with the Repaired RTL
==============================================

1 Run
=====

R44 rebuilt both levels from the repaired RTL of R43 in a clean clone, from
an empty build folder, with ``make -j2 signoff THREADS=8 STRIP_THREADS=7
SIGNOFF_JOBS=5``. The first two attempts stopped on misses that the repair
uncovered in the flow, and each was fixed at its cause before the next. The
attempts are given in the following table, on 2026-12-26.

===========  ===============  ==========================================================
Commit       Time (UTC)       Result
===========  ===============  ==========================================================
``6edce7d``  14:54 to 15:11   The partition's first global route left 10 overflow
``ca33159``  15:20 to 15:40   Stopped after the partition's views, to take the RTL
                              assertions of R43 into the strip's synthesis
``b765ca9``  15:40 to 15:55   Partition SIGNOFF PASS; the strip's power grid stopped
                              (PDN-0179)
``4ecc115``  16:02 to 16:57   Partition SIGNOFF FAIL on clock slew at TT (66.1 ps);
                              stopped in the strip's clock tree
``2d30463``  17:00 to 19:35   Partition SIGNOFF PASS (29); strip SIGNOFF OPEN (29 passed,
                              only the listed latency goal open); own checks
                              fail flat timing alone
===========  ===============  ==========================================================

Each attempt reused the stages whose inputs had not changed. The partition
was synthesized once (14:51), and the third attempt rebuilt it from its
floorplan.

2 Partition Global Route
========================

The first attempt's global route ended with 10 overflow after 50 extra
iterations, on M4 and M5 at the top edge of way 1's SRAM, and the stage
stopped as it must.

.. code-block:: text

   M4    354933   57672   16.25%   1 / 0 / 2
   M5    381313   32134    8.43%   0 / 1 / 8
   violation type: Vertical congestion
     srcs: net:_13494_
     comment: capacity:0 usage:1 overflow:1
     bbox = (92.9100, 84.3600) - (93.4800, 84.9300)

Net ``_13494_`` is a scan hop from a flop west of the SRAM to one east of
it, 23 um apart, which detoured around the SRAM's top into a cell with no
vertical capacity, beside a crowded horizontal cell of the port band. The
netlist differed from R41's, which routed clean, only by the 32 threshold
flops of the repair. M5 and M6 carry no cell pins, so the quarter of each
layer that the flow holds back for pin access is not needed there. Two
trial routes of the same clock-tree database were made: 0.15 on M5 and M6
gave no overflow after 12 extra iterations, and 0.22 on every layer after
9. The flow now holds back 0.15 on M5 and M6 (``ca33159``). In the second
attempt the global route took 4 min, one repair round, with no overflow.

3 Partition Outline
===================

The partition's outline was sized from each synthesis at 52% utilization,
so the 32 flops grew it from 209.952 x 94.770 um to 210.384 x 95.040 um.
The strip is built around the partition's outline, and its power grid then
stopped on the channel below the PLL keep-out, which had become too narrow
for its M7 straps.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (390.5280, 96.1110) - (466.6720, 101.0080) on M7 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The outline is now frozen at the size of RTL freeze (``4ecc115``), and the
partition was rebuilt from its floorplan at 53.0% utilization (52.7%
without the spare islands).

4 Partition Clock Slew
======================

With the frozen outline the partition passed every check but one.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 518 s
         fail slew/func/TT: 66.056 ps (at most 60), u_ring.ring_out_data[1]$_SDFFE_PN0P_/CLK; 11 of 3815 pins over

All eight leaf buffers of ``ring_clk`` stood west of way 1's SRAM, in the
lookup channel, while the ten flops that drive ``ring_out`` stood east of
it, near their pins. Their leaf net ran 24 um round the SRAM. The flow's
far-flop move looks only at the ``clk_core`` leaves and would have found no
nearer leaf. The tree stage now gives flops more than 15 um from their leaf
buffer, with an SRAM between them, a new buffer of the leaf's size at their
centre, fed from the leaf's input net (``2d30463``). On the same placement
it added 41 leaves, one for ``ring_clk`` and the rest in the gated subtrees
of the totals and table stages, with the stage's slack unchanged.

5 Partition
===========

The last attempt rebuilt the partition from its clock tree (17:00) to its
views (17:24). Global route had no overflow and met both corners after one
repair round, and detailed routing ended with no violation. Sign-off passed
29 checks.

.. code-block:: text

   TIMING repaired ss  setup WNS      0.1 TNS        0.0  hold WNS     35.2 TNS        0.0
   TIMING repaired ff  setup WNS    130.6 TNS        0.0  hold WNS     11.9 TNS        0.0
   SIGNOFF PASS sdd_port_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The partition's figures are given in the following table against R41 and
release 1.2.

==================================  ===========  ===========  ===========
Figure                              R44          R41          R36
==================================  ===========  ===========  ===========
Setup, SS (ps)                      +5.1         +6.2         +6.1
Hold, FF (ps)                       +7.1         +8.0         +7.7
Clock skew / port skew (ps)         38.6 / 12.6  56.4 / 35.2  42.2 / 16.0
Clock slew, TT (ps)                 29.7         42.1         58.0
Static drop, VDD                    0.47%        0.54%        0.47%
Power, workload, SS (mW)            23.00        23.05        23.02
Utilization, with spares            53.0%        52.8%        52.5%
==================================  ===========  ===========  ===========

6 Strip
=======

The strip's floorplan, grid and placement of the fourth attempt were
reused, because the partition's abstract was unchanged. From its clock tree
(17:24) it reached GDS at 18:37. Global route ended at +6.7 ps of setup,
and the extracted detailed routes at -1.0 ps (R41: -64.7 ps), which the
routed ECO's functional round repaired. Its three rounds routed with no
stop on a pin without access point.

.. code-block:: text

   TIMING repaired ss  setup WNS      6.7 TNS        0.0  hold WNS     31.9 TNS        0.0
   TIMING routed   ss  setup WNS     -1.0 TNS       -1.0  hold WNS     29.8 TNS        0.0
   TIMING repaired ss  setup WNS     10.1 TNS        0.0  hold WNS     29.8 TNS        0.0
   TIMING repaired ff  setup WNS    252.6 TNS        0.0  hold WNS      5.5 TNS        0.0

The strip's sign-off run passed 29 checks, and ``goals`` stays open on the
listed latency goal alone (103 cycles in the overload burst). DRC found no
marker, and ``faults`` and ``levels`` passed.

.. code-block:: text

   SIGNOFF OPEN sdd_strip (not signed off): 29 passed; open: goals
   setup/func/SS: 0.010082 ns, u_list.request_index[2]$_DFF_P_/QN to u_list.access_data[4]$_SDFFE_PN0P_/D
   hold/shift/FF: 0.005269 ns, fev_valid[6] to u_pg1/fev_valid[2]
   drop/VDD: 0.87222 % (at most 1.2)

The strip's figures are given in the following table against release 1.2.

==================================  ==============  ==============
Figure                              R44             R36
==================================  ==============  ==============
Setup, func SS (ps)                 +10.1           +6.6
Hold, shift FF (ps)                 +5.3            +5.2
Static drop, VDD / VSS              0.87% / 0.85%   0.87% / 0.85%
Power, workload, SS (mW)            188.98          189.11
Cells at synthesis                  16,115          16,241
==================================  ==============  ==============

7 Own Checks
============

The own checks ran beside the strip's sign-off run in the same make
command, with the results given in the following table.

=======================  ===================================================
Check                    Result
=======================  ===================================================
SLVT share               pass, 4.91% partition, 5.04% strip (limit 32%)
Four-state               pass at both levels
Scan shift               pass, partition 2 chains (3,811 flops), strip 10
                         chains (34,353 flops)
Insertion, skew          pass, 455.0 ps (limit 595), 48.7 ps across
                         partitions (limit 100)
PLL supply drop          pass, 0.0075%
Keep-out                 pass, clear when routed
Flat timing              **fail**: hold -3.8 ps at SS in shift, one
                         endpoint; func passes (+5.1 ps setup SS, +5.5 ps
                         hold FF), shift FF +0.2 ps
Self-tests                pass (each own check failed on its bad input)
=======================  ===================================================

The flat miss is the spine's own path from ``scan_in[8]`` to the first flop
of chain 8 in ``u_merge``, through a hold buffer and the port buffer.

.. code-block:: text

   0.0    0.0   clock scan_clk (rise edge)
 630.6  630.6   clock network delay (propagated)
   0.0  630.6 v input external delay
  29.0  730.4 v u_merge.g_stream[4].u_input.spare_units[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
 723.4  723.4   clock network delay (propagated)
         -3.8   slack (VIOLATED)

The input delay counts from the mean clock arrival of the strip's
registers. In flat timing that mean takes in the partitions' flops, 630.6
ps at SS, while the strip's own sessions, which see the partitions as
models, take the spine's registers alone, and the capture flop is clocked
93 ps after the flat mean. R41's flat hold miss on ``ring_req_write`` had
the same form, with the capture clock 62 ps after the reference. The repair at the cause is to give the strip's hold
repair the flat reference for its port budgets, or a margin on the inputs
that covers the difference, and a delay cell on this path would mend the
one endpoint by an ECO on the routed strip. Neither ran in this session;
the miss stays listed.

