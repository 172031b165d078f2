Scan, clock trees and routing of pcl_top
========================================

These runs took the top from its floorplan to a routed database and GDS with ``make
pcl_top-finish``, on four threads, around the routed engine's views. They decided the scan
chains at the top, the build of the clock trunk and the balance of the spine's tree, and the hold
repair. Each stage starts from the database of the stage before it, so a change reran only the
stages from the one it touched.

Scan
----

The 1,262 plain flops of the spine became scan flops after the floorplan. The 266 flops with an
asynchronous reset keep their cells and stay off the chains, and every synchroniser stage is one
of them. After a first plain global placement the chains were stitched by location. Each engine's
four chain outputs now drive ``scan_out[4k+i]`` through the buffers that had tied the ports low,
and the tie cell went with the last of them.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 15
     - ``clk``
     - inside the engines
   * - 16
     - ``clk``
     - 1,236, north along the west half of the spine and back along the east half
   * - 17
     - ``ring_clk``
     - 26

``scan_en`` has a buffer tree from placement on, with 27 to 29 scan enables on each leaf net.

Clock trees
-----------

The trunk has eight stages of ``BUFx12f_ASAP7_75t_L`` about 43 um apart, from (2.08, 6.48) along
the south channel and up the spine axis to the tap at (168.05, 142.57), midway between the engine
clock pins. Each branch has two stages, one at the tap and one 37.85 um towards its engine. The
tree builder then made trees on 29 nets: the spine's gate and register nets, the outputs of the
26 clock gates, and ``ring_clk``.

In the first tree the spine's registers behind clock gates came 124 ps after the plain ones (332
to 456 ps at SS), because each gate and its own tree add a level that the builder does not
balance across the nets it is given. Hold repair then stopped at its limit of 1,462 buffers with
the input ports still missing by 58.6 ps at FF::

    Startpoint: key_tuple[57] (input port clocked by clk)
    Endpoint: key_stage_tuple[57]$_DFF_P_
     222.29  222.29   clock network delay (propagated)
     292.82  292.82   clock network delay (propagated)
             -58.59   slack (VIOLATED)

The fix splits the spine's sinks onto a gate net and a register net below one head buffer, and
after the tree delays each group of registers (behind one gate, or behind none) by buffers at its
entry to the latest group. The head is then delayed until the spine's mean arrival at SS is the
engine pin arrival plus the engine's own insertion. In the last run that took 52 buffers and left
the spine's registers within 40 ps of each other at SS.

Global route
------------

At global route the layout tool's repair added 1,134 buffers to nets into and over the engines
against switching neighbours, which no limit of the design asks for. That cure is turned off for
the top in the tool's own settings. Hold repair then placed 1,204 buffers, 104 um2 or about a tenth
of the cell area, because the weak-cell pattern of the cells left out also barred the kit's hold
cells. With the hold cells (``HB*xp67``) freed, the same repair took 854 cells and 55 um2.

Shift mode
----------

The first sign-off run failed hold in mode ``shift`` only, at 1,257 endpoints. There ``scan_en``
is also launched from ``ring_clk``, whose tree reached its registers at 110 ps against the 437 ps of
the ``clk`` registers::

    fail hold/shift/SS: -0.24666 ns (at least 0), scan_en to u_crossing.snapshot_counts[0]$_DFF_P_/SE;
         1257 of 4861 endpoints miss, by 128.7 ns in all

``ring_clk``'s tree now starts behind 12 delay buffers, so that its registers' mean arrival at SS
is the spine's.

Far inputs
----------

On the extracted wires one hold check then missed by 1.2 ps at FF, from ``ring_in_data[3]`` into
the ring node's input register. The global route's estimate had it at +10.5 ps, because it counts
the 130 um input wire 12 ps slower than extraction does. After the global route's repair, the
flow now holds every path from a port to a register more than 50 um away to 20 ps, with hold
cells ahead of the register. That takes 8 or 9 cells, all on the ring inputs.

Engine views
------------

The engine's views were written again from its routed layout while these runs went on. The
engine's own insertion at SS grew from 127 to 186 ps (earliest and latest sink) to 150 to 202 ps,
so the spine's aim moved by about 20 ps. The timed stages now follow the engine's views, and the
figures below are from the last run, placed again on those views.

Results
-------

Setup is at SS and hold at FF, in ps, with the flow constraints (``scan_en`` free). Cells exclude
the 2,393 taps and the fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - global placement, ideal clocks
     - +87.3
     - 0
     - +17.1
     -
     -
     - 5,208
     - 834.4
   * - clock trees and repair
     - +69.4
     - 0
     - +8.4
     -
     -
     - 5,525
     - 884.1
   * - global route and repair
     - +105.1
     - 0
     - +12.9
     - 0 (6.4% usage)
     -
     - 6,181
     - 923.1
   * - detailed route, fill, extracted
     - +114.8
     - 0
     - +11.2
     - 0
     - 0
     - 6,181
     - 923.1

The final database has 1,100 hold cells (69.6 um2, 7.5% of the cell area) and 27 SLVT cells. Most
hold cells stand on the key and update inputs, whose minimum delay of 0 counts from a reference
register with the 5% derates and no credit for the shared trunk, and on the engine results into
the merge.

.. list-table:: Clock arrival on the extracted wires, ps
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - Engine clock pins (four branches)
     - 235.5 to 236.7
     - 147.3 to 148.1
   * - Engine sinks behind them, from the engine's views
     - 391.8 to 444.9
     - 232.8 to 259.1
   * - Spine registers on ``clk``
     - 396.3 to 435.9, mean 416.6
     - 237.0 to 262.8, mean 250.7
   * - Registers on ``ring_clk``
     - 408.9 to 410.6
     - 241.5 to 243.3

The trunk and branch take 237 ps of their 300 ps budget, and the latest sink is reached at 445 ps
against the 595 ps limit. At SS the spine's registers lie within 40 ps of each other and their
mean is within 2 ps of the middle of the engines' sinks. The domain's sinks, SRAM pins included, lie
within 53 ps.

Sign-off
--------

``signoff run signoff/pcl_top.toml --only slack,electrical,clocks`` on the final DEF passed all
three groups, with the engines timed by their views, not flat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - +116.9 ps (func, SS)
   * - Hold slack, worst
     - +11.3 ps (FF)
   * - Mean clock arrival at SS, ``clk`` and ``ring_clk``
     - 417.7 ps, 409.1 ps
   * - Clock skew and port-register skew
     - 39.9 ps, 20.1 ps
   * - Clock slew at typical
     - 24.3 ps
   * - Slew, capacitance and port buffers
     - 13 of 13 items met

A second run with ``--only placement,macros,grid,routing,antenna`` passed placement, macros, grid
and routing (no router marker, open or short, 107,950 um of signal wire), and found antenna not
applicable to the kit.

Open
----

Flat timing across both levels with extracted parasitics has not been run, and power, drop, DRC
and LVS have not run on the routed top. The engine's register arrivals behind its pin are known
here only as the earliest and latest sink of its views, so the 50 ps spread of register arrivals
over the domain is checked only for the spine.
