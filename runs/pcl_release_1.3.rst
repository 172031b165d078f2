Release 1.3 runs
================

Release 1.3 is commit 2164ea7. The engine's figures stand as recorded for 1.2: its layout, views
and sign-off figures are unchanged, and its sign-off run on the 1.3 sources passed the record
check within 2%. The top's figures were recorded by its sign-off run with ``--record`` on the
working build of 7456047, whose sources, constraints and scripts 2164ea7 holds unchanged (it adds
only the records, the pending list and the documents); the own checks, scan shift, the
four-state check and the test-mode bench ran on that run's outputs (record "Test logic of the top
in release 1.3", second build). The release run then started from a fresh clone of 2164ea7 with
an empty build folder.

Release run
-----------

The release run cloned the repository at 2164ea7 into a new folder with an empty build folder
and ran, one after another, on 4 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - exit 0. SIGNOFF PASS at ``pcl_engine`` (28 checks, record within 2% of the recorded
       figures) and ``pcl_top`` (29 checks, record and levels passed); own checks all PASS:
       engine insertion before the top was built, flat setup +62.7 ps at SS, hold at FF +9.9 ps
       in ``func`` and +2.6 ps in ``shift``, 16 boundary hops (+50.5 ps at FF) and 18 ``scan_in``
       ports reported apart, clock report (insertion 586.3 ps, skew 57.4 ps, spread 39.5 ps at
       SS), hold buffers (engine 2.11%, block 2.66%), SLVT, utilization, LEF pins equal to 1.1's
       top and 1.0's engine; ring pair 66 frames; compare mutants 9 of 9; scan shift through 4
       and 18 chains; chain length at most 800 (788); four-state check; test-mode entry and exit
       (35 checks); instance clock report with every top port group within 10 ps of 1.1's
     - 3,030 s
   * - ``make handoff``
     - exit 0: 33 files and the manifest, 155,580,994 bytes, release 1.3, commit 2164ea7 (the
       checkout stayed clean)
     - 135 s
   * - ``make pcl_top-abstract-timing``
     - exit 0: the top's views of both modes against flat timing, ``func`` at SS, TT and FF and
       ``shift`` at SS and FF, conservative and within the bounds on every port (input setup 15,
       input hold 3, output 70, resets 20 ps)
     - 32 s
   * - ``make handoff-liberty-compare`` against the 1.2 hand-off
     - exit 0: the engine's 454 arcs at each corner equal 1.2's in every entry; the top's
       ``func`` views have 640 of 1.2's 641 arcs (the setup arc of ``rst_n`` against
       ``ring_clk`` is gone) and none added, the ``shift`` views all 641 against 1.2's ``func``
       views; the changes and their causes are in PCL integration, section Changes from release
       1.2
     - 8 s
   * - ``signoff run signoff/pcl_engine.toml --release``
     - SIGNOFF PASS, 29 checks (``lock`` included), with ``--release``; nothing open
     - 816 s
   * - ``signoff run signoff/pcl_top.toml --release``
     - SIGNOFF PASS, 30 checks (``lock``, ``levels`` and ``record`` included), with
       ``--release``; nothing open
     - 1,612 s

The clone's folder had no copy of the lock beside it, so the sign-off runs of ``make signoff``
reported ``lock`` as not applicable (``there is no ../shared/lock, so nothing was compared``),
one check fewer than in the working tree, where ``lock`` passed in each run. A link to the lock's
folder was put beside the clone before the two release runs, which compared it. Every figure of
the clean run equals the working build's: the flat timing, clock, hold-buffer and instance clock
reports and the nine Liberty comparison reports are the same, line for line, but for the
folder's name, and the clone's ``runs/instance_clock_report.txt`` was rewritten with the same
content.

The last lines of the two release runs::

    SIGNOFF PASS pcl_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The clone's working tree was clean after every step.

CI (``.ci/run`` in a fresh clone, empty ``HOME``) passed 9 of 9 steps at 2164ea7 in 437 s, run
beside the release run, and at 658dd82, after the release's records and documents, in 358 s.

Before and after
----------------

