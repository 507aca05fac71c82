.. ============================================================================
.. r17_strip_rebuild.rst -- strip rebuilt by make with the R16 fixes
.. ============================================================================

==================================
R17 Strip Rebuild and Sign-Off
==================================

1 Causes and Fixes
==================

R17 rebuilt the strip with ``make final-strip gds-strip`` from the
floorplan on, at six threads, on the partition of R09 and the RTL of R13.
It carries one fix for each open item of R16.

Shift hold was not a repair problem. The PLL's view gave ``lock`` a
rising-edge arc from ``ref_clk``, so the timer took ``ref_clk`` for a
register clock pin, and it credits no common clock path past such a pin.
On R16's database one list register got 18.0 ps of credit where the common
part of its tree was worth 55.2 ps. With ``lock`` left without an arc and its
bound started at the pin, the same path passed by 8.7 ps, and a sign-off run
of ``slack``, ``constrained``, ``exceptions`` and ``crossings`` on R16's
database left only 55 held port paths in shift at FF (-2.1 ps). The lock
bound reads as follows in both SDCs.

::

   set_max_delay -ignore_clock_latency -from [get_pins $pll/lock] $ring_period
   set_false_path -hold -from [get_pins $pll/lock]

OpenSTA warns (STA-1554) that the pin is no valid start point, yet applies
the bound: the lock synchronizer's first flop is reported in the path delay
group with 9,774.5 ps of slack. The project's sessions that stop on SDC
warnings accept this one warning on this pin alone.

The kit's clock gates enable their clock arc only under
``(ENA) + (!ENA * SE)``, so with ``test_mode`` held at 1 OpenSTA times no
gated register, while sign-off times them. The flow's new shift session
(``flow/strip/global_route_shift.tcl``), the shift ECO round and the flat
timing check read run-time copies of the sequential libraries without the
condition. In that session the held input paths into the partitions missed
hold at FF by up to 18.4 ps, so 580 port buffers became ``HB2xp67`` and 1,544
became ``HB4xp67`` delay cells. None had to move in its band row.

The other fixes: 208 spine rows again (channels of 5.47 um above and 5.23 um
below the keep-out, die 854.496 x 247.860 um), the band grid's via stacks at
the 0.078 um cut pitch, delay buffers on the clock pins of port registers
more than 11.8 ps early (up to two each on 33 registers, among them stream
4's ``spare_valid``), a fanout limit of 32 in placement and global-route
repair, and 5 ps of setup margin at global route.

2 Flow
======

The figures of each stage are given in the following table.

=====================  ==========  ==========  ===================================
Stage                  Setup SS    Hold FF     Other
=====================  ==========  ==========  ===================================
Placement              +0.3 ps     --
Clock tree             -21.7 ps    +8.2 ps
Global route, func     -70.5 ps    +8.2 ps     0 overflow; idle scan paths only
                                               below -20 ps (-70.5 and -33.6 ps)
Global route, shift                +4.0 ps     2 hold buffers, 2,124 delay cells
Detailed route                                 0 violations, 20 min at 6 threads
=====================  ==========  ==========  ===================================

The functional gate of global routing now leaves the core scan inputs to
the east partitions to sign-off, as it did the scan outputs: ``scan_in[3]``
to ``u_pg3`` stayed at -33.6 ps through three rounds. Sign-off read
+129.7 ps on it, and +143.8 ps on ``scan_out[7]`` (-70.5 ps at global route).

3 Sign-Off
==========

``signoff run signoff/sdd_strip.toml -j 12 --record`` judged the filled
database: ``SIGNOFF FAIL``, because the pending row for ``clocks`` had
nothing left under it. The row is removed, and every other failure stands
in a pending row. The results are given in the following table.

=============  ======================================================  ==============================
Check          R17                                                     R16
=============  ======================================================  ==============================
slack          setup -35.7 ps on 10 endpoints; shift hold -11.8 ps     setup -2.4 ps; shift hold
               on one endpoint; func hold +4.0 ps at FF                -28.7 ps on 4,739 endpoints
clocks         port skew 9.1 ps, skew 87.6 ps, latency 742 ps          port skew 68.5 ps
electrical     3 pins at SS, 321.2 ps against 320 ps                   9 pins at FF, 322.9 ps
drc            31 V8.AUX.1, 4 LIG.LISD.S.9A, 4 NSELECT.PSELECT.AUX.1   721 V6.S.1-2-3
placement      pass                                                    pass after the fill
lvs            pass                                                    pass after the fill
ir             1.18%                                                   within 1.2%
goals          103 cycles (overload burst), 23 for eight at once       the same
=============  ======================================================  ==============================

Bench (13 of 13), coverage, mutants, gatesim, equivalence, crossings,
constrained, exceptions, sdc, routing, grid, power (253.57 mW) and levels
pass.

4 What Is Open
==============

Setup: eight of the ten misses are port 3's ``fev_valid`` into each
partition (-9.9 to -35.7 ps). Its port buffer became an ``HB4xp67`` for
shift hold, and the shift session cannot see the functional slack, which
for this input is far below the 260 ps of the data bits. The delay cell
must be chosen from both modes' slacks. The other two are list paths
(-28.4 and -21.7 ps) that global routing did not show.

Shift hold: ``scan_in[8]`` into the first flop of the top's chain 8 misses
by 11.8 ps at sign-off, where the shift session read +6.9 ps at SS. The
difference was not traced.

DRC: the V8 markers lie beside the keep-out's south-west corner at y 99.77
um, where the taller spine moved the M8 and M9 straps against the trimmed
grid. The 4 LIG and 4 select markers lie in the band rows at the die's edges,
where the new delay cells, taps and fill abut. Neither cause was confirmed
on the layout.

Keep-out: one foreign net (``_12629_``) has an M5 shape 0.026 um inside the
keep-out's north edge over the corridor, against four nets up to 1 um in
R16 (own check on the routed database).

The own checks (``make -k checks checks-strip-selftest``) on this database
gave the results in the following table.

=======================  ==========================================================
Check                    Result
=======================  ==========================================================
Flat timing              setup -67.8 ps SS func (port 3's ``fev_valid`` into the
                         arbiter); shift hold -23.5 ps SS, -10.9 ps FF
Insertion and skew       502.8 ps against 595 ps; skew 104.3 ps against 100 ps
PLL supply drop          0.0075%
Keep-out                 one foreign net 0.026 um inside the north edge
SLVT share               5.12% of 249,607 cells
Scan shift               10 chains, 34,096 flops
Four-state               pass at both levels
=======================  ==========================================================

The skew across partitions rose from 97.9 ps (R16) to 104.3 ps, latest in
``u_pg5`` and earliest in ``u_pg3``. It was not analysed.

The hand-off views were built on this database (``make handoff``), and every
read-back passes, the timing model within 0.1 ps at every corner.
