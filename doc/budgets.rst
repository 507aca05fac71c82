.. ============================================================================
.. budgets.rst -- port budgets of the sdd_port_group partition
.. ============================================================================

=========================
Partition Port Budgets
=========================

1 Design
========

The partition ``sdd_port_group`` is hardened alone and timed against budgets
at its pins. Each budget is the share of a clock period that lies outside the
partition, written as an input or output delay that counts from the mean
clock arrival at the partition's registers. The strip's own port budgets are
the specification's and stand in doc/interface.rst (section 10). The
partition's budgets follow from them and from the spine, and are not locked.

All budgets apply at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
28 ps of setup and 8 ps of hold uncertainty on every clock. Minimum input and
output delays are 0 ps, so hold is checked against a path that starts or ends
at the clock edge.

2 Budgets
=========

The functional-mode budgets are given in the following table. Times are in
picoseconds.

==========================================  ==========  =====  ======  ===============================
Ports                                       Clock       Input  Output  Derivation
==========================================  ==========  =====  ======  ===============================
``fev_valid``, ``fev_data``, ``crd_*``      clk_core    410            Strip budget, buffer and wire
``fev_ready``, ``alarm``                    clk_core           450     Strip budget, buffer and wire
``cand_valid``, ``cand_data``               clk_core           565     60% of the period outside
``cand_ready``                              clk_core    565            60% of the period outside
``ring_in_valid``, ``ring_in_data``         ring_clk    5000           Half the ring period
``ring_out_valid``, ``ring_out_data``       ring_clk           5000    Half the ring period
``scan_in[0]``, ``scan_out[0]``             clk_core    565    565     As the candidate stream
``scan_in[1]``, ``scan_out[1]``             ring_clk    5000   5000    Half the ring period
==========================================  ==========  =====  ======  ===============================

The shift-mode budgets are given in the following table. Every core-domain
port is timed against ``scan_clk`` and every ring-domain port against
``ring_clk``.

=================================================  ==========  =====  ======
Ports                                              Clock       Input  Output
=================================================  ==========  =====  ======
``scan_in[0]``, ``scan_out[0]``                    scan_clk    5000   5000
Other core-domain ports                            scan_clk    5000   5000
``scan_in[1]``, ``scan_out[1]``                    ring_clk    5000   5000
``ring_in_*``, ``ring_out_*``                      ring_clk    5000   5000
=================================================  ==========  =====  ======

3 Derivation
============

3.1 Port controller edge
------------------------

At the strip, the port controllers use 380 ps of the period up to an event
or credit input pin and leave 420 ps after an alarm or ``fev_ready`` pin. The
partition's outer edge lies on the strip's edge, so only the strip's own port
buffer, in the edge band between the two pins (floorplan, section 5.2), and
under a micrometre of wire stand between them. A BUFx2
driving about 1.5 fF takes 25 to 30 ps at SS, and the wire adds under 2 ps,
so 30 ps is added on each side: 410 ps for the inputs and 450 ps for the
outputs. The partition keeps 503 ps for an input path and 463 ps for an
output path, less its own port buffer.

3.2 Candidate stream
--------------------

