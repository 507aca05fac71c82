.. ============================================================================
.. r43_rtl_repairs.rst -- four RTL defects and their bench runs
.. ============================================================================

==========================================
R43 Four RTL Defects, Bench Runs
==========================================

1 Defects
=========

Four defects of the RTL of commit ``10563e8`` were repaired on 2026-12-26.
Each is given in the following table with its cause and repair.

==========================================  ==========================================  ==========================================
Defect                                      Cause                                       Repair
==========================================  ==========================================  ==========================================
A ``TOTAL_THRESHOLD`` write between an      The charge's margin was formed against the  The threshold is copied into stage 3 with
event's stage-3 and stage-4 edges gave a    register at E0+3, the old units and step    the margin, and stage 4 reads only that
spurious candidate or lost one              bases against it at E0+4                    copy (``0ebaffd``)
A master core access met by a short core    The core side came up again about three     The ring side of the crossing is reset by
reset acted although it was answered with   core cycles after its release, before the   ``rst_n`` as well, through the ring
status 1; a read across a reset answered    ring side's synchronizer showed it down,    domain's view of the pin, and the core
status 0 with data 0                        and the read data had a reset               side waits for that release; read data
                                                                                        have no reset (``adcdd6b``)
The master's crossing fields changed at     They were loaded at the edge that raised    They are loaded at the decision edge, one
the edge that raised the request            the request, while the constraints assume   ring cycle or more before the request
                                            one ring period                             (``adcdd6b``)
The PLL's bypass pin changed under a        ``PLL_CTRL`` was reset while both resets'   The first ring edge of such a reset
running core when the two resets came       ring views were low, and ``rst_n``'s view   asserts the switch reset, and the pins
close together                              ends about 20 ns after the core's reset     change from the second (``adcdd6b``)
==========================================  ==========================================  ==========================================

The partition's ``ring_node`` has the same kind of handshake. Its core side
holds its ready low through the 256-cycle clear after a core reset, which
is longer than the ring side's synchronizer needs to see it fall, so a
request that its ring side abandons is never taken. It was left as it is.

2 Runs
======

Three bench runs, written from the interface document, and two RTL
assertions were added. Each was run with
``signoff run --only lock,design,bench`` on the RTL of ``10563e8`` and on
the repaired RTL, with the results given in the following table.

=================================  ============  ==========================================  ========
Run or check                       Level         RTL of ``10563e8``                          Repaired
=================================  ============  ==========================================  ========
``threshold_write``                partition     fail, 46 mismatches (spurious candidates    pass
                                                 at STEP_LOG2 0 and 1, lost at 2)
``master_reset``                   strip         fail, 141 mismatches (LIST_CAPTURES reads   pass
                                                 1 after a refused capture; a read answers
                                                 status 0 with data 0)
``reset_pair``                     strip         fail in 7 of 8 timings (``fev_ready`` up    pass
                                                 after 239 to 256 edges of the new clock)
Crossing assertion                 strip         fails in all 11 strip runs                  pass
Bypass assertion                   strip         fails in ``reset_pair``                     pass
Existing runs                      both          pass                                        pass
=================================  ============  ==========================================  ========

.. code-block:: text

   MISMATCH at core edge 9436: cand_valid is 1, expected 0
   MISMATCH  capture met by a core reset 0.3 ns after acceptance for 0.5 ns (status 0):
             LIST_CAPTURES then reads 1 with status 0
   %Error: clock_reset.sv:124: Assertion failed in sdd_strip_tb.dut.u_clock_reset

The repaired RTL passes the partition bench with 11 runs and the strip bench
with 11 runs (15 items with the design checks). The limits of the new runs
are listed in ``doc/verification.rst``, section 3.6.

3 Window After a Core Reset
===========================

In ``master_reset`` the latest master core access answered with status 1
was decided at the fourth ring edge after the core logic left reset (the
third with the old RTL), with the core on the PLL. Interface section 9.1
gives seven ring cycles with the core on the PLL and nine on ``ref_clk``,
which allow for a missed stage in each of the three synchronizers on the
way (the ring domain's view of ``rst_n``, the core side's ring-up
synchronizer and the ring side's view of the core).
