.. ============================================================================
.. r24_clean_rebuild.rst -- both levels rebuilt from an empty build folder
.. with the derated partition views, three faults of the flow found on the
.. way, sign-off, own checks, hand-off and the partition's release bars
.. ============================================================================

=====================================================
R24 Clean Rebuild with Derated Views, ECO Corrections
=====================================================

1 Run
=====

R24 started from an empty build folder on a new machine, in a clean clone
of the project, and rebuilt both levels from committed files. It stopped
three times on faults of the flow (sections 3 to 5): after the first two a
commit mended the fault and the run carried on from the stage that
changed, and the third stays open. R24a is the
layout of the closing ECO round, and the strip's figures of this record are
R24a's. R24b and R25 were attempts on the closing round, made in a copy of
R24's build folder, that changed no layout (section 5).

==============================================================  ===========  ==================  =====================================
Command                                                         Commit       Wall time (UTC)     Result
==============================================================  ===========  ==================  =====================================
``.ci/run`` in a clean clone, empty HOME                        ``99c6ea4``  18:11 to 18:22      11 passed, 0 failed
``make -j2 signoff THREADS=8 STRIP_THREADS=8 SIGNOFF_JOBS=6``   ``99c6ea4``  18:23 to 19:47      partition to GDS and SIGNOFF PASS;
                                                                                                 strip stopped at the global-route
                                                                                                 shift gate (section 3)
``signoff run signoff/sdd_port_group.toml --release -j 4``      ``99c6ea4``  19:55 to 20:17      SIGNOFF PASS, 30 passed
``make route-strip STRIP_THREADS=8``                            ``174539c``  19:57 to 20:22      global route again, detailed route,
                                                                                                 0 violations
``make gds-strip image-strip STRIP_THREADS=8``                  ``12ad862``  20:23 to 20:51      ECO func, port setup and shift
                                                                                                 rounds; stopped in the final stage
                                                                                                 (section 4)
ECO closing round outside make; ``make gds-strip image-strip``  ``649184a``  20:51 to 21:09      R24a
``signoff run signoff/sdd_strip.toml -j 5 --record`` (R24a)     ``649184a``  21:09 to 22:23      SIGNOFF FAIL, 28 passed; failed
                                                                                                 ``slack``; open ``goals`` (section 8)
``make -k checks checks-selftest checks-strip-selftest``        ``649184a``  21:09 to 21:33      flat timing fails; the rest pass
                                                                                                 (section 6)
``make handoff HANDOFF_THREADS=4 STRIP_THREADS=4`` (R24a)       ``649184a``  21:09 to 21:27      every read-back passes (section 7)
Closing round again outside make in a copy; ``make gds-strip``  ``2126986``  21:35 to 21:51      R24b: byte-identical database
                                                                                                 (section 5); its sign-off stopped
Second closing round outside make, on R24a's round (R25)        ``559bf3e``  22:19 to 22:20      stopped with ``RSZ-0074``
                                                                                                 (section 5); flow reverted
==============================================================  ===========  ==================  =====================================

The times are on 2026-12-24. The partition's inputs are the same at every
commit of the run, and its stages ran once. The strip's stages follow their
inputs' checksums: placement and the clock tree are those of ``99c6ea4``,
global and detailed routing those of ``174539c``, and the ECO's functional,
port-setup and shift rounds ran with the ``eco.tcl`` of ``12ad862``.
``649184a`` adds the closing round and leaves the code of the other rounds
as it was. The closing round was run outside make with the command that make
gives for it (``make -n``), and the stage's checksum was then brought up to
date, so that make took the result as its own. ``2126986`` later changed
which nets a round routes again (section 5); whether that would change the
earlier rounds was not checked, so a clean ``make`` at the final commit is
expected, not shown, to give R24a's layout. ``make signoff`` and ``make
handoff`` from a clean checkout as one run are therefore still not made
(section 9).

CI on a clean clone took 11 minutes on this machine (``.ci/run``,
``THREADS=6``, 18:11 to 18:22).

2 Partition
===========

