Static drop of pcl_top at sign-off
==================================

The top's share of the static drop is 2.5% of the 0.7 V supply on each rail, and the engine's own
run adds 0.46% (VDD) and 0.44% (VSS) to it, within the 3% that the two levels may use together.
The first full sign-off run of ``pcl_top`` read::

    drop/VDD pass 1.9629 % (at most 2.5), 13.7 mV at u_engine1 (80.784, 210.393)
    drop/VSS fail 3.7694 % (at most 2.5), 26.4 mV at u_engine3 (255.312, 210.009)

Cause
-----

The check draws each engine's 94.2 mW (134.6 mA a rail) through a single node per supply pin, and
joins that node to the middle of each of the engine's 23 M6 pins of the net. These midpoints lie
on the engine's centre line, x = 80.784 um in the west column (R0) and 255.312 um in the east
column (MY). The top's M7 straps alternate VDD and VSS at 5.4 um, with a VDD strap on the die's
axis, and the engine centres are 87.264 um (8.08 pitches) from that axis. On both columns a VDD
strap therefore lies 0.864 um from the centre line (81.648 and 254.448 um), while the nearest VSS
straps lie 4.536 and 6.264 um away (76.248 and 87.048 um in the west, 259.848 and 249.048 um in the
east). The mirror of the east column changes the side, not the distances.

The M6 pins are 0.288 um wide, 1.32 ohm/um at the check's 0.38 ohm a square. On the worst pin,
3.22 mA crossed 4.536 um of VSS pin (19.3 mV), against 5.94 mA over 0.864 um of VDD pin (6.8 mV).
The rest of the path was the same on both rails, 7.1 mV for VSS and 7.0 mV for VDD, from the
first M7 via up to the bumps. The meshes themselves are alike: every crossing of a net's M7, M8
and M9 straps has its via, and each engine's pins meet 15 VDD and 14 VSS straps (345 and 322 via
arrays). The bumps differ only in detail. VDD has 63 pads and 525 source points, VSS 64 pads and
480 points, because the VSS rows at y = -2.84 and 277.16 um lie half off the die and give one
point a strap. The engine centre lines lie under VDD pad columns, 1.1 um from a VDD source point
and 6.8 um from the nearest VSS one, which keeps a share of the VSS drop after the fix.

Fix
---

M7 over the engines carries no signal: all 1,438 signal segments on M7 lie in the spine (x 150 to
180 um). The grid therefore gets three more M7 straps, 0.544 um wide, on each engine column, in
``flow/pcl_top/pdn.tcl``. A VSS strap mirrors the VDD strap about the centre line, and one strap
of each net stands 0.2 um outside that pair, so that each net reaches the line from both sides
(0.864 and 1.608 um). In the west column they are VDD at 79.176, VSS at 79.920 and VSS at
82.392 um, and in the east column VSS at 253.704, VSS at 256.176 and VDD at 256.920 um. They are
joined to the engine pins by 49 via arrays and to the M8 straps by 34 or 35 each, with the same
cut pitches as the rest of the grid. M8, M9, the bumps and the source points are unchanged, and
the source points were written again by the flow's generator, identical to those in
``signoff/pcl_top.power.toml``.

Each candidate was measured on a copy of the routed database, with both supply nets' wiring and
pins removed and the grid rebuilt by the edited script. The unchanged script rebuilt the original
grid shape for shape.

.. list-table:: Worst static drop, check's figure at the engines' 94.2 mW each
   :header-rows: 1

   * - Run
     - M7 straps added on each engine column
     - VDD
     - VSS
   * - first full sign-off run
     - none
     - 1.96% (13.7 mV)
     - 3.77% (26.4 mV)
   * - so-ir-1
     - one VSS, mirrored
     - 1.96% (13.7 mV)
     - 2.11% (14.8 mV)
   * - so-ir-2 (chosen)
     - one VSS mirrored, one of each net outside
     - 1.37% (9.56 mV)
     - 1.83% (12.8 mV)

With the engine's own drop, the chosen grid uses 1.83% of VDD and 2.27% of VSS against 3%.

Notes
-----

The check's point load on each pin is harsher than the engine draws, since the engine's own grid
spreads its current along the pins. The fix answers the check's model, and adds little metal
where no signal runs. The pending row ``pcl_top:ir:drop/VSS`` fails both runs, because nothing
fails under it any more, and must be removed with this change.

The DRC deck ran once on a GDS streamed from the chosen grid (so-drc-2, 191 of the die's 952
windows, which hold parts of each of the six new straps). It reads as the first full run: the GDS
matches the database, and only the open M4.W.3 (20,005 markers in the top's routing) fails. Of
the rules that stock blocks also break and that are not judged, V6.M7.AUX.2 rose from 16,500 to
17,877 markers and V7.M8.AUX.2 from 60,920 to 66,021. These are the same markers that every via
of the existing grid already gives.

Not run: the floorplan and later stages of the flow with the new script, the grid-only run of
``flow/pcl_top/grid_ir.tcl`` (its tile model has no single engine to add straps to), the routing,
LVS and the other sign-off checks.
