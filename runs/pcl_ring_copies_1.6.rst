Ring copies after a ring reset in release 1.6
=============================================

After a ring reset the first refresh of the ring node's copies carried the counts and status of
about the time the reset began. Release 1.6 mends the reset of the refresh handshake and lays the
top out anew from sources that hold the function of 1.5 (PCL specification, sections Ring node
and Release 1.6).

Cause
-----

``ring_rst_n`` cleared the ring side of the snapshot handshake (both stages of
``u_snapshot_request_sync`` and ``snapshot_acknowledge`` in ``pcl_ring_node``) to 0, and left the
core side (``pcl_ring_crossing``) alone. While the ring was in reset the core read the
acknowledge as 0, kept ``snapshot_request`` at 1 and never met its load condition
(``~snapshot_request & ~acknowledge_sync``), so ``snapshot_counts`` and ``snapshot_status`` kept
the values loaded when the request last rose. After the release the node synchronised that old
request and copied the old snapshot. A fresh one followed a whole handshake later.

The other handshakes were read for the same pattern, one side reset while the other keeps a
request and its data. The write handshake's ring-side acknowledge synchroniser already resets to
1, so after a ring reset the node waits for the core's acknowledge to fall, and a write whose
request the ring reset drops lands whole or not at all, as its held address and data have no
reset. A ring write in flight across a core reset is withdrawn once the ring sees the core reset,
within the 60 ns minimum of ``rst_n`` (PCL specification, section Resets). Across a core reset the
snapshot handshake was already safe: the core's acknowledge synchroniser resets to 1 and its
request to 0, so nothing is loaded until the ring's acknowledge has fallen after the release.

Fix
---

The node's request synchroniser and acknowledge reset to 1 (491aa0e). During a ring reset the
core now sees the acknowledge high and drops its request, and after the release the ring drops
its acknowledge, the core loads a new snapshot and raises the request, and the node copies it.
The twelve runs of the locked bench, the two-node ring and the four-state check passed on the
result before any layout ran.

Test
----

The locked bench stays as it is, so the test is a bench of its own, ``pcl_ring_age_tb``, written
from the PCL interface without reading the fix (PCL testbench, section Copy age after resets). ``make ring-age`` runs it in CI and in ``make signoff``, and the top's sign-off
configuration takes it as an extra bench for coverage and mutants. Each run has 40 ring resets of
30 ns to 1 us or 30 core resets of 60 ns to 1 us under a key every cycle, at random picosecond
offsets.

.. list-table:: ``make ring-age``, wall-clock seconds a run
   :header-rows: 1

   * - Sources
     - Run
     - Result
     - Largest age, first refresh seen, last cleared or held read (ns)
     - Seconds
   * - 1.5 (``rtl/`` at 2f9f2ab)
     - ``ring_reset``, seeds 1, 2, 3
     - FAIL: 27, 27 and 29 failed checks
     - 1,069, 121, 51; 869, 130, 60; 1,000, 124, 54
     - 0.6, 0.5, 0.7
   * - 1.5
     - ``core_reset``, seeds 1, 2
     - pass
     - 89, 230, 32; 89, 200, 28
     - 0.5, 0.4
   * - 1.6 (491aa0e)
     - ``ring_reset``, seeds 1, 2, 3
     - pass
     - 89, 130, 60 for each seed
     - 0.6 each
   * - 1.6
     - ``core_reset``, seeds 1, 2
     - pass
     - 89, 230, 32; 89, 200, 28
     - 0.4, 0.3

The first failing line on the 1.5 sources, seed 1::

    BENCH FAIL LOOKUPS_LO read ab at 1937.186 ns, first refresh after the ring reset: the count
    held that byte 158.686 ns before

Later lines of the same run read a ``LOOKUPS_HI`` byte 916.686 ns old. In the three runs 71 of the
120 ring resets failed a check (7 of 16 at 30 ns, 9 of 15 at 100 ns, 13 of 16 at 300 ns, 8 of 15
at 1 us and 34 of the 58 drawn lengths). A stale copy is missed where no count read falls in the
60 ns that it is shown, where a short reset leaves it within 100 ns, or where ``LOOKUPS_LO``
aliases (its value repeats every 256 ns with a key every cycle). On the 1.6 sources 160 more runs
(seeds 1 to 40 of both tests at clock periods of 1 and 2 ns) passed. Eleven hand-made faults
of the node, in copies outside the tree, were each caught by another check of the bench (copies
not cleared, every second refresh skipped, copies cleared or drifting during a core reset, a late
first refresh, ``STATUS`` bit 3 stuck at either value, a dead ring output); its frame format checks
and watchdog were not seen firing alone.

A probe with references into the design, in a copy outside the tree over seeds 1 to 12 of the 1.6
sources, put the first copy 70 to 80 ns after each of 492 ring releases and 24 to 35 ns after
each of 360 core releases. Of 480 ring resets, 445 fell while the request or its fall crossed to
the ring, 13 while the acknowledge crossed to the core, 14 while its fall crossed and 8 in the
cycle that loads the snapshot; the three seeds of ``make ring-age`` hit those last three phases
5, 1 and about 1 times. On the 1.5 sources the probe saw the stale copy load 40 to 50 ns after
the release and the next copy 100 to 110 ns after it.

Layout
------

