Grid-only IR run of pcl_top
===========================

This run set the width and pitch of the M8 and M9 straps of ``pcl_top`` before its first
placement. The top's share of the static drop is 2.5% of the 0.7 V supply (17.5 mV) on each rail,
and the engine's own 0.5% comes on top of it.

What was run
------------

``make -f tools/flow_top.mk pcl_top-grid-ir pcl_top-grid-ir-options`` runs
``flow/pcl_top/grid_ir.tcl`` once for each grid option, in the layout tool and again in OpenROAD.
The script builds the die of the planned floorplan around the early abstract of the placed engine
(159.408 x 125.28 um) and a planned top cell area of 2,100 um2 (14,000 cells at 0.15 um2). That
gives a die of 341.496 x 274.320 um with a spine of 20.52 um. The grid is the flow's own
``flow/pcl_top/pdn.tcl``: M1 and M2 rails, M5 and M6 straps in the spine and channels, M7 straps
of 0.544 um at 10.8 um over the whole die, joined to the engines' M6 supply pins, and the M8 and
M9 meshes of each option. No cells are placed except the taps.

Each engine is modelled as 10 x 10 tiles that carry the M6 supply pins and the obstructions of the
engine's LEF. A tile draws the power of the part of each SRAM that it covers, with the SRAM places
taken from the placed engine's DEF, and its share of the engine's logic power, spread evenly over
the area outside the SRAMs. The top's logic power is drawn through the taps in the spine.

.. list-table:: Planned power at TT, 0.7 V
   :header-rows: 1

   * - Load
     - Power
   * - SRAMs of one engine (3 x 8 mW, 4 x 11 mW)
     - 68 mW
   * - Logic of one engine (22,000 cells)
     - 20 mW
   * - Logic of the top (14,000 cells)
     - 13 mW
   * - Whole die
     - 365 mW

The logic power is an estimate of 0.9 uW a cell at 1 GHz. It takes one cell in five as a flip-flop
that uses about 2 fJ a cycle on its clock pin and its share of the clock tree (DFFHQNx1 at TT has
0.6 to 0.9 fJ of internal energy a cycle and 0.47 fF on its clock pin), and the other cells as
switching in 15% of cycles at about 3 fJ a switch. The first synthesis of the engine has 8,624
cells, of which 2,996 are flip-flops, so the planned counts leave room. The chosen grid was also
run at twice the logic power.

The bumps are on two 40 um arrays, VSS offset from VDD by 20 um in x and in y, with both arrays
centred on the die. Each bump lands on a 16 um pad. The sources of a net are points on each of its
M9 straps whose centre line lies on the pad, one at every M8 strap of the same net that crosses
it there. With straps at 8 um that is nine points a pad. Because the chip's bump array need not
be centred on the block, the chosen grid was also run with both arrays shifted by 10 um in x and
y, which leaves four points a pad. The layer resistances are those of the platform for M1 to M7
and the vias, and 8.4e-3 and 8.9e-3 kohm/um for M8 and M9, the extraction rules' values, which the
platform leaves out.

Figures
-------

Worst static drop of each rail in percent of 0.7 V. Widths and pitches are in um, and the pitch
holds one VDD and one VSS strap.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - layout tool VDD
     - layout tool VSS
     - OpenROAD VDD
     - OpenROAD VSS
   * - 0.8 at 8
     - 0.88
     - 1.72
     - 1.17
     - 1.51
   * - 1.2 at 8
     - 0.76
     - 1.47
     - 1.03
     - 1.30
   * - **1.6 at 8 (chosen)**
     - 0.73
     - 1.33
     - 0.95
     - 1.19
   * - 2.0 at 8
     - 0.71
     - 1.23
     - 0.90
     - 1.11
   * - 1.0 at 5
     - 0.82
     - 1.31
     - 1.09
     - 1.19
   * - 2.0 at 10
     - 1.24
     - 1.50
     - 1.62
     - 1.31
   * - 1.6 at 16
     - 1.27
     - 3.25
     - 1.47
     - 3.03
   * - M8 0.8, M9 1.6, both at 8
     - 0.76
     - 1.56
     - 1.08
     - 1.39
   * - 1.6 at 8, bumps shifted by 10 um
     - 0.89
     - 1.48
     - 1.19
     - 1.32
   * - 1.6 at 8, twice the logic power (458 mW)
     - 1.45
     - 1.39
     - 1.36
     - 1.30

The worst VSS node is on the west edge of a west engine, over a rule bank, where the nearest VSS
pads are 30 um in from the die edge (``u_engine1_tile_0_8`` at 10.1, 255.9 um, 9.3 mV in the
layout tool). The worst VDD node is over the node banks of ``u_engine0`` in OpenROAD (6.6 mV)
and on a spine rail in the layout tool (5.1 mV). At 16 um a pad covers one strap of its net, and at
10 um VDD pads cover one strap and VSS pads two.

Choice
------

M8 and M9 straps are 1.6 um wide at an 8 um pitch, so each net takes 20% of each layer. The worst
figure of the chosen grid over both tools, the shifted bumps and twice the logic power is 1.48%,
which leaves 1.0 point of the 2.5% share. Straps of 2.0 um gain 0.1 point, and narrower ones
lose 0.1 to 0.4 points. The 8 um pitch divides the 40 um bump pitch by an odd number, so that a
VDD pad and a VSS pad see the same three straps when the arrays are centred, and a pad still
covers two straps of its net wherever the array lands. The two meshes carry power only, so their
metal costs no signal track.

Notes
-----

Both tools built the same grid (for the chosen one, 3,008 via arrays from M6 to M7, 2,139 from M7
to M8 and 2,933 from M8 to M9). They agree within 0.25 point on the worst rail of every option but
not on each rail, and the layout tool gives VSS a higher drop than OpenROAD on every option.
Neither was taken as the reference, and the choice uses the higher figure.

The figures hold the top's share only, because the tiles take their current at the engine's pins.
The grid's design rules, its current density and the alignment of the chip's bump array were not
checked. The same source points are written for sign-off by the flow's grid step
(``power_sources.toml`` in the floorplan results), with the generator in ``flow/pcl_top/bumps.tcl``.
The run must be repeated when the engine's abstract or the top's cell count changes the die.
