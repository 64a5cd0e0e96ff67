Release seed gate and pack known miss
=====================================

Two gates passed on failures that they were meant to catch.

``flow/seeds.sh`` started the four place-and-route runs, waited for each without reading its status and judged a
seed from ``tools/pnr_report.py`` alone, which reads clock and utilisation figures. A run that failed its floorplan
check or the pack of its bitstream, and so returned 1 from ``flow/pnr.sh full``, still counted as met, and
``make release`` passed. The gate now keeps the status of every run, and a seed is met only when its run passed and
its clocks are met. The receive skew and capture reports now run inside ``flow/pnr.sh full``, so they fail the seed
as well. ``tools/release.sh`` records the status of every step it runs and had no such fault.

``tools/ci_summary.sh`` reported a failed stage as a known miss whenever ``tests/known_misses.txt`` had a line
beginning with its name. The pack stage is listed because the design does not fit, and it is the only CI step that
reads the constraints against the netlist, so a renamed clock net, an I/O standard that a bank refuses or an illegal
site would have failed the pack and still passed CI. A known miss now names its failure as patterns that the stage's
log must match, and every failure line of the log must match one of them. The pack miss names the capacity line
of ``tools/pnr_report.py --pack``, which only a complete pack prints. ``tools/run_units.sh`` reads the list the same
way. ``tools/pnr_report.py --pack`` also fails on a warning or an error in the pack log.

Seen to fail
------------

The stand-in ``tests/cases/seeds/pnr_stub.py`` writes, for every seed, a report and a log in which every clock is
met, and returns 1 for the seeds named in ``STUB_FAIL``. With ``STUB_FAIL=1`` (the committed seed) the previous gate,
with the stand-in put in place of ``flow/pnr.sh``, printed::

  seed 1: met
  seed 2: met
  seed 3: met
  seed 4: met
  seeds: PASS

The gate of this change prints ``seed 1: not met, timing met, run failed`` and ``seeds: FAIL``, and ``make lint``
now requires that. With ``STUB_FAIL="2 3 4"`` it fails with only the committed seed met.

For the pack, the whole design of d1ea6e8 was synthesized and packed (``flow/pnr.sh pack``, 32 s). The pack log reached
its utilisation report, and the only failure line is ``failure: TRELLIS_COMB needs 116731 of 83640``, so the CI
summary takes it as the known miss. The same netlist was then packed against a copy of ``constraints/ssr.lpf`` whose
line ``FREQUENCY NET "rx_clk[1]" 143 MHz;`` names ``rx_clock[1]``, as after a renamed clock net. nextpnr stopped with
``ERROR: net 'rx_clock[1]' does not exist in design, ignoring clock constraint`` before any utilisation report.
Given that log as the pack stage and a pass for every other stage:

=================================  ======================================================================
Summary                            Pack stage
=================================  ======================================================================
previous ``tools/ci_summary.sh``   ``pack fail 31, known miss: the synthesized design needs 116,731 ...``,
                                   ``6 passed, 0 failed``, exit 0
this change                        ``pack fail 31, not the failure listed as its known miss``, ``6 passed,
                                   1 failed``, exit 1
=================================  ======================================================================

``make lint`` repeats this on a two-flop receiver with its own constraints, because the whole netlist is not built
until the synthesis stage of CI. A constraint file that names a port the netlist lacks in a ``LOCATE`` or ``IOBUF``
line was also tried on that design: nextpnr 0.11.1 packed it without a warning, so such a line is not caught by the
pack stage. A renamed port is still caught, as the new name is then unconstrained.

Not run
-------

``make release`` and the four seeds of the whole image were not run, because the design does not fit. The gate was
exercised with the stand-in only.
