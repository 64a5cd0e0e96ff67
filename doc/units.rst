Units and internal interfaces
=============================

The core is one 75 MHz domain (``clk_core``). Each unit below is a module whose ports follow the rules in this
section, so the units can be built and tested apart and joined in ``ssr_core`` without glue.

Design rules
------------

Triplication
~~~~~~~~~~~~

Every control flop is triplicated. A unit's control logic is written as a *lane* module that carries the
``(* keep_hierarchy *)`` attribute and is instantiated three times in a generate loop labelled ``tmr``::

    for (genvar k = 0; k < 3; k++) begin : tmr
      ingest_lane lane (.rst(rst[k]), .state_peer_a(state[(k + 1) % 3]),
                        .state_peer_b(state[(k + 2) % 3]), .state_own(state[k]), ...);
    end

Lane *k* votes its own state with the state of the other two lanes (``` `SSR_MAJ ``` in ``ssr_defs.svh``), computes
its next state from the voted value and its own copy *k* of every input, and holds copy *k* in its flops. No cell
outside the lane sits between a triplicated flop and the inputs of lane *k*, so the three input cones of a
triplicated bit share no cell. The netlist check ``tools/cone_check.py`` proves that on the synthesized design.

A triplicated signal between units is a packed array whose outer index is the copy, for example
``logic [2:0][8:0] rx_char``. Lane *k* of the consumer reads copy *k*. Where a triplicated signal drives something
that exists once (a block RAM port, an I/O cell), the three copies are voted outside the lanes next to that primitive.

A flop that is not triplicated must sit inside a code: a 72-bit protected word on its way between RAMs, or the
parity store of the BCH encoder with its guard. The flops that can be neither (I/O registers) are listed in
:doc:`protection`.

Reset
~~~~~

Each domain has a triplicated reset ``rst[2:0]``, active high, asserted asynchronously and released synchronously to
its own clock. Lane *k* uses ``rst[k]`` only.

Protected RAM
~~~~~~~~~~~~~

Every RAM is an instance of ``ram_secded``, a simple dual-port memory of 72-bit words built from pairs of 512x36
blocks. It returns the stored word unchanged, one cycle after the read (two with ``READ_LATENCY`` = 2, which registers the merge of the banks of a RAM of many banks), and holds it until the next functional read, so the consumer decodes where words become bytes. A read of the address written in the same cycle returns an undefined word, so a unit never does both. It scrubs its own addresses in cycles with no functional access. A
scrub write-back is cancelled when a functional write to any address comes between the scrub read and its write,
and that address is scrubbed again.
Each instance counts corrected and uncorrectable words.

Counter bank
~~~~~~~~~~~~

Statistics counters are not held in triplicated flops. ``counter_bank`` keeps up to 16 counters of up to 32 bits in
three copies of distributed RAM, voted on read. Each lane collects event pulses in a 3-bit pending count a counter,
and a pointer visits one counter a cycle. The sum of the voted stored value and the voted pending count is formed
once, outside the lanes, and each lane writes it to its own copy and empties its count. An upset in one lane's count
or in one stored copy is therefore outvoted in the sum, and a visit with nothing pending rewrites the voted value, so
an upset in a stored copy lasts at most one pass. A register read takes the read port for one cycle and the pointer
waits. A counter therefore loses events only when more than seven arrive between two visits, that is in 16 cycles
plus the bus reads in between. A reset or the ``clear`` input starts a pass that writes zeros.

Word stream
~~~~~~~~~~~

Units pass sectors and read data as streams of 72-bit words with a valid and ready handshake. The word is a single
copy because it carries its own check bits. ``valid``, ``ready`` and ``last`` are triplicated. A word moves on a
cycle where ``valid[k]`` and ``ready[k]`` are both high, and ``valid`` with its word is held until it moves.

===========  =========  =====================================
Signal       Width      Meaning
===========  =========  =====================================
``valid``    [2:0]      word present
``ready``    [2:0]      consumer takes it this cycle
``word``     [71:0]     protected word
``last``     [2:0]      last word of a sector or read burst
===========  =========  =====================================

Register bus
~~~~~~~~~~~~

The command unit is the only master. Each unit instance owns a window of 256 registers of 32 bits. The 16-bit
register address of a command packet selects the window with bits 15 to 8 and the register with bits 7 to 0.

=============  ===============  ========================================================
Signal         Width            Meaning
=============  ===============  ========================================================
``rb_sel``     [2:0]            one-cycle access strobe for this window
``rb_write``   [2:0]            write when high, read when low
``rb_addr``    [2:0][7:0]       register within the window
``rb_wdata``   [2:0][31:0]      write data
``rb_rdata``   [2:0][31:0]      read data of copy *k*, valid the cycle after ``rb_sel``, zero otherwise
=============  ===============  ========================================================

A register that the unit also updates from its own logic takes the bus write in the same cycle and the bus wins.

============  ===================================================
Window        Unit
============  ===================================================
0x00          command unit, identity, time, housekeeping
0x01          manager and playback control
0x08 to 0x0F  SpaceWire codec of port 0 to 7
0x10 to 0x15  ingest of instrument port 0 to 5
0x18 to 0x1D  flash channel 0 to 5
0x20 to 0x21  playback decoder 0 to 1
0x22 to 0x23  platform transmitter 0 to 1
============  ===================================================

Time
~~~~

The command unit drives ``time_code[2:0][7:0]``, the last time-code received on a platform port, and
``sub_time[2:0][23:0]``, microseconds since it arrived.

Ports
-----

Ports 0 to 5 are instruments. Port 6 is the nominal platform port and port 7 the redundant one.

SpaceWire codec (``spw_codec``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  ========================  ===========  ==================================================
Port                                     Width                     Domain       Meaning
=======================================  ========================  ===========  ==================================================
``clk``, ``rst``                         1, [2:0]                  core
``clk_fast``, ``rst_fast``               1, [2:0]                  fast         100 MHz transmit domain
``clk_osc``, ``rst_osc``                 1, [2:0]                  osc          25 MHz disconnect timer domain
``rx_clk``                               1                         rx           D xor S, formed in ``ssr_top``
``din``, ``sin``                         1                         pad          receive data and strobe
``dout``, ``sout``                       [1:0]                     fast         to ODDRX1F, bit 0 leaves first
``rx_valid``, ``rx_ready``, ``rx_char``  [2:0], [2:0], [2:0][8:0]  core         received characters
``tx_valid``, ``tx_ready``, ``tx_char``  [2:0], [2:0], [2:0][8:0]  core         characters to send
``tc_rx_valid``, ``tc_rx``               [2:0], [2:0][7:0]         core         time-code received (one-cycle pulse)
``tc_tx_valid``, ``tc_tx``               [2:0], [2:0][7:0]         core         time-code to send (one-cycle pulse)
``running``                              [2:0]                     core         link FSM in Run
``port_reset``                           [2:0]                     core         one-cycle pulse: reset the port as PORT_RESET does
``rb_*``                                 bus                       core         window 0x08 + port
=======================================  ========================  ===========  ==================================================

Credit is given to the peer only for space in the codec's own receive buffer, which holds 32 characters. A
consumer that holds ``rx_ready`` low therefore withholds credit and never loses a character.

Ingest (``ingest``)
~~~~~~~~~~~~~~~~~~~

========================================================  =====================  =================================================
Port                                                      Width                  Meaning
========================================================  =====================  =================================================
``in_*``                                                  char stream            from the codec of the same port
``sec_valid``, ``sec_ready``, ``sec_word``, ``sec_last``  word stream            closed sectors, 130 words each
``time_code``, ``sub_time``                               time                   sector header time
``flush``                                                 [2:0]                  close the open sector now
``idle``                                                  [2:0]                  nothing open and nothing queued
``rb_*``                                                  bus                    window 0x10 + port
========================================================  =====================  =================================================

The ingest FIFO holds 16 KiB in one ``ram_secded`` of 2,048 words. Check bits are generated where bytes become words.

Record router (``record_router``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ======================  ===================================================
Port                                        Width                   Meaning
==========================================  ======================  ===================================================
``sec_valid``, ``sec_ready``, ``sec_last``  [5:0][2:0]              per ingest
``sec_word``                                [5:0][71:0]             per ingest
``fill_valid``                              [2:0]                   manager names an open page buffer
``fill_channel``                            [2:0][2:0]              its channel
``fill_slot``                               [2:0][3:0]              sector slot to fill next
``sector_done``                             [2:0]                   one-cycle pulse when a sector's last word moved
``pb_valid``, ``pb_ready``                  [5:0][2:0]              per channel
``pb_word``                                 [71:0]                  shared by all channels
``pb_last``                                 [2:0]                   shared
``pb_slot``                                 [2:0][3:0]              shared
``rb_*``                                    none
==========================================  ======================  ===================================================

A sector moves as one burst of 130 words. Ingests with a sector waiting are served round robin.

Flash channel (``flash_channel``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel holds the page buffer (2,048 words for 16 sector data areas) and a header RAM (512 words for 16 headers
and the page map), the BCH encoder, the sequencer and the ONFI PHY.

====================================================  ======================  =======================================================
Port                                                  Width                   Meaning
====================================================  ======================  =======================================================
``clk_flash``, ``rst_flash``                          1, [2:0]                120 MHz PHY domain
``pb_*``                                              as above                sectors into slots of the page buffer
``pb_free``                                           [2:0]                   page buffer empty and may be filled
``op_valid``, ``op_ready``                            [2:0]                   operation from the manager
``op``                                                [2:0] ``flash_op_t``    operation
``done_valid``                                        [2:0]                   one-cycle pulse, operation finished
``done``                                              [2:0] ``flash_done_t``  result
``rd_valid``, ``rd_ready``, ``rd_word``, ``rd_last``  word stream             read data
``rd_tag``                                            [2:0][1:0]              destination: 0 decoder 0, 1 decoder 1, 2 manager
``dq_o``, ``dq_oe``, ``dq_i``                         8, 1, 8                 flash domain, registered
``cle``, ``ale``                                      1                       flash domain
``we_n``, ``re_n``                                    [1:0]                   to ODDRX1F on ``clk_flash``, bit 0 first half-cycle
``ce_n``                                              [1:0]                   one per die
``wp_n``                                              1                       write protect of this channel, combined in ``ssr_core``
                                                                              with the other channels' into the WP_n pin (see :doc:`flash`)
``rb_*``                                              bus                     window 0x18 + channel
====================================================  ======================  =======================================================

``flash_op_t`` and ``flash_done_t`` are defined in ``ssr_pkg``. A program takes the page buffer as it stands and
drops ``pb_free`` until the page has left for the die. Its result arrives later in ``done``.

Playback router (``playback_router``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Moves read bursts from the six channels to the destination named by ``rd_tag``: decoder 0, decoder 1 or the
manager's page-map input. A burst is never interleaved with another on the same destination.

Playback decoder (``playback_decoder``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One for each platform port. It takes raw sectors (134 words), corrects them with the BCH decoder, checks them with a
second syndrome pass, and keeps them in the read-ahead buffer in read order.

=====================  ======================  ========================================================
Port                   Width                   Meaning
=====================  ======================  ========================================================
``in_*``               word stream             raw sectors from the playback router
``free_slots``         [2:0][7:0]              read-ahead sector slots not holding or awaiting a sector
``out_*``              word stream             decoded sectors, 130 words each
``out_bad``            [2:0]                   with the first word: sector uncorrectable
``rb_*``               bus                     window 0x20 + decoder
=====================  ======================  ========================================================

Manager (``manager``)
~~~~~~~~~~~~~~~~~~~~~

Chooses the page buffer to fill, the die and page of each program, the erase ahead, the bad-block table, the
playback cursors and the tail search after reset. It is the only source of ``flash_op_t`` and the only sink of
``flash_done_t`` and page-map reads.

Platform transmitter (``platform_tx``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One for each platform port. It cuts decoded sectors into playback packets, one packet for each segment, and merges
them at packet boundaries with reply and housekeeping packets from the command unit.

Command unit (``command_unit``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Takes command packets from both platform ports, checks their CRC-8, performs register reads and writes on the
register bus, returns replies on the port the command came from, keeps the time, and sends housekeeping.
