Release 1.0 runs
================

Release 1.0 is commit 6e81784. On a fresh clone of that commit, with ``build/``
linked to an empty folder, ``make signoff`` ran once, then ``make handoff``, then
``signoff run signoff/LEVEL.toml --release`` on each level with its own ``--out``. The runs started
at 19:06 UTC and ended at 20:06 UTC on 2026-12-23.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - exit 0: SIGNOFF PASS at ``pcl_engine`` (29 checks) and ``pcl_top`` (30 checks), every own
       check passes
     - 2,067 s
   * - ``make handoff``
     - exit 0: 27 files, 159,724,869 bytes, manifest at commit 6e81784
     - 68 s
   * - ``--release``, ``pcl_engine``
     - SIGNOFF PASS, 29 checks passed
     - 563 s
   * - ``--release``, ``pcl_top``
     - SIGNOFF PASS, 30 checks passed
     - 904 s

Excerpt of the engine's release run::

  PASS  gatesim      18 of 18 items passed, 364 s
  PASS  drc          3 of 3 items passed, 381 s
  PASS  ir           2 of 2 items passed, 559 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcl_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpt of the top's release run::

  PASS  crossings    14 of 14 items passed, 57 s
  PASS  coverage     3 of 3 items passed, 225 s
  PASS  ir           2 of 2 items passed, 356 s
  PASS  mutants      2 of 2 items passed, 423 s
  PASS  drc          3 of 3 items passed, 900 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks of the same run::

  scan pcl_engine: pass, 4 chains, 2996 flops, ..., 0 flops off the chains
  scan pcl_top: pass, 18 chains, 13508 flops, ..., 4 flops off the chains
  xcheck netlists: pass, 1910 cycles, 1779 results, 1479 hits, no unknown output

The flat timing, clock, hold buffer, SLVT and utilization reports are identical to those of the
closure build and of the clean run at 81fb5d7, so every figure of the README's table holds for
1.0. The same limits apply as in the clean run's record: the DRC deck ran on a sample of windows,
LVS extracted no devices, and SRAM timing and power are estimates from typical-only views.
