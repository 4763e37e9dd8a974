.. ===========================================================================
.. 009_ports_and_path_classes.rst  Port nets, clock check and path classes
.. ===========================================================================

==========================================================
Runs 19 and 20: port nets, clock check and paths by class
==========================================================

1. Port nets
============

The first report of the worst paths by class (``make report-paths``, on
the layout of run 15) found five hold endpoints at FF whose slack rested
on their data wires alone. Their slacks of +17.6 to +26.2 ps would have
been -1.6 to -3.2 ps without the wires, and sign-off times FF with the
same RC as SS, since the kit has one set of extraction rules.

.. code-block:: text

   class   FF in 20  FF worst  FF wire-held  FF without wires
   port    1         +9.9      3             -3.2
   scan    19        +9.5      2             -2.4

Three of them were stream inputs. Hold and setup repair had put a cell on
14 of the input port nets, between the pin and its port buffer, and
placed it near the loads (``hold16152`` on ``s_axis_tdata[49]``, 78 um from
its pin, and 12 INVx1 ``rebuffer`` cells 47 to 72 um away). Those ports
then carried tens of um of wire, and the SS Liberty view gave them pin
capacitances of up to 12.6 fF against about 0.8 fF for the rest.

Every signal port's net is now held to its own port buffer through every
repair (``hold_port_nets`` in ``flow/settings.tcl``, called after the port
buffers are placed and again in the clock tree and ECO stages). Clock
ports are left to the tree. Run 19 rebuilt the layout from the floorplan
with this change, and run 20 was a whole sign-off of it (commit
``ba02337``, SIGNOFF PASS, 29 checks). The following table gives the
figures before and after.

=====================================  ==============  ==============
Figure                                 Run 15          Run 20
=====================================  ==============  ==============
Largest input pin capacitance, SS      12.6 fF         3.2 fF
Hold endpoints met only by wire, FF    5               0
Setup slack, func, SS                  +33.3 ps        +29.2 ps
Hold slack, SS                         +25.4 ps        +27.2 ps
Hold slack, FF                         +9.5 ps         +9.7 ps
Clock latency (mean), SS               270.0 ps        266.0 ps
Clock skew                             28.0 ps         31.6 ps
Power on the workload                  92.6 mW         92.8 mW
Static IR drop                         1.43%           1.68%
Standard-cell area                     8,162.5 um2     8,154.5 um2
=====================================  ==============  ==============

The setup minimum moved to the port path from ``s_axis_tvalid`` to
``u_stream_in.ready``, whose hold buffer ``hold14847`` (58.6 ps) now sits
behind the port buffer instead of on the port net.

2. Clock check on sign-off's parasitics
=======================================

``make check-clock`` reads one SPEF per corner, and under ``make signoff``
those of the sign-off run. Before reading a file it matches every net name
against the layout, so that a file from another layout or one cut short
fails (seen with the pre-ECO SPEF and with a copy cut at half its lines,
1,290 and 28,698 loaded nets without parasitics). The following table
gives the figures of run 20's layout on both extractions, in ps. Shift
mode gives the same figures as functional mode.

============================  ===========  ===========  ===========  ===========  =====
Figure                        Flow, SS     Sign-off SS  Flow, FF     Sign-off FF  Limit
============================  ===========  ===========  ===========  ===========  =====
clk insertion, registers      253.6-281.9  256.6-288.2  166.6-185.9  169.4-190.4  350
clk skew, registers           28.2         31.6         19.3         20.9         80
clk insertion, memories       211.7-247.8  215.3-250.7  136.3-166.5  139.4-170.0  350
clk skew with memories        70.1         72.9         49.6         50.9         80
apb_clk insertion             49.9-51.2    49.4-50.6    30.7-32.1    30.4-31.8    350
Worst clk tree slew           87.0         88.1         76.4         81.6         none
============================  ===========  ===========  ===========  ===========  =====

Sign-off's parasitics add 3 to 6 ps of insertion and 1.6 to 3.4 ps of
skew. The skew with the memories is set by ``u_edge_mem``, whose clock pin
is hung early on purpose (specification, section 9.9), and stays 7.1 ps
inside the limit at SS. The worst tree slew is at the edge memory's clock
pin buffer. The constraints set no clock-path slew limit, and sign-off
holds the register clock pins to 60 ps at TT (28.0 ps in run 20).

