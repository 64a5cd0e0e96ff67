Implementation
==============

The image is synthesized by ``flow/synth.sh`` (yosys ``synth_ecp5 -nowidelut``, one process a unit, lanes kept as
their own hierarchy) and packed, placed and routed by ``flow/pnr.sh`` (nextpnr-ecp5 for LFE5U-85F, speed grade 7,
CABGA554, ``--placer static``, the committed seed first). The figures on this page come from the runs named in
each table. They are replaced by a later run, never edited by hand.

Size
----

The whole design was synthesized from the sources of the commit named in the README with ``make synth``. The table
gives each unit's own cells, counted by ``tools/unit_report.py`` on the synthesized netlist. LUT4 counts a CCU2C
carry cell as two LUTs. Sites add six for each DPR16X4, which the packer places as four RAM LUTs and the two LUTs of
its write-port slice, so sites are what the unit takes of the device's 83,640 LUTs.

===========================  =====  ==========  ===========  ===========  ======  ====  =======  ============
Unit                         Count  LUT4 each   Sites each   Sites in     FF      EBR   DPR16X4  Estimate
                                                             all
===========================  =====  ==========  ===========  ===========  ======  ====  =======  ============
``flash_channel``            6      5,437       6,193        37,160       9,750   60    756      12,000
``ingest``                   6      3,030       3,174        19,043       8,364   48    144      5,400
``spw_codec``                8      1,679       1,931        15,446       5,646   0     336      14,400
``manager``                  1      15,719      15,953       15,953       2,366   8     39       3,500
``playback_decoder``         2      5,318       5,480        10,960       6,886   48    54       9,000
``command_unit``             1      5,673       6,537        6,537        792     0     144      3,000
``platform_tx``              2      3,006       3,150        6,300        1,258   4     48
``playback_router``          1      690         690          690          271     0     0        3,200
``record_router``            1      563         563          563          117     0     0
clocks, resets and glue                                      173          225     0     0
total                                                        112,825      35,675  168   1,521    50,500
===========================  =====  ==========  ===========  ===========  ======  ====  =======  ============

The estimate column is the requirements' figure for the same units. ``nextpnr-ecp5 --pack-only`` of that netlist
(``flow/pnr.sh pack``) needs 117,147 TRELLIS_COMB of the device's 83,640 (140.1%), 35,675 of 83,640 flops and 168 of
208 EBRs.

The design does not fit the device. The first synthesis of the whole design needed 290,926 TRELLIS_COMB
(``runs/first-full-synthesis.rst``), and three rounds of cuts brought it to 189,440, 141,220
(``runs/area-round-two.rst``) and 116,049 (``runs/area-round-three.rst``); the manager's scan mask for playback
during recording added 682 sites since, its rule for the last channel 152 and its move of a waiting page off a die
with no good block 360, while the codec's
transmit side lost 9 a codec. The cost that remains is control logic
built three times with a voter on every bit, and the common modules in every unit: 17 counter banks and 17
protected RAMs take about 24,000 sites, the manager's lanes about 4,300 each, the flash sequencer's about 1,000 in
lane 0 and 740 in the others, and the command unit's read path over 25 triplicated windows 1,408. The requirements'
table assumes about 50,500 LUTs for the same function, and the design review's estimate with voters is about
58,000.

Floorplan
---------

``flow/floorplan.py`` runs in nextpnr before placement and places the three copies of every unit in three regions
at least three tiles apart, so that a cell legalized one tile outside its region still leaves two tiles between
copies. The units are laid out as the architecture's floorplan: the codecs of the left ports (6, 0, 1 and 2) in a
band at the left edge beside their pins with their ingests inside them, the right ports likewise at the right edge,
flash channels 0 to 4 in a band along the top, channel 5, the decoders and the platform transmitters along the
bottom, and the manager, the routers and the command unit in the centre. Each unit's box is sized for its copies
at a common fill, its copies are cut along the longer side of the box, and the gaps between copies are left to
the logic that no copy owns (RAM wrappers, datapaths, the voters at unit outputs). The script tries band fills from
0.60 upwards and keeps the plan whose fullest copy region is least full. ``tools/floorplan_check.py`` reads the
placed netlist and fails when the placed cells of two copies of a unit come closer than two tiles.

