Area, third round
=================

At the start of this round the whole design synthesized from the sources of commit f2874e2 to 125,116 LUT4
equivalents and 1,857 DPR16X4, which the packer counts as 136,258 LUT sites (a DPR16X4 takes four RAM LUTs and the
two LUTs of its write-port slice) and 141,220 TRELLIS_COMB against the 83,640 of the LFE5U-85F. Every unit was given
a budget in sites (LUT4 + 2 x CCU2C + 6 x DPR16X4) that sums to about 66,000 and was cut at the same time, the common
modules by their own owner.

Changes
-------

==============================  ==============================================================================
Unit                            Main changes
==============================  ==============================================================================
common modules                  counter bank adds once outside the lanes from the voted copies and the voted
                                pending counts; scrub timer folded into the scrub address counter; protected
                                RAM banks of 2,048 words built from 2048x9 blocks (same block count, fewer banks
                                to merge); FIFO pointer enable as the carry input
``spw_codec``                   receive buffer of 32 characters instead of 64; five 8-bit saturating error
                                counters in an 8-word store instead of ten 32-bit counters; disconnect timer as
                                a shift register; read data zero outside the read cycle
``flash_channel``               check bytes of read and page-map words formed once at channel level; each lane
                                reads its own copy of the operation store; read word as a shift register;
                                24-bit counters; micro-operation FIFO of 4 entries; PHY guard as a 4-bit counter
``ingest``                      words leave the FIFO as stored and are corrected where they become bytes;
                                idle timeout in milliseconds with an 8-bit register
``manager``                     table RAM write word formed once outside the lanes from lane 0's voted state,
                                encoded and registered before the RAM; one coded source register for table and
                                map words; narrower parser state
``playback_decoder``            one packer outside the lanes, checked by the second syndrome pass on the encoded
                                word; Chien search loaded through a handoff register; 24-bit counters
``command_unit``                register read data as an OR of every window; reply CRC updated as each byte is
                                sent; lanes read their own buffer copies
``playback_router``             served channel decoded from the voted turn and source
==============================  ==============================================================================

Result
------

The whole design synthesized from the sources of commit 9bd7fd8 (``make synth``, ``tools/unit_report.py``):

====================  =====  =============  ============  ==============
Unit                  Count  Sites before   Sites after   Budget
====================  =====  =============  ============  ==============
``flash_channel``     6      7,599          6,193         3,500
``ingest``            6      3,934          3,174         2,000
``spw_codec``         8      2,664          1,939         1,500
``manager``           1      16,550         14,759        4,500
``playback_decoder``  2      6,367          5,480         4,500
``command_unit``      1      8,288          6,558         3,000
``platform_tx``       2      3,346          3,150         1,500
``playback_router``   1      753            690           550
``record_router``     1      563            563           450
whole design                 136,258        111,727       about 66,000
====================  =====  =============  ============  ==============

``flow/pnr.sh pack`` needs 116,049 TRELLIS_COMB of 83,640 (138.7%). No unit reached its budget. The image still does
not fit, so it was not placed and routed.

Where the sites are
-------------------

The owners measured what is left by taking parts out of copies of their units:

* Common modules in every unit: a counter bank costs 470 to 780 sites and a protected RAM 610 to 950 with its scrub
  lanes, 17 of each in the design, about 24,000 sites in all. A flash channel holds about 2,500 sites of common
  modules, an ingest about 1,500, a platform transmitter about 1,300.
* Register read paths: the command unit's OR of 25 triplicated 32-bit windows is 1,408 sites, and each unit's lanes
  carry their own read multiplexer (about 80 sites a lane in the ingest).
* The manager's lanes, about 4,100 sites each, spread over the two streams (510), the engine step and record store
  address (460), the word decoder (340), the block (260), the parser (215) and the per-die flags (300).
* The flash sequencer lanes, 1,020 sites in lane 0 and 740 in the other two, and the channel's operation store of
  85 bits in three distributed-RAM copies (about 540 sites).

Trimming inside the present structure moved most units by 10% to 25% and stalled there; the owners found changes
of a few tens of sites moving by about as much between runs of the same logic. What the design needs to fit is
structural: statistics counters of all units kept in one protected block RAM fed by event pulses instead of 17
banks, a register read path that is not triplicated at 32 bits a window, one flash command engine that keeps the
state of the six channels in RAM, and a manager engine that walks die and stream records in RAM instead of holding
them in lane flops.

Behaviour changes
-----------------

The codec no longer counts characters and packets (the ingest counts the packets, EEPs and bytes it accepts and the
platform transmitter those it sends), and its error counters are 8 bits wide and saturate. The flash, decoder and
ingest counters are 24 bits wide and wrap. The ingest's TIMEOUT register is in milliseconds. Every unit's read data
is now zero outside the cycle after its read strobe, which the command unit's OR relies on.