``cand_valid`` and ``cand_data`` run from the partition's output register to
the merge input register in the spine, and ``cand_ready`` runs back. The spine
side carries the longer wire (up to the spine's half height of 28 um plus
the run along the spine to the partition column's input registers), the
register's setup and the tree mismatch between the partition and the spine.
It takes 60% of the period (565 ps). The partition keeps 348 ps after
uncertainty, which covers the clock-to-output time of an LVT flop (about
55 ps), a port buffer and the wire to the pin.

3.3 Register ring
-----------------

The ring runs on the 100 MHz ``ring_clk``. A hop leaves a partition's output
register and enters the next node's input register, so each side of the
boundary takes half the period (5 ns). The ring is not a speed path.

3.4 Scan
--------

In shift mode the chains run at 10 ns, and each side of a partition boundary
takes half of it. In functional mode ``scan_en`` is held low, so the chains
carry nothing, and the core chain's ports take the candidate stream's budget
to keep them constrained.

3.5 Asynchronous inputs and crossings
-------------------------------------

``rst_n`` and ``ring_rst_n`` carry no input delay. Each is bounded by
``set_max_delay -ignore_clock_latency`` to the period of the domain that it
resets (941 ps and 10 ns), with its hold check removed, because the reset
synchronizers re-time the release. In shift mode the synchronizers are
bypassed and both resets are bounded by the shift period.

``clk_core`` and ``ring_clk`` are asynchronous. Crossings between them are
two-flop synchronizers (request, acknowledge, reset status) and the address,
write data and read data of the four-phase handshake. The ring node writes
address and data at least one ring period before the request rises, and the
request then needs two more core cycles through its synchronizer. Read data
is captured no later than the acknowledge rises, which the ring side sees
only after its own synchronizer. Each direction is therefore bounded to one
ring period (10 ns), and its hold check is removed. Clock groups are not
used, because they would remove the bound. A bound of one core period was
tried first and failed by 477 ps on the path from the ring node's address
register through the register decode into the credit counters, which the
handshake does not require to settle within one core cycle.

4 Drivers and Loads
===================

The drivers and loads at the partition's pins are given in the following
table.

=================================================  ===================  =========
Ports                                              Driver               Load (fF)
=================================================  ===================  =========
Every input, clocks included                       BUFx2_ASAP7_75t_R
``fev_ready``, ``alarm``, ``pc_clk``                                    2
``cand_*``, ``ring_out_*``, ``scan_out``                                5
=================================================  ===================  =========

The outer-edge load is the strip's port load. The spine-edge load stands for
a register input and up to 30 um of spine wire.

5 Timing Views
==============

The strip reads the partition through one Liberty view a corner
(``views.tcl``, ``view_tables.py``). OpenSTA's ``write_timing_model`` gives
each setup, hold, recovery and removal check at a pin one value, computed at
the input slews that the constraints set. Written with no slew, as before
R20, the views assumed pins that switch in zero time and a clock pin with no
slew: the strip then read port 3's ``fev_valid`` and ``scan_in[7]`` better
than flat timing did, and hold at the ingress registers better at FF (R18).
From R20 the model is written at data slews of 5, 40, 100, 200
and 320 ps, and each check becomes a table over the constrained pin's
transition. The clock pins take the slews that the strip's trees deliver,
measured on R18's routed strip: ``clk`` 59 ps at SS, 47 ps at TT and 42 ps
at FF, and ``ring_clk`` 160, 155 and 154 ps (the mean of 64 to 290 ps over
the eight partitions). The tree latencies, output arcs and pin loads do not
depend on the data slew; the merge requires the five models to agree there
within 0.5 ps and keeps the first model's values.

``write_timing_model`` also leaves the constraints' timing derates out of
every check: a model written with them and one written with every derate at
1 are the same file (R21's partition at FF). The strip derates the model's
arcs as cell delays, which covers its clock-to-output arcs, but a check is
no cell delay. The hold check of ``crd_data[7]`` at FF read 75.1 ps in the
model, where the partition's derated clock and data paths need 87.2 ps (5%
of its 155 ps clock latency and of its 86 ps data path), and those 12 ps
were the difference between the strip's hold at that pin (+4.7 ps) and flat
hold (-9.7 ps) in R21. From R22 a third session a corner (``WRITE_MODEL=2``)
times each input from its clock's edge at the clock pin, without the
reference register, with and without the derates, for each clock that its
checks relate to, each direction and each data edge; ``view_tables.py`` adds
the difference to each check at each data slew. At FF it adds up to 15.6 ps.
The measurement is shared with the strip's early views from the placed
partition (``check_derates.tcl``, ``flow/strip/partition_views.tcl``), used
only before the routed partition exists. They are written at zero data slew
with ideal clocks, so each check keeps one value and its derate covers the
partition's data path alone.

A view that holds a check at one clock slew is exact only at that slew. A
partition whose ``ring_clk`` pin sees more than the mean starts its ring
registers later than its view says, which makes hold at its ring inputs
worse; flat timing judges those paths.

The model session also writes the number of registers behind each clock pin
and their mean clock arrival (``sdd_port_group_CORNER.arrivals``). On R44's
partition at SS these are 3,743 registers at 174.5 ps behind ``clk`` and 72
at 93.8 ps behind ``ring_clk``. Flat timing counts them into the mean clock
arrival that the strip's port budgets count from, and the strip's own
sessions, which see only the model, count the spine's registers alone. On
R44 in shift mode at SS the flat mean was therefore 17 ps earlier than the
strip's, and an input repaired for hold against the strip's mean missed in
flat timing. The strip's clock tree, global route and ECO sessions estimate
the flat mean from these figures and the partitions' clock pin arrivals
(``read_strip_sdc`` in ``flow/strip/corners.tcl``). They time the ports from
the spine register nearest the earlier of the two means at each corner, and
move each budget by the spread to the later one, with a 4 ps guard for the
estimate, which came within 3.2 ps of flat timing on R44. Their repairs then
hold against both means. Sign-off and flat timing read the SDC unchanged.

6 Slack at the Ports
====================

The worst slack through each port, in any of the eight copies, flat across
both levels with every copy's parasitics, stands in ``doc/port_slack.rst``.
It is written by ``make port-slack-strip RUN=<run>`` on a routed strip, and
names the run that it comes from.
