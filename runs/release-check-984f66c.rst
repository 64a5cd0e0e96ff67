Release check of commit 984f66c
===============================

``make ci`` was run by ``.ci/run`` in a clean clone of commit 984f66c with an empty ``HOME``, as CI runs it. It is
the first run of every CI stage on one commit. The stages and their results are listed in the README. This record
keeps the implementation figures and what they decided.

Synthesis
---------

``flow/synth.sh`` synthesized one unit a process and took 566 s while the simulations ran beside it, against
54 min 52 s for the first whole-design run on one process.

===============  =========  =========
Cell             Count      Device
===============  =========  =========
LUT4             162,104
CCU2C            7,145
TRELLIS_FF       43,598     83,640
DP16KD           168        208
TRELLIS_DPR16X4  1,206
===============  =========  =========

Pack
----

``flow/pnr.sh pack`` stopped on its capacity check:

::

    TRELLIS_COMB  189440  83640      226.5
    failure: TRELLIS_COMB needs 189440 of 83640

The design still needs 2.3 times the logic of the device, down from 3.5 times at the first synthesis. No placement
of the whole image was tried. The per-unit sizes are in doc/implementation.rst.

Cone check
----------

``flow/cone.sh`` found 10,475 triplicated bits, none with a missing copy, and 219 pairs of copies sharing cells, all
in the manager:

::

    shared cone: core.record_manager.tmr[*].lane.state_own[103] copies 0 and 1 share 291 cells, first core.record_manager.ram_rdata_LUT4_Z
    cone check: FAIL

The shared cells are the output multiplexer of ``ram_secded`` (the held word against the fresh word), which sits
outside the lanes, and every manager lane registers the table word that it selects. The first whole-design check
had 9,984 sharing pairs spread over every unit. The fix is a read port a copy inside the RAM wrapper, so that each
consumer lane takes its own multiplexer.

One unit placed alone
---------------------

The codec of this commit was placed and routed alone (``nextpnr-ecp5 --out-of-context``, static placer, seed 1) to
draw a placement picture of the codec, one colour a lane (the picture has since been replaced in this folder by
that of the partial image):

::

    Info: Max frequency for clock      'clk': 105.32 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock 'clk_fast': 156.20 MHz (PASS at 133.01 MHz)
    Info: Max frequency for clock   'rx_clk': 160.36 MHz (PASS at 143.00 MHz)
    Info: Max frequency for clock  'clk_osc': 197.20 MHz (PASS at 25.00 MHz)

The three lanes are interleaved over the same tiles. Nothing yet places the copies of a unit in separated regions,
so a multiple upset of neighbouring tiles can reach two copies. This is listed in the README.
