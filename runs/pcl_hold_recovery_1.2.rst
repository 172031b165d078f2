Hold repair recovery of release 1.2
===================================

Trial runs of both levels' layout flows on the 1.2 sources, from the cause table of the record
"Hold repair causes in release 1.1" to the settings of the release. Each engine run went from
the clock tree stage (or from synthesis where the constraints changed) to its views; each top
run from the clock tree stage to its final database, with the engine's views of the run before
it. Hold cells are counted from the flow's logs: the scan hop and reset cells of
``flow/common/hold_cells.tcl``, the repair's cells after the clock tree and after global route
(``RSZ-0032``), and the top's port cells after global route. Sign-off figures come from partial
sign-off runs (``--only parasitics,slack``) and the own checks on their outputs, in
``build/checks.trial``. The trials ran on uncommitted work between 1105728 and 3c9c6d8; each
change that stood went into the commit named.

Engine
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Scan hop cells
     - Reset cells
     - Repair after tree
     - Repair after global route
     - Decided
   * - 1.1 (91e0e1a)
     - margin 15 ps, minimum delays 0 and -50 ps, no HB cells
     - (in the repair)
     - (in the repair)
     - 1,578 for 1,129 ends
     - 744 for 167 ends
     - the cause table
   * - E1
     - chains stitched by leaf after the tree (148 hops between leaves, 2,844 in one leaf, where
       1.1 had 1,379 and 1,613); one delay cell on a hop that misses; HB cells free; margin 15 ps
     - 40
     - 1
     - 525 for 369 ends
     - 580 for 159 ends
     - the leaf stitching takes the scan hops from 723 buffers to 40 cells. The ends left are
       input ports from ``key_*`` and ``upd_*`` at a minimum delay of 0
   * - E2
     - E1 with port minimum delays from flat 1.1 (``key_*`` 10, ``rst_n`` 14, ``res_*`` -13 ps)
       and a margin of 12 ps
     - 29
     - 1
     - 401 for 207 ends
     - 671 for 98 ends
     - after global route every end was within 4.8 ps of the margin (worst +7.2 ps), yet the
       repair added 671 buffers: it also pads ends that meet the margin narrowly
   * - E3
     - E2, and the repair pads only ends that miss the margin
     - 29
     - 1
     - 209 for 207 ends
     - 105 for 105 ends
     - kept (a trial of the global route stage alone on E2's tree gave 98 for 98). Sign-off slack
       of the engine: setup +105.9, hold +9.8 ps
   * - E4
     - E3 with three ``BUFx12f`` at the clock port, to take back the 44 ps that the tree came
       out faster than 1.1's (mean register arrival at SS by the tree stage's estimate 292.8 ps,
       1.1 336.5 ps)
     - 29
     - 1
     - 287
     - not judged
     - failed the insertion check: 343.6 ps at the 1.1 pin slew, against 319.0 ps. A first
       buffer at the port added 2.2 ps by the stage's estimate, which drives the port with the
       constraints' driving cell, and 24 ps in the views, which do not
   * - E5
     - the root buffers behind the tree's root buffer, until the estimate is 1.1's again, the last
       two sized together
     - 29
     - 1
     - 207
     - 121
     - kept: estimate 336.6 ps, latest insertion 313.1 to 315.2 ps at the 1.1 pin slew over the
       trials, against 314.0 ps in 1.1. A target 3.7 ps lower, to match the views' mean of 1.1,
       could not be reached: two buffers of any size gave 336.0 ps at least, one gave 314 ps

   * - E6
     - E5 with every buffer of the tree within half a strap pitch (2.7 um) of a core M5 strap
       that crosses its row
     - 29
     - 1
     - as E5
     - as E5
     - kept. The full sign-off of E5 failed IR: VSS drop 0.71% and VDD 0.55% at
       ``clkbuf_leaf_15_clk`` (104.3, 122.6), against 0.5%. Moving the tree's buffers off the
       edge rows (9 buffers) left it at 0.69%: the drop followed the buffer along one rail, fed
       from the M5 strap at x = 99.6 um alone, as the core grid has no strap between it and the
       SRAM ``u_level3_bank`` halo at 105.1 um. Two buffers moved 3.6 and 4.5 um; drop 0.464%
       (sign-off ``ir`` check alone)

