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
