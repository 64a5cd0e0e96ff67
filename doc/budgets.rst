Budgets
=======

This page derives the rates, depths and resources that the design must meet. Figures marked *assumed* are
properties of the flash part or the harness that are not known yet. They are kept in one place here so that a change
of part changes one table.

Assumed part and harness figures
--------------------------------

=================================  ============================  ==========
Figure                             Value                         Status
=================================  ============================  ==========
flash page                         16,384 + 2,048 bytes          assumed
pages a block                      128                           assumed
blocks a die                       4,096                         assumed
tR (page read)                     50 µs                         assumed
tPROG (page program)               600 µs typical, 900 µs max    assumed
tBERS (block erase)                3 ms typical, 10 ms max       assumed
raw bit error rate, end of life    1e-4                          assumed
D to S skew at the receiver        1.5 ns                        assumed
=================================  ============================  ==========

SpaceWire ports
---------------

A data character is 10 bits and an FCT 4 bits. A platform port that sends data and gives credit moves eight
characters in 84 bit periods, so at 200 Mb/s it carries 200e6 × 8 / 84 = 19.05 MB/s. An instrument port receives
no data from the recorder, so its peer sends no FCTs once it holds credit, and the recorder must absorb
200e6 / 10 = 20.0 MB/s a port, 120 MB/s for six. The requirements quote 19.05 MB/s a port and 114 MB/s in. The
budgets below use the external worst case of 20.0 MB/s, and the difference is recorded in :doc:`design_review`.

Stored rate
-----------

An instrument packet of *L* bytes arrives as *L* data characters of 10 bits and an end marker, a 4-bit control
character, which take (10 *L* + 4) × 5 ns at 200 Mb/s. It is stored as *L* bytes plus a 2-byte segment prefix for
each sector it touches. A sector can also waste up to 3 bytes at its end where no prefix fits, which adds at most
0.4%. The stored rate of one port is therefore

    *S*\ (*L*) = 20.0 MB/s × (*L* + 2) / (*L* + 0.4) × 1.004

On flash a sector of 1,024 data bytes takes 1,068 bytes and a page of 16 sectors also carries two 162-byte page maps,
so 16,384 stored bytes cost 17,412 bytes on the flash bus, a factor of 1.0627.

Flash channel bus
-----------------

The flash PHYs run at 48 MT/s (see :doc:`clocks`). With the requirements' 70% bus efficiency a channel moves
48 × 0.70 = 33.6 MB/s. Pages are spread over all six channels, so each channel carries one sixth of the recording
and one sixth of the playback.

Playback reads 2 × 19.05 MB/s / 6 = 6.35 MB/s of sector data a channel. Reading it costs 6.35 × 1,068 / 1,024 plus
the page maps, 6.75 MB/s of bus.

==========================  ==============  ===============  ===============  ==============
Packet length *L*           stored a port   write a channel  bus a channel    share of 33.6
==========================  ==============  ===============  ===============  ==============
1 byte                      43.03 MB/s      45.73 MB/s       52.48 MB/s       156%
2 bytes                     33.47 MB/s      35.57 MB/s       42.32 MB/s       126%
3 bytes                     29.53 MB/s      31.38 MB/s       38.13 MB/s       113%
4 bytes                     27.38 MB/s      29.10 MB/s       35.85 MB/s       107%
5 bytes                     26.03 MB/s      27.66 MB/s       34.41 MB/s       102%
6 bytes                     25.10 MB/s      26.67 MB/s       33.42 MB/s       99.5%
8 bytes                     23.90 MB/s      25.40 MB/s       32.15 MB/s       95.7%
16 bytes                    22.04 MB/s      23.42 MB/s       30.17 MB/s       89.8%
32 bytes                    21.07 MB/s      22.39 MB/s       29.14 MB/s       86.7%
64 bytes                    20.58 MB/s      21.87 MB/s       28.62 MB/s       85.2%
long packets                20.08 MB/s      21.34 MB/s       28.09 MB/s       83.6%
==========================  ==============  ===============  ===============  ==============

The shortest packet for which the no-drop guarantee holds, with all six instruments at full rate and both platform
ports playing back, is therefore **6 bytes**. It rests on the 70% efficiency figure, and the margin at 6 bytes is
0.5%. Packets of 1 to 5 bytes at full rate are slowed by withheld credit and are never dropped. An earlier edition
of this page counted the end marker as a 10-bit character and gave 3 bytes; the full-rate simulation of 1-byte
packets, which arrived faster than that count allows, showed the error. The ingest counts the
cycles it withholds credit. The full-rate simulations measure the efficiency that the sequencer reaches (see
:doc:`verification`).

