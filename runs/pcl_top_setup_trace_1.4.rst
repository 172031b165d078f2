Setup loss of the top from release 1.3 to 1.4
=============================================

The top's worst sign-off setup slack at SS fell from +60.3 ps in release 1.3 (2164ea7) to +8.7 ps
in release 1.4 (0621a55). In both releases the worst paths run from the update inputs into the
sequencer's command queue (``u_sequencer.queue_*``), and in 1.4 the worst is ``upd_ctrl[2]`` into
``u_sequencer.queue_entry[14]`` through four hold cells. This record traces that path and its class
on both layouts and names the cause. No design, constraint or flow file was changed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Result
   * - 1.3 layout
     - a clone at 2164ea7 with its own build folder, ``make pcl_engine-views pcl_top-finish
       FLOW_THREADS=4``
     - ``6_final.odb`` with sha1 3617994, whose func setup at SS in the flow's report is
       +56.4 ps from ``upd_addr[8]`` into ``u_sequencer.queue_data[20]``, the path that the 1.3
       release record names
   * - 1.4 layout
     - the standing build of 0621a55 in ``build/``, read only
     - ``6_final.odb`` with sha1 8bc3423, whose func setup at SS in the flow's report is +11.3 ps
   * - Traces
     - ``make -f flow/analysis/trace.mk trace-path`` with ``TRACE_LAYOUT`` set to each layout
       folder, and with ``TRACE_CLASS_TO='u_sequencer.queue_*'`` for the whole queue
     - the tables below
   * - Scratch reruns
     - copies of each layout's detailed placement taken through the stock flow's stage targets
       (``do-4_1_cts`` to ``do-finish``, from ``do-3_3_place_gp`` where spares were left out), with
       the settings of the table in section Scratch reruns, outside the repository
     - a rerun with no change gave the same ``6_final.odb`` as the layout it started from, on
       both layouts

The traces read each layout's ``6_final.odb`` and the flow's ``6_final.spef`` with the slow
libraries, the engine's slow view with its clock insertion, and ``constraints/pcl_top.sdc`` in mode
``func``, as the top's sign-off session of the analysis scripts loads them. Their figures come from
the flow's extraction, not sign-off's. The 1.4 path reads +14.3 ps here and +8.7 ps at sign-off,
and its four hold cells 282.0 ps here and 304 ps at sign-off. The trace of the 1.5 ECO top
(``build/pcl_top_eco``) reads +14.3 ps on the same path.

Each trace writes to ``TRACE_OUT`` the timing reports of the named path and of the class's worst
(``named_path.txt``, ``worst_path.txt``), a table of their cells with place, delay and slew, each
net's routed length and capacitance and the distance to the nearest spare cell (``*_cells.tsv``),
the capture clock path cell by cell (``*_capture_clock.tsv``), the clock path of the register that
the input budgets count from (``launch_clock.tsv``), a summary with the hold cells' places
(``*_summary.txt``) and every endpoint of the class (``class.tsv``).

The engine's extraction rule of 2164ea7 runs the sign-off command without ``-j``, so the 1.3
rebuild started six single-thread timing sessions at that step. The rule of main is the same.

The path in both layouts
------------------------

The path is the same logic in both netlists, ``upd_ctrl[2]`` falling through the port buffer, an
OR3 and an AO32 into the D pin of ``queue_entry[14]``. In 1.3 it is not the worst path from
``upd_ctrl[2]`` into that register (+128.1 ps through the AO221 branch), so it was traced with
``TRACE_THROUGH=_05870_``. Each stage gives the wire into the cell plus the cell's delay. Places
are cell origins in um.

