.. ============================================================================
.. r28_uninterrupted_chain.rst -- one make signoff at the final flow, from an
.. empty build folder, with make handoff and the release bars beside it
.. ============================================================================

===============================================================
R28 Uninterrupted Chain: make signoff at the Final Flow
===============================================================

1 Run
=====

R28 started from an empty build folder, in a clean clone of the project at
``ab36111`` (the flow of ``26148a0``; the commits after it change records
and documents only), and ran ``make signoff`` once, to its end, with no
stage run outside make and no restart. ``make handoff`` ran beside the
strip's sign-off once the strip's GDS existed, and the release bars of
both levels ran beside the chain.

================================================================  ===========  ==================  ========================================
Command                                                           Commit       Wall time (UTC)     Result
================================================================  ===========  ==================  ========================================
``make -j2 signoff THREADS=8 STRIP_THREADS=8 SIGNOFF_JOBS=5``     ``ab36111``  06:16 to 09:18      partition SIGNOFF PASS (29 passed);
                                                                                                   strip SIGNOFF OPEN (29 passed,
                                                                                                   ``goals`` open); own checks pass
``.ci/run`` in a second clean clone, empty HOME                   ``a118079``  06:42 to 06:56      11 passed, 0 failed (14 min 17 s)
``signoff run signoff/sdd_port_group.toml --release -j 3``        ``ab36111``  07:17 to 07:38      SIGNOFF PASS, 30 passed
``make handoff HANDOFF_THREADS=4 STRIP_THREADS=4``                ``ab36111``  08:19 to 08:34      every read-back passes (section 6)
``make image-pg image-strip THREADS=4 STRIP_THREADS=4``           ``ab36111``  09:20               pictures equal the committed ones
``signoff run signoff/sdd_strip.toml --release -j 5``             ``ab36111``  09:20 to 10:28      SIGNOFF FAIL, 30 passed; failed
                                                                                                   ``goals`` (listed latency goal only,
                                                                                                   section 4)
``.ci/run`` in a third clean clone, empty HOME                    ``cbcc427``  09:27 to 09:39      11 passed, 0 failed (11 min 48 s)
================================================================  ===========  ==================  ========================================

The times are on 2026-12-25. ``make signoff`` took 3 h 02 min, with a
peak memory of 15.2 GB (the strip's sign-off run); ``make handoff`` took
15 min 10 s. The strip's ``--release`` run on R27's layout (R27's record,
section 7) ran beside the first hour of R28 at four jobs. CI ran beside the
partition's flow at ``THREADS=6``.

2 Partition
===========

The partition was built from its synthesis (06:16) to GDS (06:57) and its
views (06:58), three sessions a corner. ``signoff run`` gave ``SIGNOFF
PASS sdd_port_group: 29 passed`` (07:17) and the ``--release`` run
``SIGNOFF PASS sdd_port_group: 30 passed``
(``build/signoff/r28_pg_release``). 26,013 cells at synthesis, setup +5.4
ps at SS (``setup_slack_ns=0.005373``), hold +7.6 ps at FF
(``0.007624``), 31.07 mW, 19,897 um2, as in R27.

3 Strip Stages
==============

=====================  ==========  ==========  ==========  =========================================
Stage                  Ended       Setup SS    Hold FF     Other
=====================  ==========  ==========  ==========  =========================================
Synthesis              06:17                               16,241 cells
Floorplan, grid        07:03
Placement              07:09
Clock tree             07:25       -51.4 ps    +4.8 ps
Global route, func     07:32       -121.6 ps   +7.1 ps     0 overflow
Global route, shift    07:33                   -13.9 ps    shift hold repair at global route
Detailed route         07:45                               0 violations, 0 antenna violations
ECO, functional        07:54       +6.2 ps     +5.5 ps     from -37.4 ps on the routed extraction;
                                                           9 cells added, 13 resized; 31 nets routed
                                                           again, 0 violations
ECO, shift             08:02                   +5.0 ps     from -10.5 ps; 1 cell added, 78 resized;
                                                           160 nets routed again, 0 violations
ECO, closing round     08:11       +5.8 ps     +5.5 ps     from -21.4 ps; attempt 1 stopped on
                                                           ``RSZ-0074``, attempt 2 repaired (below)
Final stage and GDS    08:17
=====================  ==========  ==========  ==========  =========================================

The strip's synthesis waited for no partition stage; its floorplan waited
for the partition's views. The closing round's first attempt stopped as
R27's did (``6_3_eco_attempt1.log``, 08:03)::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_20255_/Y' and net '_04367_' at grid (346275, 122835): found route to 1 pins, expected 2
  [WARNING FLW-0129] Setup repair stopped on net _04367_ (RSZ-0074); it is written to build/sdd_strip/6_3_eco_stopped_nets.txt for the next attempt.

and make's rule ran the round again with ``_04367_`` and its cells held:
1 cell added, 5 resized, 11 nets routed again, 0 violations, setup +5.8 ps
at SS in func on the round's own estimate.

4 Sign-Off
==========

The strip's run with ``--record`` (08:18 to 09:18) ended ``SIGNOFF OPEN
sdd_strip (not signed off): 29 passed; open: goals; not applicable: frozen,
antenna, rebuilt, record``. ``goals`` is open only on the listed latency
goal (``bench_max_event_to_rank_cycles: 103 (at most 14)``); every other
check passed. The figures that it wrote to ``runs/signoff.csv`` equal
R27's: the file is unchanged.

The slack below is the least of the register and output checks of each
mode and corner (``build/signoff/sdd_strip/report.json``).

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

Worst paths (the partitions are timed by their views)::

  func   SS  setup  +6.9 ps  u_merge.select_sid[4]$_DFFE_PP_/QN -> u_list.match_span[7]$_SDFF_PN0_/D
  func   FF  hold   +5.3 ps  ring_req_wdata[10] -> u_ring_master.request_wdata[10]$_SDFFCE_PN0P_/D
  shift  FF  hold   +5.0 ps  fev_data[1144] -> u_pg3/fev_data[280]

``ir`` read 1.18% on ``VDD`` (7.42 mV, in ``u_pg5``) and 1.15% on ``VSS``
(7.25 mV, in ``u_pg2``), against 1.2%, and 0.0008% on the PLL's supplies;
``power`` 253.53 mW on the workload at SS, of which 251.54 mW are the
partitions (31.07 mW each, from their own run) and the PLL's estimate;
``electrical``: worst slew 303.9 ps at ``place4326/A`` against 320 ps;
``routing``: 0 of 23,706 signal nets open, 0 violations, 0 shorts;
``drc``: no judged marker on the deck's 430 of 2,150 windows (1,026,511
markers in 22 rules that stock blocks break too are not judged);
``levels`` read the partition's ``--release`` report, which ended
``PASS``.

