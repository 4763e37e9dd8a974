.. ===========================================================================
.. 007_reset_crossings.rst  Reset synchronizer and the first passing sign-off
.. ===========================================================================

==========================================
Run 14 and 15: reset crossings, sign-off
==========================================

Sign-off run 13 found 416 unlisted crossings. Four were the handshake
synchronizers, two the held weight and status words, and the rest ran from
``rst_n`` and ``apb_rst_n`` into 346 synchronous-reset registers:

.. code-block:: text

   fail unlisted/func: 416 crossings with no [[crossing]] entry: apb_rst_n
        (asynchronous) to u_cdc.weights_request (apb_clk), rst_n (asynchronous)
        to u_stream_out.write_pointer[2] (clk), ...

The reset synchronizer cleared its two flops asynchronously, so the reset
that the registers used as a synchronous input changed at any time after
the pin fell. The RTL was changed at the cause. The synchronizer now passes
assertion and release through its two flops, and a separate port reset,
the pin's level ORed with the synchronized reset, holds ``s_axis_tready``,
``m_axis_tvalid`` and ``apb_pready`` at 0 from the pin's fall, as the
interface requires. It reaches no register. The crossings were listed in
the sign-off configuration: the four handshake levels as synchronizers,
the two held words as qualified, and each reset pin into its first
synchronizer flop.

The four-state control-output check then failed in the first cycles of a
reset, where the RTL's assertions saw an unknown synchronized reset and
``m_axis_tlast`` was unknown for one cycle more than before. The assertions
are now disabled while the reset is unknown, and the check judges each
domain from the third edge after the reset, when the registers behind the
synchronizer take it. The check was seen to fail on a copy of the RTL with
the output register's reset removed.

Run 14 rebuilt the layout with the frozen outline (starting utilization
53.55% with the new netlist). Sign-off run 15 on it gave SIGNOFF PASS:

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS mvr: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The following table compares runs 13 and 15.

==============================  =============  =============
Figure                          Run 13         Run 15
==============================  =============  =============
Verdict                         FAIL           PASS
Unlisted crossings              416            0
Setup slack, SS (ps)            +42.4          +33.3
Hold slack, worst (ps)          +7.9           +9.5
Synthesized cells               46,633         45,247
Cell area (um2)                 8,373.8        8,162.5
Power (mW)                      93.2           92.6
==============================  =============  =============

Not checked by the sign-off command and left to the project's scripts:
insertion delay and skew at every sink (``make check-clock``), the SLVT
share (``make check-vt``), starting utilization (``make
check-utilization``), the scan shift through every chain (``make
check-scan``) and the four-state control outputs (``make check-x``). All
five pass on run 14's layout.

Run 16 was ``make signoff`` in a fresh clone of commit ``4e2a1d2`` with an
empty environment. It rebuilt every stage from the committed files, gave
the same figures, and ended in SIGNOFF PASS with 29 checks, the record
check against ``runs/signoff.csv`` included. The project's five checks
passed after it. The whole command took 14 minutes 46 seconds.
