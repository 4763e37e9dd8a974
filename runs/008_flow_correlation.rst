.. ===========================================================================
.. 008_flow_correlation.rst  Flow timing against sign-off, and the slew guard
.. ===========================================================================

==============================================
Runs 17 and 18: flow timing against sign-off
==============================================

1. Cause
========

Run 12 failed sign-off's slew check on the ``scan_en`` tree, where the
router's timer had read 143 ps at ``rebuffer22/A`` and sign-off's 586 ps
with the same parasitics. That tree was rebuilt in a scratch build without the x8 rule of
``flow/place.tcl`` (run 17: the flow of run 15, stages place to ECO, nothing
else changed), and each timer read the ECO's SPEF of that layout. Sign-off
(``--only parasitics,electrical`` on its final DEF) failed it again:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 229 s
         fail slew/func/SS: 38 pins over; worst g_lane[1].u_lane.g_pair[4].value[6]$_DFF_P_/SE
              0.3896 ns (at most 0.32)

The following table gives the worst branch. It is driven by
``rebuffer377`` (INVx1) and has 10 loads, with 2.92 kohm and 15.7 fF of
wire in the flow's extraction, and 2.96 kohm and 14.2 fF in sign-off's.

===========================================  =============  ============
Reading (ps)                                 rebuffer377/Y  worst SE pin
===========================================  =============  ============
Router's timer, case analysis as in the SDC  0.0            61.7
Router's timer, ``scan_en`` freed            406.4          412.5
OpenROAD, flow extraction                    406.6          412.6
Sign-off, its own extraction                 n/a            389.6
===========================================  =============  ============

``scan_en`` and ``test_mode`` are held by case analysis in both modes. The
router's timer gives every net behind a held input no transition at its
driver, and reads only the wire's own degradation at the loads. That is
the 143 ps of run 12 and the 61.7 ps above. Once ``scan_en`` is freed it
reads the same as OpenROAD. The wire model is not at fault. On the current
layout, with the flow's SPEF and the SDC as written, the two timers were
compared at all 226,273 signal pins. The pins of the 514 held nets differ
by up to 258 ps, and every other pin, drivers and loads, agrees within 2.7 ps. The
flow's repair therefore never saw these slews. The x8 rule hid the fault
on the ``scan_en`` tree, but a later repair can still put small cells there
(the current routed tree holds 37 INVx1 and one BUFx2 that came after the
rule had run).

The two extractions differ less. Over the 9,085 nets of the current layout
with more than 2 fF and 500 ohm, sign-off's via resistances add a median
of 1.4% of resistance (2.5% at the 95th percentile), and its capacitance is
7.6% lower (from 15% lower to 2% higher). The flow's SPEF is therefore the
more pessimistic for slew. On the current layout OpenROAD reads 261.6 ps
with it and 250.6 ps with sign-off's, at the same pin.

2. Fix
======

The ECO stage (``flow/eco.tcl``) now frees the held inputs while it counts
slew misses and while ``repair_design`` runs, and holds them again before
timing repair. The repair aims 10% under each limit
(``eco_slew_margin``), which covers the vias' extra resistance. On the
tree without the x8 rule (run 18, a scratch build) the ECO stage then found 38 slew misses, resized
11 cells and added 7 buffers, and sign-off passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 211 s

   timing/func/SS/max_slew.rpt:
   rebuffer12374/A                         0.320000    0.278722    0.041279 (MET)
   timing/func/FF/max_slew.rpt:
   g_lane[7].u_lane.g_pair[4].value[6]$_DFF_P_/SE    0.320000    0.214730    0.105270 (MET)

The new stage ``eco-limits`` (``flow/eco_limits.tcl``) has OpenROAD's
timer read ``eco.def`` with ``eco.spef`` in each mode, at both corners,
and fails on any pin over a slew or capacitance limit, or on a routed
driver without parasitics. ``make eco`` runs it, and ``finish`` waits for
it. On the tree without the x8 rule and without the ECO change it failed
with exit status 2 from make:

.. code-block:: text

   eco_limits: FAIL func ss: 38 pins over the slew limit, worst
               g_lane[1].u_lane.g_pair[4].value[6]$_DFF_P_/SE 412.6 ps (limit 320.0)
   eco_limits: pins are listed in build/mvr/eco_limits/func_*_over.rpt
   make: *** [flow/backend.mk:66: build/mvr/eco_limits/func.rpt] Error 1

