Release 1.5 runs
================

Release 1.5 is commit 86d994e. The ECO's sign-off figures were recorded with ``--record`` on the
standing build (record "Count hold in release 1.5, a metal-only change of the 1.4 top"), whose
sources, constraints, patches and scripts 86d994e holds unchanged; those of ``pcl_engine`` and the
1.4 ``pcl_top`` are 1.4's. The release run then started from a fresh clone of 86d994e with an empty
build folder, beside a link to the folder of the locked files, so that the ``lock`` check compared
them.

Release run
-----------

The steps ran one after another, on 4 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - exit 0. Both 1.4 levels from their sources to GDS, then the ECO on the rebuilt 1.4 top.
       SIGNOFF PASS at ``pcl_engine`` (29 checks), ``pcl_top`` (30) and ``pcl_top_eco`` (31,
       ``frozen``, ``goals`` and ``record`` included). Own checks of 1.4 all PASS, as in the
       1.4 release. Own checks of the ECO top all PASS: flat setup +18.5 ps at SS, hold at FF
       +7.5 ps in ``func`` and in ``shift``, the 11 cells' paths at 0 ps or more, the instance
       clock report within 0.1 ps of 1.4's outside the ring registers, the LEF equal to 1.4's, the
       spare check with the ECO's record and ``ID`` 0xC6, the masks M1 to M4 and V1 to V3; scan
       shift through 18 chains (13,509 flops, chain 17 of 116); four-state check; test-mode
       entry and exit (35 checks); ring pair of the patched sources 110 frames; compare mutants
       9 of 9 and hold mutants 20 of 20
     - 7,060 s
   * - ``make handoff``
     - exit 0: 34 files and the manifest, 156,405,686 bytes, release 1.5, commit 86d994e (the
       checkout stayed clean); the top's views from the ECO database, the engine's of 1.4, and
       the mask list
     - 115 s
   * - ``make pcl_top-abstract-timing``
     - exit 0: the top's views of both modes against flat timing, conservative and within the
       bounds on every port
     - 30 s
   * - ``make handoff-liberty-compare`` against the 1.4 hand-off
     - exit 0: no arc added or lost; the engine's arcs unchanged, the top's changes and their
       causes in PCL integration, section Changes from release 1.4
     - under 10 s
   * - ``signoff run signoff/pcl_engine.toml --release``
     - SIGNOFF PASS, 29 checks (``lock`` included), with ``--release``; nothing open
     - 754 s
   * - ``signoff run signoff/pcl_top.toml --release``
     - SIGNOFF PASS, 30 checks (``lock``, ``levels`` and ``record`` included), with
       ``--release``; nothing open
     - 1,568 s
   * - ``signoff run signoff/pcl_top_eco.toml --release``
     - SIGNOFF PASS, 31 checks (``lock``, ``frozen``, ``goals``, ``levels`` and ``record``
       included), with ``--release``; nothing open
     - 1,222 s

The clean run's figures equal the standing build's: the flat timing, clock comparison, spare and
mask reports are the same but for the paths of their folders, and the sign-off figures equal
``runs/signoff.csv``. CI (``.ci/run`` in a fresh clone with an empty home folder) passed 11 of 11
steps at 86d994e in 384 s. After the release steps the clone's checkout was still clean.

Targets of 1.5
--------------

The before-and-after table against 1.4 is in the record "Count hold in release 1.5, a metal-only
change of the 1.4 top", and the trace of the top's setup loss from 1.3 in the record "Setup loss
of the top from release 1.3 to 1.4". Every 1.5 target is met. The path of that trace,
``upd_ctrl[2]`` into ``u_sequencer.queue_entry[14]``, stays at +8.7 ps in sign-off.
