Release 1.2 runs
================

Release 1.2 is commit 4a41ca2. Its figures were recorded by the sign-off runs of both levels with
``--record`` on the working build of that commit, and the own checks, the ring pair, the compare
mutants, scan shift and the four-state check ran on their outputs (``make checks ring-pair
compare-mutants netsim instance-clock-report``). The release run then started from a fresh clone
of 4a41ca2 with an empty build folder.

Release run
-----------

The release run cloned the repository at 4a41ca2 into a new folder with an empty build folder
and ran, one after another, on 4 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - exit 0. SIGNOFF PASS at ``pcl_engine`` (29 checks, record within 2% of the recorded
       figures) and ``pcl_top`` (30 checks); own checks all PASS: engine insertion 316.4 ps
       before the top was built, flat setup +35.0 ps at SS and hold +7.7 ps at FF in both modes,
       clock report, hold buffers (engine 2.11%, block 2.57%), SLVT, utilization, LEF pins equal
       to 1.1's top and 1.0's engine; ring pair 66 frames; compare mutants 9 of 9; scan shift
       through 4 and 18 chains; four-state check; instance clock report with every top port group
       within 10 ps of 1.1's
     - 3,088 s
   * - ``make handoff``
     - exit 0: 27 files and the manifest, 153,482,250 bytes, release 1.2
     - 73 s
   * - ``make pcl_top-abstract-timing``
     - exit 0: the top's Liberty view against flat timing at SS and FF, conservative and within
       the bounds on every port (input setup 15, input hold 3, output 70, resets 20 ps)
     - 11 s
   * - ``make handoff-liberty-compare`` against the 1.1 hand-off
     - exit 0: 454 engine arcs and 641 top arcs at each corner, none added or lost; the
       differences are in PCL integration, section Changes from release 1.1
     - 5 s
   * - ``signoff run signoff/pcl_engine.toml --release``
     - SIGNOFF PASS, 29 checks, release bars passed
     - 708 s
   * - ``signoff run signoff/pcl_top.toml --release``
     - SIGNOFF PASS, 30 checks, release bars passed
     - 1,357 s

The hand-off manifest names the commit as ``4a41ca2...-dirty``: ``make signoff`` rewrote
``runs/instance_clock_report.txt`` in the clean checkout, because the report printed the path of
its 1.1 reference with the checkout's folder. The figures were the same. The report names the
reference relative to the project from e19fffc on; the views were built from 4a41ca2's sources
with that one report file changed.

CI (``.ci/run`` in a fresh clone, empty ``HOME``) passed 9 of 9 steps at 8e25e17 in 383 s, and at
41aa973, the commit of this record, in 330 s.

Before and after
----------------

1.1 is measured by the same scripts on the 1.1 databases rebuilt from 91e0e1a: the hold-buffer
check (``make checks-hold-buffers`` with the 1.1 sign-off outputs), the hold cause sessions
(``tools/analysis.mk``, every cell named ``hold*`` and every delay cell, engine alone and flat at
FF with the sign-off extraction), and the 1.1 sign-off runs and own checks of that rebuild. 1.2's
come from the same scripts on the outputs of the recorded runs at 4a41ca2.

.. list-table:: Hold buffers by class: cells (area in um2)
   :header-rows: 1

   * - Class
     - Engine 1.1
     - Engine 1.2
     - Top 1.1
     - Top 1.2
   * - scan hop
     - 723 (56.61)
     - 31 (1.81)
     - 383 (23.17)
     - 18 (1.06)
   * - functional
     - 623 (50.34)
     - 65 (3.79)
     - 237 (13.94)
     - 101 (5.89)
   * - reset removal
     - 11 (0.86)
     - 1 (0.10)
     - 0
     - 1 (0.06)
   * - input port
     - 567 (57.34)
     - 379 (28.75)
     - 838 (56.29)
     - 651 (49.79)
   * - SRAM pin
     - 398 (29.54)
     - 54 (3.18)
     - none
     - none
   * - all
     - 2,322 (194.70)
     - 530 (37.63)
     - 1,458 (93.40)
     - 771 (56.80)

The input-port class counts the port buffers that the repair resized to delay cells, whole. The
engine's 1.2 input ports are held for the spine's measured offsets (``key_*`` 10 ps, ``rst_n``
14 ps); the top's are the chip's own inputs, held for flat timing's reference. Scan hops in the
engine: 1,379 of 2,992 hops crossed leaves in 1.1 and took 722 buffers; 148 cross leaves in 1.2
and take 31 cells, and no hop within a leaf has a cell.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Run
   * - Hold-buffer share: engine, top's own cells, block
     - 9.90%, 9.64%, 9.87%
     - 2.11%, 6.08%, 2.57%
     - hold-buffer check
   * - Engine standard-cell area
     - 1,966.9 um2 (12,039 placed cells)
     - 1,787.1 um2 (9,991)
     - sign-off
   * - Top's own standard-cell area
     - 969.2 um2
     - 936.0 um2
     - sign-off
   * - Power, workload run: engine, block
     - 94.4 mW, 382.2 mW
     - 93.9 mW, 380.2 mW
     - sign-off
   * - Insertion at SS and FF
     - 582.4 ps, 348.1 ps
     - 589.8 ps, 353.2 ps
     - own clock report
   * - Skew at SS and FF
     - 65.2 ps, 38.9 ps
     - 60.0 ps, 36.9 ps
     - own clock report
   * - Register spread at SS and FF
     - 39.3 ps, 28.2 ps
     - 37.6 ps, 27.3 ps
     - own clock report
   * - Engine's latest insertion from its pin at SS (flat)
     - 314.0 ps
     - 315.1 ps
     - instance clock report
   * - Flat setup at SS, hold at FF, both modes
     - +53.5 ps, +5.0 ps
     - +35.0 ps, +7.7 ps
     - own flat timing
   * - Sign-off slack, engine: setup, hold
     - +103.3 ps, +12.2 ps
     - +106.0 ps, +9.5 ps
     - sign-off
   * - Sign-off slack, top (engines by views): setup, hold
     - +43.5 ps, +6.5 ps
     - +33.0 ps, +12.4 ps
     - sign-off
   * - IR drop, engine and top
     - 0.472%, 1.83%
     - 0.464%, 1.82%
     - sign-off

Flat setup at SS fell by 18.5 ps: the top's ``clk`` inputs now take hold cells for flat timing's
reference register, and the worst setup path runs from ``upd_ctrl[1]`` through three of them to
``u_sequencer.queue_data[63]``; the update ports keep their 400 ps budget with 35 ps to spare.
