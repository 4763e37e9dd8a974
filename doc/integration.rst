.. ===========================================================================
.. integration.rst  Notes for integrating the mvr hard macro
.. ===========================================================================

==============================
Junebug-MVR integration notes
==============================

1. Hand-off views
=================

The block is delivered as one flat hard macro ``mvr``. The following table
lists the views that ``make handoff`` builds and where they are written.

==========================  ==================================================
View                        File
==========================  ==================================================
Layout                      ``build/mvr/handoff/mvr.gds``
Abstract                    ``build/mvr/handoff/mvr.lef``
Timing, slow corner         ``build/mvr/handoff/mvr_ss.lib``
Timing, fast corner         ``build/mvr/handoff/mvr_ff.lib``
Netlist                     ``build/mvr/handoff/mvr.v``
Parasitics                  ``build/mvr/handoff/mvr_ss.spef``, ``mvr_ff.spef``
Constraints                 ``build/mvr/handoff/mvr.sdc`` (from ``constraints/``)
Pin order                   ``build/mvr/handoff/mvr_pins.txt``
==========================  ==================================================

The Liberty views are written one corner to a session, from the
constraints without their driving cells. The SRAM views of the kit carry a
typical timing view only, so every
figure of the block's own Liberty that rests on SRAM timing is an
estimate.

2. Clocks and resets
====================

``clk`` enters at the southwest corner, where the converter's clock spine
ends, and must arrive there with a slew that the kit's BUFx4 driver gives.
The block's own insertion delay from that pin is at most 350 ps.
``apb_clk`` is asynchronous to ``clk``. Both resets are asynchronous inputs
with their own synchronizers, and each must stay low for at least 40 ns
with both clocks running (``doc/interface.rst``, section 5.3).

3. Streams
==========

The motion estimator must mark every tile's first beat with
``s_axis_tuser[2]`` and flag the first and last tile of each strip. A tile
that is not a strip's last waits in its first down pass for the next tile's
row 0, so the estimator must send the tiles of a strip without a long
pause between them. A strip's last tile always leaves the block in full.

The frame-buffer writer receives one beat per block in raster order. The
block holds an output beat stable while ``m_axis_tready`` is 0, and stalls
its whole core while the skid buffer is full, so backpressure only slows
the block.

4. Test
=======

Scan shift runs at 200 MHz on both clocks with ``scan_en`` and
``test_mode`` at 1. There are 16 chains. Chains 0 to 14 are on ``clk`` and
chain 15 is on ``apb_clk``, and every chain inverts, because the kit's scan
flop has only an inverted output.