Die budget
----------

Each die takes half of its channel's pages. With long packets a channel writes 21.36 MB/s / 17,412 bytes = 1,227
pages a second, 613 a die. With 6-byte packets it is 1,532 pages a second, 766 a die. A block is erased for every 128
pages.

A die without cache programming is busy for the transfer (17,412 bytes at 48 MT/s, 362.75 µs) plus tPROG for every
page. With cache programming the transfer of the next page overlaps the program of the last, and the die is busy
about tPROG a page. Playback adds one tR and one page transfer for every 16 sectors read from the die.

=====================  ==============================  ============================
Die time a second      without cache program           with cache program
=====================  ==============================  ============================
long packets           0.90 s                          0.68 s
8-byte packets         1.06 s (overrun)                0.79 s
6-byte packets         1.11 s (overrun)                0.83 s
=====================  ==============================  ============================

Cache programming is therefore required at the shortest packets and leaves at least 17% of every die free at
maximum tPROG and tBERS. Status polling is counted in the 30% bus allowance.

Ingest depth
------------

An ingest buffer holds 15 sector slots, 15,360 bytes of data, which last 15,360 / 20.0 MB/s = 768 µs at the full rate of one port. Pages are
filled one channel at a time. Six ports fill a page buffer of 16 sectors in 16,384 / 120 MB/s = 137 µs, and the
buffer is then busy for its 362.75 µs transfer, so it is free again about 500 µs after it started to fill. The six
page buffers take turns every 6 × 137 = 820 µs, so a sector waits at most for one page buffer to drain, about 363 µs,
which is 47% of the ingest depth. The remainder covers a die that is not ready to take a page (a program or erase
still running on both dies of the next channel), because the manager then skips to the next channel.

Read-ahead
----------

A playback stream reads every die in turn. The longest wait for a read on one die is one running program at
maximum tPROG (900 µs), the page read (50 µs) and one page transfer of the other die on the same bus (363 µs), about
1.31 ms, which is 25 KB at 19.05 MB/s. The manager never confirms a second cached program on a die that a stream
reads next, because that would add a second tPROG and make the wait 1.85 ms, 35.2 KB.

Each platform port has 48 KiB of read-ahead in its playback decoder, 45 sector slots (see :doc:`bch`). Their 46,080
data bytes last 2.42 ms at 19.05 MB/s, which covers the 1.31 ms wait with 1.11 ms to spare.

No page is fetched ahead of an erase. The erase of a die's block ahead (up to 10 ms) waits instead until no active
stream is about to read that die (see :doc:`manager`). Two streams at different places in the chain can hold it back
until the die's current block is full. The erase that the next program then needs does not wait, and a stream that
reads that die next waits for up to 10 ms, which the read-ahead does not cover. The plan kept 16 KiB of the 48 for a
page fetched before each erase, and a second review found that the remaining 32 KiB runs dry for 0.45 ms in that
case (see :doc:`design_review`).

Core bus
--------

The core moves one 72-bit word a cycle at 75 MHz, 600 MB/s for 8 payload bytes a word. The record router carries
120 MB/s, each page buffer is read at 48 MB/s while its page is sent, and each decoder reads and writes 19.05 MB/s.

BCH code and decoder
--------------------

The code strength and the decoder throughput are derived in :doc:`bch`.

Pins
----

Each SpaceWire port uses four LVDS pairs, 32 pairs in all, of which 16 drive. A flash channel uses 14 pins and the six
channels share one WP_n, 85 pins. With the oscillator input the design uses 64 + 85 + 1 = 150 I/O. The requirements
estimate about 170. The bank plan is in :doc:`pins`.

Block RAM
---------

==========================================  =====  ========  ======
RAM                                         count  EBR each  EBR
==========================================  =====  ========  ======
codec receive buffer                        8      2         16
ingest FIFO, 16 KiB                         6      8         48
page buffer, 16 KiB                         6      8         48
header and page-map RAM                     6      2         12
decoder sector buffer                       2      4         8
read-ahead, 48 KiB                          2      24        48
manager tables                              1      8         8
command and housekeeping                    1      2         2
total                                       190
==========================================  =====  ========  ======

The device has 208 EBRs, so 190 is 91%. The requirements estimate 134. The difference comes from the header RAM
that a 16 KiB page buffer needs beside its sector data, and from the read-ahead that the playback budget above needs.
Both are recorded in :doc:`design_review`. The synthesized count is reported in :doc:`implementation`.
