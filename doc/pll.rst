.. ============================================================================
.. pll.rst -- core clock PLL pins, views and constraints
.. ============================================================================

===============================
Slow-Drain Detector Strip: PLL
===============================

1 Macro
=======

``core_pll`` multiplies the 106.25 MHz reference to the 1.0625 GHz core clock
(941 ps) of the strip. It is a hard macro owned by the clocking team and is
placed unrotated at the middle of the spine, as instance
``u_clock_reset.u_pll``, with its pins facing north and an 8 um keep-out
around it. In bypass the reference passes straight to the output, which is
how the core runs after power-up and how the scan clock reaches the core tree
in shift mode.

The PLL team has supplied only the outline, the pin edge, the keep-out and
the separate supply. The project writes the pin list, the abstract, the
timing model and the behavioural model itself, so every other figure in them
is assumed by the project. The figures that the views rest on are listed in
the following table with their source.

==================  ==========================================  =================
Figure              Value                                       Source
==================  ==========================================  =================
Outline             30 x 40 um                                  PLL team
Pins                On one edge                                 PLL team
Keep-out            8 um, no cells and no signal routing        PLL team
Supply              Own feed point, apart from the core grid    PLL team
Output              Ten times the 106.25 MHz reference          Specification
Lock                Asynchronous                                Specification
Configuration pins  Change only in bypass                       Specification
Power               3 mW, estimate                              Specification
==================  ==========================================  =================

2 Pins
======

The pins are listed in the following table. Every signal pin is a 0.024 um
wide and 0.4 um deep shape on M5 at the north edge, on the strip's M5 track
grid, and x is its centre measured from the macro's west edge. Pin names,
order, layer and positions are assumed by the project.

===========  =====  =====  ======  ===============================================  ==============
Pin          Dir    Layer  x (um)  Function                                         Configuration
===========  =====  =====  ======  ===============================================  ==============
``pd``       in     M5     15.180  Power-down, 1 stops the oscillator               Yes, in bypass
``bypass``   in     M5     16.140  1 passes ``ref_clk`` to ``clk_out``              Yes
``ref_clk``  in     M5     18.060  Reference, 106.25 MHz; scan clock in shift mode  No
``clk_out``  out    M5     19.980  Core clock, or ``ref_clk`` in bypass             No
``lock``     out    M5     21.900  1 once the loop has locked, asynchronous         No
``mult[0]``  in     M5     22.860  Multiplier, bit 0                                Yes, in bypass
``mult[1]``  in     M5     23.820  Multiplier, bit 1                                Yes, in bypass
``mult[2]``  in     M5     24.780  Multiplier, bit 2                                Yes, in bypass
``mult[3]``  in     M5     25.740  Multiplier, bit 3                                Yes, in bypass
``mult[4]``  in     M5     26.700  Multiplier, bit 4                                Yes, in bypass
``mult[5]``  in     M5     27.660  Multiplier, bit 5                                Yes, in bypass
``VDDPLL``   inout  M9             PLL supply, pad at x 2 to 18 um, y 2 to 26 um    No
``VSSPLL``   inout  M9             PLL ground, pad at x 22 to 38 um, y 2 to 26 um   No
===========  =====  =====  ======  ===============================================  ==============

``pd`` and ``mult`` change only while ``bypass`` is 1. A reset of
``PLL_CTRL`` sets ``bypass`` first and returns ``pd`` and ``mult`` one ring
cycle later. Outside test mode
``bypass`` itself changes only inside the switch reset, which holds the whole
core in reset while the output changes source, because the macro's output
mux is not assumed to switch cleanly. The ring master's ``PLL_CTRL`` register enforces both
rules (``doc/interface.rst``, section 8.3), and in test mode it drives
``bypass`` and ``pd`` to 1 and ``mult`` to 10. The multiplier is 10 in
operation.

3 Abstract
==========

``views/core_pll.lef`` describes the macro as a ``CLASS BLOCK`` of 40.000 by
30.000 um with symmetry X and Y. Its contents are given in the following
table, and every entry is assumed by the project apart from the outline and
the one-edge pin plan.

===================  ======================================================================
Item                 Content
===================  ======================================================================
Signal pins          M5, at the north edge (section 2)
Supply pins          M9 pads, so that the PLL's own bump pair can feed them from above
Obstructions         M1 to M4, M6 and M7 over the whole outline
M5 obstruction       Whole outline except a lane round each pin, 0.096 um either side of
                     it and 0.1 um below it, so that the router reaches each pin on M5
                     from the north
===================  ======================================================================

The strip's keep-out is the outline grown by 8 um. It is a placement
blockage plus a routing blockage on M1 to M7, with an M5 corridor over the
pins that only the PLL's own nets use (``doc/floorplan.rst``, section 3).

4 Timing Model
==============

``views/core_pll_ss.lib``, ``core_pll_tt.lib`` and ``core_pll_ff.lib`` give
the macro at the strip's three corners. The operating points are listed in
the following table.

