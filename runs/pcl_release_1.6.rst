Release 1.6 runs
================

Release 1.6 is commit eed6528. The top's sign-off figures were recorded with ``--record`` on the
standing build (record "Ring copies after a ring reset in release 1.6"), whose sources,
constraints and scripts eed6528 holds unchanged; the later commits before it changed documents
alone. The release run then started from a fresh clone of eed6528 with an empty build folder,
beside a link to the folder of the locked files, so that the ``lock`` check compared them. A first
run of ``make signoff`` from a fresh clone of cb61581, which holds the same sources and scripts,
had passed the same way in 5,751 s, with one difference: that commit still held the 1.5 instance
clock report, so the run rewrote ``runs/instance_clock_report.txt``.

Release run
-----------

The steps ran one after another, on 4 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - exit 0. Both levels from the sources to GDS. SIGNOFF PASS at ``pcl_engine`` (29 checks)
       and ``pcl_top`` (30, ``levels`` and ``record`` included). Own checks all PASS: engine
       insertion 312.1 ps from its clock pin; flat setup +28.1 ps at SS, hold at FF +7.5 ps in
       ``func`` and in ``shift``, 16 boundary hops (+59.0 ps at FF) and 18 ``scan_in`` ports
       reported apart; clock report (insertion 578.3 ps, skew 56.1 ps, spread 36.4 ps at SS);
       hold buffers (engine 2.14%, block 2.70%); SLVT 0.74%; utilization; LEF pins equal to 1.1's
       top and 1.0's engine; spare cells of both levels (none used, ``ID`` 0xC6); ring pair 110
       frames; copy age bench, 5 runs (largest age 89 ns); compare mutants 9 of 9; hold mutants
       20 of 20; scan shift through 4 and 18 chains (13,509 flops, chain 17 of 116); longest
       chain 788; four-state check; test-mode entry and exit (35 checks); instance clock report
       with every top port group within 6.6 ps of 1.1's
     - 6,318 s
   * - ``make handoff``
     - exit 0: 33 files and the manifest, 156,142,396 bytes, release 1.6, commit eed6528 (the
       checkout stayed clean)
     - 134 s
   * - ``make pcl_top-abstract-timing``
     - exit 0: the top's views of both modes against flat timing, conservative and within the
       bounds on every port
     - 26 s
   * - ``make handoff-liberty-compare`` against the 1.5 hand-off, rebuilt from 86d994e
     - exit 0: no arc added or lost; the engine's arcs and pin attributes unchanged; the top's
       changes and their causes in PCL integration, section Changes from release 1.5
     - 8 s
   * - ``signoff run signoff/pcl_engine.toml --release``
     - SIGNOFF PASS, 29 checks (``lock`` included), with ``--release``; nothing open
     - 858 s
   * - ``signoff run signoff/pcl_top.toml --release``
     - SIGNOFF PASS, 30 checks (``lock``, ``levels`` and ``record`` included), with
       ``--release``; nothing open
     - 1,652 s

From the logs of the two ``--release`` runs::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pcl_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clean run's figures equal the standing build's: the flat timing, clock, hold, SLVT,
utilization, spare and LEF pin reports are the same but for the paths of their folders, the
instance clock report equals the committed one, and the sign-off figures lie within the record
check's 2%. CI (``.ci/run`` in a fresh clone with an empty home folder) passed 10 of 10 steps at
28a7f76, whose sources, bench and scripts eed6528 holds unchanged, and again at b48d8ce, the
commit of this record, in 402 s. After the release steps the
clone's checkout was still clean.

Targets of 1.6
--------------

The before-and-after table against 1.5 is in the record "Ring copies after a ring reset in release
1.6". Every 1.6 target is met, and the copy age bench, which fails on the 1.5 sources, passes.
