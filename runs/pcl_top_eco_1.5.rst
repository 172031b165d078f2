Count hold in release 1.5, a metal-only change of the 1.4 top
=============================================================

Release 1.5 wires ``CONTROL`` bit 1 (``hold_copies``) from 11 spare cells of the routed 1.4 top
and moves two ``ID`` nets to the other cell of their tie pairs (PCL specification, section
Release 1.5). The start is the 1.4 top that make rebuilds from 0621a55's sources, whose sign-off
was repeated on this machine first (SIGNOFF PASS at ``pcl_engine`` and ``pcl_top``, with every own
check passing). The stage is ``make pcl_top_eco-finish``, and its sign-off configuration is
``pcl_top_eco``.

Attempts
--------

The first three attempts ran on the working copy before 7d40bc3, with the logic and spares as
committed there. Each took under a minute from the logic step to the mask list.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Result
     - Decision
   * - 1
     - every changed net's wire taken off and routed again, the two ``ID`` nets on M2 alone
     - refused by the route stage: ``_02127_`` and ``_02164_`` had 9 new M3 shapes and V2 vias
       outside M2, as the ``ID`` loads lie rows away from the tie cells and M1 and M2 cannot
       leave the row
     - an ``ID`` net keeps its wiring, and its M1 to M2 via moves 0.162 um along its M2 wire to
       the partner cell's output bar (``move_id_vias.py``)
   * - 2
     - clock, reset and scan enables taken from the nets of the nearest registers:
       ``clknet_leaf_1_ring_clk``, ``net1343``, ``net1422`` and ``net1433``
     - routing clean (0 violations) and every other net unchanged, but the mask list failed:
       M5, M6, M7 and V4 to V6 changed (68, 26 and 18 shapes and 45, 22 and 22 vias removed), since
       those four nets were wired up to M5 or M7 and came back on M2 to M4
     - a signal is taken from the nearest net of it that is wired on M1 to M4 only:
       ``clknet_leaf_2_ring_clk`` (a sink 1.7 um from the flop), ``net1341`` (2.7 um), ``net1418``
       (14.1 um) and ``net1431`` (4.6 um)
   * - 3
     - as committed at 7d40bc3
     - 28 nets routed in 2.3 s, 0 violations; 6,457 of 6,457 other nets unchanged; masks M1 to M4
       and V1 to V3 only; the sign-off run failed ``design`` (the bench had 14 runs, the check
       allows 12) and ``record`` (the figures of 1.1's ECO were still recorded), and passed the
       other 29 checks, ``frozen`` and ``goals`` among them
     - the new bench cases go on at the end of runs ``ring`` and ``ring_reset``; the run is
       repeated with ``--record``
   * - 4
     - bench of e395f58
     - see below
     -

The router's layer range is not a hard bound, so the route stage checks every new shape against
its net's range and fails otherwise. In attempt 1 that check, not the router, stopped the run.

Sign-off and own checks
-----------------------

Lines from the sign-off run of attempt 4 and the own checks (``make checks-eco netsim-eco``):

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30
   changed masks: M1 M2 M3 M4 V1 V2 V3
   wiring check: 6457 of 6457 other nets the same, 30 of 30 listed nets within their layers
   change paths: PASS (11 cells, every path at 0 ps or more)
   largest change outside ring_*: 0.1 ps
   chain 17 of the ECO top: pass, 116 flops
   LEF view against its reference ... 324 pins and the obstructions, 855 rectangles, compared  PASS

The worst new paths are hold at FF into ``spare_1_reset_flop`` (+47.7 ps, its own QN through the
AOI22 and the scan multiplexer) and, in ``shift``, from ``scan_en`` into it (+79.1 ps at SS). No
hold cell was needed.

The path that section 5 of the change's plan asks to keep, ``upd_ctrl[2]`` into
``u_sequencer.queue_entry[14]``, reads +8.7 ps at SS in both sign-off runs (data arrival 1.4347
and 1.4348 ns), and +14.3 ps in the path trace on the flow's parasitics on both tops (record
"Setup loss of the top from release 1.3 to 1.4").

Before and after
----------------

1.4: the 1.4 top rebuilt from 0621a55 and signed off on this machine; 1.5: attempt 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Spare cells used at the top
     - 0 of 128
     - 11 of 128 (9 gates of clusters 1 and 0, a reset flop and its multiplexer)
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - Nets whose wiring changed
     - 
     - 30 (bound 30): 28 routed on M2 to M4, 2 ``ID`` nets with their via moved
   * - Masks changed
     - 
     - M1, M2, M3, M4, V1, V2, V3
   * - Wire length, vias (sign-off)
     - 111,336 um, 61,624
     - 111,451 um, 61,743
   * - Sign-off setup at SS, hold at FF
     - +8.7, +11.1 ps
     - +8.7, +11.1 ps
   * - Flat setup at SS, hold at FF (func and shift)
     - +18.5; +7.5 and +7.5 ps
     - +18.5; +7.5 and +7.5 ps
   * - ``clk`` figures of the instance clock report
     - 
     - within 0.1 ps of 1.4's
   * - ``ring_clk`` port registers' arrival
     - 
     - up to +0.1 ps (the new sink on leaf 2)
   * - Chain 17, all chains
     - 115, 13,508 flops
     - 116, 13,509 flops
   * - Spare flops with their clock tied low
     - 112
     - 111
   * - ``ID``
     - 0xC5
     - 0xC6
   * - LEF of the top
     - 
     - equal to 1.4's, pin for pin

Not checked
-----------

The spare check judges the used cells' places and masters but not their new connections. The
mask list compares the GDS written by the flow, not the DEF. A cell's power pins and the legality
of the wired spares rest on their 1.4 places, which no step moved. During the sign-off run of
attempt 3 a make target started by hand began to rebuild the finish stage's outputs; it was
stopped, the outputs were rebuilt unchanged, and the sign-off run was repeated in attempt 4.
