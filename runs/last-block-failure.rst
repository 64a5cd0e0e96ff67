A failed program in a die's last good block stopped all recording
==================================================================

In a top-level simulation of 8 blocks of 8 pages a die, die 0 had block 4 as its only good data block with pages 6
and 7 left, dies 1 and 2 had blocks 4 to 7, and every other data block was bad. Die 0 answered its program of page
6 with FAIL after about 750 µs. The next page of channel 0 had opened on die 0, because die 1 was still erasing its
block ahead, and the next FLUSH closed it. That page then waited for die 0, which had no good block left after the
retirement, so it was never programmed. While a page waits, the open page cannot close, so every channel stopped:
two pages were programmed in all, the ingests filled and withheld credit, and the data they held would have been
lost at the next core reset.

::

  ERROR 9423287000 fail: last_block_fail: PAGES_WRITTEN 1, 1 at the failure; pages after the failed one '{'h2:'h1} by die
  ERROR 9423287000 fail: last_block_fail: no flush pending, no program waiting, no sector in the open page (STATE 80c0f811, DIES 00000006)
  ERROR 9427287000 fail: last_block_fail ingest 0: took 69 packets of 154, holds 15 sectors (STATUS 0000004f), instrument has 23295 left

A page is bound to a die when it opens, and the program step waits until that die is ready. A die whose last good
block is retired is never ready again, and the rule for the last channel looks only at dies of other channels, so
nothing moved the page.

The manager engine now has one more request, below a startup job or table append and above a playback read: a page
closed and waiting for a die that has no good block left (neither ready nor due for an erase or search) is moved to
the other die of its channel when that die has a good block, and then waits for that die to be ready. A next die
that named the first die is renamed with it. When neither die of the channel has a good block, the page is dropped:
it takes the next page sequence, LAST_LOST names it and LOST_PAGES counts it, as for a failed program, so the page
no longer holds the pages behind it. A page still open on such a die fills and closes as usual and is then moved or
dropped. The page before a moved page keeps naming the first die, and a stream crosses that point by a scan.

A first version also moved an open page at once and renamed the next die of a page still waiting before it. It took
192 more LUT4 in the manager alone, and the unit testbench did not reach the case in which it differs, so it was not
kept.

Tests
-----

Both testbenches were written from the manager page's rule, apart from the mend. The manager unit testbench has four
new parts (page waiting with FAIL, with TIMEOUT, page still open, and the other die of the channel without a good
block). The top-level runs ``last_block_fail``, ``last_block_timeout``, ``last_block_open`` and
``last_block_channel`` are the same four cases on the short test's build, and each also plays stream 0 back from
the oldest page.

==================================  ======================  ======================
Run                                 e9412d2 (before)        after the mend
==================================  ======================  ======================
``tb/unit/manager/run.sh``          126 passed, 27 failed   153 passed, 0 failed
``last_block_fail``                 16 passed, 12 failed    28 passed, 0 failed
``last_block_open``                 16 passed, 12 failed    28 passed, 0 failed
``last_block_channel``              15 passed, 12 failed    27 passed, 0 failed
``last_block_timeout``              16 passed, 12 failed    28 passed, 0 failed
==================================  ======================  ======================

The after figures of the top-level runs are from the RTL of 398afde (3034669 differs in documents only).
``last_block_timeout`` waits for the flash channel to give the die up after 1,023 polls at 53.8 µs, about 55 ms,
and simulates 65.8 ms in 1,762 s, so it runs in ``make release`` and not in CI; the other three take 280 to 390 s
beside each other on the short test's build and run in ``make sim``.

After the mend ``last_block_fail`` programs the waiting page on die 1, 17 pages in all, and every sector but those
of the failed page 260 is in flash and played back::

  2033636000 pass: a page waiting for its program when the failure came (STATE 80c0f191)
  5027287000 pass: last_block_fail: LOST_PAGES 1 of 1, LAST_LOST 260 names the failed page 260 (other sequences missing '{}), BLOCKS_RETIRED 1
  5027287000 pass: last_block_fail: the page of round 2, bound to die 0, programmed on die 1 (1 of 1 sectors there)
  5031287000 pass: last_block_fail ingest 0: took 154 packets of 154, holds 0 sectors (STATUS 00000000), instrument has 0 left

The unit testbench's planted bugs gained two: ``stranded_page`` (no page moved or dropped) gave 126 passed, 27
failed and ``stranded_drop`` (no page dropped) 146 passed, 7 failed; ``tb/unit/manager/mutants.sh`` caught 16 of
16. The top-level runs take ``+break=last_block``, which lets the failing program end OK, flushes the page that would
be held open, makes the newest page map unreadable and sends two packets on port 2; ``last_block_fail``,
``last_block_open`` and ``last_block_timeout`` gave 11 passed, 16 or 17 failed with it on e9412d2, and each check
failed there or on the design of e9412d2. A first draft of the unit testbench reused one index for two loops and compared the moved
page with the last program; the failure it gave on the mend was traced to that and mended in the testbench.

Cost and layout
---------------

============================================  ============  ============
Figure                                        before        after
============================================  ============  ============
manager in the whole design, LUT sites        15,593        15,953
whole design, LUT sites                       112,472       112,825
pack, TRELLIS_COMB of 83,640                  116,794       117,147
manager alone (``synth_ecp5 -nowidelut``)     15,577        15,999
manager out of context, heap placer           53.16 MHz     53.52 MHz
partial image, seed 1, ``clk_core``           35.78 MHz     39.43 MHz
partial image, seed 1, ``clk_fast``           96.50 MHz     98.18 MHz
partial image, seed 1, ``clk_flash``          142.19 MHz    133.17 MHz
partial image, seed 1, ``rx_clk``             138.48-148.50 127.89-159.21
partial image, TRELLIS_COMB                   54,240        54,594
============================================  ============  ============

The partial image was placed and routed again (heap placer, seed 1) and packed into a bitstream. Its receive
reports pass (D to S mismatch at most 0.287 ns, no capture flop outside its window, worst margins 0.700 ns setup and
1.166 ns hold) and every crossing is within its bound. ``rx_clk`` of ports 0 and 3 now misses 143 MHz (127.89 and
130.82 MHz) on the same decode paths as before (``pair_own`` through the pair vote and the token decode), which
move with the placement of the rest of the image. The codec image holds no manager; placed again at seeds 1 and 2
and with the floorplan it gave the same figures as before (worst ``rx_clk`` 135.14 and 138.18 MHz, floorplan
margins 0.427, 0.860, 3.906 and 0.585 ns), as its netlist is unchanged. No engineering change of the layout exists
to carry over.

Not checked: a die whose last block fills normally while a page is bound to it (the program step takes the page
before the die is left without a block, so no case was found), a drop with recording disabled, and the whole image,
which does not fit.
