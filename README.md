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
inputs changes. A failing check that is listed in `tests/known_misses.txt` is reported as a known miss and does
not fail the run; a listed check that passes fails the run, so the list stays true.

## State

Figures below come from runs on the sources of commit 1ed6b3c and later, each line naming its run. A CI dry run
(`.ci/run` in a clean clone with an empty `HOME`) of commit 40a9fd5 passed in 1,026 s, and one of dd93542 in 953 s,
each with one known miss (pack); the commits after dd93542 change documents and the floorplan script, which CI does
not run.

| Check | Result |
|---|---|
| lint: Verilator `-Wall`, Icarus `-g2012`, yosys `read_slang` with a combinational-loop proof, document, pin-plan and floorplan-check cases | pass (`make lint`, commit d359e58) |
| unit testbenches (`tools/run_units.sh`) | 9 of 9 units pass (d359e58): bch 6, cmd 170, common 76, flash 216, ingest 75, manager 39, router 14, spw 217, top 2 checks |
| short top-level test (`tb/top/run.sh short`) | 57 passed, 0 failed (d359e58): six ports record, pages decode against the formats, both playback streams rejoin and match, SCRATCH is back at zero after a core reset |
| long top-level runs (`rates`, `reset`, `playback`, `bch`, `program_fail`, `scrub`, `interleaved`) | each run once on fb19709, before the flush fix, and none passed; the failures are listed below and in `doc/verification.rst`. On d2a6f39 at 8 blocks of 8 pages (coverage build): `program_fail` 31 passed, `scrub` 59 passed, `interleaved` 21 passed, each with 0 failed; the others not rerun |
| line coverage (`tb/top/coverage.sh short program_fail scrub interleaved`) | 92.7% of the RTL's lines (3,101 of 3,347) on d2a6f39; lowest the command unit (82.7%), the record router (88.0%) and the manager (88.7%) |
| planted faults (`tools/mutate.py run`) | 9 of 9 caught on the previous landing; the table draws from the clock and reset unit, the constraints and the synthesis script, none of which changed |
| synthesis of the whole design | 125,116 LUT4 equivalents (112,874 LUT4, 6,121 CCU2C), 37,709 FF, 168 DP16KD, 1,857 DPR16X4 (`make synth`, 1ed6b3c); 179,334 at the start of this round |
| pack for LFE5U-85F-7 CABGA554 | fails its capacity check: 141,220 of 83,640 TRELLIS_COMB (known miss) |
| triplication cone check | 7,878 triplicated bits, no copy missing, no sharing (`flow/cone.sh`, 7db38f5) |
| partial image place and route (`make partial`, 1ed6b3c: two instrument ports, both platform ports, one ingest, one flash channel, manager, one decoder, both transmitters, command unit) | routed and packed into a bitstream at 75.8% of the TRELLIS_COMB; `clk_core` 34.61 MHz against 75 (manager lane paths), `clk_fast` 109.63, `clk_flash` 121.37, `rx_clk` 145.50 to 155.93 MHz; D to S mismatch at most 0.352 ns; every crossing within its bound (`runs/partial-image.rst`) |
| gate-level smoke test (`tb/top/gate.sh`) | on a netlist of a7fd358 at the reduced geometry: 22 passed, 2 failed, line for line the same as the RTL run of that commit (the since-fixed flush loss) |
| fault campaign (`tools/fault_campaign.py`) | built; not yet run to its end by the tool (see known issues) |
| Murphi model checks (`make model`, outside CI) | 4 passed, 0 failed on commit a56162f; the models have not changed since |
| BCH model self-test | passes; t = 16 from the assumed raw error rate 1e-4 and a target of 1e-15 per sector |

Each unit's own out-of-context figures are on its page under `doc/` and summarized in `doc/implementation.rst`. The
review findings and their tests are tracked in `doc/design_review.rst`, the test plan in `doc/verification.rst`, and
each run that decided something in `runs/`.

## Known issues

1. **The design does not fit the device.** The synthesized image needs 125,116 LUT4 equivalents and packs to
   141,220 TRELLIS_COMB against 83,640 in the LFE5U-85F and about 58,000 planned with voters. The largest units are
   the six flash channels (6,807 each), the manager (16,316), the six ingests (3,790 each), the eight codecs
   (2,196 each) and the two playback decoders (6,169 each). The cause is control logic built three times with a
   voter on every bit; the manager's engine alone is about 5,000 LUT4 a lane. Three rounds of reduction took the
   design from 290,926 to 141,220 packed cells (`runs/area-round-two.rst`). The next steps are rewriting the
   manager engine as small machines that walk die records in RAM and taking the flash sequencer's per-die logic out
   of its lanes.
2. **No place and route of the whole image**, because it does not fit. A partial image of the real top level (two
   instrument ports, both platform ports, one ingest, one flash channel, the manager, one decoder, both
   transmitters and the command unit) is placed and routed instead (`runs/partial-image.rst`). It gives routed
   clock, capture and crossing figures for those units only; `clk_core` misses 75 MHz there by a wide margin.
3. **Out-of-context timing is missed** at 100 MHz by the manager (55.4 MHz, engine next-state logic), the flash
   channel (76.9 MHz, lane 0's micro-operation into its FIFO), the ingest (89.8 to 97.9 MHz), the playback decoder
   (95.6 MHz), the command unit (95.7 MHz) and the platform transmitter (99.0 MHz), the last four through the
   counter bank or the protected RAM. The codec and both routers meet their targets.
4. **Long top-level runs fail** (each run once on fb19709, before this round's fixes): in `rates` both playback
   streams starve while all six instruments record at full rate, because the manager's stream scan visits one die
   at a time and each read waits behind that die's program; in `playback` the instruments wait for credit while
   both streams play at maximum tPROG and no erase happens during the measurement; the flush race that cost one
   port's last sector in every run is fixed since. The 19 MB/s check passed in 20 ms windows but the 100 ms window
   run did not fit in the time available.
5. **The copies are not placed in separated regions on any image.** `flow/floorplan.py` sets the regions and
   `tools/floorplan_check.py` checks them; a codec alone places with them and passes the check. Three attempts on
   the partial images (static placer; heap placer; heap placer with every carry chain kept in one region) did not
   place: at 76% to 80% device fill the copy regions must be planned at about 0.84 of their slots, which leaves the
   legalizer too little room (`runs/partial-image.rst`). The partial image is therefore placed without regions.
6. **Not built yet:** fetch of the next page before an erase (the erase waits for the streams instead); rebuilding
   a failed page from an XOR of the pages in flight (second review, case S3: a program failure still loses the
   page's 16 sectors, counted and reported); the playback progress record in the reserved blocks; a flag in the
   sector header for a first segment that continues a packet; the second release (playback by instrument and time
   window).
7. **Full-size runs incomplete.** Four seeds, the fault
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
    registers unprotected.
11. **The shortest packet for the no-drop guarantee is 6 bytes**, not the 3 bytes of the earlier budget, which
    counted the end marker as a 10-bit character (`doc/budgets.rst`).
12. **The 1.8 V drive strength of the flash pins** cannot be set through the open toolchain and is left at its
    default.
13. **The planted-fault table** draws from `rtl/top/clock_reset.sv`, the constraints and the synthesis script; each
    unit also runs its own planted bugs against its unit test.