The partition was rebuilt from its synthesis (18:23) to GDS (19:12) and its
views (19:17), three sessions a corner, the third with the derates of R22.
``signoff run`` gave ``SIGNOFF PASS sdd_port_group: 29 passed`` and the
``--release`` run ``SIGNOFF PASS sdd_port_group: 30 passed``. Its figures
equal R18's: 26,013 cells at synthesis, setup +5.4 ps at SS and hold +7.6 ps
at FF, 31.07 mW. The ECO's timing lines read the same as in R18
(``TIMING eco ... setup WNS 5.4``, ``hold WNS 7.6``).

3 Global-Route Shift Gate (fault 1)
===================================

The strip's stages to global routing ran as follows, at eight threads.

=====================  ==========  ==========  ==========  =========================================
Stage                  Ended       Setup SS    Hold FF     Other
=====================  ==========  ==========  ==========  =========================================
Placement              19:25
Clock tree             19:38       -51.4 ps    +4.8 ps     idle scan inputs of ``u_pg3``, ``u_pg7``;
                                                           columns 446.5 to 449.7 ps at SS
Global route, func     20:04       -121.6 ps   +7.1 ps     0 overflow; four idle scan paths only
                                                           (``FLW-0071``)
Global route, shift    20:06                   -13.9 ps    778 ``HB2xp67``, 1,366 ``HB4xp67``; eight
                                                           buffers left plain (``FLW-0099``)
Detailed route         20:22                               0 violations, 15 min
=====================  ==========  ==========  ==========  =========================================

The first pass stopped at the gate after the shift session::

  Error: global_route_shift.tcl, 248 global_route_shift: ff hold -13.9 ps in shift, too far for detailed routing

Cause: with the derated views, the hold check of port 3's ``fev_valid``
pins reads 97.9 ps at FF, and the functional setup of the same pins, 68.4 to
77.5 ps at global routing, could pay for no delay cell with the session's
margin of 15 ps: an ``HB1xp67`` in place of the buffer costs about 65 ps,
since its slow edge also raises the pin's setup check. ``174539c`` lets a
hold miss through a buffer that functional setup kept plain pass the gate
down to -20 ps (``FLW-0123``, ``FLW-0124``), for the ECO, which measures the
cost on the routed extraction with a margin of 5 ps; any other miss beyond
5 ps still stops the run. ``12ad862`` adds to the ECO's shift round a delay
cell ahead of the port buffer, in the band row, for a buffer that no step
of the ladder fits: a trial session on this database gave
``port_buffer_fev_valid_7`` +21.4 ps of hold at FF for 56.1 ps of setup at SS
with an ``HB2xp67`` ahead of it, and taking the cell out again restored the
nets (hold -30.6 ps before, -30.8 ps after, with placement parasitics). In
this run no buffer needed it (section 4).

4 ECO Rounds (fault 2)
======================

=========================  ==========  ==========  ==================================================
Round                      Setup SS    Hold FF     Other
=========================  ==========  ==========  ==================================================
Routed (extraction)        -37.4 ps    +4.6 ps
Column balance                                     columns at 204.6, 206.8, 195.8, 198.6 ps at SS;
                                                   2 buffers (columns 2 and 3)
Func round                 +6.2 ps     +5.5 ps     9 cells added, 13 resized, 58 nets routed again
                                                   (547 s, 0 violations)
Port setup (extraction)    -18.6 ps    +5.6 ps     ``u_merge.select_sid[4]`` to ``u_list.match_change``
Shift round                            +5.0 ps     from -10.5 ps (shift); 78 port buffers one or two
                                                   steps up the ladder (``FLW-0117``), the eight
                                                   ``fev_valid`` of port 3 ``HB1xp67`` or ``HB2xp67``;
                                                   160 nets routed again (527 s, 0 violations)
Closing round (R24a)       +6.4 ps     +5.6 ps     from -18.6 ps; 3 resized, 11 nets routed again
                                                   (527 s, 0 violations)
=========================  ==========  ==========  ==================================================

The routed columns were within 11 ps of each other at SS, where R20's were 53
ps apart: the ``ref_clk`` chain, moved off the trunk's row (``88af2e7``), no
longer pushes the west trunk into M2 and M3.