1.2 is measured by the same scripts on the 1.2 release build from 4a41ca2 (its release run's
outputs and hand-off); 1.3 by the runs recorded at 2164ea7 and the release run. The hold cells by
class come from the hold cause sessions (``make -f tools/analysis.mk analysis``, flat at FF with
the sign-off extraction), which class every cell named ``hold*`` and every delay cell.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
     - Run
   * - Longest chain, shift cycles a pattern
     - 1,409 (chain 16)
     - 788 (chains 0 to 15; 16 has 785, 17 has 115)
     - scan shift and chain length check
   * - Spine flops on the engine chains
     - 0
     - 39 a chain, 624 in all
     - top's layout flow (``4_scan_leaves.txt``)
   * - Boundary hops, flat hold at FF in ``shift``
     - none
     - 16, launched by the spine, +50.5 ps at the least
     - own flat timing
   * - Boundary hop cells (``hold_boundary``)
     - none
     - 0
     - top's netlist
   * - Long input cells (``hold_long``; ``hold_ring`` in 1.2)
     - 20 (ring inputs and straps)
     - 38 (ring inputs, straps and eight north scan inputs)
     - top's netlist
   * - Crossing entries of the resets in ``func``
     - ``other/rst_n`` (177) and ``other/ring_rst_n`` (89), not verified
     - ``reset/rst_n`` and ``reset/ring_rst_n``, 2 crossings each, verified
     - sign-off crossings check
   * - Top's views
     - one, ``func``, timed at SS and FF
     - ``func`` and ``shift``, timed at SS, TT and FF and at SS and FF
     - abstract timing
   * - Insertion at SS and FF
     - 589.8 ps, 353.2 ps
     - 586.3 ps, 349.6 ps
     - own clock report
   * - Skew at SS and FF
     - 60.0 ps, 36.9 ps
     - 57.4 ps, 34.9 ps
     - own clock report
   * - Register spread at SS and FF
     - 37.6 ps, 27.3 ps
     - 39.5 ps, 25.3 ps
     - own clock report
   * - Top's port registers against 1.1's, SS and FF
     - within 9.0 ps
     - within 8.0 ps
     - instance clock report
   * - Flat setup at SS, func and shift
     - +35.0 ps, +663.9 ps
     - +62.7 ps, +702.0 ps
     - own flat timing
   * - Flat hold at FF, func and shift
     - +7.7 ps, +7.7 ps
     - +9.9 ps, +2.6 ps
     - own flat timing
   * - Sign-off slack, top (engines by views): setup, hold
     - +33.0 ps, +12.4 ps
     - +60.3 ps, +6.8 ps
     - sign-off
   * - Hold-buffer share: engine, top's own cells, block
     - 2.11%, 6.08%, 2.57%
     - 2.11%, 6.86%, 2.66%
     - hold-buffer check
   * - Top's own standard-cell area
     - 936.0 um2
     - 946.9 um2
     - sign-off
   * - Endpoints under exceptions, top
     - 1,388
     - 852
     - sign-off record
   * - Power, workload run: block
     - 380.2 mW
     - 380.3 mW
     - sign-off

.. list-table:: The top's hold cells by class: cells (area in um2)
   :header-rows: 1

   * - Class
     - 1.2
     - 1.3
   * - scan hop
     - 18 (1.06)
     - 29 (1.72)
   * - functional
     - 101 (5.89)
     - 116 (6.78)
   * - reset removal
     - 1 (0.06)
     - 0
   * - input port
     - 651 (49.79)
     - 751 (56.44)
   * - all
     - 771 (56.80)
     - 897 (65.00); 896 fall in a class

In 1.3 one delay cell of the 897 that the hold-buffer check counts falls in none of the cause
sessions' classes; it was not traced further. The input port class counts the port buffers that
the repair resized to delay cells, whole, and takes the long scan inputs' cells. The engine's
cells are 1.2's (530, 2.11%).

Flat hold at FF in ``shift`` fell from +7.7 to +2.6 ps: the worst path is ``scan_en`` into the
scan enable of the spine flop ``u_sequencer.queue_entry[1]``, timed from ``clk``'s reference
register, which in flat timing is an engine register (specification, section Release 1.3, Ring
clock). The top's sign-off hold fell from +12.4 to +6.8 ps, on ``scan_en`` from ``ring_clk``,
since the ring's tree now stands 10 ps earlier to keep 1.1's arrival. Flat setup at SS rose by
27.7 ps with the new placement; the worst path still ends at a register of the update queue
(``u_sequencer.queue_data[20]``; ``queue_data[63]`` in 1.2), and in the sign-off run it starts at
``upd_addr[8]``.

After the release
-----------------

Commits e403d36 and 38d6123 moved the summaries at the head of the hand-off, route-hold,
scan-trace and check scripts, of the tool make includes and of the synthesis script beside the
lines that they explain, and changed no command. ``make signoff`` was then run at 38d6123 in the
standing build folder. Synthesis of both levels ran again and gave the same netlists, so no later
engine stage ran. The top's global route ran again, since its hook had changed, and gave a
database of the same content, so routing and the later stages did not run. Both sign-off runs
gave SIGNOFF PASS, and every own check passed (2,982 s)::

  SIGNOFF PASS pcl_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then rebuilt the 33 views (88 s). Against the release run's hand-off, every file
had the same sum except the four SPEF files, whose ``*DATE`` line alone differed, and the two GDS
files, which a layout comparison in KLayout found equal. ``runs/instance_clock_report.txt`` was
written again unchanged. CI (``.ci/run`` in a fresh clone, empty ``HOME``) passed 9 of 9 steps at
38d6123 in 422 s.