.. list-table:: ``upd_ctrl[2]`` into ``u_sequencer.queue_entry[14]``, SS, flow SPEF (ps)
   :header-rows: 1

   * - Stage
     - 1.3
     - ps
     - 1.4
     - ps
     - Change
   * - Launch, late clock of the reference register
     - ``g_tag[4].tag[7]``
     - 564.84
     - ``commit_count[15]``
     - 565.20
     - +0.36
   * - Input delay
     -
     - 400.00
     -
     - 400.00
     - 0
   * - Port drive and wire
     - 28.1 um
     - 9.20
     - 3.1 um
     - 2.67
     - -6.53
   * - Port buffer
     - ``input465`` BUFx3 SL at 172.8, 27.5
     - 29.21
     - ``input462`` BUFx8 SL at 172.2, 2.4
     - 32.01
     - +2.80
   * - Hold buffer on the port buffer's net
     - none
     -
     - ``hold2052`` BUFx2 R at 170.5, 94.0
     - 82.92
     - +82.92
   * - OR3
     - ``_05870_`` at 171.9, 49.7
     - 68.88
     - ``_05919_`` at 172.1, 31.3
     - 76.98
     - +8.10
   * - Hold cell after the OR3
     - ``hold2052`` HB2 at 170.2, 40.2
     - 72.92
     - ``hold2056`` HB2 at 169.3, 39.2
     - 74.76
     - +1.84
   * - AO32
     - ``_05959_`` at 169.7, 39.4
     - 46.78
     - ``_06008_`` at 168.3, 36.5
     - 53.74
     - +6.96
   * - Hold cells at the D pin
     - ``hold2106`` HB1
     - 33.32
     - ``hold2042`` HB4 and ``hold2241`` HB1
     - 138.31
     - +104.99
   * - Data arrival
     -
     - 1225.19
     -
     - 1426.63
     - +201.44
   * - Capture clock, early, at ``queue_entry[14]/CLK``
     - at 169.1, 39.2
     - 497.62
     - at 168.5, 36.7
     - 493.57
     - -4.05
   * - Setup time, uncertainty
     -
     - 22.56, 30
     -
     - 22.64, 30
     - +0.08
   * - Slack
     -
     - +219.87
     -
     - +14.30
     - -205.57

The wires of 1.4 are longer. The port buffer stands at the die edge and drives 95.3 um (21.2 fF)
where 1.3's drove 23.8 um (5.8 fF), and ``hold2052`` drives 66.9 um back down the spine to the OR3.
The wire delay on the path is 20.5 ps against 4.6 ps, and with the heavier loads the OR3 and AO32
stages take 15 ps more. Both capture clock paths run through the same trunk, spine delay chain and
leaf level, sized a little differently, and the capture arrival differs by 4.05 ps. The 1.4 report
from ``named_path.txt``::

   5   21.19   35.27   31.88  999.88 v input462/Y (BUFx8_ASAP7_75t_SL)
   3   10.93   67.48   69.55 1082.81 v hold2052/Y (BUFx2_ASAP7_75t_R)
   2    2.66   39.66   70.81 1159.79 v _05919_/Y (OR3x1_ASAP7_75t_R)
   3    1.71   38.50   74.21 1234.55 v hold2056/Y (HB2xp67_ASAP7_75t_R)
   1    0.83   19.52   53.59 1288.28 v _06008_/Y (AO32x1_ASAP7_75t_R)
   1    0.38   28.26  101.17 1389.52 v hold2042/Y (HB4xp67_ASAP7_75t_R)
   1    0.58   16.17   37.05 1426.59 v hold2241/Y (HB1xp67_ASAP7_75t_R)

Reading the stage databases of both layouts places the hold cells in time. In 1.4 the clock stage's
hold repair added ``hold2052``, ``hold2056`` and ``hold2042``, and global route added ``hold2241``.
In 1.3 the clock stage put its HB4 (``hold2043``) on the branch from ``upd_addr[6]`` ahead of the
AO32, where only that short path passes, and global route added ``hold2106``. The short path is
the same in both layouts (``upd_addr[6]`` through an HB1 port buffer into the AO32), and its hold
slack at FF is +40.8 ps in 1.4 and +44.7 ps in 1.3 with the sign-off SDC (in the FF session of
section Scratch reruns), so both repairs met the
same need in different places. In 1.4 the HB4 sits behind the AO32, on every path into the
register.

The update queue as a class
---------------------------

Every register of the queue, each with its worst setup path from an ``upd_*`` port (trace runs with
``TRACE_CLASS_TO='u_sequencer.queue_*'``). Hold cells at the register are the delay cells between
the last logic cell and the D pin, which every path into the register passes.