It reads each corner's SPEF by ``read_spef -corner``. Read once for both
corners, the fast corner kept the slow corner's loads (5.9 against 6.8 fF
at ``remap13257/Y``).

The x8 rule stays. Without it the routed tree reaches the ECO stage with 38
pins over the limit, which the ECO stage must then repair on routed wires.
Freeing the held inputs for the repair at placement as well was tried and
dropped, because without the x8 rule the tree then reached the ECO stage
with 89 pins over. A wire-length bound was not used, since the misses came
from small drivers, not from long wires alone.

The current design, rebuilt from place to ECO with these changes, gave
DEF files of the placement, routing and ECO stages that are identical to
those of the reference build, and passed the guard. Each mode took 55 to
59 s (four threads), against 12 s for the ECO stage itself.

3. Correlation
==============

The layout compared is that of run 15 (commit 023ca75). The following
table compares the router's timer on ``eco.odb`` with
``eco.spef`` (``make eco-report``, one corner loaded in each session),
OpenROAD's timer on ``eco.def`` with ``eco.spef`` (``make eco-limits``),
and the last whole sign-off run on the final DEF. Times are in ps and
capacitances in fF. In the column heads, "flow" is the router's timer,
"open" OpenROAD's timer on the flow's SPEF and "s/o" sign-off. The slew
limit is 320 ps and the capacitance limit 23.0 fF at every corner.

============  ==========  =========  ========  =======  =========  ========  =========  =========  ========  ========  ========  =======
Mode, corner  Setup flow  Setup s/o  TNS flow  TNS s/o  Hold flow  Hold s/o  Slew flow  Slew open  Slew s/o  Cap flow  Cap open  Cap s/o
============  ==========  =========  ========  =======  =========  ========  =========  =========  ========  ========  ========  =======
func SS       +23.6       +33.3      0         0        +25.9      +25.4     216.1      261.6      250.6     5.9       5.9       5.8
func FF       +229.1      +228.4     0         0        +9.3       +9.5      206.0      232.7      226.8     6.8       6.8       6.7
shift SS      +2386.6     +2395.7    0         0        +25.9      +25.4     216.1      261.6      250.6     5.9       5.9       5.8
shift FF      +2618.2     +2617.2    0         0        +9.3       +9.5      206.0      232.7      226.8     6.8       6.8       6.7
============  ==========  =========  ========  =======  =========  ========  =========  =========  ========  ========  ========  =======

Setup at SS reads 9.7 ps worse in the flow than at sign-off, on the same
endpoints, which fits the flow's higher wire capacitance. Hold
agrees within 0.6 ps. In the ECO stage's own session, which loads both
corners, setup at FF reads 223.4 ps, against 229.1 ps with one corner
loaded. Sign-off's reports give only the worst slew pin, so its ten worst
were read with OpenROAD, sign-off's SPEF and the final DEF, one corner
to a session. Its worst pin and value equal those of sign-off's reports.
Slew and capacitance are the same in both modes.

The following tables give the ten worst setup and hold endpoints of each
mode and corner.

The ten worst setup endpoints in func mode at SS:

