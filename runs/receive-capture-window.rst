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

Exact sites and routes
----------------------

The region constraints were replaced by exact sites. ``flow/rx_place.py`` binds each XOR to the tile next to its
pads and the six capture flops of a port to the two columns next to the pads, one lane every third row about the D
pad's row. Before placement the capture flops are lone TRELLIS_FF cells that take the pad on ``M`` and their lane's
``rx_hold`` on ``LSR``, with no LUT packed to them, and the XOR is a lone TRELLIS_COMB. The packer has already bound
the global buffers, so they are unbound first. Every cell is bound with ``STRENGTH_LOCKED`` and
``ctx.isBelLocationValid`` is checked after each binding. The first binding put the rising-edge and the
falling-edge flop of a lane in two slices of one tile and was refused (``breaks the rules of its slice``), because
nextpnr 0.11 requires every flop of a tile, not only of a slice, to share its clock, its LSR, their inversion and
the asynchronous mode. Each flop now takes its own tile.

With the flops by their pads every setup margin was met, but ports 1, 2, 3 and 5 missed hold by up to 1.69 ns.
Their clock paths ran 2.9 to 5.5 ns because a DCC takes its input from the fabric only at a mid-point or quadrant
clock CIB (X1 and X125 in rows 41 to 52, X12 and X113 in rows 10, 22, 70 and 82), and the first free DCC that the
script took for port 2 (row 84) was fed from X12/Y22. Choosing the DCC by its entry nearest the XOR was not enough
either, because the router still took the far entry of the chosen DCC (port 0 went to X12/Y82). The router also
shared the D net's wires between the XOR and the flops, so the D input of every right-hand XOR arrived at 1.606 ns
against 0.868 ns for S, 0.738 ns apart. ``flow/rx_route.py`` now routes the D net, the S net and the XOR's output
into its DCC before the router starts, as shortest-delay trees over free wires, and locks them. Its first run left
``osc_25m`` without a way into its DCC::

  ERROR: Failed to route arc 0.0 of net 'osc_25m$TRELLIS_IO_IN', from X0/Y11/JPADDIA_PIO to X0/Y0/G_CLKI_LDCC0.

because several DCCs share each entry and port 0 had taken the one nearest the oscillator's pad. Each entry is now
given out once, a buffer fed from the fabric for another clock keeps the entry nearest its driver, and the route of
a port is held to the entry it was given. Without that hold, the codec image under the floorplan stopped with
``rx_route: rx_clk[2] has no free path to X0/Y0/G_CLKI_LDCC13``, port 1 having taken port 2's entry.

Settings on the codec image, seed 1, sources of 83b5529 (worst margins in ns):

==================================================  ==========  =======  =======  =======  =======  ========
Setting                                             Outside     D setup  D hold   S setup  S hold   D to S
==================================================  ==========  =======  =======  =======  =======  ========
regions of 83b5529 (before)                         6 of 48     -0.140   0.007    2.465    -0.310   0.976
XOR and flops by the pads, first free DCC           18 of 48    0.904    -1.691   4.535    -1.919   0.738
flops halfway from the pads to row 46               7 of 48     -0.090   -1.298   3.399    -1.259   0.298
flops 80% of the way to row 46                      8 of 48     -0.455   -0.361   3.034    -0.322   0.321
flops by the pads, DCC by its entry nearest the     12 of 48    0.826    -0.412   4.343    -0.640   0.738
XOR
as before, front end routed by ``rx_route.py``      0 of 48     0.700    1.453    4.391    1.166    0.287
as before, DCC by its entry nearest the capture     0 of 48     0.700    1.438    4.391    1.166    0.287
site farthest from the XOR (kept)
==================================================  ==========  =======  =======  =======  =======  ========

Two more settings stopped before placement: both capture flops of a lane in one tile (refused, above), and the
flops in the DCCs' row 46, where the lanes of port 0 could not be kept two tiles apart.

Worst margins per port on the codec image, seed 1, in ns (setup and hold on an edge of D, then of S, and the D to S
mismatch):

