Full-rate run: playback waiting for programs
============================================

``tb/top/run.sh rates`` on the sources of commit 83e589b gave 42 passed, 6 failed. Every record check passed, and
both streams played exact prefixes of the recording, but at 0 to 15 M characters/s against the 17.1 that the run
requires in each phase. The same run with ``+debug_ops`` traces every operation between the manager and the flash
channels, and the trace shows where the time went.

- In the 16, 32 and 64-byte phases each stream read exactly one page a phase. A page read took 0.68 ms (16 sector
  reads of 27 to 81 µs, one in flight), and 1.07 to 1.33 ms passed from the last sector read of one page to the
  first of the next (1.15 ms mean for stream 0, 1.17 ms for stream 1).
- In those phases 8 programs (2, 4 and 2) were taken 0.1 µs after the result of a page-map read on the same die and
  before that page's first sector read. The sectors then waited 0.98 to 1.23 ms. A program holds its die from issue
  to result for 1.07 ms on average (85 programs after 7.1 ms, at most 1.38 ms).
- The engine gives a playback read priority over the waiting program only in a cycle in which both want the die.
  Between the map read's result and the first sector read the map is parsed and the stream asks for nothing, so the
  waiting program took the die every time. This is the cause of the low rates in the 16, 32 and 64-byte phases, and
  of the empty 2-byte phase, which ran inside one such wait.
- In the 8-byte phase both streams were started at 7.10 ms and scanned. Die 0 held the oldest page. Its map was read
  at 7.72 ms, but by the time the scan had judged every die, die 0 was programming (8.03 to 9.08 ms), and the first
  sector read came at 9.14 ms, after the phase had ended (9.16 ms).

Holding the waiting program back while a stream reads the die, and nothing else, raised the 16-byte phase to 19.78
and 17.45 M characters/s, but recording then waited behind both streams' page reads of each die, one page every
0.73 ms. The phase took 5.84 ms and the ingests withheld 1,754,227 cycles of credit. That run was stopped after the
16-byte phase.

Keeping new pages away from the dies that the streams read was tried next, on a branch of the manager that was not
kept. The manager opened no page on the channel of the die that a stream reads (from its turn to the die until its
last sector read) or on the channel of the die that the stream reads next, while the stream could go on (active,
a free read-ahead slot, not held for the next page), and held a waiting program from the stream's page-map read to
its first sector read. It added 136 LUT sites to the manager (15,577 to 15,713) and no flop. Three other versions
were run:

- Only the two dies passed over: the other die of the channel took the page, its 363 µs transfer held the bus under
  the stream's sector reads (page reads of 0.98 ms), and the ingests withheld 36,587 and 163,660 cycles in the 32
  and 64-byte phases.
- The channel being read and the die read next passed over: no credit withheld, but the other die of the next
  channel still took pages, and 0.10 to 0.56 ms passed between pages.
- Both channels passed over, but taken when no other channel qualified: pages then went to the channels being read,
  10 programs waited for a stream's page read, and the ingests withheld 104,940 cycles in the 64-byte phase (41
  passed, 7 failed). A page on a channel being read delays recording more than waiting for another channel.

=========  ===================  ===================  ===================  ===================
Phase      83e589b              read channel and     both channels,       both channels
                                next die             taken when no other  (not kept)
=========  ===================  ===================  ===================  ===================
8-byte     0.00 and 0.00        0.00 and 0.00        0.00 and 0.00        0.00 and 0.00
16-byte    9.48 and 1.36        17.51 and 10.50      19.71 and 8.67       19.71 and 12.69
32-byte    10.51 and 10.44      13.82 and 16.18      20.01 and 12.00      20.01 and 20.01
64-byte    8.35 and 8.44        16.87 and 14.13      14.85 and 18.84      20.01 and 20.01
2-byte     0.00 and 0.00        14.56 and 15.50      15.63 and 16.74      20.01 and 20.01
1-byte     15.04 and 14.93      13.29 and 18.95      18.25 and 14.17      20.01 and 20.01
result     42 passed, 6 failed  42 passed, 6 failed  41 passed, 7 failed  46 passed, 2 failed
=========  ===================  ===================  ===================  ===================

The figures are M characters/s on ports 6 and 7 over each phase, and the run requires 17.1 on both. The longest
time between two ``sector_done`` pulses from 7.3 to 15.4 ms, the longest that recording stood still, was 347 µs on
83e589b, 455 µs with the read channel and next die, 640 µs with the channels taken when no other qualified, and 252
µs with both channels passed over. Programs taken at the result of a read on their die after the start were 14 on
83e589b and none with both channels passed over, and no ingest withheld a cycle at 8 to 64-byte packets, nor at 2
bytes. At 1 byte the ingests withheld 42,765 cycles, which the specification
allows below the shortest packet.

Why the rule was not kept
-------------------------

The rule passes over up to two channels a stream, four for two streams that play far apart in the chain, and a
stream can go on whenever one of its read-ahead slots is free, which at 19 MB/s out against about 24 MB/s read is
most of the time. Three channels carry about 103 MB/s and two about 69 MB/s against the 151 MB/s stored at 6-byte
packets, so the ingest depth does not cover such a pass, and the recorder's guarantee that no packet is dropped while
every instrument runs at full rate and both platform ports play would rest on the streams' positions. The full-rate
run plays its streams one page apart and records 16 to 64-byte packets, so it never showed the case. A rule that
keeps the recording's channel count within the budget page's figures is still to be found. The manager therefore
stays as it was, and the cause above is the open part of the rates miss.

Also open: the 8-byte phase still falls inside the start of both streams, whose scan waits for the program running
on each die, and it would fail even if the first sector were read as soon as die 0 came free at 7.72 ms (about 13.8
M characters/s at most). In the 16-byte phase stream 1 starts about 0.63 ms after stream 0, because both start from
the same page and stream 0 reads it first. Not run: recording at 6-byte packets while the streams read, streams far
apart in the chain, the ``playback`` run, and placement of the manager with the rule. The ``rates`` runs here are single runs of seed 1.