The 1.5 patches were applied to ``rtl/`` and ``tb/`` (2f9f2ab), so ``tb/`` equals the locked
bench, and the top was laid out from the sources with the flow, constraints and settings of 1.4.
The engine's sources are those of 1.4 and it was rebuilt from them: its sign-off figures equal
the recorded ones (setup +71.1 ps, hold +7.4 ps) and its insertion from its clock pin is 312.1 ps
at SS, as in 1.4. The top's flow ended with 0 violations from the router and setup +20.7 ps, hold
+5.8 ps in its own timing of mode ``func``. Both sign-off runs passed, the top's with
``--record`` (29 checks, ``record`` written)::

    SIGNOFF PASS pcl_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    pcl_top slack setup/func/SS | 0.021014 ns, upd_ctrl[0] to u_sequencer.queue_target[5]$_DFFE_PP_/D
    pcl_top slack hold/shift/FF | 0.007797 ns, g_tag[12].tag[1]$_DFF_P_/QN to lookup_valid[11]$_DFF_PN0_/D

Every own check passed: flat timing, the clock and instance clock reports (every top port group
within 6.6 ps of 1.1's, ``ring_in_valid`` late at FF), hold buffers, SLVT, utilization, the LEF pins of
both levels equal to the reference tables, the spare check (no cell used, ``ID`` 0xC6), the scan
shift of 4 and 18 chains, the chain length, the four-state and test-mode simulations of the
netlists, the ring pair (110 frames), the compare mutants (9 of 9) and the hold mutants (20 of
20, now on ``rtl/``).

.. list-table:: Before and after, top
   :header-rows: 1

   * - Figure
     - 1.5 (release run at 86d994e)
     - 1.6 (this build)
   * - Copy age after a ring reset, ``make ring-age``
     - up to 1,069 ns, FAIL
     - at most 89 ns, pass
   * - Sign-off setup at SS, hold at FF
     - +8.7 ps, +11.1 ps
     - +21.0 ps, +7.8 ps
   * - Flat setup at SS, hold at FF in ``func`` and ``shift``
     - +18.5 ps, +7.5 ps, +7.5 ps
     - +28.1 ps, +7.5 ps, +7.5 ps
   * - Boundary hops in ``shift``, least hold at FF
     - +60.4 ps
     - +59.0 ps
   * - Insertion, skew, spread at SS
     - 589.1, 66.8, 39.8 ps
     - 578.3, 56.1, 36.4 ps
   * - Top port registers against 1.1's
     - within 7.1 ps
     - within 6.6 ps
   * - Hold buffers: engine, block, top's own cells
     - 2.14%, 2.68%, 6.73%
     - 2.14%, 2.70%, 6.89%
   * - SLVT over the block
     - 0.78%
     - 0.74%
   * - Top cell area, wire length
     - 964.2 um2, 111,451 um
     - 968.3 um2, 110,758 um
   * - Cells at synthesis (top)
     - 3,945 (the patched sources)
     - 3,945
   * - Chains, flops on chains
     - 18, 13,509, chain 17 116
     - 18, 13,509, chain 17 116
   * - Spare cells used, farthest register from a cluster centre
     - 11 of 128, 33.1 um
     - 0 of 128, 33.9 um
   * - Power on the workload run, IR drop VDD and VSS
     - 380.4 mW, 1.36% and 1.82%
     - 380.3 mW, 1.36% and 1.82%

The top's worst setup path moved from ``upd_ctrl[2]`` into ``u_sequencer.queue_entry[14]``
(+8.7 ps, through the hold cells of the 1.4 repair) to ``upd_ctrl[0]`` into
``u_sequencer.queue_target[5]`` (+21.0 ps). Flat hold stays at an SRAM's ``ce_in`` in each
engine (+7.5 ps). The sign-off hold figure fell from +11.1 to +7.8 ps, in ``shift`` at FF on
``g_tag[12].tag[1]`` into ``lookup_valid[11]``, as the hold cells were placed anew. The spare
clusters moved with the new placement: the top's clusters 1, 2, 4, 5, 6 and 7 stand at other
places, and the ``ID`` row at y = 156.600 um.

CI
--

``.ci/run`` in a fresh clone of 28a7f76 with an empty home folder passed 10 of 10 steps, with
mutants and coverage now on the sources that ship: top mutants 100% and 95% (the survivor in
control logic is the engine's root copy, listed in the PCL testbench notes), coverage 100% of
lines and branches, the ring pair and the copy age bench. The steps of the 1.5 ECO left CI.

Hand-off
--------

``make handoff`` built the 33 files of release 1.6 from the standing build, and ``make
pcl_top-abstract-timing`` found the top's views of both modes conservative and within their
bounds on every port. ``make handoff-liberty-compare`` against the 1.5 hand-off, rebuilt from
86d994e in a clone of its own, found no arc added or lost and the engine's views unchanged. Every
arc of the top moved with the new layout; the largest change is ``ring_clk``'s insertion from its
pin, 31 to 38 ps earlier, with 7.3 fF more pin capacitance, so that with the constraints' driving
cell the ring port registers arrive 12.3 ps earlier than in 1.5 at SS (PCL integration, section
Changes from release 1.5).

Not run
-------

The ECO stage of 1.5 was not run on this tree; it runs at 86d994e, where the 1.5 hand-off for the
Liberty comparison was rebuilt. The copy age bench was not run on netlists.
