First synthesis and placement of pcl_engine
===========================================

The first pass took the engine from its RTL (commit 2ef89ad) through synthesis, floorplan, scan
flop swap, global placement, chain stitching, detailed placement and timing repair with
``make pcl_engine-place``, on four threads. It decided the outline and showed whether the RTL's
pipeline fits 1 ns at SS before any clock tree.

Synthesis
---------

Synthesis with the slow libraries, registers kept by name and no SLVT register gave 8,657 cells
and the 7 SRAMs. Of the cells 2,996 are flops (49 with an asynchronous reset) and 28 are clock
gates, for 1,414 um2 of standard-cell area. About 2,200 cells are inverters behind the flops,
since every ASAP7 flop has an inverted output and the registers keep their stored value true.

That is 39% of the 22,000 cells first estimated for the engine. ``RULES_PER_BUCKET`` cannot close
the gap, because only the value 4 gives 1,024 entries with 28 SRAMs, and a fifth rule bank would
add only about 700 cells of registers and match. The specification's planned size was corrected
to the count.

Floorplan
---------

The outline follows from the row of macros across the engine and from the 54% starting
utilization, counting flops at the size of their scan twins: 1,628.8 um2 of cells and 8,331.1 um2
of SRAM over a core of 155.088 x 120.960 um (53.1%). The macros sit as the floorplan section of
the specification describes, and all 226 pins are on M4 on the east edge within 21.6 um of its
middle.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS and TNS at SS, ideal clocks
     - +90.3 ps, 0
   * - Hold WNS at FF, ideal clocks
     - +1.2 ps
   * - Cells after repair
     - 9,443 and 2,656 taps; 454 buffers; 14 SLVT cells (0.15%)
   * - Scan chains
     - four, of 736, 737, 737 and 737 flops, all on ``clk``
   * - Global route probe
     - no overflow at 12% usage
   * - Equivalence of the placed netlist with the RTL
     - proved, with ``scan_en`` held at 0

The worst register path runs from the key's epoch bit in the engine input register through the
root select (fanout 56), the cut-bit select, the 8-bit child-base add and the write mux to the L1
address register, arriving at 857 ps against 938 ps required. The three later address stages and
the rule match have the same shape and 84 to 98 ps of slack. The worst paths overall are the
recovery checks of ``rst_n``, with 248 ps of slack against the 550 ps input budget:

.. code-block:: none

   550.00  550.00 ^ input external delay
    33.06  586.46 ^ input160/Y (BUFx3_ASAP7_75t_R)
    46.02  632.48 ^ rebuffer279/Y (BUFx6f_ASAP7_75t_R)
   106.20  738.68 ^ rebuffer280/Y (BUFx4_ASAP7_75t_R)
     6.51  745.20 ^ live[10]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
   248.11   slack (MET)

No RTL change was needed at this stage. The placer put the result registers about 270 ps of
clock-to-pin from the port edge rather than at it, which the 450 ps output budget still covers
with 248 ps to spare. Not run at this stage: clock tree, routing, DRC, flat timing and any check
with extracted parasitics.
