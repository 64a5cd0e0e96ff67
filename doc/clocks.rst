Clocks and resets
=================

A 25 MHz oscillator on pin C2 (the reference input of the upper-left PLL) drives ``clk_osc`` and the PLL. The PLL
runs its VCO at 600 MHz and gives the three fabric clocks. The internal oscillator gives ``clk_mon``, which only
watches ``clk_osc``. Each SpaceWire port recovers ``rx_clk`` from its data and strobe. All clocks are on global
networks and no clock is divided in the fabric.

Clocks
------

=============  ===========================  ===========  ===============  ==========================================================
Clock          Source                       Frequency    Constraint       Contents
=============  ===========================  ===========  ===============  ==========================================================
``clk_osc``    pin ``osc_25m``              25 MHz       25 MHz           PLL reference, reset sequencer, disconnect and link timers
``clk_fast``   PLL ``CLKOP``, 600 / 6       100 MHz      100 MHz          DS serializers into ``ODDRX1F``
``clk_core``   PLL ``CLKOS``, 600 / 8       75 MHz       75 MHz           every unit's core logic
``clk_flash``  PLL ``CLKOS2``, 600 / 5      120 MHz      120 MHz          flash PHYs, strobes into ``ODDRX1F``
``rx_clk[i]``  ``spw_din[i] ^ spw_sin[i]``  100 MHz max  143 MHz          DS capture, deserializer
``clk_mon``    ``OSCG``, 310 MHz / 31       10 MHz       10 MHz, derived  oscillator-loss monitor
=============  ===========================  ===========  ===============  ==========================================================

The PLL takes ``CLKI_DIV`` 1, ``CLKFB_DIV`` 4 and feedback from ``CLKOP``, so the VCO runs at
25 MHz x 4 x 6 = 600 MHz. Every output has zero phase (coarse phase equal to its divider less one, fine phase 0).
``clk_fast``, ``clk_core`` and ``clk_flash`` come from one VCO but are treated as unrelated clocks. Every path
between them is a crossing from the table below, and none is timed as synchronous.

The place-and-route tool derives the ``clk_mon`` constraint from the ``OSCG`` divider. The internal oscillator is
specified to within 15 %, so ``clk_mon`` lies between 8.5 and 11.5 MHz. Its logic is a few flops and has more than
70 ns of slack at 10 MHz, so the tolerance needs no separate constraint.

Receive clock constraint
~~~~~~~~~~~~~~~~~~~~~~~~

``rx_clk`` is formed in ``ssr_top`` by one LUT per port, so that D and S reach the clock network through equal
paths. Its edges come alternately from the D and the S wire. At 200 Mb/s a bit lasts 5 ns, so a pair of edges is
nominally 5 ns apart and ``rx_clk`` runs at 100 MHz. A skew between D and S moves every second edge. With 1.5 ns of
total skew from the harness, the pads and the routing (assumed), the shortest spacing of two edges is
5.0 - 1.5 = 3.5 ns. The receive logic uses both edges, and the place-and-route tool checks a path from one edge to
the other against half the clock period. The constraint is therefore set to a period of 2 x 3.5 = 7.0 ns, which is
142.9 MHz and is written as 143 MHz (6.993 ns period, 3.497 ns half period). Paths from a rising edge to the next
rising edge are checked against 6.99 ns, while their shortest real spacing is 10.0 - 1.5 = 8.5 ns, so this check
has 1.5 ns to spare.

The 1.5 ns budget is split into 1.0 ns for the harness and the pads (assumed) and 0.5 ns for the routed mismatch
between the D and the S path from the pads to the XOR. ``flow/rx_skew.py`` runs inside nextpnr after routing and
writes the routed delay of both paths of every port, and ``tools/rx_skew_report.py`` fails when a port's mismatch
exceeds 0.5 ns. The XOR is placed next to its pads and both routes to it are fixed before routing (see below), and
the mismatch is still read from every run.

Receive capture window
~~~~~~~~~~~~~~~~~~~~~~

Each port has six capture flops, a rising-edge and a falling-edge flop in each of its three lanes, and every one of
them samples ``spw_din`` on an edge that the D or the S wire has just made. nextpnr times neither path, because the
clock is derived from the data pad and the 143 MHz constraint covers flop-to-flop paths only. The data path of a flop
runs from the D input buffer through the routing, and any LUT, to the flop. Its clock path runs from the D or the S
input buffer to the XOR, through the XOR, into the DCC and over the global network to the flop. All delays are taken
from the output of the input buffers, as minimum and maximum over the routed arcs.