==  ====================================================  ====  ====================================================  ====
#   Flow endpoint                                         ps    Sign-off endpoint                                     ps
==  ====================================================  ====  ====================================================  ====
1   g_lane[6].u_lane.g_first[0].g_used.low[4]$_DFF_P_/D   23.6  g_lane[6].u_lane.g_first[0].g_used.low[4]$_DFF_P_/D   33.3
2   g_lane[6].u_lane.g_first[0].g_used.low[1]$_DFF_P_/D   24.4  g_lane[6].u_lane.g_first[0].g_used.low[1]$_DFF_P_/D   33.9
3   g_lane[6].u_lane.g_first[0].g_used.low[6]$_DFF_P_/D   24.9  g_lane[6].u_lane.g_first[0].g_used.low[6]$_DFF_P_/D   34.4
4   g_lane[6].u_lane.g_first[0].g_used.low[10]$_DFF_P_/D  25.4  g_lane[6].u_lane.g_first[0].g_used.low[10]$_DFF_P_/D  35.1
5   g_lane[6].u_lane.g_first[0].g_used.low[7]$_DFF_P_/D   25.9  g_lane[6].u_lane.g_first[0].g_used.low[7]$_DFF_P_/D   35.4
6   g_lane[6].u_lane.g_first[0].g_used.low[5]$_DFF_P_/D   26.2  g_lane[6].u_lane.g_first[0].g_used.low[5]$_DFF_P_/D   35.8
7   g_lane[6].u_lane.g_first[3].g_used.low[2]$_DFF_P_/D   26.4  g_lane[6].u_lane.g_first[0].g_used.low[0]$_DFF_P_/D   36.4
8   g_lane[2].u_lane.g_first[3].g_used.low[2]$_DFF_P_/D   26.4  g_lane[6].u_lane.g_first[0].g_used.low[3]$_DFF_P_/D   37.0
9   g_lane[6].u_lane.g_first[0].g_used.low[0]$_DFF_P_/D   26.8  g_lane[6].u_lane.g_first[0].g_used.low[9]$_DFF_P_/D   37.8
10  g_lane[3].u_lane.g_first[0].g_used.low[8]$_DFF_P_/D   27.3  g_lane[6].u_lane.g_first[0].g_used.low[8]$_DFF_P_/D   37.8
==  ====================================================  ====  ====================================================  ====

The ten worst hold endpoints in func mode at SS:

==  ====================================================  ====  ====================================================  ====
#   Flow endpoint                                         ps    Sign-off endpoint                                     ps
==  ====================================================  ====  ====================================================  ====
1   g_lane[4].u_lane.g_first[1].g_used.low[2]$_DFF_P_/SI  25.9  u_cost.g_sign[1].value[3]$_DFF_P_/SI                  25.4
2   u_cost.g_cost[2].value[3]$_DFF_P_/SI                  26.4  g_lane[4].u_lane.g_first[1].g_used.low[2]$_DFF_P_/SI  25.9
3   u_cost.g_sign[1].value[3]$_DFF_P_/SI                  26.4  u_cost.g_cost[2].value[3]$_DFF_P_/SI                  26.6
4   g_lane[4].u_lane.g_pair[3].value[6]$_DFF_P_/SI        27.5  g_lane[4].u_lane.trunc_copy[0]$_DFF_P_/SI             27.5
5   g_lane[4].u_lane.trunc_copy[0]$_DFF_P_/SI             28.1  g_lane[7].u_lane.lambda_copy[5]$_DFF_P_/SI            27.8
6   g_lane[7].u_lane.g_pair[1].value[7]$_DFF_P_/SI        28.1  g_lane[4].u_lane.g_pair[3].value[6]$_DFF_P_/SI        28.0
7   g_lane[7].u_lane.lambda_copy[5]$_DFF_P_/SI            28.1  u_cost.g_sign[5].value[11]$_DFF_P_/SI                 28.4
8   u_cost.g_product[2].x_product[8]$_DFF_P_/SI           28.9  u_cost.g_product[2].x_product[8]$_DFF_P_/SI           28.4
9   g_lane[2].u_lane.trunc_copy[1]$_DFF_P_/SI             29.3  g_lane[2].u_lane.trunc_copy[2]$_DFF_P_/SI             28.5
10  g_lane[1].u_lane.trunc_copy[5]$_DFF_P_/SI             29.5  g_lane[2].u_lane.trunc_copy[1]$_DFF_P_/SI             28.7
==  ====================================================  ====  ====================================================  ====

The ten worst setup endpoints in func mode at FF:

