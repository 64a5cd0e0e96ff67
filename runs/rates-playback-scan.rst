Full-rate run: playback stalled in the stream scan
==================================================

``tb/top/run.sh rates`` (16 blocks of 32 pages a die) on the sources of commit f2874e2 recorded every packet of
all six instruments at every packet length with no credit withheld, but both playback streams delivered nothing:
28 passed, 20 failed, every failure a playback check.

::

  9146000000 pass: 8-byte packets at full rate, 4444 a port in 1878.0 us: ingests withheld 0 cycles, ...
  ERROR 9146000000 fail: 8-byte phase: both platform ports busy with playback (0.00 and 0.00 M characters/s)
  ERROR 18046000000 fail: full-rate playback stream 0: 0 playback packets well formed

Older commits were run with the testbench of f2874e2, so that the check meant the same on each:

========  ====================  ==================================================
Commit    Result                Playback
========  ====================  ==================================================
fb19709   35 passed, 13 failed  24 and 2 packets well formed
62c41b6   27 passed, 21 failed  none
756460d   28 passed, 20 failed  none
4a74e67   28 passed, 20 failed  none
f2874e2   28 passed, 20 failed  none, and no sector read issued (``+debug_ops``)
========  ====================  ==================================================

No single change broke playback. The stream scan read the page map of die 0, then die 1, and so on to die 11, each
only once that die was free. While all six instruments record, every die is almost always programming, so the scan
waited about one program a die: the trace shows the map reads of die 0 at 7.70 ms, die 1 at 8.38 ms and die 11 at
16.56 ms, after the last phase ended at 16.79 ms. On fb19709 the phases ended about 0.28 ms later, which left time
for a few packets.

The scan now keeps a 12-bit mask a stream of the dies it has judged and reads the lowest die not yet judged that is
free and whose channel has no page-map read in flight (commit 1ea8dbe). The same run then gave 42 passed, 6 failed:
both streams play exact prefixes of the recording (160 and 128 packets), at 9.48 and 1.36 M characters/s in the
16-byte phase, about 10.5 in the 32-byte phase and 8.4 in the 64-byte phase, against 17.1 required; the 8-byte phase
still plays nothing. Page-map chain and sector reads still wait for each die's program, because a pending read does
not yet take its die ahead of the next program on that die. The short test stayed at 57 passed and the manager
unit test at 40. The manager grew by 682 LUT sites.
