Recording stopped with good blocks left on the last channel
===========================================================

In a top-level simulation with a part whose only good data blocks were blocks 4 and 5 of die 0 and block 4 of die 2,
recording stopped once die 2 was full. The page on die 0 that followed was closed and then waited for its program
for good, block 5 of die 0 stayed erased and unused, and the ingests withheld credit. STATE read 0x80C0A080 (program
waiting, no page open) and DIES read 0x00000001.

The manager opens the next page on a channel other than that of the page waiting for its program, because that
page's data still sits in its channel's page buffer, and it programs the waiting page only after the next page has
opened, so that the program can name the next die in ``op.next_die``. When every die that can still take a page lies
on the waiting page's channel, neither can happen. The same wait held the last page of a part that fills evenly until
recording was disabled, and a core reset before that lost it.

A waiting page is now linked at once when no die on another channel has a good block left (neither ready nor still
looking for a block). It names the other die of its channel when that die's current block is erased, else its own
die, and the program step replaces its own die by 0xFF when the die has no erased page left after it. One new voted
state bit (``program_follow``) then restricts the next page to the die named, so the chain stays whole when that die
is briefly busy with an erase. The normal choice is unchanged while another channel has a live die.

The manager unit testbench gained three parts recorded to the end after a core reset: the last good blocks on
channel 0 (die 2 full first), channel 0 alone from the start, and one good block on every die. On the RTL of commit
d1ea6e8 with the new testbench:

::

  FAIL last blocks on channel 0: every sector taken (240 left)
  FAIL last blocks on channel 0: 16 of 32 pages programmed while recording is enabled
  FAIL last blocks on channel 0: no page open or waiting for its program (STATE 80c02800)
  FAIL channel 0 alone: 0 of 24 pages programmed while recording is enabled
  FAIL even fill: 95 of 96 pages programmed while recording is enabled
  FAIL even fill: no page held until recording is disabled (1 more)

========================================================  ======================  ======================
Run                                                       d1ea6e8                 after the change
========================================================  ======================  ======================
``tb/unit/manager/run.sh``                                53 passed, 20 failed    73 passed, 0 failed
pages programmed while enabled (three parts)              16 of 32, 0 of 24,      32 of 32, 24 of 24,
                                                          95 of 96                96 of 96
``tb/top/run.sh short``                                   57 passed, 0 failed     57 passed, 0 failed
                                                          (9549fd5)
``tb/top/run.sh rates``                                   42 passed, 6 failed     42 passed, 6 failed
                                                          (1ea8dbe)
manager in ``flow/synth_units.sh``, LUT sites             15,441                  15,593
whole design, LUT sites (``tools/unit_report.py``)        112,409                 112,547
manager alone, LUT sites (``synth_ecp5 -nowidelut``)      15,295                  15,577
manager lane flops                                        564                     565
========================================================  ======================  ======================

The short and rates figures before the change are those of the commits named, not rerun. The rates run failed the
same six playback-rate checks with the same rates (9.48 and 1.36 M characters/s in the 16-byte phase, 10.51 and
10.44 in the 32-byte phase) and passed every record check, as the full-rate choice is untouched. With the follow bit
ignored (mutant ``next_follow``) the unit testbench gave 72 passed, 1 failed: two pages of the part on channel 0
alone named die 1 and the pages after them opened on die 0. With the drop to 0xFF removed, it gave 70 passed, 3
failed, the last page of each part naming its own full die. A first version compared all four bits of the named die
in the next-page mask and took 15,643 sites. Only its chip enable is compared now, since no die on another channel
can take a page while a named die is followed.

Not checked: the top-level case itself (the reduced part with written pages and FLUSH writes) was not run here, and
the full ``mutants.sh`` was not run to its end. When the own die is named but its block ahead is found and not yet
erased, the page names no next die although one follows, and playback crosses that point by a scan. A page that
waits on a die whose earlier program failed and left it with no good block is still held, as before.