=====  ==========================================  ==========================================
Port   Before (regions of 83b5529)                 After
=====  ==========================================  ==========================================
0      0.342, 1.429, 3.976, 1.308; 0.121           1.240, 1.438, 4.719, 1.314; 0.124
1      0.293, 0.959, 4.012, 0.792; 0.167           0.912, 1.961, 4.391, 1.837; 0.124
2      1.435, 0.007, 5.106, -0.310; 0.317          0.912, 1.961, 4.391, 1.837; 0.124
3      -0.032, 1.727, 3.502, 1.777; 0.050          1.010, 1.453, 4.701, 1.166; 0.287
4      0.206, 2.049, 3.877, 1.734; 0.315           1.011, 1.463, 4.702, 1.176; 0.287
5      0.485, 1.308, 4.125, 1.174; 0.134           0.700, 1.948, 4.391, 1.661; 0.287
6      0.095, 1.593, 3.628, 1.646; 0.053           1.154, 1.667, 4.633, 1.543; 0.124
7      -0.140, 1.969, 2.465, 2.945; 0.976          0.700, 1.948, 4.391, 1.661; 0.287
=====  ==========================================  ==========================================

Every capture flop now sees its data 0.383 to 0.737 ns after the pad and its clock 1.408 to 2.301 ns after it. The
sites and routes are fixed, so seed 2 of the codec image and the partial image (``make partial``, seed 1, ports 0,
3, 6 and 7) gave the same margins port for port, with no flop outside its window and no port over the D to S bound.
The smallest hold margin, 1.166 ns on port 3, is the largest global network delay that the window tolerates.

====================  =====================  =====================  =====================  =====================
Clock (MHz)           Codec, seed 1, before  Codec, seed 1, after   Codec, seed 2, before  Codec, seed 2, after
====================  =====================  =====================  =====================  =====================
``rx_clk``, worst     138.64 (port 7)        135.14 (port 7)        119.90 (port 3)        138.18 (port 5)
``rx_clk`` below 143  1 of 8                 2 of 8                 1 of 8                 3 of 8
``clk_fast``          113.07                 111.06                 115.42                 111.64
``clk_core``          83.96                  78.52                  94.67                  80.23
====================  =====================  =====================  =====================  =====================

On the partial image ``rx_clk`` reached 138.48 MHz on port 0 and 143.47 to 148.50 MHz on the others, ``clk_fast``
96.50 MHz, ``clk_flash`` 142.19 MHz and ``clk_core`` 35.78 MHz, at 54,240 TRELLIS_COMB, and the bitstream was
packed. The ``clk_fast`` miss is the reset ``rst_fast`` of one clock lane, routed 8.24 ns from X9/Y68 to the
transmitter of port 7 (115.69 MHz on d1ea6e8). The ``rx_clk`` misses lie in the receiver's decode paths (``pair_own`` through the pair vote and the
token decode to ``state_own``, six LUT levels spread over up to 40 columns), which no capture flop is on.

Under the floorplan the flops of each lane go to the site of their copy's region nearest the pads, which can be 20
rows away. The codec image placed that way (``FLOORPLAN=1 FLOORPLAN_PARTIAL=1``, heap placer, seed 1) kept all 48
capture flops in their regions. With the DCC chosen by its entry nearest the XOR one flop missed its window::

  failure: port 4 lane 2 fall flop: setup on an edge of D misses by 0.015 ns (data 1.270 to 1.531 ns, clock from D
  1.516 to 1.884 ns, from S 1.700 to 2.159 ns)

because the region of that lane starts 16 rows below the pads. With the entry nearest the farthest capture site no
flop missed, at worst margins of 0.427 ns (D setup), 0.860 ns (D hold), 3.906 ns (S setup) and 0.585 ns (S hold),
and ``rx_clk`` reached 129.62 to 146.28 MHz. The floorplan check of that image stopped on ``region unit_copy0 of
clocks.tmr[0]...`` missing from the region table, which happens on any image that keeps the clock and reset block.
Run without those cells, the check found 40 cells outside their regions and eight pairs of codec copies closer than
two tiles, none of them a capture flop.

Not checked: the whole image, a release seed set, and the global network delay, which has no figure in the open
timing data.
