Area, second round
==================

The whole design synthesized to 179,334 LUT4 equivalents at commit 3787296 (``make synth``, LUT4 plus two for each
CCU2C) and packed to 192,308 TRELLIS_COMB against the 83,640 of the LFE5U-85F. Every unit was given a budget that
sums to about 59,000 and cut at the same time. The common modules were cut first, because they sit in every unit.

Common modules
--------------

The scrub engine of ``ram_secded`` computed the 8-bit syndrome of the scrubbed word in each of its three lanes to
decide whether to write the word back. It now writes every scrubbed word back, corrected or not, in a cycle with
both ports idle, so the lanes need no syndrome, and one shared decoder outside the lanes forms the corrected word
and two event flops for the counters. A 512-word instance went from 1,049 to 686 LUT4 equivalents. Merging the
banks of a many-bank RAM by an OR of outputs cleared through the block RAM's own reset, instead of a multiplexer,
took a 12-bank instance from 1,439 to 1,094. The counter bank keeps its pending counts per lane without a vote,
because each lane writes only its own stored copy and the copies are voted on every read; 16 counters went from
918 to 765. The unit test of the bank reads a counter throughout an upset of one lane's count and fails on a bank
that reads one copy.

A pipelined counter bank (read in one cycle, add and write in the next) reached 154.3 MHz out of context against
92.6 MHz but deadlocked the ingest, which holds a read request on the sector counter until its last close has been
counted, and so starved the sweep. It was not committed.

Units
-----

Measured alone with ``synth_ecp5 -nowidelut`` and ``stat``, by the owner of each unit, with the commands on the
unit pages:

====================  ==============  =============  ============  =============================================
Unit                  Before          After          Budget        Main changes
====================  ==============  =============  ============  =============================================
``flash_channel``     11,306          6,882          2,500         operation parameters in a distributed RAM
                                                                   store, byte path outside the lanes
``spw_codec``         3,661           2,185          1,800         own token FIFOs, unvoted synchronizer
                                                                   chains, one link timer
``ingest``            4,457           4,025          1,500         lane state in groups, counters with a
                                                                   synchronous clear
``manager``           23,001          16,256         5,000         cursors, sequences and records in
                                                                   distributed RAM stores
``playback_decoder``  8,988           6,594          5,000         remainder syndromes, one-multiplier key
                                                                   equation, three-way Chien search
``command_unit``      8,729           7,360          2,500         header and register stores, byte-counter
                                                                   replies
``platform_tx``       3,406           3,279          1,000         segment offset from the cursor
``playback_router``   1,800           744            500           one shared word multiplexer
``record_router``     563             563            500           unchanged
====================  ==============  =============  ============  =============================================

Result
------

The whole design synthesized from the sources of commit 1ed6b3c to 125,116 LUT4 equivalents and packed to 141,220
TRELLIS_COMB (168.8% of the device, ``flow/pnr.sh pack``), with 37,709 flops, 168 EBRs and 1,857 DPR16X4. Only the
codec and the playback router reached their least acceptable sizes. The image still does not fit, so no whole-image
place and route was run. The largest remaining unit is the manager, whose engine logic is still built three times
at about 5,000 LUT4 a lane; the flash channels together are 40,839.
