# osoyoos-ssr

Flight FPGA image of an eight-port SpaceWire solid-state recorder for small Earth-observation satellites. Six
instrument ports (200 Mb/s each) are recorded to six ONFI flash channels of two dies each, and two platform ports
(nominal and redundant) carry commands, replies, housekeeping and playback. The target is an LFE5U-85F, speed grade
7, in CABGA554. Control state is triplicated with a voter on every flop, and every RAM and data word carries a
SECDED code, so a single upset in protected state is masked.

The reference manual is under `doc/`. Start at `doc/design.rst`; the external interface (pins, command, reply,
housekeeping and playback packets, register map, ordering rules) is in `doc/interface.rst`, the data formats in
`doc/formats.rst` and the derived budgets in `doc/budgets.rst`.

## Build and test

The tools are yosys with `read_slang`, nextpnr-ecp5 and ecppack with the Trellis database, Verilator 5, Icarus
Verilog 13 and Python 3 with docutils. Rumur (the Debian package `rumur`, served by Debian's registry) is needed for
`make model` only.

The test command is `make ci`; `.ci/run` installs what it needs and calls it.

| Command | What it runs |
|---|---|
| `make ci` | lint (Verilator, Icarus, yosys with a combinational-loop proof, document and pin-plan checks), every unit testbench, the short top-level test, synthesis of the whole design, pack, the triplication cone check and the planted-fault check |
| `make model` | Murphi model checks of the SpaceWire exchange level and the BCH model self-test |
| `make pnr SEED=n` | place and route of the whole image on one seed, with the copies in separated regions |
| `make partial SEED=n` | place and route of a partial image of the real top level (`flow/partial.txt`), while the whole image does not fit |
| `make ooc` | each unit placed and routed alone, out of context |
| `make release` | every full-size run of a release, from a clean checkout |

`build/` holds every product and may be a link to a cache folder. Each stage is redone when the content of its
inputs changes. A failing check that is listed in `tests/known_misses.txt` is reported as a known miss, and does
not fail the run, only when its log shows the failure that the list names; any other failure fails the run, and a
listed check that passes fails the run, so the list stays true.

## State

Figures below come from runs on the sources of commit 398afde unless a line names another; the commits after it
change testbenches, scripts, documents and run records only, so its RTL is that of this commit. A CI dry run
(`.ci/run` in a clean clone with an empty `HOME`) of commit f1581fa passed in 1,621 s on an otherwise idle machine,
with one known miss (pack); see known issue 17 for its time.

| Check | Result |
|---|---|
| lint: Verilator `-Wall`, Icarus `-g2012`, yosys `read_slang` with a combinational-loop proof, document, pin-plan, floorplan-check, cone-check, receive-capture, seed-gate and pack-miss cases | pass (`make lint`) |
| unit testbenches (`tools/run_units.sh`) | 9 of 9 units pass: bch 6 benches, cmd 230, common 107, flash 230, ingest 81, manager 153 (126 passed, 27 failed with the RTL of e9412d2), router 14, spw 245, top 2 checks; the manager's 16 planted bugs all caught (`tb/unit/manager/mutants.sh`, outside CI) |
| short top-level test (`tb/top/run.sh short`) | 57 passed, 0 failed: six ports record, pages decode against the formats, both playback streams rejoin and match, SCRATCH is back at zero after a core reset |
| link-drop and fill runs on the short test's build (`make sim`, in CI) | `cut` 45 passed, 0 failed: a reply cut by a port reset and by a disconnect is followed by a whole answer, a cut playback packet by the next segment (41 passed, 4 failed on d1ea6e8); `fill_channel` 31 passed, 0 failed and `fill_all` 37 passed, 0 failed: every good block filled and every page programmed while recording is enabled (21 passed, 10 failed and 23 passed, 14 failed on d1ea6e8); `last_block_fail` 28 passed, 0 failed, `last_block_open` 28 passed, 0 failed and `last_block_channel` 27 passed, 0 failed: a failed program that retires die 0's last good block costs only its page (and a page of a channel with no good block left), recording goes on and stream 0 plays the rest (16 passed, 12 failed, 16 passed, 12 failed and 15 passed, 12 failed on e9412d2) |
| long top-level runs (RTL of 398afde) | `rates` 42 passed, 6 failed (the same six checks at the same rates as on 1ea8dbe): every packet recorded at every length, both streams play exact prefixes of the recording, but below the target of about 19 MB/s a platform port (known issue 4); `scrub` 59 passed, 0 failed; `interleaved` 21 passed, 0 failed; `bch` 32 passed, 0 failed, 181 sectors with parity equal to the model's; `program_fail` 31 passed, 0 failed; `reset` 42 passed, 0 failed (60 ms simulated), with the end of stream 1 taken after 2 ms without a packet (36 passed, 6 failed on 83e589b with 200 µs, shorter than the 1.31 ms a stream may wait for a die); `last_block_timeout` 28 passed, 0 failed (16 passed, 12 failed on e9412d2); `playback` not rerun |
| line coverage (`tb/top/coverage.sh short cut fill_channel fill_all program_fail scrub interleaved last_block_fail last_block_open last_block_channel`, sources of 8b9c0bc) | 95.4% of the RTL's lines (3,252 of 3,409); every run passed (57, 45, 31, 37, 31, 59, 21, 28, 28 and 27 checks) |
| four-state run in Icarus (`tb/top/four_state.sh`, RTL of 398afde) | 2 passed, 0 failed: 13,518 output changes after every reset is released, none with an unknown bit |
| planted faults (`tools/mutate.py run`) | 9 of 9 caught; each unit also runs its own planted bugs against its unit test |
| synthesis of the whole design | 112,825 LUT sites (93,919 LUT4, 4,890 CCU2C, 1,521 DPR16X4 at six sites each), 35,675 FF, 168 DP16KD (`make synth`, `tools/unit_report.py`); 136,258 at the start of the last area round (`runs/area-round-three.rst`) |
| pack for LFE5U-85F-7 CABGA554 | fails its capacity check: 117,147 of 83,640 TRELLIS_COMB (known miss for that failure only) |
| receive capture window (`tools/rx_capture_report.py` in every `flow/pnr.sh full`) | met: no capture flop outside its window on the codec image (`flow/codec_image.txt`, seeds 1 and 2, 48 flops), the partial image (24 flops) or the codec image placed with the floorplan (`FLOORPLAN=1 FLOORPLAN_PARTIAL=1`, heap placer, seed 1); worst setup margin 0.700 ns, hold 1.166 ns, D to S mismatch 0.287 ns without the floorplan, 0.427 and 0.585 ns with it (known issue 15) |
| triplication cone check | 6,990 triplicated bits, all paired by output net, no copy missing, no sharing (`flow/cone.sh`) |
| partial image place and route (`make partial`, seed 1: two instrument ports, both platform ports, one ingest, one flash channel, manager, one decoder, both transmitters, command unit) | routed and packed into a bitstream at 65.3% of the TRELLIS_COMB (54,594); `clk_core` 39.43 MHz against 75 (manager engine paths), `clk_fast` 98.18 against 100 (codec 6 transmitter, FIFO read to the strobe flop), `clk_flash` 133.17, `rx_clk` 127.89 (port 0) and 130.82 (port 3) against 143, 158.86 and 159.21 on ports 6 and 7; receive reports pass: D to S mismatch at most 0.287 ns, no capture flop outside its window; every crossing within its bound (`flow/reports.sh`, `runs/last-block-failure.rst`) |
| gate-level smoke test (`tb/top/gate.sh`) | on a netlist of f6c485b with the block RAM model's 2048x9 shape: matches the RTL log line for line up to 89 µs, then stopped at its 2,500 s time-out (about 123 ns simulated a second, so a whole run takes about 6 hours); a failure until it runs to its end (known issue 7) |
| fault campaign (`tools/fault_campaign.py`) | samples each block RAM by its shape; the small campaign did not finish (known issue 7) |
| Murphi model checks (`make model`, outside CI) | 4 passed, 0 failed on commit a56162f; the models have not changed since |
| BCH model self-test | passes; t = 16 from the assumed raw error rate 1e-4 and a target of 1e-15 per sector |

Each unit's own out-of-context figures are on its page under `doc/` and summarized in `doc/implementation.rst`. The
review findings and their tests are tracked in `doc/design_review.rst`, the test plan in `doc/verification.rst`, and
each run that decided something in `runs/`.

## Known issues

1. **The design does not fit the device.** The synthesized image needs 112,825 LUT sites and packs to 117,147
   TRELLIS_COMB against 83,640 in the LFE5U-85F and about 58,000 planned with voters. The largest parts are the six
   flash channels (6,193 each), the manager (15,953), the six ingests (3,174 each), the eight codecs (1,930 each)
   and the two playback decoders (5,480 each). Four rounds of reduction took the design from 290,926 to 116,049
   packed cells (`runs/area-round-three.rst`); the playback scan fix added 682 sites since, the last-channel rule of
   the manager 152 and its move of a waiting page off a die with no good block 360, and the codec's transmit side
   lost 9 a codec. No unit reached its budget in the last round; trimming inside the
   present structure stalled at 10% to 25% a unit. The cause is control logic built three times with a voter on
   every bit, and common modules repeated in every unit (17 counter banks and 17 protected RAMs, about 24,000
   sites). Fitting needs structural change: statistics counters of all units in one protected block RAM, a register
   read path that is not triplicated at 32 bits a window, one flash command engine keeping the six channels' state
   in RAM, and a manager engine that walks die and stream records in RAM.
2. **No place and route of the whole image**, because it does not fit. A partial image of the real top level (two
   instrument ports, both platform ports, one ingest, one flash channel, the manager, one decoder, both
   transmitters and the command unit) is placed and routed instead (`runs/partial-image.rst`). It gives routed
   clock, capture and crossing figures for those units only; `clk_core` misses 75 MHz there by a wide margin.
3. **Out-of-context timing is missed** at 100 MHz by the manager (53.2 MHz with the heap placer, record store
   address through the vote and a 32-bit compare into the engine), the flash channel (76.1 MHz, a lane's parity
   byte decision through the micro-operation FIFO's full test), the command unit (92.8 to 96.4 MHz), the ingest
   (93.7 to 98.3 MHz), the platform transmitter (99.1 to 99.6 MHz) and the playback decoder (99.8 to 99.9 MHz),
   each figure from its unit page. The codec (107.3 MHz) and both routers meet their targets.
4. **Long top-level runs fail.** In `rates` all six instruments record every packet at every length with no credit
   withheld, and both playback streams deliver exact prefixes of the recording, but at 0 to 15 M characters/s
   against the requirement's about 19 MB/s a platform port, 38 MB/s out, in each phase (6 checks). The run passes a
   phase at 17.1 M characters/s, 90% of the 19.0 M in the testbench. Until 1ea8dbe the stream scan took the dies in
   a fixed order and waited one program a die, about 9.5 ms a scan, so playback delivered nothing during the run;
   the scan now takes the dies as they come free. A stream's read goes ahead of a waiting program only in a cycle in
   which both want the die, and between a page-map result and the first sector read the stream asks for nothing, so
   the program takes the die and the sectors wait about 1 ms; each stream reads about one page a phase. A rule that
   kept new pages off the channels the streams read reached 46 passed, 2 failed, but with two streams far apart it
   would leave two channels to recording, below the budget, so it was not kept (`runs/rates-read-channels.rst`).
   Below the shortest packet (1-byte phase) playback reads now take die time from programs and the instruments wait
   for credit, which the specification allows. In `playback` (fb19709) the instruments wait for credit while both streams play at maximum
   tPROG; the 100 ms window run has not been run. The full-rate run and its probes are in `runs/rates-playback-scan.rst`.
5. **The copies are not placed in separated regions on any image.** `flow/floorplan.py` sets the regions and
   `tools/floorplan_check.py` checks them; a codec alone places with them and passes the check. Three attempts on
   the partial images (static placer; heap placer; heap placer with every carry chain kept in one region) did not
   place: at 76% to 80% device fill the copy regions must be planned at about 0.84 of their slots, which leaves the
   legalizer too little room (`runs/partial-image.rst`). The partial image is therefore placed without regions.
   On the image of the eight codecs placed with the regions, the floorplan check stopped on the clock and reset
   block's copies, which are missing from its region table (so it stops on any image that keeps that block), and
   without those cells it found 40 cells outside their regions and eight pairs of codec copies closer than two tiles
   (`runs/receive-capture-window.rst`).
6. **Not built yet:** fetch of the next page before an erase (the erase waits for the streams instead); rebuilding
   a failed page from an XOR of the pages in flight (second review, case S3: a program failure still loses the
   page's 16 sectors, counted and reported); the playback progress record in the reserved blocks; a flag in the
   sector header for a first segment that continues a packet; the second release (playback by instrument and time
   window).
7. **Full-size runs incomplete.** The gate-level smoke test now builds on the 2048x9 blocks of the protected RAMs
   but simulates about 123 ns a second and was stopped at 89 µs, matching the RTL log until then; the small fault
   campaign did not finish either. Four seeds, the fault
   campaign to its end (the campaign build simulates about 16 times slower than the plain netlist, so a full run
   would take about 15 hours a run; one planted unprotected flip was seen to reach the pins and 50 protected flips
   did not), the 100 ms playback window run and the bitstream of the whole image have not been run. `make release`
   runs them all and fails on each one that is missing or fails.
8. **Hold is not analysed:** nextpnr-ecp5 reports setup only.
9. **Flash reads run at 40 MT/s, not 48,** because DQ is sampled on rising edges only. The bus budget still holds
   (`doc/flash.rst`).
10. **Readings of the protection rules to confirm** (`doc/protection.rst`, Departures from a voter on every flop):
    synchronizer chains, per-cycle flags and counter-bank pending counts without a voter in front; codec FIFOs read
    from each lane's own copy; flash micro-operations built by lane 0 for all three FIFO copies; distributed-RAM
    stores voted on read but never scrubbed; single registers inside a word's or sector's code; the ingest's
    assembly word held as a codeword; EBR address and output registers, the I/O registers and the 126 flash pin
    registers unprotected; single copies outside the lanes that feed a RAM or a code rather than a lane flop (the
    counter bank's sum, the manager's table write word formed from lane 0's voted state, the decoder's packer under
    the second syndrome pass, the flash channel's check-byte register, the ingest's output word register).
11. **The shortest packet for the no-drop guarantee is 6 bytes**, not the 3 bytes of the earlier budget, which
    counted the end marker as a 10-bit character (`doc/budgets.rst`).
12. **The 1.8 V drive strength of the flash pins** cannot be set through the open toolchain and is left at its
    default.
13. **Counters narrowed in the last round.** The codec keeps only its five error counters, 8 bits wide and
    saturating, and no longer counts characters and packets (the ingest counts the packets, EEPs and bytes it
    accepts, the platform transmitter those it sends); the flash, decoder and ingest counters are 24 bits and wrap.
14. **The planted-fault table** draws from `rtl/top/clock_reset.sv`, the constraints and the synthesis script; each
    unit also runs its own planted bugs against its unit test.
15. **The receive capture window rests on fixed sites and routes, and `rx_clk` misses 143 MHz.** With the receive
    front end bound by `flow/rx_place.py` and routed by `flow/rx_route.py`, every capture flop of the codec image
    (seeds 1 and 2, and once with the floorplan) and of the partial image lies within its window, but the hold
    margins take the global network delay as zero, which is nextpnr's model and has no figure in the open timing
    data; 1.166 ns is the most it may be (0.585 ns with the floorplan). `rx_clk` misses 143 MHz on two ports of the
    codec image at seed 1 (135.14 MHz worst), three at seed 2, and on ports 0 and 3 of the partial image (127.89
    and 130.82 MHz), in the receiver's decode paths, whose figures move with the placement of the rest of the
    image; with the regions of 83b5529 it missed on one port at each seed. The partial image also misses
    `clk_fast` (98.18 MHz) in codec 6's transmitter, from its FIFO read pointer through the distributed RAM to the
    strobe flop 11 columns away (`runs/receive-capture-window.rst`, `runs/last-block-failure.rst`).
16. **Manager limits found with the last-channel rule.** A page programmed ahead of the next one that names its own
    die, while that die's block ahead is found but not yet erased, names no next die although one follows, and
    playback crosses that point by a scan (`runs/record-fill.rst`). A page moved off a die that a failed program
    left with no good block leaves the page before it naming that die, and playback crosses that point by a scan
    too; a page dropped because neither die of its channel has a good block loses its sectors
    (`runs/last-block-failure.rst`). A FLUSH written while no page is open stays pending in STATE bit 15; the
    specification does not say what it should do. The fill runs accept a page that names no next die anywhere, so
    they would pass a manager that never names one, and they do not play the filled flash back.
17. **Smaller weaknesses found and not mended.** The platform transmitter lowers `tx_valid` before its offer is
    taken when it cuts a packet, against the handshake rule of the SpaceWire page. From configuration to the first
    `clk_flash` edge CE_n and WE_n are low with DQ released, so every die is selected (`doc/resets.rst`), and the
    start value of the `ODDRX1F` registers is taken from the simulation model, not confirmed on the device.
    nextpnr ignores a `LOCATE` or `IOBUF` line that names a port the netlist lacks, so the pack stage cannot catch
    such a line (a renamed port is still caught, because its new name is left unconstrained). On the image of the
    eight codecs `rx_clk[2]` and `rx_clk[7]` miss 143 MHz (134.86 and 133.30 MHz). The last-block runs compare
    playback without the first packet of each port and the first after a lost sector, which the user model
    discards (both are checked in flash), and the die model's program time for one row, which gives their TIMEOUT,
    has no test of its own. CI takes about 28 minutes on this machine against the aim of 20: the simulation stage
    took 1,482 s, of which 983 s built the short test's binary, because Verilator turns the testbench's main process
    with every test task inlined into one coroutine of about 152,000 lines that one compiler process builds alone.
    Keeping the test tasks out of line (`/*verilator no_inline_task*/`) was tried and is refused by Verilator for
    tasks that use module variables.