=======  ========  ============  ===========================
Corner   Voltage   Temperature   Library
=======  ========  ============  ===========================
SS       0.63 V    100 C         ``core_pll_SS``
TT       0.70 V    25 C          ``core_pll_TT``
FF       0.77 V    0 C           ``core_pll_FF``
=======  ========  ============  ===========================

Every value in the three libraries is assumed by the project. The model
holds the items in the next table.

==============================  =================================================================
Item                            Value
==============================  =================================================================
Input capacitance               1.0 fF on every input
``clk_out``, ``lock`` load      46.08 fF at most
Transition limit                320 ps (library default)
Area                            1200 um2
Power                           None in the library, 3 mW added at sign-off
Timing checks                   Setup and hold of ``bypass``, ``pd`` and ``mult`` on ``ref_clk``
==============================  =================================================================

The library has one delay arc. The combinational arc from ``ref_clk`` to
``clk_out`` is the bypass path, and it is the only way the timer can carry
the scan clock to the core tree in shift mode. ``lock`` has no arc, because
it is asynchronous to every clock that samples it. An earlier view gave it a
nominal rising-edge arc from ``ref_clk``, which made ``ref_clk`` a register
clock pin. The timer credits no common clock path past such a pin, so every
shift-mode hold check lost the common part of the core tree (18 ps of credit
where 55 ps was due on one list register, R16), and 4,739 scan inputs failed
hold by up to 28.7 ps. The constraints start the lock path at the pin. The
bypass delay over the table's range (input transition 5 to 320 ps, load 0.72
to 46.08 fF) is given in the following table.

=======  ================================
Corner   ``ref_clk`` to ``clk_out``
=======  ================================
SS       49.5 to 149.3 ps
TT       35.6 to 107.5 ps
FF       27.2 to 82.1 ps
=======  ================================

The configuration pins ``bypass``, ``pd`` and ``mult`` are assumed to be
sampled on the rising edge of ``ref_clk``, where the macro's dividers would
load their settings, and each has a setup and a hold check against that
edge. The checks make the pins timing endpoints, so that the paths from
``PLL_CTRL`` carry the bound of section 6. Their figures are assumed by the
project and are given in the following table.

=======  =========  ========
Corner   Setup      Hold
=======  =========  ========
SS       150 ps     50 ps
TT       108 ps     36 ps
FF       82 ps      27 ps
=======  =========  ========

At SS the figures are about three times the largest setup (56 ps) and hold
(16 ps) of the kit's ``DFFHQNx1_ASAP7_75t_R``, which leaves room for the
macro's input buffering ahead of its own sampling flop. TT and FF are scaled
from SS by the ratio of the bypass arc's delay at those corners. Every
figure is a single value for both transitions and any slew.

In functional mode the VCO output is a clock source. The constraints create
``clk_core`` on the ``clk_out`` pin, so the model needs no arc for it, and
no jitter, duty-cycle error or phase relation to ``ref_clk`` is modelled.
The figures are the project's assumption and are to be replaced by the PLL
team's own when they arrive.

5 Behavioural Model
===================

``rtl/models/core_pll_model.sv`` stands for the macro in every simulation and
is named as the macro's model at sign-off. ``rtl/core_pll.sv`` gives
synthesis the pins alone, as a black box. The model's behaviour is listed in
the following table, and all of it is assumed by the project.

====================================  ==============================================================
Behaviour                             Model
====================================  ==============================================================
Output while powered                  ``mult`` times the measured reference frequency, locked or not
Output powered down or ``mult`` = 0   Constant 0
Bypass                                A plain mux, so a switch can give a short pulse
Lock fall                             200 ns after any change of ``pd`` or ``mult``
Lock rise                             2,000 ns after the last change, if ``pd`` is 0
====================================  ==============================================================

The two lock times are variables of ``tb/core_pll_sim_pkg.sv``, so a
testbench may change them. The model applies ``pd`` and ``mult`` as soon as
they change, without sampling them on any clock, so the setup and hold
checks of section 4 have no counterpart in simulation. The model checks
nothing itself. The assertion in ``rtl/clock_reset.sv`` fires in
simulation of the RTL when ``pd`` or ``mult`` changes outside test mode
with ``bypass`` at 0 before or after the change, in ring reset as well.

6 Constraints at the PLL
========================

