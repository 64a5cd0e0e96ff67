Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had only the
requirements and the plan and worked concrete cases through it. A second review of the plan added six cases, and
writing the specification and the models added more. Each finding below gives the failing case, its severity, the
fix or the reason for none, and the test or run that covers it with its state and the commit it ran on.

States: *passing* (the test ran and passed), *failing* (it ran and failed, listed in the README's known issues), *not
run* (the test exists or is planned but has not run on the full design), *not built* (the part it tests does not
exist yet).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - 16-byte packets with an 8-byte header and 8-byte padding store 27.8 MB/s a port and need 231 MB/s of flash
       against 210 MB/s.
     - critical
     - Byte-packed segments behind a 2-byte prefix, no padding. The shortest packet for the no-drop guarantee is
       derived (6 bytes, :doc:`budgets`). Shorter packets are slowed by withheld credit, never dropped.
     - ``tb/top/run.sh rates`` with 8, 16, 32 and 64-byte packets (release)
     - failing (fb19709): no credit withheld and no packet dropped at 8 bytes and above, but both playback streams starve during full-rate recording
   * - R2
     - An on-chip record-order index of 6.29 M pages at 23 bits fills the manager's RAM after 0.5 s.
     - critical
     - The order lives in the page maps: global page sequence and die of the next page. Tail found by binary search
       after reset.
     - ``tb/top/run.sh reset`` on a reduced geometry (release)
     - failing (fb19709): order, tail and fill checks pass after the mid-record reset; one port's last sector lost at a flush (fixed since); stopped before the mid-playback reset
   * - R3
     - A stream needs each die every 10.3 ms and an erase lasts 10 ms, so 8 KiB of decoder buffer lets playback fall
       to 14.5 MB/s.
     - critical
     - Read-ahead a platform port, a pending read goes before the next program on its die, fetch before erase.
       Read-ahead is 48 KiB after case S6.
     - ``tb/top/run.sh playback`` (release)
     - failing (fb19709): 20 ms windows pass at 20.0 M characters a second, the 100 ms window run not done; instruments wait for credit while both streams play
   * - R4
     - A flash strobe of two 100 MHz cycles is 10 ns low against a 10 ns minimum, with no margin for jitter.
     - critical
     - Flash PHYs on 120 MHz, 12.5 ns low and 8.3 ns high, 48 MT/s.
     - ONFI minimum-width assertions in the die model on every top-level run
     - passing: no ONFI timing violation in the short top-level test
   * - R5
     - Parity in the spare area cannot be streamed: sector 0's parity follows all 16 sectors' data.
     - major
     - Each sector is written as data, header and parity in a row, the page map last.
     - BCH unit test on whole pages with t errors in sectors 0 and 15, die model column-order check
     - passing (unit test)
   * - R6
     - A flip in the encoder's parity register corrupts about 112 parity bits, and a flip in a character FIFO turns a
       data byte into an EOP.
     - major
     - Every flop triplicated or coded, crossing FIFOs in three voted copies, parity register guarded by a second
       register compared at the end of each sector.
     - fault campaign, directed flips on these sites
     - not run: the campaign is built; 50 protected flips by hand on a netlist of a7fd358 did not reach the pins
   * - R7
     - keep on the flops does not keep three cones: synthesis folds them into one cone feeding three kept flops.
     - major
     - Lanes in their own instances with keep_hierarchy, and a netlist check that the three cones of every
       triplicated bit share no cell.
     - ``make cone`` in CI, seen to fail on a build without keep_hierarchy
     - passing (7db38f5): 7,878 triplicated bits, no sharing
   * - R8
     - The program status of page N returns up to 1.27 ms after its load, after the only page buffer has been reused.
     - major
     - No second page buffer (no EBRs left). The lost sectors are counted and reported with their sequence, the block
       is retired and recording goes on. Case S3 asks for more.
     - ``tb/top/run.sh program_fail`` (release)
     - failing (fb19709): exactly the failed page's 16 sectors missing and reported, playback exact across it; one port's last sector lost at a flush (fixed since)
   * - R9
     - Selecting by instrument would read undecoded headers, about 1% of which hold an error at end of life.
     - major
     - Page map with its own code, read first by a column change. Two copies added by the specification.
     - second release
     - not built
   * - R10
     - Words written into the page buffer from flash had no check-bit generator.
     - minor
     - Reads stream past the page buffer. The sequencer generates check bits where it packs read bytes, the decoder
       checks them.
     - ``tb/top/run.sh scrub``: playback with every RAM's scrub counters at zero
     - failing (fb19709): every RAM count zero and no false correction; one port's last sector lost at a flush (fixed since)
   * - R11
     - About 350 triplicated bits a codec port need about 1,050 voter LUTs, so the design lands near 58,000 LUTs.
     - major
     - The estimate stays an estimate. Per-unit synthesized sizes are reported in :doc:`implementation`.
     - per-unit yosys stat in the synthesis report
     - run: 176,394 LUT4 equivalents, the design does not fit (:doc:`implementation`)

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - S1
     - Six 8,192-byte packets recorded together interleave by sector. Playback cannot interleave packets on one link,
       so it needs 40 KiB of read-ahead to finish the first packet and stalls for good at 32 KiB.
     - critical
     - Each playback packet is one segment, and a segment never crosses a sector. Its header carries instrument,
       sector sequence, offset and end marker, and the user rejoins the parts (:doc:`interface`).
     - ``tb/top/run.sh interleaved``
     - failing (fb19709): 19 passed, 2 failed, the flush loss (fixed since)
   * - S2
     - A failed program breaks the page-map chain: the only pointer to the next page was in the failed page, and a
       retired block hides good pages.
     - major
     - When a map is unreadable or missing, the manager reads the next page map of every die and continues from the
       lowest global sequence above the last one played (:doc:`manager`).
     - ``tb/top/run.sh program_fail``, playback across the lost page
     - passing in part (fb19709): playback exact across the lost page; the run failed on the flush loss (fixed since)
   * - S3
     - A program failure loses 16 sectors of accepted packets while all inputs run at full rate, against the no-drop
       requirement.
     - major
     - Not yet fixed. The XOR of the pages in flight on different dies, kept in spare EBRs, would let the lost page be
       rebuilt. The EBR budget (190 of 208) leaves 18 blocks.
     - ``tb/top/run.sh program_fail``
     - not built
   * - S4
     - A 300-byte packet followed by silence never reaches flash, because the sector never fills and the format has
       no padding or empty-sector mark.
     - major
     - Used length in the sector header (the rest is padding), sectors closed after an idle timeout or on a flush
       command, partial pages closed by the manager with invalid slots marked in the page map.
     - flush in the short top-level test, ingest unit test of the idle timeout
     - passing (flush closes and programs the open pages; idle timeout in the ingest unit test)
   * - S5
     - rx_clk is D xor S, so its edges come from two wires. With 1.5 ns of skew the half period is 3.5 ns, not 5 ns,
       and a path that passes at 100 MHz fails in silicon.
     - major
     - Every rx_clk is constrained at 143 MHz (3.5 ns half period). The routed D to S mismatch at the XOR is bounded
       at 0.5 ns, and the receive capture window of every capture flop is budgeted for an edge of D and of S
       (:doc:`clocks`). The XOR is placed by its pads and its global buffer on the pads' side.
     - receive capture budget of :doc:`clocks`, checked by ``tools/rx_skew_report.py`` and
       ``tools/rx_capture_report.py`` in every run of ``flow/pnr.sh full``
     - failing (d1ea6e8): 11 of 24 capture flops of the partial image and 7 of 48 of the codec image take the
       previous bit on an edge of D, and the partial image misses the D to S bound on port 6
       (``runs/receive-capture-window.rst``)
   * - S6
     - A page fetched before an erase holds 16 KiB of a 32 KiB read-ahead for about 7 ms, and the next read behind a
       program runs the port dry for 0.45 ms. A second cached program lengthens the wait to 1.85 ms.
     - major
     - 48 KiB of read-ahead a platform port, and no second cached program is confirmed on a die that a stream reads
       next (:doc:`budgets`).
     - ``tb/top/run.sh playback`` (release)
     - failing (fb19709): see R3

Findings of the specification and models
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - M1
     - An FCT that reaches a receiver before its first NULL is discarded while the sender counts its credit as given,
       and repeated losses stall the link.
     - major
     - The transmitter fills every idle slot with NULLs from Started onward (:doc:`model_check`).
     - Murphi exchange model, codec unit test
     - passing (model)
   * - M2
     - A link restart that keeps queued FCTs or received characters in the clock-crossing FIFOs gives the peer credit
       that the new session never counted.
     - major
     - A port reset empties both crossings and the credit counters together.
     - Murphi pipeline model and its broken copy
     - passing (model)
   * - M3
     - A 16 KiB page buffer cannot hold 16 sectors with their headers (16 × 1,040 bytes), and a playback page with
       parity (17,088 bytes) does not fit either.
     - major
     - Headers and the page map sit in a header RAM beside the page buffer (2 EBRs a channel), and reads stream past
       the page buffer sector by sector.
     - flash channel unit test
     - passing (unit test)
   * - M4
     - A page map with one SECDED copy fails to decode (two errors in one word) on about 1 read in 2,200 at the
       end-of-life error rate, which breaks the chain.
     - major
     - Two copies of the page map, each word taken from the copy that decodes.
     - flash channel unit test
     - not run

Departures from figures of the requirements
-------------------------------------------

=====================================  ====================  =========================  ==========================
Figure                                 Requirements          Specification              Arithmetic
=====================================  ====================  =========================  ==========================
flash strobe and rate                  100 MHz, 50 MT/s      120 MHz, 48 MT/s           :doc:`clocks`, finding R4
instrument port rate for budgets       19.05 MB/s            20.0 MB/s                  :doc:`budgets`
user I/O                               about 170             150                        :doc:`budgets`, Pins
block RAM                              134                   190                        :doc:`budgets`, Block RAM
=====================================  ====================  =========================  ==========================

In each case the external figure (the part's timing, the link standard, the board's side assignment, the device's
208 EBRs) is kept and the arithmetic is recorded on the page named.
