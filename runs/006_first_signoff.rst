.. ===========================================================================
.. 006_first_signoff.rst  First whole sign-off runs
.. ===========================================================================

=================================
Run 12 and 13: first sign-off
=================================

1. Run 12
=========

The first whole run of the sign-off command on the routed design ended in
SIGNOFF FAIL, with 19 checks passed. Most failures had one cause. The
memory clock tap buffers and their nets had the same names, and the
netlist reader stopped on the final netlist:

.. code-block:: text

   ERROR rtl   error run: yosys exited with 1: .../layout/final.v:257904: ERROR:
               Cannot add cell `\u_cand_mem0.u_ram_clk_tap' because a signal with
               the same name was already created
   FAIL  parasitics  fail SS: 7 of 62096 loaded nets have no or partial parasitics
   FAIL  electrical  fail slew/func/SS: 34 pins over; worst rebuffer22/A 0.5859 ns
                     (at most 0.32)
                     fail port_buffers: 36 ports meet logic with no buffer or pad

The same name clash failed gatesim, equiv, structure, crossings, power and
ir. Three fixes followed.

- The tap nets are named ``*_clk_feed``, apart from their buffers.
- Every port gets a buffer of its own, and ``scan_en`` and ``test_mode``,
  which the port buffering skips under case analysis, get theirs by name.
- The slew misses were all on the ``scan_en`` tree. Read with the same
  parasitics, the router's timer gave 143 ps at ``rebuffer22/A`` and
  OpenROAD's gave 586 ps, behind an INVx1 driving 97 um of wire with 5 kohm.
  A tighter repair target (120 ps) added 10,000 buffers and left the branch
  as it was, so it was dropped. Raising every buffer and inverter of the
  ``scan_en`` tree to at least x8 drive cleared every miss in OpenROAD.

2. Run 13
=========

The second whole run passed 27 checks and failed two:

.. code-block:: text

   FAIL  crossings  fail unlisted/func: 416 crossings with no [[crossing]] entry:
                    apb_rst_n (asynchronous) to u_cdc.weights_request (apb_clk),
                    rst_n (asynchronous) to u_stream_out.write_pointer[2] (clk), ...
   ERROR record     error run: runs/signoff.csv has no row for mvr
   SIGNOFF FAIL mvr (not signed off): 27 passed; failed: crossings, record

The crossings and their fix are in ``007_reset_crossings.rst``. The
following table gives the main figures of run 13.

==============================  ==============  ================
Figure                          Value           Target
==============================  ==============  ================
Setup slack, func, SS           +42.4 ps        0 or more
Hold slack, worst (FF)          +7.9 ps         0 or more
Clock latency, SS               268.7 ps        at most 350 ps
Clock skew                      23.5 ps         at most 80 ps
Clock slew                      26.9 ps         at most 60 ps
Power (workload)                93.2 mW         none
Static IR drop                  1.49 %          at most 3 %
Coverage, lines and branches    100 %, 98.7 %   90 %
Mutants caught                  100 %, 95 %     85 %, 70 %
Router and DRC violations       0, 0            0
==============================  ==============  ================
