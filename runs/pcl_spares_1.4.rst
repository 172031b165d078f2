Spare cells in release 1.4
==========================

The first 1.4 build spun both levels from the 1.3 sources with three changes: the ring node's
``ID`` bits from tie cell pairs (a1603ba, ec66167), spare clusters inserted after global placement
in both levels (00871db, 710a02e), and ``scan_en``'s hold from ``ring_clk`` timed in the top's
layout flow (da6a73b). The engine's flow ran from its placement on, and the top's from synthesis.
Every run used 4 threads.

Layout runs
-----------

The first engine run stopped in the clock stage with ``domain error: argument not in valid
range`` in ``cts_repair.tcl``: the mean register arrival, which the tree's root delay aims at,
took every register clock pin, and the spare flops' clock pins, tied low, have no arrival. The
mean and the engine's clock report now leave ``spare_*`` out, and the next run reached its views.
The spare insertion reported:

::

   spares: 9495 standard cells, 2996 registers; 2.0% of the cells asks for 12 clusters of 16 cells; the cover within 35.0 um takes 5; placed 12
   spares: 5621 standard cells, 1528 registers; 2.0% of the cells asks for 8 clusters of 16 cells; the cover within 35.0 um takes 6; placed 8
   registers moved out of the channels: 0; ID bits at 166.158 157.410 um

The top's die stayed 336.096 x 274.320 um, as the 16 ID cells do not change the spine's width.
The engine routed with no router violation, and its LEF view equals 1.3's. Its latest insertion
from its clock pin at SS is 312.1 ps (limit 319.0 ps, 1.1's 314.0 ps plus 5). The top routed with
no router violation.

A trial of the insertion script on the 1.3 top after global placement moved 13 registers into the
spine, 8 of them the ring input registers that 1.3 left in the channel between the west engines,
up to 104 um from the nearest spine cluster. In the 1.4 placement, which differs from 1.3's by the
ID cells, no register lay outside the spine.

Sign-off
--------

The first ``make signoff`` failed in every check that builds the bench, on both levels:

::

   ERROR bench        0 of 1 items passed, 108 s
           error run: the bench does not build: %Error-MODMISSING: rtl/pcl_id_bit.sv:12:3: Cannot find file containing module: 'TIEHIx1_ASAP7_75t_R'

The engine's sign-off design lists the top's sources for its bench by hand, and lacked
``pcl_id_bit.sv``. The simulator then found the module by its include path, after the sign-off
command had chosen the kit cells to model, so the tie cells had none. With the file listed
(86172e3) the bench passed 12 of 12 runs. The run was stopped and started again.

The second ``make signoff`` (86172e3, with the documents of 4c7e4b8 written while it ran) passed every check of both levels but ``record``, whose figures moved, and the top's
``levels``, which follows the engine's verdict:

::

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.07107, recorded as 0.10595 (within 0.02)
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.008728, recorded as 0.060255 (within 0.02)

Every own check passed, the spare check on both levels among them. Both levels were then signed
off again with ``--record``.

Before and after
----------------

1.3 is the release run at 2164ea7; 1.4 is this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Spare clusters and cells, engine and top
     - none
     - 12 and 192 (1.89%); 8 and 128 (2.06%)
   * - Farthest register from a cluster centre, engine and top
     - -
     - 20.2 um and 33.1 um (limit 40)
   * - Cell area, engine and top's own
     - 1,787.1 and 946.9 um2
     - 1,817.1 and 964.3 um2
   * - Engine sign-off setup at SS, hold at FF
     - +106.0, +9.5 ps
     - +71.1, +7.4 ps
   * - Top sign-off setup at SS, hold at FF
     - +60.3, +6.8 ps
     - +8.7, +11.1 ps
   * - Flat setup at SS; hold at FF in func and shift
     - +62.7; +9.9 and +2.6 ps
     - +18.5; +7.5 and +7.5 ps
   * - Insertion, skew and spread at SS
     - 586.3, 57.4 and 39.5 ps
     - 589.1, 66.8 and 39.8 ps
   * - Engine's latest insertion from its clock pin at SS (1.1: 314.0 ps)
     - 316.4 ps
     - 312.1 ps
   * - Hold buffers, engine, top's own, block
     - 2.11%, 6.86%, 2.66%
     - 2.14%, 6.73%, 2.68%
   * - SLVT over the block
     - 0.82%
     - 0.78%
   * - IR drop at the top, VDD and VSS
     - 1.36% and 1.82%
     - 1.36% and 1.82%
   * - Power, engine and block
     - 93.9 and 380.3 mW
     - 94.0 and 380.4 mW
   * - Longest chain; spare flops apart
     - 788; -
     - 788; 24 an engine, 16 at the top

A cluster takes 2.13 um2, so the spares take 25.5 um2 of the engine's cell area and 17.0 um2 of
the top's; the rest of the change is the layout's own.

Timing
------

The top's worst sign-off setup path is again an update input into the command queue, now
``upd_ctrl[2]`` into ``u_sequencer.queue_entry[14]`` at +8.7 ps. Four hold cells on it take 304 ps
at SS (``hold2052``, ``hold2056``, ``hold2042``, ``hold2241``), from the repair of the update
inputs' hold. In 1.3 the same class of path stood at +60.3 ps. The cause of the 52 ps loss was not
traced. Two differences of the layout are known: four of the top's clusters stand in the lower
spine, where the update logic lies, and the top's flow now sees ``scan_en`` into the engines fail
setup by up to 120 ps in its own constraints (1 ns, ``scan_en`` free), which no sign-off mode times.

That failure comes from the engine. Its hold repair put a delay cell (``hold1245``, 96 ps at SS)
at the root of the ``scan_en`` tree, so the engine view's setup arc on ``scan_en`` grew from 189 to
302 ps and its hold arc fell from 197 to 139 ps. In mode ``shift`` the clock period is 10 ns, and
flat timing meets ``scan_en`` into the engines by 6,207.7 ps at SS.

``scan_en``'s hold from ``ring_clk`` is now repaired in the flow. It no longer appears among the
top's worst sign-off hold paths, whose least is +11.1 ps on a functional path at FF, In flat
timing at FF the worst ``scan_en`` path into a spine flop's scan enable meets hold by 9.2 ps (2.6 ps
in 1.3), and the worst hold of the ``ring_clk`` group is +20.2 ps.

