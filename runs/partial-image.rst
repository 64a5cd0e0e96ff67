Partial image, placed and routed
================================

The whole design packs to 141,220 TRELLIS_COMB against the 83,640 of the LFE5U-85F and cannot be placed. To route
the real top level with its real I/O, ``tools/partial_image.py`` took 15 unit instances out of the netlist that
``make synth`` wrote from the sources of commit 1ed6b3c (the list is ``flow/partial.txt``) and tied the inputs they
drove low. What remains is every pin, the PLL, the oscillator monitor and the reset sequencer, instrument ports 0
and 3, both platform ports, ingest 0, flash channel 0, the manager, playback decoder 0, both platform transmitters,
the command unit and both routers: 63,383 TRELLIS_COMB (75.8%), 14,806 flops and 54 EBRs.

It was placed with the heap placer and routed with router2, without the floorplan, seed 1, as ``make partial`` now
does (``FLOORPLAN=0 PLACER=heap flow/pnr.sh full``): placement 303 s, routing 327 s. ``ecppack`` wrote the
bitstream. The reports come from ``flow/reports.sh`` on that run.

Clocks
------

===========  ============  ==============  ======
Clock        Target (MHz)  Achieved (MHz)  Status
===========  ============  ==============  ======
clk_core     75.00         34.61           FAILED
clk_fast     100.00        109.63          met
clk_flash    120.00        121.37          met
clk_mon      10.00         268.67          met
osc_25m      25.00         178.73          met
rx_clk[0]    143.00        151.79          met
rx_clk[3]    143.00        150.51          met
rx_clk[6]    143.00        155.93          met
rx_clk[7]    143.00        145.50          met
===========  ============  ==============  ======

The ``clk_core`` path is 28.89 ns inside one manager lane, 4.41 ns of logic and 24.48 ns of routing: from a flop of
the lane through about twenty LUTs of engine next-state logic whose cells the placer spread over the right half of
the device (tiles X114/Y80 to X115/Y35 and back to X111/Y89). The manager reaches 55.4 MHz alone, so the rest is
the distance. The ``clk_flash`` path is the flash channel's reset into the PHY lanes, 7.42 ns of routing from the
reset bridge to the far copy.

::

  Info:    routing  2.96  23.47 Net core.record_manager.tmr[2].lane.next_..._LUT4_D_1_Z[1] (114,80) -> (115,3...
  Info:    routing  3.91  27.59 Net core.record_manager.tmr[2].lane.next_..._LUT4_D_Z[1] (115,35) ...
  Info: 4.41 ns logic, 24.48 ns routing
  ERROR: Max frequency for clock              '$glbnet$clk_core': 34.61 MHz (FAIL at 75.00 MHz)

Receive capture and crossings
-----------------------------

Routed delay from the D and S pads to the XOR that forms each ``rx_clk``, against the 0.5 ns share of the skew
budget in the clock plan:

=====  ======  ======  ========
Port   D (ns)  S (ns)  Mismatch
=====  ======  ======  ========
0      0.925   1.226   0.301
1      0.581   0.861   0.280
2      0.676   0.623   0.053
3      0.710   0.902   0.192
4      0.710   1.060   0.350
5      0.834   0.745   0.089
6      0.983   1.327   0.344
7      1.267   1.619   0.352
=====  ======  ======  ========

Every port is within 0.5 ns (the XORs of the ports whose codecs were taken out stay in the top level). All 26
groups of crossings between the nine clocks are within their bounds; the worst is 5.111 ns from ``clk_flash`` into
the ``clk_core`` reset synchronizers of the flash channel against 8.333 ns.

Runs that did not finish
------------------------

Four earlier runs on a partial image of the sources of commit 2bec8bd (66,679 TRELLIS_COMB) decided the settings:

================================================  ===========================================================
Run                                               Result
================================================  ===========================================================
static placer, floorplan regions, router1         global placement stalled at 20% overlap, strict legalizing
                                                  of 59,153 cells had not ended after 40 minutes; stopped
heap placer, floorplan regions                    no legal place for a carry cell in its region after 10,001
                                                  tries
static placer, no regions, router1                placed in 25 minutes; routing stalled with about 30,000
                                                  arcs left after 25 minutes; stopped
static placer, no regions, router2                routed, ``clk_core`` 33.76 MHz, ``clk_flash`` 96.69 MHz
================================================  ===========================================================

A fifth run, on the partial image of 1ed6b3c with the heap placer and the floorplan keeping each carry chain whole
in one region, ended with no legal place for a command-unit lane cell; the fullest copy region was planned at 0.84
of its logic slots.

``flow/pnr.sh`` therefore uses router2. On the partial image of 1ed6b3c the static placer kept 25.9% of its block
RAMs overlapping for half an hour, so the partial image is placed with the heap placer. Neither the placement of
the copies in separated regions nor any figure of the whole image is shown by these runs.

The picture ``partial-image-placement.png`` shows the placed cells, one colour a unit instance. It was redrawn
from the partial image of d1ea6e8 with the receive front end placed by its pads (see the run record on the receive
capture window), 54,148 TRELLIS_COMB, ``tools/placement_png.py --colour unit``.
