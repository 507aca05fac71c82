.. ============================================================================
.. index.rst -- table of the runs that decided something
.. ============================================================================

==========
Run Table
==========

Every run that decided something is listed in the following table, with a
record of its own. Slack is at SS with 5% OCV unless the record says
otherwise. Empty cells were not measured in that run.

=====  ================================  ===============  =========  =========  =========  ========  =====  ===============
Run    Subject                           Stage reached    WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)
=====  ================================  ===============  =========  =========  =========  ========  =====  ===============
R01    First synthesis, list depth       synthesis                                                          9,553 (pg)
R02    Partition placement               placement        +2.3       0          +11.3                       19,897 (pg core)
R03    Strip placement (wrong delays)    placement        -1384.3    -77,970                                3,240 (spine cells)
R04    Testbenches at sign-off           RTL simulation
R05    Spine restructure                 trial placement  -812       -445,000
R06    Strip placement, second pass      placement        -126.7     -6,040                                 22,225 cells (spine)
R07    Partition route (trial)           ECO, routed      +3.3       0          -1.1       0         0
R08    Strip placement closed            placement        +0.3       0                                      22,571 cells (spine)
R09    Partition sign-off                GDS, signoff     +5.4       0          +7.6       0         0      19,897 (pg die)
R10    Strip clock tree and routing      detailed route   -60.3      -60.3      +5.0       0         49     210,873 (strip die)
R11    RTL freeze                        record
R12    Strip routing and sign-off        GDS, signoff     -35.6      -1,371     -3.4       0         1      210,873 (strip die)
R13    Ranked list change, list depth    synthesis                                                          16,253 top cells
R14    Grid and ECO trials on R12        IR, routed ECO   -2.0                  -3.1
R15    Strip on the new RTL              global route     +0.6                             0
R16    Strip closure and sign-off        GDS, signoff     -2.4       -2.5       +8.3 func  0         721    210,873 (strip die)
R17    Strip rebuild, PLL view, shift    GDS, signoff     -35.7      -230.2     -11.8      0         39     211,795 (strip die)
R18    Clean rebuild, ECO, release RC    GDS, signoff     +9.7       0          +4.9       0         8      211,795 (strip die)
R19    Band taps, strip release bars     GDS, --release   +9.7       0          +4.9       0         0      211,795 (strip die)
R20    Slew views, trunk, delay cells    GDS, signoff     +8.2       0          +1.1       0                211,795 (strip die)
R21    Column balance on routed tree     GDS, signoff     +8.2       0          +3.2       0         0      211,795 (strip die)
R22    Derated views, port ladder        ECO, GDS         +5.8                  -0.2                             211,795 (strip die)
R23    Strip from tree, derated views    global route     -83.0                 -6.0                             211,795 (strip die)
R24    Clean rebuild, ECO closing round  GDS, signoff     -13.3      -33.5      +5.0       0         0      211,795 (strip die)
R25    Second closing round (stopped)    ECO              -13.3      -33.5
R26    Closing round, large nets kept    GDS, slack only  +7.2       0          +5.0                             211,795 (strip die)
R27    Clean chain, signoff and handoff  GDS, signoff     +6.9       0          +5.0       0         0      211,795 (strip die)
R28    Uninterrupted chain, final flow   GDS, signoff     +6.9       0          +5.0       0         0      211,795 (strip die)
R29    Power breakdown, release 1.1      power report
R30    Resizer stop traced (RSZ-0074)    repair session
R31    Partition, gated SRAM clocks      routed, --only   +6.3       0          +5.4                        19,897 (pg die)
R32    Chain stopped, flop on branch     partition sign   +10.9      0          +7.9                        19,897 (pg die)
R33    Chain stopped, tie net slew       partition GDS
R34    Chain, gated SRAM clocks          GDS, signoff     +5.7       0          +6.5       0         0      211,795 (strip die)
R35    Partition, slew margin 20%        routed, --only   +6.1       0          +7.7                        19,897 (pg die)
R36    Release 1.2, clean chain          GDS, --release   +6.6       0          +5.2       0         0      211,795 (strip die)
R37    Strip global route traced         global route     +5.3       0          +9.0       0                211,795 (strip die)
R38    Spares, first chain (stopped)     GDS, signoff pg  +6.4       0          +5.9       0         0      19,897 (pg die)
R39    Chain, partition route stopped    global route pg  -100.8     -5,872     +19.3      0                19,897 (pg die)
R40    Chain, partition route gate       global route pg  -55.5      -104.8     +12.0      0                19,897 (pg die)
R41    Release 1.3 candidate chain       GDS, signoff pg  +6.2       0          +8.0       0         0      211,795 (strip die)
R42    ECO 1 on R41's partition          GDS, signoff pg  +6.2       0          +8.0       0         0      19,897 (pg die)
R43    Four RTL defects, bench runs      RTL simulation
R44    Both levels, repaired RTL         GDS, signoff     +10.1      0          +5.3       0         0      211,795 (strip die)
R45    PLL_CTRL reset, flat reference    GDS, hand-off    +8.4       0          +7.1       0         0      211,795 (strip die)
=====  ================================  ===============  =========  =========  =========  ========  =====  ===============

The pictures in this folder are written by the flow (``flow/image.py``) from
the placed and routed databases and reduced in size for the README.
