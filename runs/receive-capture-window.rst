Receive capture window
======================

Each SpaceWire port samples D with a clock made from D and S, so nextpnr times neither the data path from the D pad
to a capture flop nor the clock path through the XOR and the global network. The design review's case S5 named a
receive capture budget as its cover, but none existed, and the clock page bounded only the D to S mismatch at the
XOR. The window is now budgeted in :doc:`clocks`, and ``tools/rx_capture_report.py`` checks every capture flop of a
routed image from the delays that ``flow/rx_skew.py`` writes inside nextpnr. ``flow/pnr.sh full`` fails on it, so
the whole image, a partial image and every release seed do.

Every run below is on the netlist that ``make synth`` wrote from the sources of d1ea6e8, seed 1, heap placer,
router2, without the floorplan (``flow/partial.sh``). The codec image (``flow/codec_image.txt``) keeps the eight codecs,
the clock and reset block and the top level with every pin, 13,582 TRELLIS_COMB. The partial image is that of
``make partial`` (``flow/partial.txt``, ports 0, 3, 6 and 7).

First figures
-------------

Both images missed the window on most flops. Left free, the placer put each XOR up to 37 columns from its pads, and
the packer gave the global buffers of ports 0, 1, 2 and 5 DCCs at the top edge and those of ports 3 and 7 DCCs on the
left edge, across the die from their pads. On the codec image the clock path of port 7 took 8.6 to 10.4 ns against
a data path of 1.6 to 2.7 ns, so its flops sample D almost two bits late. On the partial image the flops of ports 6
and 7 sat farther from their pads than the XOR's route into its DCC, so the data arrived after the clock and the
flops took the previous bit.

::

  failure: port 7 lane 1 rise flop: hold on an edge of D misses by 5.593 ns (data 1.624 to 1.922 ns, clock from D
  8.646 to 10.449 ns, from S 7.798 to 9.239 ns)
  failure: port 6 lane 0 fall flop: setup on an edge of D misses by 2.278 ns (data 4.482 to 5.443 ns, clock from D
  3.165 to 3.817 ns, from S 3.198 to 3.763 ns)

A first walk of the clock net stopped on every flop: nextpnr keeps no pips of the global network between the DCC
and the branch wire of a column (``G_HPBX0800``), and its own routed delay of a global net is zero. The walk now ends
at that branch wire, and the budget takes the global network as zero and marks the figure as assumed.

Placement
---------

``flow/rx_place.py`` was added as a pre-place script. Six settings were tried on the codec image, each a run of
about 3.5 minutes:

==========================================================  =================  ==============  ===============
Setting                                                     Flops outside      Worst setup     D to S mismatch
==========================================================  =================  ==============  ===============
none                                                        39 of 48           -1.062 ns       1.210 ns
DCC on the pads' side, XOR and flops within 4 rows of the   12 of 48           -0.522 ns       0.901 ns
pads and 8 columns of the edge                                                 (hold -1.275)
as before, flops in rows 40 to 52 by the DCC                placer did not finish legalizing, stopped
as before, flops between the pads' rows and the DCC's       placer did not finish legalizing, stopped
XOR within 4 rows of the pads and 12 columns, flops in      7 of 48            -0.793 ns       0.494 ns
rows 36 to 56 (kept)
XOR and flops by the DCC                                    3 of 48            -0.199 ns       2.112 ns
XOR within 4 rows of the pads, flops free                   31 of 48           -1.658 ns       0.315 ns
==========================================================  =================  ==============  ===============

With the XOR by the DCC the D and S routes from far pads differ by up to 2.1 ns, five ports over the 0.5 ns bound.
The kept setting places the XOR by its pads, takes the DCC on the same side, and with ``FLOORPLAN=0`` keeps the
capture flops in rows 36 to 56 of that edge.

Result
------

========================  ===================  ===================  ===================  ===================
Figure                    Codec image before   Codec image after    Partial before       Partial after
========================  ===================  ===================  ===================  ===================
flops outside             39 of 48             7 of 48              18 of 24             11 of 24
worst setup, edge of D    -1.062 ns            -0.793 ns            -2.278 ns            -1.373 ns
worst hold, edge of D     -5.593 ns            0.180 ns             -1.987 ns            1.506 ns
worst setup, edge of S    2.385 ns             2.640 ns             1.255 ns             2.332 ns
worst hold, edge of S     -4.383 ns            0.058 ns             -1.933 ns            1.683 ns
worst D to S mismatch     1.210 ns (port 7)    0.494 ns (port 0)    0.559 ns (port 7)    0.770 ns (port 6)
========================  ===================  ===================  ===================  ===================

Worst margins per port after the change, in ns (setup and hold on an edge of D, then of S):

=====  ====================================  ====================================
Port   Codec image                           Partial image
=====  ====================================  ====================================
0      -0.351, 1.850, 3.440, 1.356           -0.093, 2.242, 3.440, 2.295
1      0.388, 1.378, 4.059, 1.062            not in the image
2      0.825, 0.180, 4.461, 0.058            not in the image
3      0.808, 1.298, 4.342, 1.348            -1.373, 2.318, 2.332, 2.166
4      0.298, 1.795, 3.745, 1.880            not in the image
5      0.608, 1.171, 4.032, 1.150            not in the image
6      0.125, 1.551, 3.567, 1.727            -0.189, 1.530, 2.580, 2.300
7      -0.793, 2.021, 2.640, 2.215           -0.176, 1.506, 3.106, 1.683
=====  ====================================  ====================================

The receive capture window is not met. On the codec image the flops of port 0 (lanes 1 and 2, rising edge) and
five flops of port 7 take the previous bit on an edge of D, and on the partial image every flop of port 3 and two
each of ports 6 and 7 do, with one of port 0. Port 2 of the codec image holds by 58 ps on an edge of S, which leaves
no room for a real global network delay. The placement shifts the data delay against the clock delay as a whole, but
the placer still picks each flop's tile for its fan-out, and the data delays of one port's six flops spread over up
to 1.7 ns, half of the 3.23 ns window. Meeting it needs each flop placed against its own routed delays, or the capture
flops clocked off the global network next to the XOR with the hand-over to the rest of the receive domain budgeted
instead. The partial image also missed the D to S bound on port 6 (0.770 ns), and the codec image misses 143 MHz on
``rx_clk[2]`` and ``rx_clk[7]`` (134.86 and 133.30 MHz, 135.46 MHz on ``rx_clk[7]`` before).

The partial image after the change reached 36.93 MHz on ``clk_core`` (39.55 before) and met ``clk_fast`` and
``clk_flash`` (113.26 MHz before, failing), with the bitstream packed.

Seen to fail
------------

``make lint`` runs the report on ``tests/cases/rx_capture/within.tsv``, ports 1 to 6 of the codec image after the
change, which passes, on ``lane_late.tsv``, the same with the data of port 2 lane 1's falling-edge flop moved to end
at 4.205 ns, which fails with ``failure: port 2 lane 1 fall flop: setup on an edge of D misses by 0.105 ns``, and on
the table less port 5 lane 0's rising-edge flop, which fails with ``failure: port 5 lane 0 rise: no capture flop
found``. Both routed images above failed ``flow/pnr.sh full`` on the report.

Not run
-------

The whole image does not fit, so no floorplanned image was placed. Under the floorplan the capture flops stay in the
regions of their lanes and ``flow/rx_place.py`` moves only the XORs and the global buffers, so the window of such an
image is unknown. The global network delay, which every hold margin above must cover, has no figure in the open
timing data. Other seeds were not run.