==  =====================================  =====  =====================================  =====
#   Flow endpoint                          ps     Sign-off endpoint                      ps
==  =====================================  =====  =====================================  =====
1   u_stream_out.out_data[62]$_DFFE_PP_/D  229.1  u_stream_out.out_data[62]$_DFFE_PP_/D  228.4
2   u_stream_out.out_data[4]$_DFFE_PP_/D   229.2  u_stream_out.out_data[8]$_DFFE_PP_/D   228.5
3   u_stream_out.out_data[8]$_DFFE_PP_/D   229.2  u_stream_out.out_data[0]$_DFFE_PP_/D   228.5
4   u_stream_out.out_data[12]$_DFFE_PP_/D  229.2  u_stream_out.out_data[12]$_DFFE_PP_/D  228.6
5   u_stream_out.out_data[0]$_DFFE_PP_/D   229.3  u_stream_out.out_data[4]$_DFFE_PP_/D   228.8
6   u_stream_out.out_data[14]$_DFFE_PP_/D  229.6  u_stream_out.out_data[14]$_DFFE_PP_/D  229.1
7   u_stream_out.out_data[13]$_DFFE_PP_/D  229.8  u_stream_out.out_data[13]$_DFFE_PP_/D  229.3
8   u_stream_out.out_data[19]$_DFFE_PP_/D  229.9  u_stream_out.out_data[19]$_DFFE_PP_/D  229.3
9   m_axis_tvalid                          230.7  u_stream_out.out_data[49]$_DFFE_PP_/D  231.7
10  u_stream_out.out_data[49]$_DFFE_PP_/D  232.2  u_stream_out.out_data[6]$_DFFE_PP_/D   232.2
==  =====================================  =====  =====================================  =====

The ten worst hold endpoints in func mode at FF:

==  =========================================  ====  ===================================================  ====
#   Flow endpoint                              ps    Sign-off endpoint                                    ps
==  =========================================  ====  ===================================================  ====
1   u_apb.apply_reg$_SDFF_PP0_/D               9.3   u_cost.g_source[6].g_stage[6].word[11]$_DFF_P_/SI    9.5
2   u_stream_out.out_data[11]$_DFFE_PP_/SI     10.1  u_stream_out.out_data[9]$_DFFE_PP_/SI                9.8
3   u_apb.weights[18]$_DFFE_PP_/D              10.2  u_belief.g_side[3].g_half[0].capture[13]$_DFF_P_/SI  9.8
4   u_stream_out.out_data[9]$_DFFE_PP_/SI      10.3  u_stream_out.out_data[3]$_DFFE_PP_/SI                9.8
5   u_apb.weights[15]$_DFFE_PP_/D              10.4  u_apb.apply_reg$_SDFF_PP0_/D                         9.9
6   u_apb.weights[17]$_DFFE_PP_/D              10.5  u_stream_out.out_data[11]$_DFFE_PP_/SI               9.9
7   u_apb.weights[16]$_DFFE_PP_/D              10.5  u_belief.g_side[1].g_half[0].hold[7]$_DFF_P_/SI      10.1
8   u_apb.weights[19]$_DFFE_PP_/D              10.5  u_cost.g_source[6].g_stage[6].word[1]$_DFF_P_/SI     10.1
9   u_stream_out.out_data[3]$_DFFE_PP_/SI      10.6  u_cost.g_source[0].g_stage[7].word[1]$_DFF_P_/SI     10.2
10  u_stream_in.g_slice[7].half[5]$_DFF_P_/SI  10.6  u_cost.g_source[1].g_stage[7].word[2]$_DFF_P_/SI     10.4
==  =========================================  ====  ===================================================  ====

The ten worst setup endpoints in shift mode at SS:

==  ================================  ======  ================================  ======
#   Flow endpoint                     ps      Sign-off endpoint                 ps
==  ================================  ======  ================================  ======
1   m_axis_tvalid                     2386.6  m_axis_tvalid                     2395.7
2   s_axis_tready                     2411.1  s_axis_tready                     2412.0
3   u_apb.read_data[14]$_SDFF_PP0_/D  2456.9  u_apb.read_data[14]$_SDFF_PP0_/D  2462.6
4   u_apb.read_data[15]$_SDFF_PP0_/D  2461.3  u_apb.read_data[15]$_SDFF_PP0_/D  2467.0
5   u_apb.read_data[11]$_SDFF_PP0_/D  2461.8  u_apb.read_data[13]$_SDFF_PP0_/D  2467.7
6   u_apb.read_data[13]$_SDFF_PP0_/D  2462.1  u_apb.read_data[11]$_SDFF_PP0_/D  2468.2
7   u_apb.read_data[16]$_SDFF_PP0_/D  2463.7  u_apb.read_data[16]$_SDFF_PP0_/D  2468.8
8   u_apb.read_data[18]$_SDFF_PP0_/D  2464.4  u_apb.read_data[12]$_SDFF_PP0_/D  2470.3
9   u_apb.read_data[23]$_SDFF_PP0_/D  2464.7  u_apb.read_data[18]$_SDFF_PP0_/D  2470.5
10  u_apb.read_data[4]$_SDFF_PP0_/D   2464.7  u_apb.read_data[23]$_SDFF_PP0_/D  2470.5
==  ================================  ======  ================================  ======