3. Worst paths by class
=======================

``make report-paths`` reads the final DEF with sign-off's SPEF of one
corner in each session, in each mode, and sorts the worst path of every
endpoint by its start and end points. Its worst slacks equal sign-off's in
every mode and corner of run 20 to 0.001 ps. Given the report of an older
run, it fails (``33.342 vs 42.430: DIFFERENT``). The following table gives
the setup classes at SS in functional mode, with their count among the 20
worst paths, their endpoints and their worst slack.

======================  ======  =========  =========
Class                   In 20   Endpoints  Worst ps
======================  ======  =========  =========
port                    1       527        +29.2
data cost (u_cost)      4       2,914      +30.4
lane recurrence         14      1,637      +32.8
SRAM write              0       901        +89.5
crossing                0       282        +102.2
scan                    0       8,801      +138.8
SRAM read               0       221        +433.5
======================  ======  =========  =========

In shift mode the 20 worst setup paths are all ports (+2,339.4 ps). The
following table gives the hold classes. Both modes give the same slacks.
The last column is the class's least slack with its data wires taken out.

==================  =====  ========  =====  ========  ==============
Class               SS     SS worst  FF     FF worst  FF, no wires
                    in 20  ps        in 20  ps        ps
==================  =====  ========  =====  ========  ==============
scan                20     +27.2     9      +9.7      +3.1
port                0      +35.6     11     +9.9      +4.8
lane recurrence     0      +49.5     0      +15.6     +15.3
data cost (u_cost)  0      +50.3     0      +15.7     +15.6
SRAM write          0      +94.5     0      +18.5     +5.6
crossing            0      +76.3     0      +30.2     +30.1
SRAM read           0      +125.1    0      +146.9    +145.4
==================  =====  ========  =====  ========  ==============

4. Findings
===========

The FF hold minimum (+9.7 ps) is a scan shift path with no cell between
the flops, from ``g_lane[7].u_lane.trunc_copy[1]`` to the SI pin of
``g_lane[5].u_lane.trunc_copy[1]`` on a neighbouring clock leaf (31.8 ps
clock to QN against 8.7 ps hold time, 8 ps uncertainty and 29 ps of
later capture clock). The port minimum follows at +9.9 ps, from
``apb_pwdata[0]`` to ``u_apb.apply_reg``. Neither touches a memory, so
the minimum does not rest on the memories' typical-only view. Both lie at
the 10 ps hold margin of the clock tree stage's repair, less what routing
took.

The SRAM write class does rest on the typical view, which gives a flat
50 ps hold time at every corner. Its +18.5 ps at FF is therefore an
estimate.

The setup minimum (+29.2 ps) is the stream input path to
``u_stream_in.ready``. It counts its 355 ps budget from the mean clock
arrival, so it depends on that register's clock lying near the mean,
which sign-off's port skew check holds (7.1 ps in run 20). The lane
recurrence class follows at +32.8 ps.

No class is met only by its wires any more. The following table gives
what would be tried next if a margin were lost.

=====================  ===========================================================
Margin                 Next step
=====================  ===========================================================
Stream port setup      Move the hold buffer of ``s_axis_tvalid`` off the path to
                       ``u_stream_in.ready`` onto its other loads, and keep the
                       register within a few ps of the mean arrival.
Lane setup             Upsize or move to SLVT the ``g_pair`` value flops and the
                       MAJx2 chain (SLVT is 17.0% of cells against 35%).
Scan hold, FF          Raise the hold repair margin on SI pins, or stitch flops
                       on different clock leaves apart.
APB port hold, FF      Hold buffers behind the ``apb_pwdata`` port buffers.
SRAM write hold, FF    Delay buffers on the ``wd_in`` pins, and a fast view of
                       the memory in place of the flat 50 ps.
=====================  ===========================================================

5. Not run
==========

Setup at FF and the TT corner were not reported by class. The classes
follow instance names (``g_lane``, ``u_norm`` and ``u_belief`` for the
lane recurrence, ``u_cdc`` and the synchronizers for crossings), not the
RTL's roles.
