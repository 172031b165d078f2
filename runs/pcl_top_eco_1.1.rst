ECO of release 1.1: ring node address straps
=============================================

The ECO stage (``make pcl_top_eco-finish``) read the routed, filled 1.0 top as ``make`` rebuilt
it, added the eight ``ring_node_address`` pins, replaced the constant compare of the ring node
with the compare against the pins, placed the new cells on displaced fill, rerouted the touched
nets and refilled. The run took about 25 s to the ECO database and another minute for the final
report and the GDS merge. The sign-off of the ECO's configuration and the own checks then ran on
its outputs. The figures below are from the build of commit 380c278 on this machine, where the
1.0 top had been rebuilt from its sources at commit fa049b6 first and had given SIGNOFF PASS with
the same figures as in the record of release 1.0.

Change
------

The script found the ``addressed`` register through its scan multiplexer and walked its input
cone. The largest part of the cone that reads only the ``in_data`` registers ends at net
``_03872_``. Evaluated with the cells' Liberty functions over all 256 values of ``in_data``, that
net is true for 0x01 alone, which is the constant compare. Its two cells, ``_06184_`` (AND5) and
``_06183_`` (AND4), were removed with their inner net. The inverter of ``in_data[0]`` stayed,
because it also drives other logic.

::

    eco: strap pins on M4 from 144.588 to 146.124 um, channel 137.184 to 147.936 um
    eco: constant compare in_data == 0x01 at net _03872_, 3 cells
    eco: 2 cells of the old compare removed: _06184_ _06183_
    eco: placement legal, 18 spacers displaced
    router violations: 0 at the end of detailed route, 0 in the filled layout

The pins continue the ring row above ``ring_rst_n`` at 0.192 um. The track at y = 145.356 um was
skipped, because the wire of ``ring_out_data[1]`` leaves the edge there. A first try that put the
pins below ``ring_clk`` changed the order of the 1.0 pins on the west edge, which the frozen
check's pin order kept, so they went above.

Frozen check
------------

From the ECO's sign-off (``signoff run signoff/pcl_top_eco.toml --record``), against the rebuilt
1.0 routed top:

============== ===== =====
Figure         Value Bound
============== ===== =====
cells_added    26    26
cells_removed  2     2
cells_resized  0     0
cells_moved    0     0
nets_rerouted  45    50
============== ===== =====

The 45 nets are the 44 that the change touches and ``_01760_``, one untouched neighbour whose
jog the router moved. The 18 displaced fill cells (DECAPx6 and DECAPx10) and the 52 fill cells
that refill the gaps are not counted by the check, and are listed in
``build/pcl_top_eco/final/eco_report.txt``. Outline, clock tree, placement, pins, pin order and
the wires of M8, V8 and M9 passed, 9 of 9 items.

Before and after
----------------

1.0 is the sign-off of ``signoff/pcl_top.toml`` and the own checks on the rebuilt 1.0 top, 1.1
the same on the ECO database.

=================================================== ============ ============
Figure                                               1.0          1.1
=================================================== ============ ============
Sign-off setup, engines by their views (SS)          +43.5 ps     +43.5 ps
Sign-off hold (FF)                                   +6.6 ps      +6.5 ps
Flat setup, func and shift (SS)                      +53.5 ps     +53.5 ps
Flat hold, func and shift (FF)                       +5.0 ps      +5.0 ps
Insertion at SS and FF                               582.4, 348.1 582.4, 348.1
Skew at SS and FF                                    65.2, 38.9   65.2, 38.9
Register arrival spread at SS and FF                 39.2, 28.2   39.3, 28.2
Hold buffers, block                                  9.68%        9.68%
SLVT cells, block                                    0.92%        0.92%
Top cell area                                        966.3 um2    969.2 um2
Static IR drop, VDD and VSS                          1.37%, 1.83% 1.37%, 1.83%
Power, workload run                                  382.2 mW     382.2 mW
Synthesized cells of the top                         3,884        3,889
=================================================== ============ ============

The instance clock report is the same in every figure (``runs/instance_clock_report.txt`` and
``runs/instance_clock_report_1.1.txt``). The worst hold path of the top's sign-off stays
``ring_in_data[3]`` into the ring node, 0.1 ps worse for the new loads beside it.

The strap paths, timed by the ECO stage with the flow's extraction, have at least 5,430 ps of
setup at SS and 78.8 ps of hold at FF, in both modes. The electrical check of the sign-off passed
13 of 13, the buffer at every port included.

Sign-off and own checks
-----------------------

``pcl_top_eco``: SIGNOFF PASS, 30 passed, with antenna, rebuilt and faults not applicable and the
record written by this run. Bench 16 of 16 (twelve runs, 914.8 M lookups/s, latency 20 cycles),
coverage 100% of lines and branches, mutants 30 of 30 and 18 of 20 in control logic (the two
survivors are those of 1.0), equivalence with the resynthesised patched RTL and the RTL check 6 of
6, crossings 14 of 14, levels passed on the engine's 1.0 sign-off.

Own checks on the ECO database (``make checks-eco netsim-eco``): flat timing, clock report, hold
buffers, SLVT and utilization pass, scan shift passes through all 18 chains (13,508 flops, 4 off
the chains), and the four-state check passes (no unknown output). The ring pair and the nine
compare mutants pass (``make eco-ring-pair eco-compare-mutants``).

What failed or went unchecked
-----------------------------

The first run of the own checks on the ECO database could not run: the flat timing script
checked its list of two constraint files as one path and stopped with "missing input". It now
checks each file. A partial sign-off run before the bench patch existed failed power, IR and the
bench figures, because the 1.0 bench answers to 0x01 with the strap left at zero. The repeaters
are not strictly needed for slew (61 ps at most against 320 ps), and were added to match the
ring inputs. The GDS check compares the merged GDS with the 1.0 one layer by layer within 2%,
and every cell below the top is unchanged. DRC ran on the sampled windows, and LVS traced metal
to the cells' pins without devices, as for 1.0.