The functional round's setup figure is its estimate before its own
routing; the extraction of its result read -18.6 ps, on a path through a
slew buffer that the round had added (``wire5335``, 35.6 fF routed). Nothing
after it repaired setup in func, so ``649184a`` adds a closing functional
round on the shift round's extraction (``ECO_MODE=close``, no column
balance). The final stage of the first chain, which would have streamed a
layout with that miss, was stopped.

5 Closing Round and Rerouted Nets (open)
========================================

R24a's sign-off found setup -13.3 ps at SS in func, where the closing round
had ended at +6.4 ps:

::

  fail setup/func/SS: -0.013269 ns (at least 0), u_list.request_index[3]$_DFF_P_/QN to u_list.access_data[1]$_SDFFE_PN0P_/D; 4 of 10137 endpoints miss, by 0.0335 ns in all

The flow's own extraction of the final database reads the same -13.3 ps (a
session on R24a's ``6_final``), so the difference lies between the closing
round's timing and its routed result, not in sign-off's extraction. A
session that repeated the round's repair on the shift round's database
predicted +8.0 ps at that endpoint. The difference is one gate:
``_20255_`` (``NOR2x2``), driven by ``fanout5256`` (33 loads, 46 fF), took
103.4 ps in that session and 130.9 ps in sign-off, with the same load and
input slew, so the rest is wire. The round had sized ``fanout5256`` from
``BUFx3`` (SL) to ``BUFx4f`` (L), swapped ``clone5337``, one of its loads,
from R to SL, and sized ``_21952_`` up. A session on the databases before
and after the round shows what followed: the wider ``fanout5256`` was
legalized one row up (y 104.490 to 104.760 um), and its net was routed
again from scratch, with 989 wire elements before and 1,111 after. The
repair had timed the net with its old parasitics; the new tree gave the
``NOR2x2``'s input a longer branch.

R24b (``2126986``) was made before that session, on the guess that a
flavour swap alone had routed the net again: the ECO routes again every net
whose pins changed, a change of master included, while a flavour swap keeps
the pins (the kit's R, L and SL cells of one name differ in their LEF only
by the threshold layers of their obstructions, compared for ``BUFx4f``).
With the comparison keyed on the footprint the round routed 9 nets instead
of 11 and wrote a byte-identical database (same MD5): the size change
routes the net again all the same. The rule stays in the flow, since it
spares routing that a flavour swap does not need.

R25 tried a second closing round on the extraction of R24a's closing
round, outside make in the copy (``3a98ab3``, and ``559bf3e`` with a round that
ends unchanged when it finds no miss). It stopped in the repair::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_20255_/Y' and net '_04367_' at grid (346275, 122835): found route to 1 pins, expected 2

after reading the same -13.3 ps. A flow with more than one closing round
would stop there, so ``a0c0e5f`` takes the flow back to one closing round.
The miss stays open (section 10).

6 Own Checks
============

Own checks on R24a (``make -k checks checks-selftest
checks-strip-selftest``, ``CHECKS_THREADS=5``); the self-tests passed, each
rejecting its bad inputs.

=======================  =================================================  ==========================
Check                    R24a                                               R21
=======================  =================================================  ==========================
Flat timing              **fails**: setup -13.3 ps at SS in func (TNS       setup -1.9 ps; hold -9.7
                         -33.5 ps), the spine path of section 5; hold       ps FF shift
                         +26.8 ps SS func, +4.8 ps FF func, +21.1 ps SS
                         shift, +4.8 ps FF shift
Insertion and skew       **pass**: insertion 475.8 ps against 595 ps;       519.0 ps; 89.1 ps
                         skew across partitions 91.9 ps against 100 ps
                         (latest in ``u_pg7``, earliest in ``u_pg5``);
                         tap to tap 15.6 ps nominal against 30 ps
Keep-out                 pass, clear                                        clear
PLL supply drop          pass, 0.0075%                                      0.0075%
SLVT share               pass, 5.06% of 249,545 cells; partition 4.91%      5.10%
Scan shift               pass, 10 chains, 34,096 flops; partition 2         
                         chains, 3,779 flops
Four-state run           pass at both levels                                
=======================  =================================================  ==========================

Worst flat paths across the partition boundary (``flat_timing.py``, slack
in ps):