The configuration pins ``bypass``, ``pd`` and ``mult`` are driven from
``ring_clk`` registers of the ring master (``pll_bypass``,
``power_down_bit`` and ``mult_bits``) through the ``test_mode`` gates of
``rtl/clock_reset.sv``, and the views check them on ``ref_clk``. The two
clocks are asynchronous. The rule of ``doc/interface.rst``, section 8.3, lets
``pd`` and ``mult`` change only while bypass is 1 and stays 1, so the core
runs on the reference itself while they settle, and lock is ignored until
the settle timer ends. A written ``bypass`` change moves the pin 8 ring
cycles after the switch reset is asserted, and the reset holds the core for
16 ring cycles more. A reset of ``PLL_CTRL`` sets ``bypass`` one ring cycle
after the switch reset is asserted and ``pd`` and ``mult`` one ring cycle
after ``bypass``, and releases the switch reset two ring cycles after its
last edge. In functional mode every path from ``ring_clk`` to these pins is
therefore bounded to one ring period, so ``bypass`` reaches the macro before
``pd`` and ``mult`` move, and the hold check against ``ref_clk`` is dropped. In shift mode ``test_mode`` holds ``bypass`` and ``pd`` at 1 and
``mult`` at 10, so the checks see constants and no exception is set.

The bound is a crossing between two clocks, not a multicycle or false path
inside one clock, and ``signoff/sdd_strip.toml`` lists it as a static
crossing with the same reason. The rule that it rests on is covered in
RTL simulation. The assertion of section 5 fires in RTL simulation when ``pd`` or ``mult``
moves while ``bypass`` is 0. The testbench checks that every refused
``PLL_CTRL`` write answers status 1, and that the switch reset of a write
starts at least 8 ring cycles before the clock switch and ends no sooner
than 16 ring cycles after it. A reset of ``PLL_CTRL`` that finds the core on
the PLL changes ``bypass`` one ring edge into its switch reset, ``pd`` and
``mult`` one edge later, and the switch reset ends two ring edges after the
reset's last edge (interface, section 8.3). An assertion in the RTL fails if
the bypass pin changes while the core reset is released.

The pins were timed on R27's layout with its extracted parasitics. The
bound was read by the sign-off command's slack, constraints and exceptions
checks (run outside make), which pass. The case without the bound was timed
in an OpenROAD session with the same views and the previous functional
constraints. The results at SS in functional mode are given in the
following table.

==================  ==============================  ========================
Constraints         Worst setup slack at the pins   Hold at the pins
==================  ==============================  ========================
Without the bound   -1,001.8 ps (``mult[5]``)       +512.4 ps
With the bound      +9,305.9 ps (``mult[5]``)       Not checked
==================  ==============================  ========================

Without the bound the timer relates ``ring_clk`` and ``ref_clk`` at their
closest pair of edges, 4 ps apart, because it finds no common period for
them (STA-1010). The path from ``mult_bits[5]`` takes 544 ps of the
9,850 ps that the bound leaves after the setup check. In shift mode the
pins read as constants (``bypass`` and ``pd`` 1, ``mult`` 10) and have no
path. The strip's worst slacks stayed those of R27's own sign-off run
(setup +6.9 ps, hold +5.0 ps). Release 1.2's sign-off run (R36) times the
pins with the bound in every session of ``make signoff``; its ``slack``,
``constrained`` and ``exceptions`` checks pass, with 27 exceptions and
20,571 timed endpoints at the strip.

Every exception that touches the PLL in ``sdc/sdd_strip.func.sdc`` and
``sdc/sdd_strip.shift.sdc`` is listed in the following table with the
reason written above it in the file.

========================================  ===========  ==========================================================
Exception                                 Mode         Written reason
========================================  ===========  ==========================================================
``set_clock_sense -stop_propagation``     func         The bypass arc carries the reference to ``clk_out`` only
of ``ref_clk`` at ``clk_out``                          in shift mode. Here the output is the PLL's own clock, so
                                                       ``ref_clk`` is stopped at that pin to keep it off the core
                                                       registers. Disabling the arc instead left zero cell delays
                                                       on paths from the core registers.
``set_max_delay`` of one ring period      func, shift  Lock is asynchronous and enters the ring domain through a
from ``lock``, clock latency ignored                   two-flop synchronizer. The PLL's view gives it no arc, so
                                                       the path starts at the pin and is bounded by one ring
                                                       period.
``set_false_path -hold -from lock``       func, shift  The same path has no hold relation.
``set_max_delay`` of one ring period      func         ``pd`` and ``mult`` change only while bypass is 1 and stays
from ``ring_clk`` to ``bypass``,                       1, so the core runs on the reference while they settle.
``pd`` and ``mult``, clock latency                     ``bypass`` changes 8 ring cycles into the switch reset,
ignored                                                which holds the core 16 ring cycles more. Each path is
                                                       bounded to one ring period.
``set_false_path -hold`` from             func         The same paths cross from ``ring_clk`` to ``ref_clk`` and
``ring_clk`` to the same pins                          have no hold relation.
``set_case_analysis 0`` on                func         Functional mode holds the test controls low, with the PLL
``test_mode``                                          bypass under register control.
``set_case_analysis 1`` on                shift        In shift mode ``test_mode`` forces the PLL bypass.
``test_mode``
========================================  ===========  ==========================================================

The hand-off's own copies of both files (``make handoff``, build folder
``build/handoff/sdc``) keep these exceptions and their comments unchanged.