============================================  ============================================================
Run                                           Result
============================================  ============================================================
``spw_codec`` alone, static placer            regions kept, 1 of 5,034 constrained cells one tile outside
                                              its region, separation check passes, ``clk`` 98.3 MHz
partial image (below), static placer          global placement stalled at 20% overlap and strict
                                              legalizing of 59,153 cells did not end in 40 minutes
partial image, heap placer                    no legal place for a carry cell in its region after
                                              10,001 tries
partial image of 1ed6b3c, heap placer, each   no legal place for a command-unit lane cell in its region;
carry chain kept whole in one region          the fullest region was planned at 0.84
============================================  ============================================================

The whole image has never been placed, with or without the floorplan, because it does not fit. At the 76% to 80%
fill of the partial images neither placer completed with the regions set, because the copy regions then have to be
planned at about 0.84 of their logic slots, which leaves the legalizer too little room, so the partial image is placed without them
(``FLOORPLAN=0``), and the placement of the copies in separated regions is not shown on any image yet.

Partial image
-------------

Until the whole image fits, ``make partial`` (``flow/partial.sh``) places and routes a partial image: the
synthesized whole design with the unit instances listed in ``flow/partial.txt`` taken out by
``tools/partial_image.py``, every input they drove tied low. It keeps the real top level with every pin, the PLL,
the oscillator monitor and the reset sequencer, instrument ports 0 (left) and 3 (right), both platform ports, ingest
0, flash channel 0, the manager, playback decoder 0, both platform transmitters, the command unit and both routers.
It is placed with the heap placer and routed with router2, without the floorplan. On the sources of the commit
named in the README, seed 1, it takes 54,594 TRELLIS_COMB (65.3%) and reaches 39.43 MHz on ``clk_core`` (target
75), 98.18 MHz on ``clk_fast`` (target 100), 133.17 MHz on ``clk_flash`` and 127.89 to 159.21 MHz on the four
``rx_clk`` left in it (target 143); the routed D to S mismatch at the receive XORs is at most 0.287 ns, no capture
flop lies outside its window and every crossing is within its bound (``runs/partial-image.rst``,
``runs/last-block-failure.rst``).
These figures say how the real top level, its receive capture and its clock crossings route, and nothing about
whether the whole image closes.

Out of context
--------------

Each unit is placed and routed alone by ``flow/ooc.sh`` at a third above its clock: 100 MHz for ``clk_core``
logic, 133 MHz for ``clk_fast``, 160 MHz for ``clk_flash`` and 143 MHz for each ``rx_clk`` (:doc:`clocks`). The
figures below were measured on each unit's page, with the commands and commits named there.

====================  ==========================================  ==========================================
Unit                  Achieved on seed 1 (MHz)                    Limit
====================  ==========================================  ==========================================
``spw_codec``         104.9 (clk), 156.1 (clk_fast),              met on seeds 1 to 4
                      179.9 (rx_clk)
``ingest``            97.9 (static), 89.8 (heap)                  counter bank read-add-write path
``record_router``     140.5                                       met
``flash_channel``     76.9 (clk_core, heap), 158.1 (clk_flash)    lane 0's micro-operation into the FIFO
``playback_decoder``  95.6                                        protected RAM bank merge, counter bank
``manager``           55.4 (heap)                                 store read, vote, sequence compare and
                                                                  about ten LUT levels of engine logic
``playback_router``   125.1                                       met
``command_unit``      95.7                                        counter bank pointer through its RAM read
``platform_tx``       99.0                                        lane next-state logic
====================  ==========================================  ==========================================
