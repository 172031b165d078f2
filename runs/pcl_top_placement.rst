First floorplan and global placement of pcl_top
===============================================

These runs tried the top's floorplan, power grid and timing-driven global placement around the
early abstract of the placed engine. In the first, the top's RTL did not yet hold the update
sequencer, so the netlist came from a synthesis with a small stand-in for that one module, kept
outside the repository, and its figures judge only the floorplan and the grid. The second ran on
the full RTL.

What was run
------------

``make pcl_top-place pcl_top-picture``, the first time with ``TOP_NETLIST`` pointing at the
stand-in netlist. The flow is the stock one, run by the layout tool with the hooks of ``flow/pcl_top``, at
the slow and fast corners, with ``GPL_TIMING_DRIVEN = 1`` and a placement density of 0.5. The
picture comes from OpenROAD.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derived from
   * - Engine outline
     - 159.408 x 125.280 um
     - the engine's LEF
   * - Top cells
     - 2,987 cells, 603 um2
     - the netlist, each flip-flop at its scan twin's area
   * - Spine
     - 15.120 um
     - wires: 2 x 226 engine ports over half the M3, M5 and M7 tracks (64.2 a um) is 14.08 um,
       above the 8.75 um that the cells need at 50% with a 2.16 um halo each side
   * - Core
     - 333.936 x 272.160 um
     - two engines and the spine across, two engines and two 10.8 um channels up
   * - Die
     - 336.096 x 274.320 um
     - the core and a 1.08 um margin
   * - Channel between the engines
     - 10.752 um
     - 10.8 um less the snap of the engines' pins to their tracks
   * - South channel
     - 10.824 um
     - from the core edge to the south engines

.. list-table:: Engine places
   :header-rows: 1

   * - Instance
     - Corner (um)
     - Orientation
   * - ``u_engine0`` (SW)
     - 1.080, 11.904
     - R0
   * - ``u_engine1`` (NW)
     - 1.080, 147.936
     - R0
   * - ``u_engine2`` (SE)
     - 175.608, 11.904
     - MY
   * - ``u_engine3`` (NE)
     - 175.608, 147.936
     - MY

The 247 key, update, reset and scan pins lie on the south edge from x = 156.3 to 179.9 um, centred
on the spine axis (168.05 um). The 46 result pins lie on the north edge from 165.9 to 170.2 um,
the 20 ring pins on the west edge from y = 140.7 to 144.4 um, centred on the channel between the
west engines, and ``clk`` on the south edge at x = 2.08 um. The grid step checked both supply
nets whole, and wrote 525 VDD and 480 VSS source points.

The macro placer added soft blockages over both channels, so the cells stay in the spine and the
channels carry wires and, later, the clock trunk's buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Setup WNS (SS)
     - Setup TNS (SS)
     - Hold WNS (FF)
     - Overflow
   * - stand-in sequencer
     - flow (scan_en free)
     - -2,628.5 ps
     - -79,706 ps
     - -1.9 ps
     - 0.0997
   * - stand-in sequencer
     - func (scan_en low)
     - +269.4 ps
     - 0
     - -1.9 ps
     - 0.0997
   * - full RTL, commit a40a4a7
     - flow (scan_en free)
     - +67.2 ps
     - 0
     - -3.5 ps
     - 0.0995
   * - full RTL, commit a40a4a7
     - func (scan_en low)
     - +144.0 ps
     - 0
     - -3.5 ps
     - 0.0995

In the first run every failing setup path started at ``scan_en``, which the flow constraints then
timed against ``ring_clk`` with a 3,000 ps input delay, and ended at an engine's ``scan_en`` pin or
at a clock gate on ``clk``::

    Startpoint: scan_en (input port clocked by ring_clk)
    Endpoint: u_engine1 (rising edge-triggered flip-flop clocked by clk)
        -2628.54   slack (VIOLATED)

That was a fault of the constraints, and it also drew the timing-driven placer away from the
functional paths. The flow's constraints now time ``scan_en`` against ``clk`` alone, and only mode
``shift`` adds the ``ring_clk`` launch, where both clocks run at 10 ns.

The second run used the full RTL with the update sequencer (3,743 top cells, 1,528 flops). Its
worst flow path is ``scan_en`` into an engine's scan enable, with 67.2 ps left, and the worst
functional path runs inside the sequencer's command queue (``queue_engine[0]`` to
``queue_data[13]``, +144.0 ps). Both are within 5% of the period. The only hold misses are the ring
inputs into the node's input register (-3.5 ps at FF), before any clock tree. The picture is
``doc/images/pcl_top_placed.png``.

Open
----

The top's scan chains are not stitched, the south channel has no clock trunk yet, and hold is
judged only after the clock tree is built. Flat timing across both levels is not run.
