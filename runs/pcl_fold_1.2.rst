Strap change folded into the sources
====================================

Release 1.2 starts from the function of 1.1 with the strap change in the sources. The RTL and
bench patches of 1.1 were applied to ``rtl/`` and ``tb/``, the strap input delays joined
``constraints/pcl_top.sdc`` under ``ring_clk``, and the top's pin script places
``ring_node_address[7:0]`` where 1.1 has them. Both levels were then built from the sources in one
work tree and ``make signoff`` ran on the result. The engine is unchanged from 1.0, and its layout
came out the same, with the same figures.

Pins
----

The 1.0 pin script placed every ``ring_*`` port in one row centred on the channel between the west
engines. Taken as it was, that row would have grown by eight pins and moved every ring pin. The
straps are therefore taken out of the row, which stays as in 1.0, and placed above it at the row's
pitch of four M4 tracks. The fifth place above the row stays empty, because the 1.1 ECO found a
wire of ``ring_out_data[1]`` there and skipped it::

    eco: 145.356 um is taken by wire of ring_out_data[1]
    eco: strap pins on M4 from 144.588 to 146.124 um, channel 137.184 to 147.936 um

The new LEF pin check compares the built views with tables written from the 1.1 top LEF and the
1.0 engine LEF. Both came out the same, supply pins included::

    macro       pins  rectangles  outline and pins
    pcl_top      324         840              same
    pcl_engine   228         272              same

Scan trace
----------

The first netlist simulation of the new top failed in the scan trace, which did not fail any
netlist before::

    scan_chains: chain 16: pcl_top: scan multiplexer \u_sequencer.key_ready$_DFF_PP0__scan_mux
    takes B1 from _06251_ (OAI21x1_ASAP7_75t_SL), not the inverse of scan_en

The repair's pin swap had exchanged B1 and B2 of this AO22, which leaves its function as it was.
The trace read the select from fixed pins. It now reads each AND pair by which input ``scan_en``
drives, and was seen to fail on an inverted select and on a missing inverse (record "Own checks
seen to fail on bad inputs"). The engine's placed floorplan check reads the multiplexers of the
engine in the same fixed way, and it still passed here.

Results
-------

``make signoff`` ran at commit a2174d4 with ``FLOW_THREADS=4``, after the two levels had been
built at the same sources. It exited 0 after 2,614 s. The 1.1 figures are those of the ECO
database at 380c278 (README of release 1.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, ECO on the 1.0 top
     - 1.2 sources
   * - Sign-off
     - SIGNOFF PASS at ``pcl_engine`` and ``pcl_top_eco``
     - SIGNOFF PASS at ``pcl_engine`` (29 checks) and ``pcl_top`` (30)
   * - Top cells at synthesis
     - 3,889 (1.0), then 26 added and 2 removed by the ECO
     - 3,888
   * - Top setup at SS, sign-off
     - +43.5 ps
     - +40.6 ps
   * - Flat setup at SS and hold at FF, both modes
     - +53.5 ps, +5.0 ps
     - +38.9 ps, +6.8 ps
   * - Insertion, corner root to any sink, SS and FF
     - 582.4 ps, 348.1 ps
     - 579.7 ps, 347.9 ps
   * - Skew over the domain, SS and FF
     - 65.2 ps, 38.9 ps
     - 59.2 ps, 35.3 ps
   * - Engine's own latest insertion at SS, worst instance
     - 314.0 ps
     - 314.4 ps
   * - Hold buffers: engine, top, block
     - 9.90%, 7.91%, 9.68%
     - 9.90%, 7.11%, 9.59%
   * - SLVT over the block
     - 0.92%
     - 0.98%
   * - Power in the workload run, engine and block
     - 94.4 mW, 382.2 mW
     - 94.4 mW, 382.2 mW
   * - Bench, mutants at the top
     - twelve runs pass; 100% and 90%
     - twelve runs pass; 100% and 90%
   * - Ring pair, compare mutants
     - 66 frames; 9 of 9 caught
     - 66 frames; 9 of 9 caught

Every own check passed: flat timing, the clock report, hold buffers, SLVT, utilization, the LEF
pins, scan shift through 18 chains and 13,508 flops at the top and 4 chains of 749 in the engine,
and the four-state check of the netlists (1,910 cycles, no unknown output). ``make handoff`` built
27 files with a manifest of release 1.2, both mode SDC files hold the straps' input delays against
``ring_clk``, and the top's Liberty view has setup and hold arcs from ``ring_clk`` to each strap.
``make pcl_top-abstract-timing`` found the view within its bounds on every port, the straps
included (flat setup +5,281.7 ps and hold +154.1 ps at SS, +5,642.5 ps and +65.6 ps at FF).

The hold repair of 1.2, the clock figures that the plan holds against 1.1 and the release bars
were not part of this run. ``make signoff`` copied its instance clock report to ``runs/``, and the
copy was set back to that of 1.0, because the layout of 1.2 is not final.
