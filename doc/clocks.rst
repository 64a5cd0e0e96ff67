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
exceeds 0.5 ns. The placer is free to put the XOR far from its pads, so the mismatch has to be read from every run.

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
