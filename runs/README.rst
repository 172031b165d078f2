Runs
====

One row a run that reached a stage and decided something. Figures are at SS for setup and at FF
for hold, in ps, with the constraints of the layout flow (1 ns clock, 5% derates, 30 ps setup and
8 ps hold uncertainty). Before the clock tree, clocks are ideal, so hold figures are only a first
look. Overflow is the global router's, or the placer's where the run stopped at placement. Each
record beside this file gives the paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``pcl_engine`` synthesis 1
     - 2ef89ad
     - synthesis
     - met
     - 0
     -
     -
     -
     - 8,657 cells, 1,414 um2 of cells and 7 SRAMs
   * - ``pcl_engine`` placement 1
     - 2ef89ad
     - detailed placement and repair
     - +90.3
     - 0
     - +1.2, ideal clocks
     - 0 (global route probe, 12% usage)
     - not run
     - core 155.088 x 120.960 um, 54% (10,121 um2)
   * - ``pcl_top`` grid-only IR
     - bfe63ae
     - power grid
     -
     -
     -
     -
     - not run
     - die 341.5 x 274.3 um (planned cell area); worst drop 1.48%
   * - ``pcl_top`` placement 1
     - a40a4a7
     - global placement
     - +67.2 (func alone +144.0)
     - 0
     - -3.5, ideal clocks
     - 0.0995 (placer)
     - not run
     - core 333.936 x 272.160 um, 3,743 top cells, 89% with the engines

   * - ``pcl_engine`` placement 2
     - 37484f4
     - detailed placement and repair
     - +71.2
     - 0
     - +1.2, ideal clocks
     - not probed
     - not run
     - 8,631 cells at synthesis, same outline
   * - ``pcl_top`` placement 2
     - 37484f4
     - global placement
     - +69.3 (func alone +119.8)
     - 0
     - +0.4, ideal clocks
     - 0.0989 (placer)
     - not run
     - 3,884 top cells at synthesis
   * - ``pcl_top`` clock trees 1
     - 43c57b1 and the new top flow
     - clock trees and repair
     - +25.1
     - 0
     - -58.6, gated spine registers 124 ps late
     -
     -
     - hold repair stopped at its limit of 1,462 buffers
   * - ``pcl_top`` route 1
     - 43c57b1 and the new top flow
     - detailed route, extracted
     - +114.8 (sign-off +116.9)
     - 0
     - +11.2 (sign-off +11.3)
     - 0 (6.4% usage)
     - 0 (router)
     - 6,181 cells, 923.1 um2, of which 1,100 hold cells (7.5%)
   * - ``pcl_engine`` route 2, full scan and one-cut SRAM vias
     - 8d9a57a
     - sign-off (SIGNOFF PASS)
     - +103.3
     - 0
     - +12.2
     - 0
     - 0 (router and deck)
     - 1,966.9 um2 of cells, 9.90% hold buffers
   * - ``pcl_top`` route 2, balanced spine, centre-line straps, full scan
     - eedbb0f
     - sign-off (all checks pass; DRC failed only on the stale M4.W.3 row)
     - +43.5 (flat +53.5 at 81fb5d7)
     - 0
     - +6.6 (flat +5.0 at 81fb5d7)
     - 0
     - 0 (router and deck)
     - 966.3 um2 of top cells, 7.94% hold buffers
   * - ``pcl_top`` 1.1 strap ECO on the rebuilt 1.0 routed top
     - 380c278
     - sign-off (SIGNOFF PASS, frozen 26 cells added, 2 removed, 0 moved, 45 nets rerouted)
     - +43.5 (flat +53.5)
     - 0
     - +6.5 (flat +5.0)
     - 0
     - 0 (router and deck)
     - 969.2 um2 of top cells, 7.91% hold buffers
   * - ``pcl_top`` 1.2, straps from the sources
     - a2174d4
     - sign-off (SIGNOFF PASS at both levels, own checks pass)
     - +40.6 (flat +38.9)
     - 0
     - +6.8 (flat +6.8)
     - 1
     - 0 (router and deck)
     - 965.4 um2 of top cells, 7.11% hold buffers
   * - ``pcl_engine`` 1.2, hold repair at its causes (trial E6)
     - 806dfa2
     - sign-off (SIGNOFF PASS, recorded at 4a41ca2)
     - +106.0
     - 0
     - +9.5
     - 0
     - 0 (router and deck)
     - 1,787.1 um2 of cells, 2.11% hold buffers
   * - ``pcl_top`` 1.2, hold repair at its causes (trial T9)
     - 806dfa2
     - sign-off (SIGNOFF PASS, recorded at 4a41ca2)
     - +33.0 (flat +35.0)
     - 0
     - +12.4 (flat +7.7)
     - 0
     - 0 (router and deck)
     - 936.0 um2 of top cells, 6.08% hold buffers, 2.57% over the block
   * - ``pcl_top`` 1.3, spine flops shared over the engine chains, reset bypass cells (run 3)
     - 48253c5
     - sign-off (SIGNOFF FAIL on ``equiv`` and ``rtl``, since passed with the configuration's fix)
     - flat +31.7
     - 0
     - flat +11.0 func, +2.6 shift
     - 0
     - 0 (router)
     - 943.4 um2 of top cells, 6.89% hold buffers, 2.66% over the block
   * - ``pcl_top`` 1.3, ring delay chain aimed at its own mean and sized
     - 7456047
     - sign-off with ``--record`` (28 passed; ``levels`` and ``record`` failed only on their
       pending rows, since removed), own checks pass
     - +60.3 (flat +62.7)
     - 0
     - +6.8 (flat +9.9 func, +2.6 shift)
     - 0
     - 0 (router and deck)
     - 946.9 um2 of top cells, 6.86% hold buffers, 2.66% over the block
   * - ``pcl_engine`` 1.4, spare clusters, first sign-off
     - 00871db
     - sign-off (SIGNOFF FAIL: the bench did not build, the ID wrapper missing from the engine's
       bench list)
     -
     -
     -
     -
     -
     -
   * - ``pcl_engine`` 1.4, spare clusters
     - 86172e3
     - sign-off with ``--record`` (SIGNOFF PASS), own checks pass
     - +71.1
     - 0
     - +7.4
     - 0
     - 0 (router and deck)
     - 1,817.1 um2 of cells, 2.14% hold buffers, 12 spare clusters (1.89%)
   * - ``pcl_top`` 1.4, spare clusters, ID tie pairs, ``scan_en`` held from ``ring_clk``
     - 86172e3
     - sign-off with ``--record``, own checks pass
     - +8.7 (flat +18.5)
     - 0
     - +11.1 (flat +7.5 func, +7.5 shift)
     - 0
     - 0 (router and deck)
     - 964.3 um2 of top cells, 6.73% hold buffers, 2.68% over the block, 8 spare clusters (2.06%)
   * - ``pcl_top_eco`` 1.5, attempt 1: every changed net routed again, ``ID`` nets on M2
     - working copy before 7d40bc3
     - scratch routing, refused by the stage's layer check
     -
     -
     -
     - 0
     - 0 (router); 9 shapes of the ``ID`` nets outside M2
     - no cell added
   * - ``pcl_top_eco`` 1.5, attempt 2: enables from the nets of the nearest registers
     - working copy before 7d40bc3
     - finish; the mask list failed (M5 to M7 and V4 to V6 changed)
     - +11.3 (flow)
     - 0
     - +6.7 (flow)
     - 0
     - 0 (router)
     - 11 spares wired, no cell added
   * - ``pcl_top_eco`` 1.5, attempt 3: signals from nets wired on M1 to M4
     - 7d40bc3
     - sign-off (SIGNOFF FAIL: ``design``, 14 bench runs against 12, and ``record``, 1.1's
       figures); own checks pass
     - +8.7 (flat +18.5)
     - 0
     - +11.1 (flat +7.5 func, +7.5 shift)
     - 0
     - 0 (router and deck)
     - 30 nets rerouted, masks M1 to M4 and V1 to V3
   * - ``pcl_top_eco`` 1.5, attempt 4: the hold cases at the end of two runs
     - e395f58
     - sign-off with ``--record``, own checks pass
     - +8.7 (flat +18.5)
     - 0
     - +11.1 (flat +7.5 func, +7.5 shift)
     - 0
     - 0 (router and deck)
     - 964.2 um2 of top cells, 30 nets rerouted, masks M1 to M4 and V1 to V3
   * - ``pcl_engine`` 1.6, rebuilt from the 1.4 sources
     - 9d9b5c5
     - sign-off, own checks pass
     - +71.1
     - 0
     - +7.4
     - 0
     - 0 (router and deck)
     - 1,817.1 um2 of cells, 2.14% hold buffers
   * - ``pcl_top`` 1.6, 1.5 sources with the handshake reset mended, new layout
     - 9d9b5c5
     - sign-off with ``--record``, own checks pass
     - +21.0 (flat +28.1)
     - 0
     - +7.8 (flat +7.5 func, +7.5 shift)
     - 0
     - 0 (router and deck)
     - 968.3 um2 of top cells, 6.89% hold buffers, 2.70% over the block, 8 spare clusters (2.04%)

The second placements followed the change that put every register with an asynchronous reset on
the free-running clock (see the README's results). The engine's worst path is still the L1
address stage, and the top's the ``scan_en`` fan-out into the engines.

Records: ``pcl_engine_first_pass.rst`` (synthesis and placement of the engine),
``pcl_top_grid_ir.rst`` (M8 and M9 sizing), ``pcl_top_placement.rst`` (top floorplan and
placement) and ``pcl_top_clock_route.rst`` (scan, clock trees and routing of the top).

``pcl_engine_route.rst`` records the engine's clock tree, routing, IR sources and its full sign-off
run (SIGNOFF PASS, 2305d75), and ``pcl_top_clock_route.rst`` the top's scan, trunk and routing.
The top's first full sign-off run (35569fc) passed 25 checks and failed structure, crossings, IR
on VSS (3.77%) and DRC rule M4.W.3. Die and core areas: engine 159.408 x 125.280 um and
155.088 x 120.960 um, top 336.096 x 274.320 um and 333.936 x 272.160 um.

``pcl_closure.rst`` records the closure of every class that the first full pass left open, and
``pcl_top_ir.rst`` the cause and fix of the VSS drop. ``pcl_clean_run.rst`` records the run of
``make signoff`` from a clean checkout, and ``pcl_top_abstract.rst`` the top's own abstract
against flat timing. ``instance_clock_report.txt`` is generated by ``make instance-clock-report``.
``pcl_release_1.0.rst`` records the release runs of 1.0 at 6e81784.
``pcl_top_eco_1.1.rst`` records the ECO of release 1.1 on the rebuilt 1.0 top, and
``instance_clock_report_1.1.txt`` is the instance clock report of its database, generated by
``make checks-eco``.
``pcl_release_1.1.rst`` records the release runs of 1.1 at 91e0e1a.
``pcl_fold_1.2.rst`` records the first build of release 1.2, with the strap change in the sources.
``pcl_hold_causes_1.1.rst`` classes the hold buffers of the 1.1 databases by cause and measures the
repair's estimate against extraction; ``pcl_hold_recovery_1.2.rst`` records the trials of release
1.2 that followed, failed ones included, and ``pcl_release_1.2.rst`` the release runs of 1.2 with
the before-and-after table against 1.1. ``instance_clock_report.txt`` is now 1.2's, beside 1.1's.
``pcl_test_logic_1.3.rst`` records the first build of release 1.3, with the top's chains shared out,
the reset bypass cells and the crossing entries of the resets before and after, and the second
build, with the ring's delay chain aimed at its own mean and the port comparison's ends left out.
``pcl_release_1.3.rst`` records the release runs of 1.3 at 2164ea7, with the before-and-after
table against 1.2. ``instance_clock_report.txt`` is now 1.3's, beside 1.1's.
``pcl_spares_1.4.rst`` records the first build of release 1.4, with the spare clusters, the ID tie
pairs, the hold of ``scan_en`` from ``ring_clk``, the trace of the one hold cell of 1.3 without a
class, and the before-and-after table against 1.3. ``instance_clock_report.txt`` is now 1.4's.
``pcl_release_1.4.rst`` records the release runs of 1.4 at 0621a55.
``pcl_top_eco_1.5.rst`` records the metal-only change of release 1.5 on the rebuilt 1.4 top, with
its attempts and the before-and-after table against 1.4, and ``instance_clock_report_1.5.txt`` is
the instance clock report of its database, generated by ``make checks-eco``.
``pcl_top_setup_trace_1.4.rst`` traces the top's setup loss from 1.3 to 1.4 on both layouts.
``pcl_release_1.5.rst`` records the release runs of 1.5 at 86d994e.
``pcl_ring_copies_1.6.rst`` records the mend of the ring copies after a ring reset, its test, and
the first build of release 1.6, a new layout of the top from the 1.5 sources, with the
before-and-after table against 1.5. ``instance_clock_report.txt`` is now 1.6's.
``pcl_release_1.6.rst`` records the release runs of 1.6 at eed6528.