Hand-off
--------

``make handoff`` built the 33 views with the manifest naming release 1.4. Every Liberty arc of
both levels was compared with the 1.3 release hand-off: no arc was added or lost, and the changes
are listed with their causes in PCL integration, section Changes from release 1.3. The largest at
SS are the engine's ``scan_en`` setup (+127 ps, the delay cell above), the top's ``scan_out``
clock-to-output at the table's corner (-415 ps) and ``key_valid`` setup (+149 ps).

``make pcl_top-abstract-timing`` failed once:

::

   shift SS setup scan_in[17]: abstract 6668.5 lies more than 15 ps below flat 6683.8
   abstract conservative and within the bound on every port: no

The view is 15.3 ps more cautious than flat timing on the input of chain 17, against a 10 ns
period (10.2 ps on the 1.3 layout). The ``shift`` bounds had been taken over from ``func`` until
they were measured; the input setup bound of ``shift`` is now 20 ps (d7e291a), and the run passes
in both modes. ``func`` keeps 15 ps, where the worst input lies 14.8 ps below flat.

Hold cell without a class
-------------------------

The 897th delay cell of the 1.3 top is ``input430`` (``HB1xp67_ASAP7_75t_L``), the port buffer on
``rst_n``. Port buffering inserted it as the smallest buffer at global placement, and repair never
resized it. The constraints set ``set_false_path -hold`` from ``rst_n``, so no min path passes it
or its three sinks (the reset synchroniser's two ``RESETN`` pins and the bypass gate) in either
mode. The cause tables class a cell by the worst min path through its sinks, so this cell had no
class, though the hold-buffer check counts it by its master. Such cells are now classed "no hold
check" (5132cfd); on the 1.3 data the top's classes then add up to 897 cells and 65.00 um2, every
other count unchanged.

Spare check on the 1.3 databases
--------------------------------

The spare check, run on the 1.3 release databases with this build's records, fails as it should:

::

   MISSED 192 recorded cells are missing from the DEF, such as spare_0_and, spare_0_ao22, spare_0_aoi22
   MISSED spare share 0.00% is outside 1.5 to 3%
   MISSED 144 recorded cells are missing from the DEF, such as spare_0_and, spare_0_ao22, spare_0_aoi22
   MISSED 8 registers lie farther than 40 um from every cluster centre, the worst u_ring_node.in_data[5]$_DFF_P_ at 104.8 um
   MISSED ID bit 0: u_high and u_low missing from the DEF

Its mutant runs on copies of routed DEFs with spares added (a moved spare, a connected output, a
wrong tie, a spare clock on a clock net, a PLACED status, an SLVT master, a cluster in an SRAM's
halo, a missing ID cell, a bit driven by the wrong cell) each failed with the matching line. Those
copies and their script were not kept.

Not checked
-----------

The spare check does not judge the spares' legality, overlaps or supply pins; the sign-off
placement and LVS checks cover the layout as a whole. No metal-only change was tried on the
clusters.
