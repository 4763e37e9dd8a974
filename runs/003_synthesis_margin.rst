.. ===========================================================================
.. 003_synthesis_margin.rst  Synthesis given a late derate margin
.. ===========================================================================

=================================
Run 5 and 6: synthesis margin
=================================

Run 5 missed by 62.9 ps with a TNS of -329 ps. The failing paths were the
data-cost unit's products of lambda and a vector (-56 ps), and the
multi-operand sums of the belief base and the decision sum, which synthesis
had built as ripple chains of full adders (-63 ps). Synthesis had met each
of them with a few picoseconds to spare, and placement wires took the rest.

Synthesis now times with late derates 5% above the constraints' (1.10 in
place of 1.05), so it chooses faster structures where the layout will add
delay. The same RTL then placed at -11.1 ps, with the TNS down from -329 to
-12.7 ps.

=====  ========  =========  ==========
Run    WNS (ps)  TNS (ps)   Area (um2)
=====  ========  =========  ==========
5      -62.9     -329.3     7,705.6
6      -11.1     -12.7      7,762.9
=====  ========  =========  ==========
