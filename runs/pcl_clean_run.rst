Clean run of make signoff
=========================

``make signoff`` was run once from a fresh clone of commit 81fb5d7, with ``build/`` linked to an
empty folder. It rebuilt both levels from the RTL to GDS, ran the sign-off command on each level
and then the project's own checks, and ended with exit status 0 after 2,046 s (34 minutes) on
four flow threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold (sign-off)
     - IR, VDD and VSS
     - Power
   * - ``pcl_engine``
     - SIGNOFF PASS, 29 checks passed
     - +103.3 ps, +12.2 ps
     - 0.464%, 0.472%
     - 94.4 mW
   * - ``pcl_top``
     - SIGNOFF PASS, 30 checks passed
     - +43.5 ps, +6.6 ps (engines by their views)
     - 1.37%, 1.83%
     - 382.2 mW

Excerpt of the engine's report::

  PASS  slack        48 of 48 items passed, 78 s
          note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
  PASS  drc          3 of 3 items passed, 480 s
          note: the deck ran on 42 of the die's 208 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 669 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcl_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpt of the top's report::

  PASS  crossings    14 of 14 items passed, 80 s
  PASS  clocks       16 of 16 items passed, 244 s
  PASS  gatesim      20 of 20 items passed, 272 s
  PASS  ir           2 of 2 items passed, 431 s
  PASS  mutants      2 of 2 items passed, 533 s
  PASS  drc          3 of 3 items passed, 1007 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks on the same run::

  scan pcl_engine: pass, 4 chains, 2996 flops, 1562 clocks, lengths 749 749 749 749, 0 flops off the chains
  scan pcl_top: pass, 18 chains, 13508 flops, 2882 clocks, ..., 4 flops off the chains
  xcheck netlists: pass, 1910 cycles, 1779 results, 1479 hits, no unknown output
  func SS setup +53.5, func FF hold +5.0, shift SS setup +570.6, shift FF hold +5.0
  insertion 582.4 ps (SS), skew 65.2 ps, register arrival spread 39.2 ps (SS) and 28.2 ps (FF)
  hold buffers 9.68% of the block, SLVT 0.92%, utilization within its outline

Every own-check report and the instance clock report of the clean run are identical to those of
the closure build in the working folder, and every recorded figure is within the record check's
2%, so the flow repeats exactly with pinned threads.

Not covered: the DRC deck ran on a sample of windows (42 of 208 in the engine, 191 of 952 at the
top), as the sign-off command draws them. LVS traces metal and vias to the cells' pins and
extracts no device, because the kit has no LVS deck. The SRAMs' timing and power come from
typical-only views, so those figures are estimates.