The ten worst hold endpoints in shift mode at SS:

==  ====================================================  ====  ====================================================  ====
#   Flow endpoint                                         ps    Sign-off endpoint                                     ps
==  ====================================================  ====  ====================================================  ====
1   g_lane[4].u_lane.g_first[1].g_used.low[2]$_DFF_P_/SI  25.9  u_cost.g_sign[1].value[3]$_DFF_P_/SI                  25.4
2   u_cost.g_cost[2].value[3]$_DFF_P_/SI                  26.4  g_lane[4].u_lane.g_first[1].g_used.low[2]$_DFF_P_/SI  25.9
3   u_cost.g_sign[1].value[3]$_DFF_P_/SI                  26.4  u_cost.g_cost[2].value[3]$_DFF_P_/SI                  26.6
4   g_lane[4].u_lane.g_pair[3].value[6]$_DFF_P_/SI        27.5  g_lane[4].u_lane.trunc_copy[0]$_DFF_P_/SI             27.5
5   g_lane[4].u_lane.trunc_copy[0]$_DFF_P_/SI             28.1  g_lane[7].u_lane.lambda_copy[5]$_DFF_P_/SI            27.8
6   g_lane[7].u_lane.g_pair[1].value[7]$_DFF_P_/SI        28.1  g_lane[4].u_lane.g_pair[3].value[6]$_DFF_P_/SI        28.0
7   g_lane[7].u_lane.lambda_copy[5]$_DFF_P_/SI            28.1  u_cost.g_sign[5].value[11]$_DFF_P_/SI                 28.4
8   u_cost.g_product[2].x_product[8]$_DFF_P_/SI           28.9  u_cost.g_product[2].x_product[8]$_DFF_P_/SI           28.4
9   g_lane[2].u_lane.trunc_copy[1]$_DFF_P_/SI             29.3  g_lane[2].u_lane.trunc_copy[2]$_DFF_P_/SI             28.5
10  g_lane[1].u_lane.trunc_copy[5]$_DFF_P_/SI             29.5  g_lane[2].u_lane.trunc_copy[1]$_DFF_P_/SI             28.7
==  ====================================================  ====  ====================================================  ====

The ten worst setup endpoints in shift mode at FF:

==  =======================================  ======  =======================================  ======
#   Flow endpoint                            ps      Sign-off endpoint                        ps
==  =======================================  ======  =======================================  ======
1   m_axis_tvalid                            2618.2  m_axis_tvalid                            2617.2
2   s_axis_tready                            2637.7  s_axis_tready                            2636.7
3   u_stream_in.ready$_DFF_P_/D              2711.7  u_stream_in.ready$_DFF_P_/D              2711.1
4   u_apb.read_data[14]$_SDFF_PP0_/D         2733.5  u_stream_in.g_slice[4].u_gate.u_icg/ENA  2735.3
5   u_stream_in.g_slice[3].u_gate.u_icg/ENA  2733.7  u_apb.read_data[14]$_SDFF_PP0_/D         2735.7
6   u_stream_in.g_slice[4].u_gate.u_icg/ENA  2734.0  u_stream_in.g_slice[3].u_gate.u_icg/ENA  2735.9
7   u_apb.read_data[15]$_SDFF_PP0_/D         2734.4  u_apb.read_data[15]$_SDFF_PP0_/D         2736.7
8   u_apb.read_data[13]$_SDFF_PP0_/D         2734.7  u_apb.read_data[13]$_SDFF_PP0_/D         2736.9
9   u_apb.read_data[11]$_SDFF_PP0_/D         2734.7  u_apb.read_data[11]$_SDFF_PP0_/D         2737.3
10  u_stream_in.g_slice[2].u_gate.u_icg/ENA  2735.2  u_stream_in.g_slice[5].u_gate.u_icg/ENA  2737.3
==  =======================================  ======  =======================================  ======

The ten worst hold endpoints in shift mode at FF:

==  =========================================  ====  ===================================================  ====
#   Flow endpoint                              ps    Sign-off endpoint                                    ps
==  =========================================  ====  ===================================================  ====
1   u_apb.apply_reg$_SDFF_PP0_/D               9.3   u_cost.g_source[6].g_stage[6].word[11]$_DFF_P_/SI    9.5
2   u_stream_out.out_data[11]$_DFFE_PP_/SI     10.1  u_stream_out.out_data[9]$_DFFE_PP_/SI                9.8
3   u_apb.weights[18]$_DFFE_PP_/D              10.2  u_belief.g_side[3].g_half[0].capture[13]$_DFF_P_/SI  9.8
4   u_stream_out.out_data[9]$_DFFE_PP_/SI      10.3  u_stream_out.out_data[3]$_DFFE_PP_/SI                9.8
5   u_apb.weights[15]$_DFFE_PP_/D              10.4  u_apb.apply_reg$_SDFF_PP0_/D                         9.9
6   u_apb.weights[17]$_DFFE_PP_/D              10.5  u_stream_out.out_data[11]$_DFFE_PP_/SI               9.9
7   u_apb.weights[16]$_DFFE_PP_/D              10.5  u_belief.g_side[1].g_half[0].hold[7]$_DFF_P_/SI      10.1
8   u_apb.weights[19]$_DFFE_PP_/D              10.5  u_cost.g_source[6].g_stage[6].word[1]$_DFF_P_/SI     10.1
9   u_stream_out.out_data[3]$_DFFE_PP_/SI      10.6  u_cost.g_source[0].g_stage[7].word[1]$_DFF_P_/SI     10.2
10  u_stream_in.g_slice[7].half[5]$_DFF_P_/SI  10.6  u_cost.g_source[1].g_stage[7].word[2]$_DFF_P_/SI     10.4
==  =========================================  ====  ===================================================  ====

The following tables give the ten worst slew pins at each corner, in func
mode. The router's timer misses the ``scan_en`` pins at SS, where it reads
38.3 ps at the first SE pin of OpenROAD's list.

The ten worst slew pins at SS:

==  =================================================  =====  ===============================================  =====  ===============================================  =====
#   Flow timer, flow extraction                        ps     OpenROAD, flow extraction                        ps     OpenROAD, sign-off extraction                    ps
==  =================================================  =====  ===============================================  =====  ===============================================  =====
1   _054929_/A                                         216.1  g_lane[6].u_lane.target_y_product[1]$_DFF_P_/SE  261.6  g_lane[6].u_lane.target_y_product[1]$_DFF_P_/SE  250.6
2   u_cost.g_source[2].g_stage[8].word[16]$_DFF_P_/SI  213.1  g_lane[6].u_lane.target_x_product[2]$_DFF_P_/SE  261.6  g_lane[6].u_lane.target_x_product[2]$_DFF_P_/SE  250.6
3   u_cost.g_source[6].g_stage[5].word[21]$_DFF_P_/QN  213.1  g_lane[6].u_lane.target_y_product[8]$_DFF_P_/SE  261.5  g_lane[6].u_lane.target_y_product[8]$_DFF_P_/SE  250.5
4   rebuffer1344/A                                     212.1  u_cost.g_sign[0].value[11]$_DFF_P_/SE            261.5  u_cost.g_sign[0].value[11]$_DFF_P_/SE            250.5
5   _056124_/A                                         211.6  g_lane[6].u_lane.target_x_product[4]$_DFF_P_/SE  261.4  g_lane[6].u_lane.target_x_product[4]$_DFF_P_/SE  250.5
6   _073694_/B                                         208.5  g_lane[6].u_lane.target_y_product[2]$_DFF_P_/SE  261.4  g_lane[6].u_lane.target_y_product[2]$_DFF_P_/SE  250.4
7   u_cost.g_source[5].g_stage[7].word[17]$_DFF_P_/SI  207.7  g_lane[6].u_lane.target_y_product[3]$_DFF_P_/SE  261.3  g_lane[6].u_lane.target_y_product[3]$_DFF_P_/SE  250.4
8   u_cost.g_source[6].g_stage[5].word[22]$_DFF_P_/QN  207.7  g_lane[6].u_lane.target_x_product[3]$_DFF_P_/SE  260.9  g_lane[6].u_lane.target_x_product[3]$_DFF_P_/SE  249.9
9   _078066_/A                                         207.4  u_cost.g_sign[3].value[11]$_DFF_P_/SE            260.5  u_cost.g_sign[3].value[11]$_DFF_P_/SE            249.6
10  g_lane[5].u_lane.g_pair[2].value[8]$_DFF_P_/SI     205.9  rebuffer686/A                                    260.4  rebuffer686/A                                    249.5
==  =================================================  =====  ===============================================  =====  ===============================================  =====