.. list-table:: 162 queue registers, SS, flow SPEF
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Worst setup
     - +58.17 ps, ``upd_addr[8]`` into ``queue_data[20]``
     - +12.35 ps, ``upd_ctrl[1]`` into ``queue_target[5]``
   * - Registers under +50 ps
     - 0
     - 12
   * - Registers with hold cells at the D pin on their worst path
     - 60
     - 83
   * - Sum of those hold cells' delay
     - 3,859 ps
     - 4,721 ps
   * - Mean capture clock
     - 496.37 ps
     - 494.33 ps

Cause
-----

The loss comes from where the hold repair placed its delay cells on the update inputs, and no one
layout change of 1.4 accounts for it. On the traced path 1.4 carries 188 ps more hold delay than
1.3 (105.0 ps at the D pin and 82.9 ps for ``hold2052``), against 4.4 ps from the clocks and 15 ps
from heavier loads.

The scratch reruns show that this placement is a matter of chance. A hold margin of 11 or 13 ps in
place of 12 moves the flow's setup by tens of ps on either layout, 1.3's between +15.4 and
+56.4 ps, so 1.3's +56.4 ps was a favourable outcome of the same flow. Leaving out the spare
clusters gives the same +11.3 ps on the 1.4 netlist, and no register was moved into the spine in
1.4 (``3_spares.txt``), so neither spares nor moved registers explain the loss. The nearest spare
cell stands 4.4 to 16.5 um from the path's cells.

The layout flow's mode times ``scan_en`` into the engines against the 1 ns clock, which misses by
118 ps at the start of 1.4's clock stage (49 ps in 1.3, which the repair closed). The clock stage's
repair then ends with a warning that it could not repair every setup violation, and runs no setup
pass after hold repair, which 1.3's did. Taking those four pins out of the flow's setup repair
raised 1.4 to +34.0 ps but lowered 1.3 to +24.6 ps, so it is no cure either.

Scratch reruns
--------------

Each row is one rerun of the clock stage and what follows, on the placement named. Flow setup and
flow hold are the flow's own report (``6_final_timing.txt``, func, flat reference at the inputs).
The queue and path figures are trace runs. Hold at FF is the worst in ``shift`` with the sign-off
SDC on the flow SPEF, from a session with the fast libraries and the engine's fast view. Where
``func`` was also timed (both layouts as built, and the 1.4 placement with setup margins of 30 and
60) it gave the same figure.

.. list-table::
   :header-rows: 1

   * - Placement, settings
     - Flow setup
     - Flow hold
     - Queue worst
     - ``upd_ctrl[2]`` into ``queue_entry[14]``
     - Hold at FF, sign-off SDC
     - Delay cells
   * - 1.4 as built
     - +11.3
     - +6.7
     - +12.35
     - +14.30
     - +10.69
     - 896
   * - 1.4, hold margin 11
     - +14.8
     - +8.4
     - +16.28
     - +26.12
     - +11.54
     - 876
   * - 1.4, hold margin 13
     - +1.2
     - +9.2
     - +2.48
     - +58.85
     - +11.36
     - 906
   * - 1.4, engines' ``scan_en`` out of setup repair
     - +34.0
     - +6.1
     - +35.11
     - +132.35
     - +10.90
     - 906
   * - 1.4, no spare clusters
     - +11.3
     - +3.8
     - +6.94
     - +26.99
     - +12.34
     - 855
   * - 1.4, no spares, ``scan_en`` out
     - +8.1
     - +12.4
     - +5.53
     - +109.79
     - +12.35
     - 913
   * - 1.4, setup margin 30
     - +33.4
     - +5.5
     - +34.31
     - +98.76
     - +11.02
     - 1,012
   * - 1.4, setup margin 60
     - +62.6
     - +2.6
     - +63.61
     - +126.52
     - +11.79
     - 842
   * - 1.4, setup margin 60, hold margin 11
     - +70.8
     - +10.6
     - +71.56
     - +119.56
     - +10.77
     - 850
   * - 1.4, setup margin 60, hold margin 13
     - +66.8
     - +4.9
     - +67.71
     - +125.42
     - +11.40
     - 901
   * - 1.3 as built
     - +56.4
     - +5.7
     - +58.17
     - +128.12
     - +5.96
     - 897
   * - 1.3, hold margin 11
     - +15.4
     - +2.6
     - +17.64
     - +161.46
     - +6.05
     - 886
   * - 1.3, hold margin 13
     - +51.8
     - +5.0
     - +54.08
     - +126.22
     - +2.93
     - 885
   * - 1.3, ``scan_en`` out
     - +24.6
     - +5.7
     - +27.22
     - +125.67
     - +9.46
     - 966
   * - 1.3, setup margin 60
     - +68.8
     - +6.8
     - +70.86
     - +142.01
     - +1.87
     - 858
   * - 1.3, setup margin 60, hold margin 11
     - +76.7
     - +2.3
     - +78.55
     - +167.09
     - +2.40
     - 854
   * - 1.3, setup margin 60, hold margin 13
     - +76.1
     - +7.7
     - +77.81
     - +142.89
     - +12.88
     - 889

