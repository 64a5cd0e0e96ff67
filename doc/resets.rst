Reset plan
==========

Configuration done starts the reset sequencer on ``clk_osc``. The sequencer waits for PLL lock and then releases
``rst_osc``, ``rst_fast``, ``rst_core`` and ``rst_flash``, each asserted asynchronously and released through its own
synchronizer in its own domain. The oscillator-loss monitor on the internal oscillator holds the sequencer in reset
while ``clk_osc`` is absent, so the whole core stays in reset until the oscillator returns and the PLL locks again.
The sequence and its timing are given in :doc:`clocks`.

Every reset is triplicated. Lane *k* of a unit takes copy *k* only, so a single upset on one copy of a reset resets
one lane, which then takes its state back from the other two.

Resets and what they clear
--------------------------

======================  ==========================  =============================================  ======================
Reset                   Source                      Clears                                         Defined in
======================  ==========================  =============================================  ======================
oscillator monitor      ``clk_mon``, lost clock     asserts the sequencer reset                    :doc:`clocks`
sequencer               configuration, PLL lock     every domain reset below                       :doc:`clocks`
``rst_core``            sequencer                   every core unit: registers, counters, FSMs,    each unit page
                                                    buffer pointers. RAM contents stay but are
                                                    never read before they are written again.
``rst_fast``            sequencer                   the eight serializers                          :doc:`spacewire`
``rst_flash``           sequencer                   the six flash PHYs and their sequencers        :doc:`flash`
``rst_osc``             sequencer                   the eight disconnect detectors                 :doc:`spacewire`
receive domain          codec, on each link reset   one deserializer and its token FIFO            :doc:`spacewire`
port reset              codec register or CONTROL   one codec, its link and receive buffer         :doc:`spacewire`
flash channel           ``rst_core`` or             one channel's sequencer, die trackers, PHY     :doc:`flash`
                        ``rst_flash``
======================  ==========================  =============================================  ======================

The receive domain of each port is reset and released asynchronously by a hold flop of its link state machine,
because its recovered clock runs only while the peer sends (see :doc:`spacewire`). This departs from the plan, which
released it on two edges of its own clock and so lost the first NULL of a peer that had been silent.

Boundaries
----------

No port accepts a transfer while the logic behind it is in reset. Every unit holds its ``ready`` and ``valid``
outputs low while its reset is asserted and in the first cycle after it, and the register bus answers from the
first cycle after the release. The following rules hold where a reset meets a unit that is not reset.

* A port reset or link error ends a packet that was being received with an EEP, so the ingest closes its segment
  with that end marker. Characters already in the receive buffer are delivered.
* A reset of ``clk_fast`` alone silences the link. The core takes the link through ErrorReset without counting an
  error. Characters taken from the core in the few cycles before the core notices are lost.
* A reset of either domain of a flash channel holds the other domain of that channel in reset as well, so its FIFOs
  restart empty on both sides. Every operation taken before the reset is lost without a result. The manager must
  reset both dies of the channel before any other operation and treats a program in flight as not written.
* A core reset starts the manager's rebuild of the record tail from the page maps, and recording stays off until it
  is enabled again.

Pins while the clocks are stopped
---------------------------------

Every flash pin except WP_n leaves a register on ``clk_flash`` in ``ssr_top``: an ``ODDRX1F`` for WE_n and RE_n and a
flop for CE_n, CLE, ALE, DQ and the DQ output enable. The SpaceWire D and S leave an ``ODDRX1F`` on ``clk_fast``. None
of these registers has a reset, so a pin takes the reset value of the logic behind it only on the next edge of its
clock. WP_n has no register. It follows ``rst_core`` and the flash channels' CONTROL bit 0 at once (see
:doc:`flash`).

At configuration every flop loads its set or reset value, and a flop with neither loads zero, because synthesis
maps it with a reset value of zero. The ``ODDRX1F`` registers have their reset input tied low and are taken to
start low as well, which has not been confirmed on the device.

================  ===============================  ==============================  ==============================
Pin               After configuration, until the   During an oscillator loss       From the first edge after the
                  first edge of its clock                                          clock starts
================  ===============================  ==============================  ==============================
CE_n, WE_n, RE_n  low                              as at the last edge             high
CLE, ALE          low                              as at the last edge             low
DQ                released                         as at the last edge, driven     released
                                                   or released
WP_n              low                              low from the assertion of       low until ``rst_core`` is
                                                   ``rst_core``                    released
D, S              low                              as at the last edge             low
================  ===============================  ==============================  ==============================

After configuration the oscillator monitor holds the PLL in reset until it has seen ``clk_osc`` toggle, and every
domain reset stays asserted until 257 ``clk_osc`` cycles after lock (see :doc:`clocks`). The first ``clk_flash`` edge
therefore finds the PHY in reset and raises CE_n, WE_n and RE_n together, and the first ``clk_fast`` edge keeps D
and S low. Once ``rst_core`` is released, the manager sends ``OP_RESET`` to every die before any other operation.

When the oscillator stops, the monitor sets ``lost`` within 2 us. This holds the PLL in reset for the whole outage,
and its three clocks are taken to stop, as they do in the PLL model of the testbenches. Every domain reset is
asserted at once, so the PHY outputs take their reset values (``ce_n``, ``we_n`` and ``re_n`` high, ``dq_oe`` low),
but the registers in front of the pins see no further edge. The flash and SpaceWire pins therefore keep the values
of the last edge of their clock for the whole outage, and a strobe that was low stays low. Only WP_n goes low, with
``rst_core``. When the oscillator returns, the PLL leaves reset and the pins of each clock change together on its
first edge, to the values of the last column. The manager then resets every die first, as after configuration.

Tests
-----

Each reset is tested alone, in mid-traffic, with an access in the first cycle after it ends. The unit tests cover the
resets of their own unit (:doc:`verification`), and the top-level test covers ``rst_core`` with the port resets.