On an edge of D the data and the clock are launched by the same transition. The flop takes the new bit when the
data path is shorter than the clock path by at least the setup time, and it keeps that bit when the next change of
D, at least one edge spacing later, reaches it after the clock edge plus the hold time. On an edge of S, D has been
stable since the edge before and stays so until the edge after. Both kinds of edge occur on either clock edge, so
every flop must meet all four conditions:

==========  =============================================================
Edge        Condition
==========  =============================================================
D, setup    data max + setup <= clock from D min
D, hold     data min + spacing >= clock from D max + hold
S, setup    data max + setup <= clock from S min + spacing
S, hold     data min + spacing >= clock from S max + hold
==========  =============================================================

For an edge of D the data delay must therefore lie between the clock delay less 3.23 ns and the clock delay itself.
An edge of S leaves a window about twice as wide. The figures are:

=====================================================  =====================  =====================================
Figure                                                 Value                  Source
=====================================================  =====================  =====================================
bit time at 200 Mb/s                                   5.0 ns                 assumed, the specification's rate
D to S skew from the harness, the pads and routing     1.5 ns                 assumed, as above
shortest spacing of two edges                          3.5 ns                 5.0 - 1.5
flop setup (``DI`` and ``M``)                          0 ns                   speed grade 7 timing data, as
                                                                              nextpnr reads it
flop hold (``DI`` and ``M``)                           0.268 ns (maximum)     as above
LUT, any input to ``F``                                0.176 to 0.208 ns      as above
LVDS input buffer, pad to fabric                       0.465 to 0.467 ns      timing data, not modelled by nextpnr
DCC and global network, to the branch of the flop's    0 ns                   assumed, nextpnr's model; the open
column                                                                        timing data has no figure
=====================================================  =====================  =====================================

The input buffer delay drops out. Both paths of an edge of D start at the D buffer, and the difference between the D
and the S buffer lies within the 1.0 ns given to the pads. The spacing of 3.5 ns is taken for every pair of edges,
although two edges of D alone are a whole bit apart, and the routed 0.5 ns of the skew, which the measured clock
delays already contain, is counted once more. The DCC and the global network are taken as zero because nextpnr keeps
no pips of the network and its timing data gives neither a delay. Their real delay lengthens every clock path alike,
which helps setup and costs hold, so the smallest hold margin of a port is the largest global network delay that the
port tolerates.

``flow/rx_skew.py`` writes the data and clock delays of every capture flop from the routed design, walking each arc
pip by pip and adding the cell delays of the speed grade's timing data, and ``tools/rx_capture_report.py`` checks
the four conditions. It fails on a flop outside its window, naming the port, the lane, the flop, the edge and the
figures, and on a port or lane whose flops it cannot find.

The placer does not see these paths, and the packer takes any free DCC for a global buffer. ``flow/rx_place.py``
runs before placement and ``flow/rx_route.py`` before routing in every run of ``flow/pnr.sh full``.
``flow/rx_place.py`` binds each port's XOR to the logic tile next to its pads, in the row between the D and the S
pad. The capture flops are bound to the two columns next to the pads, one lane in every third row about the D pad's
row, so that two tiles lie between the lanes. nextpnr requires every flop of a tile to share its clock, its LSR and
their polarities, so the rising-edge and the falling-edge flop of a lane take two neighbouring tiles. Under the
floorplan the flops of each lane go instead to the free site of their copy's region nearest the pads.

A DCC takes its input from the fabric only at a few fixed tiles, the mid-point and quadrant clock CIBs in columns 1,
12, 113 and 125, and a DCC whose entries lie far from the XOR can add 3 ns to the clock path. The global buffer
therefore goes to the free DCC on the pads' side that has an entry nearest the capture site farthest from the XOR,
so that the clock's route runs past the flops it must trail. Without the floorplan that site is four rows from the
XOR. Under the floorplan it can be 20 rows away, and the longer clock path then keeps that lane's setup margin. The
port's route is held to that entry. Several DCCs share an entry, so each entry is given out once, and a global
buffer fed from the fabric for another clock keeps the entry nearest its driver.

``flow/rx_route.py`` routes the D net (to the XOR and the six capture flops), the S net and the XOR's output into
its DCC along their shortest-delay paths and locks them. The router would otherwise share wires between the arcs of
the D net, which can lengthen the XOR's D input by a nanosecond.

Routed this way without the floorplan, a capture flop sees its data 0.38 to 0.74 ns after the pad and its clock
1.41 to 2.30 ns after it, and the placement seed changes neither.

Crossings
---------

