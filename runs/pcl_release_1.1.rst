Release 1.1 runs
================

Release 1.1 is commit 91e0e1a. On a fresh clone of that commit, with ``build/`` linked to an
empty folder, ``make signoff`` ran once, then ``make handoff`` and ``make
pcl_top-abstract-timing``, then ``signoff run signoff/LEVEL.toml --release`` on each
configuration with its own ``--out``. The runs started at 00:09 UTC and ended at 01:04 UTC on
2026-12-24.

``make signoff`` rebuilt ``pcl_engine`` and the 1.0 ``pcl_top`` from their sources, applied the
patches in ``eco/`` to a copy of the sources, ran the ECO on the rebuilt 1.0 routed top, signed
off the three configurations one after another, and ran the own checks on the 1.0 top and on the
ECO database.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - exit 0: SIGNOFF PASS at ``pcl_engine`` (29 checks), ``pcl_top`` (30) and ``pcl_top_eco``
       (31), every own check passes on both top databases, the ring pair passes and 9 of 9
       compare mutants are caught
     - 1,949 s
   * - ``make handoff``
     - exit 0: 27 files, 159,963,490 bytes, manifest of release 1.1 at commit 91e0e1a
     - 75 s
   * - ``make pcl_top-abstract-timing``
     - exit 0: every port of the top's view within its bound below flat timing, the same table as
       in the record "Abstract of pcl_top against flat timing"
     - 12 s
   * - ``--release``, ``pcl_top_eco``
     - SIGNOFF PASS, 31 checks passed
     - 492 s
   * - ``--release``, ``pcl_engine``
     - SIGNOFF PASS, 29 checks passed
     - 263 s
   * - ``--release``, ``pcl_top``
     - SIGNOFF PASS, 30 checks passed
     - 471 s

Excerpt of the ECO's release run::

  PASS  frozen       9 of 9 items passed, 35 s
  PASS  equiv        6 of 6 items passed, 39 s
  PASS  crossings    14 of 14 items passed, 45 s
  PASS  rtl          6 of 6 items passed, 51 s
  PASS  coverage     3 of 3 items passed, 147 s
  PASS  gatesim      24 of 24 items passed, 156 s
  PASS  ir           2 of 2 items passed, 209 s
  PASS  mutants      2 of 2 items passed, 297 s
  PASS  drc          3 of 3 items passed, 490 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pcl_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Own checks of the same ``make signoff``::

  scan pcl_engine: pass, 4 chains, 2996 flops, ..., 0 flops off the chains
  scan pcl_top: pass, 18 chains, 13508 flops, ..., 4 flops off the chains     (1.0 database)
  xcheck netlists: pass, 1910 cycles, 1779 results, 1479 hits, no unknown output
  scan pcl_top: pass, 18 chains, 13508 flops, ..., 4 flops off the chains     (ECO database)
  xcheck netlists: pass, 1910 cycles, 1779 results, 1479 hits, no unknown output
  ring pair: RING PAIR PASS: 66 frames, each answered by its node alone
  compare mutants: 9 of 9 caught

The ECO's report gave 26 cells added, 2 logic cells removed, 18 fill cells displaced and 0 router
violations, as in the record "ECO of release 1.1". The flat timing, clock, hold buffer, SLVT and
utilization reports of both databases are identical to those of that record, so every figure of
the README's table holds for 1.1.

An earlier clean run, at commit a48ae24, failed the ECO's size, equivalence, gate simulation and
record checks, because ``make signoff`` did not build the resynthesised netlist that they read
(``files.synth: there is no file build/pcl_top_eco/synth/synth.v``). The ECO database and every
other check were the same. Commit 91e0e1a makes ``make signoff`` build it, and that run was
stopped.

The same limits apply as for 1.0: the DRC deck ran on a sample of windows, LVS extracted no
devices, and SRAM timing and power are estimates from typical-only views.
