.. ============================================================================
.. r16_strip_closure.rst -- strip closure pass on the new ranked list
.. ============================================================================

==========================================
R14 to R16 Strip Closure on the New List
==========================================

1 Runs
======

R14 tried two changes on R12's databases. A new power grid, built on R12's
placement with its supply wiring removed and judged with R12's own IR
scripts and per-instance powers, read 1.16% on ``VDD`` and 1.15% on ``VSS``
against R12's 3.88% and 3.46% (doc/floorplan.rst, section 7). The routed ECO
stage (``flow/strip/eco.tcl``) took R12's functional setup from -35.6 ps on
120 endpoints to -2.0 ps on 4, with 160 cells resized. Its shift round added
10,082 hold buffers, whose detailed route did not end within 40 minutes at
four threads, and was stopped.

R15 ran the new RTL (``RANK_DEPTH`` 17) with the port buffer bands through
global route twice. The first pass missed setup by 108 ps on the ring
master's request into the list, which crossed 400 um of spine, so the
master's core side now sits with the list. The second pass reached global
route with 0 overflow, but its untrimmed grid left spine M5 straps in the
keep-out corridor (``check_keepout``: 12 foreign straps), and was dropped.

R16 is the closure run: the R15 floorplan with the R14 grid, routed, filled
and signed off. Its stages were run one by one from the committed scripts
into a folder of their own and copied to ``build/sdd_strip``.

2 Flow
======

The figures of each stage are given in the following table.

=====================  ==========  ==========  ============================
Stage                  Setup SS    Hold FF     Other
=====================  ==========  ==========  ============================
Placement              -22.8 ps    --          idle ``scan_out[3]`` only
Clock tree             +2.0 ps     +8.1 ps     skew 84.1 ps (estimate)
Global route           +0.6 ps     +8.3 ps     0 overflow, skew 90.6 ps
Detailed route                                 0 violations, 8 min at 12
                                               threads
=====================  ==========  ==========  ============================

The lock net's M4 jog is gone, and with it the only routing short of R12.

3 Sign-off
==========

``signoff run signoff/sdd_strip.toml -j 10 --record`` judged the database
before the edge bands' fill (``SIGNOFF FAIL``). The final stage then laid
taps every 25 um and fill in the band rows, and ``placement``, ``lvs`` and
``routing`` were run again on the filled database, where they pass. The
results are given in the following table.

=============  =====================================================  ===========
Check          R16                                                    R12
=============  =====================================================  ===========
gatesim        every run from every start passes; the pending row     fail
               must go
ir             1.2% limit met on both nets                            3.88%
constrained    pass (``pc_clk`` has its arc)                          fail
electrical     port buffers pass; 9 pins at FF 322.9 ps against 320   2,612 ports
slack          setup -2.4 ps (2 endpoints); func hold at FF passes;   -35.6 ps
               shift hold -26.7 to -28.7 ps
clocks         port skew 68.5 ps on ``spare_valid`` of stream 4       pass
drc            721 V6.S.1-2-3 markers in the band via stacks          pass
placement      taps 45 um away in the bands, fixed by the fill stage  pass
lvs            band n-wells without a tap, fixed by the fill stage    pass
routing        pass                                                   1 short
goals          103 cycles (overload burst), 23 for eight at once      23
=============  =====================================================  ===========

``ring_rsp`` budgets, bench (13 of 13), coverage, mutants, equivalence,
crossings, power (253.45 mW) and levels pass.

4 Own Checks
============

``make -k checks checks-strip-selftest`` on the R16 database gave the results
in the following table.

=======================  ========================================================
Check                    Result
=======================  ========================================================
Flat timing              setup -2.4 ps SS func; shift hold -23.0 ps SS, -29.3 FF
Insertion and skew       492.3 ps against 595 ps, skew 97.9 ps against 100 ps
PLL supply drop          0.0075%
Keep-out                 four foreign nets reach 0.01 to 1.0 um into the corridor
SLVT share               4.98% of 249,050 cells
Scan shift               10 chains, 34,096 flops
Four-state               pass at both levels
=======================  ========================================================

5 Causes of What Is Open
========================

Shift hold: the flow repairs hold with the functional SDC and ``scan_en``
free. In shift mode the clock comes through the PLL's bypass, and the timer
gives the scan paths 19.1 ps of common-path credit there against 32.5 ps in
functional mode, so paths that the flow closed miss in shift. The ECO's
shift round on R14 showed what closing them costs.

V6 spacing: the bands' M2-to-M7 via stacks keep ``pdngen``'s default cut
pitch on V6. The band grid needs the same ``-cut_pitch`` as the rest of the
grid, which takes a new grid and a new route.

Keep-out: the corridor is open to the north on M4 and M5, and with the upper
channel 0.54 um narrower than in R12 the router took four foreign nets a
little way into it.

Port skew: the first register of the core chain's stream 4 input sits on an
early branch, 68 ps before the mean.

The hand-off views were built from the database before the fill (``make
handoff``). Every read-back passes except the Liberty model, with 370 port
slacks beyond the 3 ps tolerance, as the integration notes describe.
