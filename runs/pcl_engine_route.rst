Clock tree, routing and sign-off of pcl_engine
==============================================

These runs took the placed engine through its clock tree, routing, GDS and its views with
``make pcl_engine-views`` on four threads, and ran the sign-off command on the result. Each stage
takes under a minute, and the whole engine reaches GDS in about two and a half minutes.

Clock tree
----------

The bank clock pins get a pin latency of -30 ps before the tree is built, and the tree builder
builds that latency as skew and removes it. The register tree's skew is bounded at 40 ps. The
clock wires are estimated on M5. After the tree the constraints are read again, so that the port
budgets count from the new mean arrival, and timing is repaired at both corners with a hold margin
of 15 ps.

.. list-table:: Clock arrivals from the port, flow estimate after the tree, ps
   :header-rows: 1

   * - Corner
     - Registers, min to max
     - Register spread
     - Bank pins, mean
     - Bank lead
   * - SS
     - 311.1 to 317.4
     - 6.4
     - 285.0
     - 28.5
   * - FF
     - 136.7 to 146.1
     - 9.4
     - 133.2
     - 9.1

The arrivals include about 23 ps of the port's driving cell, which the views leave out. The lead
meets the planned 30 ps at SS and shrinks to 9 ps at FF, as the specification expects. Hold repair
at the tree and at global route placed 1,636 buffers, mostly on scan links between neighbouring
flops, which is 7.1% of the engine's cell area.

Power grid
----------

The first IR check fed the engine at the points of its M6 straps under the bump pads, as if no
top grid lay between. It read 2.30% on VDD and 2.68% on VSS, which is the drop of the top's M7 to
M9 as well. The engine is fed by the top's M7 straps where they cross its M6 pins, so the sources
were moved to those crossings (``flow/pcl_engine/sources.tcl``), and the top's check judges the
path from the bumps to M7. That run read 0.648% and 0.651%, with the worst points at the banks.
The banks draw 68 mW through thin M4 stripes, and logic alone dropped 2.0 mV (0.28%). The SRAM
grid's M5 straps went from 0.12 um at 2.7 um to 0.216 um at 1.35 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - SRAM M5 straps
     - Drop
   * - 1
     - M6 under the bump pads
     - 0.12 um at 2.7 um
     - 2.30% VDD, 2.68% VSS
   * - 2
     - M6 under the top's M7 straps
     - 0.12 um at 2.7 um
     - 0.648% VDD, 0.651% VSS
   * - 3
     - M6 under the top's M7 straps
     - 0.216 um at 1.35 um
     - 0.459%

The wider straps cost the clock tree 19 ps of insertion, since more of M5 over the banks is taken.

Sign-off
--------

The first full run failed only ``gatesim``: every run from an all-ones start stopped at 1 ns on
the sequencer's ``queue_not_overrun`` assertion, because the reset synchroniser powered up
released and the bench's reset, low from time zero, gave the asynchronous reset no edge. The
testbench's resets now start high and fall at time zero. The next full run passed every check but
``record``, which wanted a first row in ``runs/signoff.csv``, and the run with ``--record`` gave::

    PASS  slack        48 of 48 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS pcl_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off figures of the routed engine
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS
     - +154.5 ps
   * - Hold slack, func at FF
     - +14.1 ps
   * - Clock latency at SS, skew, port skew
     - 270.7 ps, 10.5 ps, 6.3 ps
   * - Die and core
     - 159.408 x 125.280 um (19,971 um2), 155.088 x 120.960 um (18,759 um2)
   * - Cells placed, cell area, utilization
     - 11,499, 1,911.9 um2, 55.0%
   * - Power and IR drop
     - 94.2 mW (87.8 mW in the banks), 0.459%
   * - Router violations, DRC
     - 0, 0

The bank timing rests on the typical-only SRAM views with a 10% derate, so slack on paths through
the banks and the banks' power are estimates.
