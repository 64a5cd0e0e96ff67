Fill runs: recording stops with flash left
==========================================

Two top-level runs record until no die can take a page, on 8 blocks of 8 pages a die, from a flash that holds
bad-block tables and earlier pages before power-up. ``fill_channel`` leaves its last good blocks on channel 0 (blocks
4 and 5 of die 0, with die 2's block 4 one page from full). ``fill_all`` leaves one good block a die with two pages
free in each, and six instruments send until the flash is full. Both were run on the design of d1ea6e8, and both
fail.

In ``fill_channel`` the first page went to die 2, block 4, page 7, which filled die 2. The next page, die 0 block 4
page 7, was closed by the next flush and then waited for its program for good, because the manager programs a page
only once the next page has opened and does not open a page on the channel of the page that waits. Block 5 of die 0
stayed erased, the ten packets that followed stayed in ingest 0, and the waiting page was programmed only when
recording was disabled.

::

  3216000000: 1 pages written of 10, manager state 80c0a080 dies 00000001
  ERROR 3226000000 fail: one channel: every page of every good block written (9 missing)
  ERROR 3861500000 fail: one channel, full: ingest 0: 12 sectors closed, 1 in flash (0 holes), 10 held (STATUS 0000004a)
  ERROR 4890000000 fail: one channel: disabling recording programs nothing more (PAGES_WRITTEN 1 then 2, ...)

In ``fill_all`` 23 of the 24 pages were programmed. The last, die 1 block 4 page 7 with 16 sectors, waited for a next
page that could never open and stayed in its page buffer while the ingests filled and withheld credit, so 16
sectors that the ingests had closed were neither in flash nor in an ingest until recording was disabled.

::

  5762000000: 23 pages written of 24, manager state 80c02808 dies 00000002
  ERROR 6218000000 fail: every die, full: ingest 0: 79 sectors closed, 61 in flash (0 holes), 15 held (STATUS 0000004f)
  ERROR 7246000000 fail: every die: disabling recording programs nothing more (PAGES_WRITTEN 23 then 24, ...)

To see that the checks can pass, both runs were also made on a copy of the design (not kept) whose manager marks the
waiting page linked, with no next die, when no die outside its channel is ready, erasing or due for an erase. Both
passed there. In ``fill_channel`` nine of the ten new pages then name no next die, and in ``fill_all`` only the last.

==================  =====================  =====================  ========================================
Run                 d1ea6e8                copy with the change   Simulated and wall time
==================  =====================  =====================  ========================================
``fill_channel``    21 passed, 10 failed   31 passed, 0 failed    4.99 ms in 123 to 176 s, 4.40 ms in 151 s
``fill_all``        23 passed, 14 failed   37 passed, 0 failed    7.34 ms in 185 to 272 s, 6.56 ms in 240 s
``short``           57 passed, 0 failed    not run                4.19 ms in 116 to 131 s
==================  =====================  =====================  ========================================

With the manager change of the run record on filling every good block (the waiting page programmed at once when
no die on another channel has a good block left, naming the other die of its channel or its own), both runs pass on
the merged sources, and in each only the last page names no next die:

::

  2722000000 pass: one channel: every page names the die of the next one or none (0 name another, 1 none) and holds 1 sectors (0 do not)
  4876000000 pass: every die: every page names the die of the next one or none (0 name another, 1 none) and holds 16 sectors (0 do not)

==================  =====================  ========================================
Run                 manager change         Simulated and wall time
==================  =====================  ========================================
``fill_channel``    31 passed, 0 failed    4.40 ms in 110 s
``fill_all``        37 passed, 0 failed    6.56 ms in 161 s
``short``           57 passed, 0 failed    4.19 ms in 122 s
==================  =====================  ========================================

All three share one build of the 8 x 8 testbench, which took 457 to 651 s beside other jobs. The runs read the
chain only as far as each map names the die of the next page or none, so a design that names no next die on every
page passes them, and playback of the filled flash is not checked. Earlier pages carry no sector slots, so no
earlier sector is decoded or played, and the sector parity of the new pages is not checked. A FLUSH written while
no page is open stays pending (STATE bit 15) on both designs, and the runs do not judge that.