The ten worst slew pins at FF:

==  ==============================================  =====  ==============================================  =====  ==============================================  =====
#   Flow timer, flow extraction                     ps     OpenROAD, flow extraction                       ps     OpenROAD, sign-off extraction                   ps
==  ==============================================  =====  ==============================================  =====  ==============================================  =====
1   g_lane[3].u_lane.g_pair[4].value[6]$_DFF_P_/SE  206.0  g_lane[3].u_lane.g_pair[4].value[6]$_DFF_P_/SE  232.7  g_lane[3].u_lane.g_pair[4].value[6]$_DFF_P_/SE  226.8
2   g_lane[3].u_lane.g_pair[4].value[7]$_DFF_P_/SE  205.9  g_lane[3].u_lane.g_pair[4].value[7]$_DFF_P_/SE  232.7  g_lane[3].u_lane.g_pair[4].value[7]$_DFF_P_/SE  226.7
3   g_lane[3].u_lane.g_pair[5].value[8]$_DFF_P_/SE  205.9  g_lane[3].u_lane.g_pair[5].value[8]$_DFF_P_/SE  232.7  g_lane[3].u_lane.g_pair[5].value[8]$_DFF_P_/SE  226.7
4   g_lane[3].u_lane.g_pair[5].value[7]$_DFF_P_/SE  205.0  g_lane[3].u_lane.g_pair[5].value[7]$_DFF_P_/SE  231.8  g_lane[3].u_lane.g_pair[5].value[7]$_DFF_P_/SE  225.9
5   g_lane[3].u_lane.g_pair[6].value[8]$_DFF_P_/SE  204.9  g_lane[3].u_lane.g_pair[6].value[8]$_DFF_P_/SE  231.7  g_lane[3].u_lane.g_pair[6].value[8]$_DFF_P_/SE  225.8
6   g_lane[3].u_lane.g_pair[5].value[6]$_DFF_P_/SE  204.7  g_lane[3].u_lane.g_pair[5].value[6]$_DFF_P_/SE  231.5  g_lane[3].u_lane.g_pair[5].value[6]$_DFF_P_/SE  225.6
7   g_lane[3].u_lane.g_pair[6].value[7]$_DFF_P_/SE  203.6  g_lane[3].u_lane.g_pair[6].value[7]$_DFF_P_/SE  230.5  g_lane[3].u_lane.g_pair[6].value[7]$_DFF_P_/SE  224.6
8   g_lane[3].u_lane.g_pair[6].value[6]$_DFF_P_/SE  202.9  g_lane[3].u_lane.g_pair[6].value[6]$_DFF_P_/SE  229.8  g_lane[3].u_lane.g_pair[6].value[6]$_DFF_P_/SE  223.9
9   g_lane[0].u_lane.g_pair[6].value[8]$_DFF_P_/SE  201.0  g_lane[0].u_lane.g_pair[6].value[8]$_DFF_P_/SE  228.0  g_lane[0].u_lane.g_pair[6].value[8]$_DFF_P_/SE  222.1
10  g_lane[3].u_lane.g_pair[7].value[8]$_DFF_P_/SE  194.0  g_lane[3].u_lane.g_pair[7].value[8]$_DFF_P_/SE  221.5  g_lane[3].u_lane.g_pair[7].value[8]$_DFF_P_/SE  215.6
==  ==============================================  =====  ==============================================  =====  ==============================================  =====

4. Not checked
==============

Sign-off was run on the repaired tree without the x8 rule for parasitics
and electrical only. The current design with these changes was rebuilt
from place to ECO, and neither finish nor a sign-off run followed. The
scripts ``eco-report`` and ``eco-limits`` were run on a copy of the
reference build's ECO files. Fanout has no limit in Liberty or the SDC and
is not checked by the guard. The guard reads the flow's SPEF, which gave
4% more slew than sign-off's at the worst pin, so a pin that sign-off
passes just under a limit can fail the guard, and the opposite was not
seen. ``make finish`` after the guard was run only on the repaired tree
without the x8 rule.