Top
---

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold cells
     - Flat hold at FF
     - Port registers against 1.1
     - Decided
   * - 1.1 (91e0e1a)
     - margin 15 ps, far inputs over 50 um at 20 ps
     - 1,175 (1,459 with the delay cells)
     - +5.0
     - (reference)
     -
   * - T1
     - chains 16 and 17 stitched by leaf (69 hops between leaves), delay cells on hops, margin
       11 ps, far inputs at 28 ps
     - 12 hop, 391 repair after the tree, 46 after global route, 184 far
     - not judged
     - not judged
     - the far step at 28 ps over 50 um took 184 cells, where the estimate errs by 11.5 ps at
       most between 50 and 150 um
   * - T2
     - margin 12 ps, far step only beyond 150 um
     - 14, 390, 57, 1
     - -6.9 (``key_stage_tag[4]``, and ``u_sequencer.queue_data``)
     - ``key_ready`` +10.8 ps late at SS
     - failed flat hold. The same ends read +7.7 and +8.7 ps in the top's sign-off timing: the
       clk inputs' budgets count from the mean register arrival, which flat timing takes over the
       engines' registers too, 14.6 to 14.9 ps earlier at FF
   * - T3
     - T2 with every input path held to 28 ps after global route
     - 317 port cells
     - not judged
     - not judged
     - rejected: setup -23.9 ps at SS (``upd_addr[9]`` to ``u_sequencer.queue_data[27]``), as the
       cells sat at the ends of paths that also carry the long ones
   * - T4
     - T2 with the clk inputs' minimum delay lowered by 15 ps in the layout flow alone, so that the
       repair pads them for the flat reference where it can afford the setup
     - 14, 388, 63, 1
     - +0.4 (a scan hop of ``u_sequencer``)
     - ``key_ready`` +10.1 ps late at SS, the others +6 to +10 ps
     - the inputs pass flat. The spine sat 4.4 ps later than 1.1's by the clock stage's estimate
       (545.2 against 540.8 ps), with a delay chain step of about 18 ps
   * - T5
     - T4 with the spine aimed at 1.1's mean arrival and its last delay buffer sized, and the
       engine of E5
     - 10, 411, 110, 3 (880 with the delay cells)
     - +2.4
     - all groups within 10 ps at SS and FF
     - kept. Sign-off slack of the top: setup +24.3, hold +2.4 ps; flat setup +28.7 ps at SS

   * - T6
     - T5 on E6's views
     - as T5
     - not judged
     - every group 10.6 to 13.3 ps early at SS
     - the spine's mean by the clock stage's estimate fell to 532.0 ps with five buffers, 8.8 ps
       short of its aim, and sizing the last buffer moves it by 3 ps at most
   * - T7
     - one more buffer when 3 ps short, then the last three sized one after another from
       ``BUFx2`` to ``BUFx8``
     - as T5
     - not judged
     - every group about 11 ps early at SS, with the estimate's mean at 540.9 ps
     - the ``BUFx2`` that the sizing chose read 11 ps later by the estimate than by extraction
   * - T8
     - T7 with no cell weaker than the chain's ``BUFx4``
     - not counted
     - -10.9 at FF, -10.1 at SS (``ring_in_data[5]``)
     - all groups within 10 ps
     - ``ring_in_data[5]`` was held to 28 ps by the global route's estimate and read -7.6 ps
       after extraction (the flow's final report): the estimate erred by at least 35.6 ps, where
       1.1 gave 27.4 ps at most
   * - T9
     - every ring input path held to 45 ps after global route, whatever its length
     - 20 ring cells
     - +7.7 at FF, +36.6 at SS
     - all groups within 10 ps
     - kept. Top sign-off slack setup +33.0, hold +12.4 ps; flat setup +35.0 ps at SS; every own
       check passes

Figures of T9 with E6
---------------------

Hold-buffer check (every cell named ``hold*`` and every delay cell): engine 530 cells, 37.63 um2,
2.11% of 1,787.11 um2; top 772 cells, 56.86 um2, 6.08% of 935.96 um2; block 2.57%. The same
check on the rebuilt 1.1 databases: engine 9.90% of 1,966.94 um2, top 9.64%, block 9.87%. The
release figures are those of the release run.