The strip's ``--release`` run (``build/signoff/r28_strip_release``, 1 h 07
min, peak 15.5 GB) ended as R27's did::

  FAIL  goals        2 of 3 items passed, 0 s
          fail bench_max_event_to_rank_cycles: 103 (at most 14) [open: ...]
  PASS  faults       1 of 1 items passed, 215 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF FAIL sdd_strip (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt

With ``--release`` a listed item fails instead of staying open, so the
latency goal, and only it, fails; every other check passed, the project's
planted faults (``faults``) and ``record`` among them.

5 Own Checks
============

Own checks (``make -k checks checks-selftest checks-strip-selftest``,
``CHECKS_THREADS=5``, in ``make signoff``, ended 09:13) passed, and each
self-test rejected its bad inputs.

=======================  ===================================================
Check                    R28
=======================  ===================================================
Flat timing              pass: setup +6.2 ps at SS in func; hold +26.9 ps SS
                         func, +4.8 ps FF func, +21.1 ps SS shift, +4.8 ps FF
                         shift; across the partition boundary setup +13.5
                         ps (``fev_valid[11]`` into ``u_pg2``), hold +8.8 ps
                         FF shift (``fev_data[1144]`` into ``u_pg3``)
Insertion and skew       pass: insertion 475.8 ps against 595 ps; skew across
                         partitions 91.9 ps against 100 ps
Keep-out                 pass, clear, routed
PLL supply drop          pass, 0.0075%
SLVT share               pass, 5.06% of 249,546 cells; partition 4.91% of
                         28,635
Scan shift               pass, 10 chains, 34,096 flops; partition 2 chains,
                         3,779 flops
Four-state run           pass at both levels
=======================  ===================================================

6 Hand-Off
==========

``make handoff`` passed every read-back (``PASS: 0 misses`` in ten
reports). The timing model against flat port timing: 4,872 slacks compared
at each corner, differences within 0.1 ps. The SDC read-back read the same
slack as R27's (hold at FF in shift +5.0 ps with both SDCs). The latency of
``pc_clk`` at the strip's pins: 379.3 to 447.0 ps at SS, 255.8 to 299.0 ps
at FF, with the register mean at 399.2 and 276.9 ps.

7 Against R27
=============

R28's layouts are R27's. ``strmcmp`` (KLayout) found no difference between
the two runs' GDS at either level; the files differ only in their time
stamps. The strip's final DEF and netlist are byte-identical, and so are
the routed pictures that ``make image-pg image-strip`` wrote from them
(``runs/sdd_port_group_routed.png``, ``runs/sdd_strip_routed_r27.png``).
Every figure above equals R27's. So the flow of ``26148a0`` rebuilds
release 1.1 from an empty build folder in one uninterrupted ``make
signoff``, and the closing round's rule for ``RSZ-0074`` is part of that
run, not a repair after it.

8 Resizer Stop, Traced Further
==============================

Two sessions outside make, on R27's shift-round database (equal to
R28's), looked into the closing round's stop; neither changed a database
that make uses (their outputs carry their own names).

- The closing round with the resizer's debug output on
  (``set_debug_level RSZ repair_net 2`` ahead of ``flow/strip/eco.tcl``)
  stopped on ``_04367_`` at the repair's first move, as make's attempt
  does. Before the error the resizer printed the net's pins in routing-grid
  cells: ``_20255_/Y`` (the driver) and ``rebuffer5316/A`` both at (346275,
  122835) and ``place3299/A`` at (354255, 96615), each on layer 1. It
  printed no route segment: the resizer found no global-route segment for
  the net, so its walk from the driver's cell reached only the load in the
  same cell (1 of 2).
- A session that read the same database and started the incremental
  router, as the round does, wrote the router's guides (``write_guides``):
  ``_04367_`` has the same 12 boxes as its stored guides, from the
  driver's cell on M1 to M3, east on M4, south on M5, east on M4 and down to
  ``place3299``'s cell. The guides written after the stop, in the first
  session, are the same.

So the route of ``_04367_`` exists in the router before and after the
stop, and the resizer's lookup of it found no segment. Why was not traced:
that needs the resizer's and the router's source at the installed version,
which the project does not build. The flow's rule (hold the net and its
cells, run the round again) stays.

9 Open
======

- The listed latency goal (``signoff/pending``); with ``--release`` it
  fails the strip's release bars (section 4; R27's record, section 7).
- Why the resizer finds no route segment for ``_04367_`` (section 8) is
  not traced; the flow holds the net and repairs again, as in R27.