::

  func   SS  setup     13.5  fev_valid[11] -> u_pg2/u_arbiter.last[0]$_SDFFE_PN1P_/D
  func   SS  setup     13.7  fev_valid[27] -> u_pg6/u_arbiter.last[0]$_SDFFE_PN1P_/D
  func   FF  hold      12.7  u_pg5/u_queue.entries[54]$_DFFE_PP_/QN -> u_merge.g_stream[5].u_input.spare_sid[14]$_DFF_P_/D
  shift  FF  hold       8.8  fev_data[1144] -> u_pg3/g_ingress[3].u_ingress.key[56]$_DFF_P_/D
  shift  FF  hold       8.8  fev_data[899] -> u_pg3/g_ingress[0].u_ingress.key[27]$_DFF_P_/D

Across the boundary, flat timing and sign-off now agree: port 3's
``fev_valid`` setup, -1.9 ps flat in R21, is +13.5 ps, and the shift hold
at FF on the port inputs, -9.7 ps flat in R21, is +8.8 ps. The derated
views (R22) closed the gap that the column balance had left. The one flat
miss is the spine path that sign-off also finds.

The routed strip's picture is ``runs/sdd_strip_routed_r24.png``, written by
the flow (``6_image.log``).

7 Hand-Off
==========

``make handoff`` on R24a's database passed every read-back (``PASS: 0
misses`` in the GDS, LEF, netlist, SDC and model checks). The SDC read-back
of ``66efb90`` names reference registers that lie 0.0 to 0.9 ps from the
project's picks, and the worst slacks agree within 0.4 ps, except hold in
shift (1.5 ps at SS, within its tolerance of 1.9 ps). Its session reads hold
at FF in shift at -10.6 ps with the hand-off SDC and -10.9 ps with the
project's, where sign-off reads +5.0 ps and flat timing +4.8 ps; how that
session times the partitions was not traced (as in R21).

The latency of ``pc_clk`` at the strip's pins: 379.3 to 447.0 ps at SS,
255.8 to 299.0 ps at FF, with the register mean at 399.2 and 276.9 ps.

8 Sign-Off
==========

The full run with ``--record`` on R24a ended ``SIGNOFF FAIL sdd_strip (not
signed off): 28 passed; failed: slack; open: goals``. ``runs/signoff.csv``
holds its figures.

=======  ======  ==========  ==========
Mode     Corner  Setup       Hold
=======  ======  ==========  ==========
func     SS      -13.3 ps    +26.8 ps
func     TT      +172.6 ps   +12.9 ps
func     FF      +233.2 ps   +5.3 ps
shift    SS      +4195.7 ps  +26.8 ps
shift    TT      +4331.6 ps  +12.9 ps
shift    FF      +4408.6 ps  +5.0 ps
=======  ======  ==========  ==========

``electrical``, ``clocks``, ``constrained``, ``lvs``, ``routing``, ``drc``
(no marker judged on the deck's 430 of 2,150 windows), ``ir`` (1.18% VDD,
1.15% VSS), ``power`` (253.53 mW), ``faults``, ``mutants``, ``gatesim`` and
``levels`` pass. ``goals`` stays open on the listed latency goal. The hold
in shift at FF, which R21 passed at +3.2 ps with a flat -9.7 ps behind it,
passes at +5.0 ps with flat timing at +4.8 ps.

9 Not Run
=========

The strip's ``--release`` run was not made on R24: with ``slack`` failing
it cannot pass, and the session kept its time for the record. ``make
signoff`` and ``make handoff`` from a clean checkout did not run as one
chain (section 1). The partition's release run passed (section 2).

10 Open
=======

- Setup -13.3 ps at SS in func on four list endpoints (TNS -33.5 ps), in
  sign-off and flat timing alike: the closing ECO round sized the driver of
  a 33-load list net up, the cell moved a row and the net was routed again
  with a longer branch than the round had timed (section 5). Next: keep a
  resized cell in place where it fits, or hold such a net's routing, and
  find why the resizer cannot build ``_04367_``'s tree from the global
  routes in a second round. R26 (``runs/r26_kept_drivers.rst``) holds the
  drivers of large nets in the closing round, and its timing checks pass.
- The listed latency goal.
