Implementation flow
===================

The flow turns the RTL named in ``flow/rtl_files.f`` into a bitstream for the LFE5U-85F, speed grade 7, CABGA554,
with yosys (``read_slang`` and ``synth_ecp5``), nextpnr-ecp5 and ecppack. Each stage is a shell script in ``flow/``
that runs the tools with fixed options and writes under ``build/flow/``. A stage records a hash of its input files,
its options and the tool versions, and is skipped when the hash has not changed (``FORCE=1`` reruns it). A missing
input stops the stage.

Stages
------

====================  ===================================  ===============================================================
Stage                 Command                              Output in ``build/flow/``
====================  ===================================  ===============================================================
pin plan check        ``flow/lpf_check.sh``                ``lpf/``
synthesis             ``flow/synth.sh``                    ``synth/ssr_top.json``, ``synth/*stats.txt``
cone check            ``flow/cone.sh``                     ``cone/design.txt``
pack                  ``flow/pnr.sh pack``                 ``pack/pack.log``, ``pack/utilisation.txt``
place and route       ``flow/pnr.sh full [-s seed]``       ``pnr/seed<n>/``
four seeds            ``flow/seeds.sh``                    ``pnr/seed1/`` to ``pnr/seed4/``
partial image         ``flow/partial.sh [-l list]``        ``partial/seed<n>/``, or the folder given with ``-o``
reports               ``flow/reports.sh [pnr directory]``  ``timing.txt``, ``cdc.txt``, ``rx_skew.txt``, ``rx_capture.txt``,
                                                           ``placement.png``
out-of-context units  ``flow/ooc.sh <module>|all``         ``ooc/<module>/``
planted faults        ``python3 tools/mutate.py run``      ``mutants/results.tsv``
====================  ===================================  ===============================================================

The pin plan check, synthesis, the cone check, pack and the planted faults belong in every continuous integration
run. Place and route on four seeds, the reports, the bitstream and the out-of-context runs are full-size runs.

Synthesis
~~~~~~~~~

``read_slang`` runs with ``--keep-hierarchy``. Without it the frontend flattens the design while it elaborates and
drops every ``keep_hierarchy`` attribute, so the three copies of a lane would be merged before ``synth_ecp5`` ever
sees them. Each instance becomes its own module (``lane$ssr_top.core...tmr[1].lane``). The vendor cells
are taken from the blackbox library of the installed yosys. Options:

==================  ===========================================================================================
Option              Effect
==================  ===========================================================================================
``-f list``         file list, ``flow/rtl_files.f`` by default, paths from the repository root
``-t module``       top module, ``ssr_top`` by default
``-o dir``          output directory
``-G name=value``   parameter of the top, for example ``-G BLOCKS_PER_DIE=64``
``--flat-lanes``    removes every ``keep_hierarchy``, the negative case of the cone check
==================  ===========================================================================================

The whole design is synthesized by ``flow/synth_units.sh`` (``SERIAL=1`` keeps a single yosys run). It elaborates
the design once and writes it as RTLIL. Every instance of a unit listed in ``flow/units.txt`` is then mapped by
``synth_ecp5 -nowidelut`` in its own yosys process, up to one process per core, and flattened. The rest of the
design (the top level, ``clock_reset`` and the glue in ``ssr_core``) is mapped around empty boxes of the units, and
the mapped units are put back in. No optimization crosses a unit boundary, which is also the case in a single run
that keeps the units' hierarchy. ``synth/unit_stats.txt`` counts the cells per unit, and the design is flattened
for place and route and for the cone check. A single run of the whole design took 55 min. The per-unit run took
17 min on 15 cores, 16 of them spent on the manager, whose synthesis alone is the longest step.

``python3 tools/unit_report.py build/flow/synth/ssr_top.json --stats build/flow/synth/unit_stats.txt`` lists LUT4s
(a carry cell counts as two), flops, EBRs and distributed RAMs per unit instance.

Cone check
~~~~~~~~~~

``tools/cone_check.py`` reads the flattened netlist and takes every flop under a hierarchy level ``tmr[0]``,
``tmr[1]`` or ``tmr[2]``. Copies are paired by the name and bit of their output net inside the lane, with the lane
index removed from the path, and by cell name where the lanes share no net name. Pairing by cell name alone is
unsafe, because synthesis can number the flops of otherwise equal lanes differently. Because every lane is its own
module, synthesis can also map one lane of a unit differently and leave a few flops without a shared name (three
bits of one codec in the whole design). Those are paired by structure: the lane-relative names of the paired flops,
lane ports and memories that a flop's cones read and drive, with names made by the cell library left out. A
structure pair is taken only when that signature occurs exactly once in each lane, and the report counts these pairs
apart. The combinational cone
of each flop's data, enable and reset inputs is followed back through LUTs, carry cells and multiplexers and stops
at flops, memories, I/O cells, the PLL, the internal oscillator and ports. The check fails when a bit lacks one of
its three copies, when two copies of a bit share a cell, or when a cell type is not classified. Clock nets are not
followed, so the clock network is common to the copies. ``flow/cone.sh`` also requires a failure on three bad
cases: the clock and reset block synthesized with ``--flat-lanes``, ``tests/cases/cone/shared_input.sv`` (one gate
in front of three lanes) and ``tests/cases/cone/missing_copy.json`` (a hand-written netlist with two copies). ``make
lint`` runs three more hand-written netlists: a copy renamed in one lane passes, the same with one gate shared by two
copies fails with one sharing pair, and two flops with equal signatures stay unpaired.

Pin plan and constraints
~~~~~~~~~~~~~~~~~~~~~~~~

``tools/pinplan.py`` writes ``constraints/ssr.lpf`` and ``doc/pins.rst`` from the Trellis database and the bank
plan. With ``--check`` it reads a constraint file instead and checks it against the same rules: every port placed
once, LVDS outputs on the true pin of an A/B pair in banks 2, 3, 6 and 7, the I/O type of each signal and the
voltage of its bank, no configuration pin, 150 pins in all, and the clock constraints of the clock plan.
``flow/lpf_check.sh`` checks the committed constraints, regenerates both files into ``build/flow/lpf/`` and requires
them to equal the committed ones. It also requires the planner to refuse ``tests/cases/pinplan_bank4_overfull.json``
(two flash channels in bank 4) and the checker to refuse ``tests/cases/lpf_output_on_complement.lpf`` (an LVDS
output on a complement pin).

Place and route
~~~~~~~~~~~~~~~

``flow/pnr.sh pack`` runs nextpnr with ``--pack-only`` and ``--Werror``. A clock constraint on a net that does not
exist, a clock constraint that disagrees with the frequency derived through the PLL, an unconstrained I/O and a
pin that the package lacks fail the check. nextpnr ignores a ``LOCATE`` or ``IOBUF`` line that names a port the
netlist lacks without a warning, so a renamed port shows only as the new name left unconstrained. Packing accepts an
LVDS output on a complement pin and two I/O voltages in one bank, which is why the constraint checker above exists.
It also accepts a design larger than the device, so ``tools/pnr_report.py --pack`` reads the utilisation from the
pack log into ``pack/utilisation.txt`` and fails when a resource is used beyond its count or the log holds a warning
or an error. ``-l`` names another constraint file.

A failed CI stage is a known miss only for the failure that ``tests/known_misses.txt`` names. Besides its reason,
each listed stage has one or more ``failure:`` patterns. Its log must match every pattern, and each failure line of
the log (``failure:`` from a report tool, ``FAIL`` from a testbench) must match one of them. While the design does
not fit, the pack stage is listed with the single line ``failure: TRELLIS_COMB needs N of 83640``, which only the
utilisation report of a complete pack prints. Any other failure of the stage fails CI. ``make lint`` synthesizes a
two-flop receiver (``tests/cases/pack/pair.sv``) and packs it under its own constraints, which must pass, and under a
copy whose clock constraint names ``rx_clock`` in place of ``rx_clk``, which must fail, and requires
``tools/ci_summary.sh`` to fail a CI status in which that pack log stands for the pack stage.

``flow/pnr.sh full`` runs ``flow/rx_place.py`` before placement and ``flow/rx_route.py`` before routing (see
:doc:`clocks`), the static placer with
``--seed``, writes the report with detailed net timing, the routed netlist and the Trellis configuration, and packs
the bitstream with ``ecppack --compress``. No option allows a timing failure or an unconstrained I/O, so a missed
clock ends nextpnr with an error after the report is written. The run fails when nextpnr, the floorplan check, the
receive skew report, the receive capture report or ``ecppack`` fails. ``RX_PORTS`` names the ports that the receive
reports expect, all eight by default. ``flow/seeds.txt`` holds the committed seed first and three others. nextpnr
places and routes on one core, so ``flow/seeds.sh`` runs the four seeds side by side and reads the status of each
run. A seed is met when its run passed and its timing report meets every clock, and the gate passes when the
committed seed and at least one other are met. It reports all four. ``make lint`` runs the gate with
``tests/cases/seeds/pnr_stub.py`` in place of ``flow/pnr.sh`` (through ``PNR``), which writes a timing report that
meets every clock for each seed. The gate must pass, and must fail when the committed seed's run returns 1. A design
of 45,000 LUTs mapped with ``-nowidelut`` has taken 11 minutes with the static placer.

``flow/partial.sh`` takes the unit instances of a list out of the synthesized netlist (``tools/partial_image.py``)
and places and routes the rest without the floorplan, with the heap placer. ``flow/partial.txt`` gives the partial
image of ``make partial``. ``flow/codec_image.txt`` keeps only the eight codecs, the clock and reset block and the
top level with every pin, for the receive figures of all eight ports (``flow/partial.sh -l flow/codec_image.txt -o
build/flow/codec_image``). The receive reports expect the ports whose codec the list keeps.

``flow/ooc.sh <module>`` synthesizes one unit and runs nextpnr with ``--out-of-context``, and ``flow/ooc.sh all``
runs every unit of ``flow/units.txt`` side by side. Its clock ports are
constrained from ``flow/units.txt`` through the Python interface: 100 MHz on ``clk`` (``clk_core`` in the design),
133 MHz on ``clk_fast``, 160 MHz on ``clk_flash``, 143 MHz on ``rx_clk`` and 25 MHz on ``clk_osc``.

Reports
~~~~~~~

===============================  ==========================================================================
Report                           Content
===============================  ==========================================================================
``timing.txt``                   target and achieved frequency and period margin of every clock, and the
                                 utilisation of the main resources (``tools/pnr_report.py``)
``cdc.txt``, ``cdc.tsv``         every clock domain crossing with its routed delay and bound, by clock
                                 pair and kind, and every pad input with its worst delay
                                 (``tools/cdc_report.py``)
``rx_skew.txt``                  routed delay from both receive pads of each port to its ``rx_clk`` XOR and
                                 their mismatch against 0.5 ns (``flow/rx_skew.py``,
                                 ``tools/rx_skew_report.py``)
``rx_capture.txt``               data and clock delays of every capture flop and its setup and hold margins
                                 on an edge of D and of S (``flow/rx_skew.py``,
                                 ``tools/rx_capture_report.py``)
``placement.png``                placement coloured by unit instance, legend in ``placement.txt``
``lanes.png``                    placement coloured by lane, grey for logic outside the lanes
===============================  ==========================================================================

The report tools fail on a missing report section, an unparsed line of the log section they read, a disagreement
between the log and the JSON report, a missed clock, a crossing over its bound, a crossing into a flop input other
than data or reset, a capture flop outside its window and a port or lane without its capture flops. ``make lint`` runs
the capture report on ``tests/cases/rx_capture/within.tsv`` (ports 1 to 6 of a routed codec image), which must pass,
on ``lane_late.tsv``, the same table with the data of one flop arriving 0.105 ns after its clock, which must fail with
that flop named, and on the first table less one flop, which must fail as a flop not found. The pictures are drawn by
``tools/placement_png.py`` from the routed netlist and must stay under 200 KB.

nextpnr-ecp5 does not analyse hold time, and ``set_false_path`` has no effect on it. It reports the worst path
between two clocks but checks no path between different clocks against a constraint, so the crossings are bounded
by the crossing report alone.

Planted faults
--------------

``tools/mutate.py draw`` draws lines with a fixed seed from the files in its pool (the clock and reset RTL, the
constraints and the synthesis script), picks a fault for each line from its operator list and appends the rows to
``tests/cases/mutants.csv``. The operators are: invert a condition, flip an equality, change a constant by one, drop
a reset term, delete a voter input, remove ``keep_hierarchy``, change an LPF I/O type and lower an LPF frequency.
Rows are only added. A row leaves the table when its line is gone or the mutant does not build. A mutant shown to be
equivalent stays with its reason in the status column, and another is drawn.

``tools/mutate.py run`` first runs every named check on an unchanged copy of the tree and stops if one fails. It then
applies each mutant to its own copy under ``build/flow/mutants/`` and runs its check:

====================  ===================================================================================
Check                 Run
====================  ===================================================================================
``tb_clock_reset``    the clock and reset testbench in Icarus
``cone``              synthesis of ``clock_reset`` and the cone check
``lpf``               the constraint checker and the planner's output against the committed constraints
``lint``              Verilator lint of ``clock_reset``
====================  ===================================================================================

The run fails unless every active mutant is caught. It takes about 10 s on eight cores.
