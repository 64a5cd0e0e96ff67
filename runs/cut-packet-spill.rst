Packet cut on a platform port took the next one with it
=======================================================

Cause
-----

When a platform link left Run in the middle of a packet, two units dropped the rest of it. The platform transmitter
set its cut flag and consumed the rest of the packet with ``tx_valid`` low, so the end marker never reached the
codec. The codec, which had seen the packet open at ``tx_char``, set its spill flag on leaving Run and held
``tx_ready`` high until it took an EOP or EEP. No end marker came, so the spill flag lived through ErrorReset and
took the next packet that the transmitter offered, up to its EOP. A reply after a port reset or a disconnect was
counted as sent and never reached the line, and after a cut playback packet the next segment was lost as well.

The codec's unit test did not see it, because its producers kept offering the rest of a cut packet and the spill
ended at that packet's own EOP.

Fix
---

The platform transmitter alone drops the rest of a cut packet, since it already counts CUT and discards replies that
begin while the link is down. The codec's spill flag and open-packet flag are removed, so ``tx_ready`` is low in
every cycle outside Run and the first character taken after a restart is the first sent. The instrument ports'
transmit sides are tied to zero and are not affected. The codec page states the transmit-side contract, and the
command unit and interface pages state that only the packet in progress is lost.

The codec's testbench producers now drop the rest of a packet when ``running`` falls, as the contract requires.
Two cases were added to it: a long packet stalled on credit is cut by a disconnect and by a port reset of its
sender, and the packet offered next, while the link is still in ErrorReset, must arrive whole. A check over the
whole run requires ``tx_ready`` low outside Run. A new testbench, ``tb_platform_link`` in ``tb/unit/cmd``, runs
the platform transmitter into a codec linked to a second codec and cuts a 74-character reply by a port reset and by
a disconnect once the far end has 11 of its characters, then a playback packet of 600 data bytes after 100
characters. The next reply or segment must arrive whole. ``tb_platform_tx`` now holds ``tx_ready`` low while
``running`` is low, as the codec does, and adds a reply cut in progress followed by a reply that must go out whole.

Results
-------

The same testbenches were run against the codec of the parent commit (``SPW_RTL`` pointing at its ``rtl/spw``).
The codec's testbench and then ``tb_platform_link`` reported:

.. code-block:: text

   FAIL: two packets arrive across the disconnect (1)
   A to B across the disconnect of A: 1 exact, 0 cut, 1 lost
   FAIL: two packets arrive across the port reset (1)
   A to B across the port reset of A: 0 exact, 1 cut, 1 lost
   FAIL: tx_ready low whenever the link is not in Run (24469 cycles)
   228 passed, 13 failed

   FAIL: two packets at the far end across the port reset (1)
   FAIL: two packets at the far end across the disconnect (1)
   FAIL: two playback packets at the far end across the disconnect (1)
   FAIL: two playback packets at the far end across the port reset (1)
   23 passed, 4 failed

With the old codec and the new producers the spill also ate most of the random traffic around every link error
(for example 97 of 100 packets lost across the disconnect), because each packet that the spill had begun was then
dropped by its producer as cut.

===========================================  ======================  ======================
Check                                        Parent's codec          Without the spill
===========================================  ======================  ======================
``tb/unit/spw/run.sh``                       228 passed, 13 failed   245 passed, 0 failed
``tb_platform_link``                         23 passed, 4 failed     31 passed, 0 failed
``tb/unit/cmd/run.sh`` in all                222 passed, 4 failed    230 passed, 0 failed
``spw_codec`` alone, sites (seed 1)          1,936                   1,900
``spw_codec`` alone, flops                   714                     708
whole design, codec sites (instrument,       1,939, 1,948            1,930, 1,939
platform port)
whole design, sites                          112,409                 112,334
``spw_codec`` alone, ``clk`` Fmax (seed 1)   110.7 MHz               118.6 MHz
===========================================  ======================  ======================

The platform transmitter is unchanged at 3,150 sites in the whole design. The out-of-context figures come from
``flow/ooc.sh spw_codec`` and the whole-design figures from ``flow/synth_units.sh`` and ``tools/unit_report.py``,
both on the parent commit and on this one.

Top-level run
-------------

The top-level run ``cut`` (see the verification page, Link-drop test) was written from the interface rule without
the codec change and run on both sides of it, on the short test's build, seed 1.

.. code-block:: text

   d1ea6e8:            41 passed, 4 failed (first IDENTITY reply after each reply cut missing, segment after
                       the cut playback packet missing: 39 of 40 later segments)
   codec without spill: 45 passed, 0 failed, 3.586 ms simulated, 104 s

Not checked
-----------

Only seed 1 of the top-level run was run. ``tb_platform_link`` uses a second codec as the far end, not the
verification peer model. The platform transmitter still lowers ``tx_valid`` before its offer is taken when it cuts
a packet, against the handshake rule of the codec page; this is not changed here.