Hold margin and setup margin are ``HOLD_SLACK_MARGIN`` and ``SETUP_SLACK_MARGIN`` of the top's
clock and global route stages, which pass them to the repair. ``scan_en`` out adds
``set_false_path -setup`` to the four engine ``scan_en`` pins in the flow's mode. No spare clusters
reruns placement from global placement with the 1.3 hook (``place_report.tcl``). Every rerun routed
with an empty DRC report. The top's movable cell area at global route stayed between 942.4 and
953.3 um2, against 946.5 um2 for 1.4 and 946.9 um2 for 1.3.

Fix for the next spin
---------------------

Set ``SETUP_SLACK_MARGIN = 60`` in the clock tree settings of ``flow/pcl_top/config.mk``. The hold
repair then keeps 60 ps of estimated setup slack where it pads, so fewer of its delay cells stand
at shared D pins of the update queue. The registers with hold cells at the D pin on their worst
path fall from 83 to 55 on the 1.4 placement and from 60 to 39 on 1.3's. On the 1.4 placement the
flow's setup rises from +11.3 to +62.6 ps and the queue's worst from +12.35 to +63.61 ps. Across
hold margins of 11 to 13 ps and both placements it stays between +62.6 and +76.7 ps, against +1.2
to +56.4 ps without it. The top uses 54 fewer delay cells on the 1.4 placement.

The risk is hold. The flow's own hold with the flat reference falls from +6.7 to +2.6 ps on the 1.4
placement (``key_tag[2]`` into ``key_stage_tag[2]``). With the sign-off SDC it stays near +11 ps on
1.4, but on the 1.3 placement it fell to +1.87 ps in ``shift`` (``scan_en`` into
``key_stage_tuple[70]/SE``), below the +2.9 to +6.1 ps that the hold margin alone gives there
(+2.40 and +12.88 ps with hold margins of 11 and 13). The setup repair still cannot close
``scan_en`` into the engines in the flow's mode and resizes more cells (890 against 803 at the
clock stage). The margin acts on the repair's estimate, and 60 ps was chosen from two values (30
and 60), not from a sweep.

Not checked
-----------

- No sign-off or flat timing was run on any rerun, so the gain at sign-off and in flat timing is
  not known. Sign-off read 5.6 ps below the trace on the 1.4 path.
- The 1.3 rebuild was not compared with the 1.3 release databases by sum. Its worst path and
  hand-off figures were not compared either, beyond the worst path's start and end.
- Why the repair chose the D pin in 1.4 and the branch in 1.3 was not traced inside the repair.
  Its choice follows its estimates at the clock stage, which this record did not dump.
- The placement of ``hold2052`` at y = 94 um, 64 um from two of its three loads, was not traced.
- Only one run was made of each setting. The spread over placements or seeds is unmeasured.
- The hold at FF with the sign-off SDC used the flow SPEF, not sign-off's extraction.
- The ``scan_en`` setup miss into the engines in the flow's mode, which comes from the engine's hold
  cell at the root of its ``scan_en`` tree, is left as it is.