=============================  =================================================================================  =================
Crossing                       Mechanism                                                                          Where
=============================  =================================================================================  =================
``clk_osc`` to ``clk_mon``     bit 2 of a voted 3-bit counter (160 ns levels), two flops in each monitor lane     ``clock_reset``
``clk_mon`` to ``clk_osc``     ``lost`` sets the sequencer hold asynchronously, two ``clk_osc`` flops release it  ``clock_reset``
``clk_mon`` to PLL             voted ``lost`` drives the PLL reset                                                ``clock_reset``
PLL lock to ``clk_osc``        two flops in each sequencer lane                                                   ``clock_reset``
``clk_osc`` to PLL clocks      ``rst_osc`` asserts each domain reset, two flops and a voted flop release it       ``clock_reset``
``rx_clk[i]`` to ``clk_core``  16-entry asynchronous FIFO of characters, Gray pointers                            ``spw_codec``
``clk_core`` to ``clk_fast``   asynchronous FIFO of characters and requests                                       ``spw_codec``
``clk_core`` to ``clk_flash``  asynchronous FIFOs of commands, write data and read data, both ways                ``flash_channel``
``rx_clk[i]`` to ``clk_osc``   activity detector of the disconnect timer                                          ``spw_codec``
``clk_core`` and ``clk_osc``   two-flop synchronizers and toggle handshakes, both ways                            units
=============================  =================================================================================  =================

``tools/cdc_report.py`` lists every routed path that starts at a flop or memory of one clock and ends at a flop or
memory of another, from the detailed timing report of the place-and-route run. A path is reported as data (into
``DI`` or ``M`` of a flop), reset (into ``LSR``) or memory. A crossing into any other flop input is an error. The
delay runs from the launching clock edge to the first flop in the sink domain. Each delay must stay below the
shorter of the two clock periods, so the bits of a Gray pointer reach their synchronizer within one sampling period
of each other.

Resets
------

==================  =============  ==============================================================
Output              Domain         Released
==================  =============  ==============================================================
``rst_osc[2:0]``    ``clk_osc``    257 ``clk_osc`` cycles after the first edge that sees PLL lock
``rst_fast[2:0]``   ``clk_fast``   3 ``clk_fast`` edges after ``rst_osc``
``rst_core[2:0]``   ``clk_core``   3 ``clk_core`` edges after ``rst_osc``
``rst_flash[2:0]``  ``clk_flash``  3 ``clk_flash`` edges after ``rst_osc``
==================  =============  ==============================================================

All resets are active high and triplicated. Copy *k* comes from lane *k* of the monitor, the sequencer and the
release synchronizers, and feeds lane *k* of every unit. Each copy is asserted asynchronously and released on an
edge of its own clock.

After configuration every flop holds its initial value. The monitor starts in the lost state and clears it once it
has seen the ``clk_osc`` toggle change. While ``lost`` is set the sequencer is held and the PLL is in reset. The
sequencer then waits for PLL lock through two synchronizer flops and counts 255 ``clk_osc`` cycles (10.2 us) of
unbroken lock before it releases ``rst_osc``. Each of ``clk_fast``, ``clk_core`` and ``clk_flash`` releases its
reset through two synchronizer flops and a flop that votes the second stage of the three copies, so the three
copies of a domain reset fall on the same edge. A loss of lock restarts the count and asserts every reset.

The monitor counts ``clk_mon`` cycles without a change of the toggle and sets ``lost`` after 15 of them, which is
1.3 to 1.8 us over the internal oscillator's range. Each level of the toggle lasts four ``clk_osc`` cycles (160 ns),
longer than the 87 ns period of the fastest ``clk_mon``, so a running oscillator is never reported lost. When the
oscillator stops, every reset is asserted within 2 us and stays asserted until the oscillator returns, the PLL
locks again and the sequence above completes. The PLL clocks are taken to stop while it is held in reset, so every pin
except WP_n keeps its value until the clocks run again (see :doc:`resets`).

The monitor, sequencer and release counters vote their state in every cycle, so a single upset in one of them is
masked and the copy rejoins the other two on the next edge. An upset in a flop that drives a reset copy directly
(the sequencer's ``rst_osc``, its hold synchronizer or the monitor's ``lost``) asserts that one copy for a few
cycles. The vote of the three copies never changes, and the units' lane *k* restores its state from the other two
lanes after the pulse. The ``rx_clk`` domains and the per-port and per-channel resets belong to the units and are
described with them.

Verification
------------

``tb/unit/top/tb_clock_reset.sv`` runs the clock and reset block with the primitive models of
``tb/sim_models/ecp5_cells.sv`` in Verilator and Icarus (``tb/unit/top/run.sh``). It checks the three clock periods,
the release latency of 257 cycles, that the copies of each reset agree on every edge, that upsets in each lane are
masked and the copies reconverge, that an upset of a reset driver asserts one copy for less than 300 ns, that an
oscillator loss asserts every reset within 4 us and holds them, and the release after the oscillator returns. The
PLL model refuses phase settings it does not model and a VCO outside 400 to 800 MHz.
