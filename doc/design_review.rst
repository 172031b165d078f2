Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it, and each
failing case below was worked through the plan step by step. Findings 1 to 8 came from the first
review and changed the plan before any design work. Findings 9 to 11 came from a second reading of
the plan and the requirements, and were checked against the design as it was being built.
Findings 12 to 18 came from the first full pass to GDS. Findings 19 to 22 came from the review of
the plan for release 1.1, the ring node address straps, by a reviewer who had no part in it.
Findings 23 to 27 came from the review of the plan for release 1.2, the hold repair recovery, by a
reviewer who had no part in it; they are the review's findings 13 to 17. Findings 28 to 32 came
from the review of the plan for release 1.3, the top's test logic, by a reviewer who had no part in
it; they are that review's findings 18 to 22. Findings 33 to 36 came from the review of the plan
for release 1.4, the spare cells and the metal-programmable ID, by a reviewer who had no part in
it; they are that review's findings 23 to 26. Findings 37 to 41 came from the review of the plan
for release 1.5, the count hold as a metal-only change, by a reviewer who had no part in it; they
are that review's findings 27 to 31. The last column names
the test or run that covers each finding, and its state.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A commit flips the epoch in all four engines, but a root write loads the inactive root of
       one engine only. After a first load and commit, an update of engine 2 and a commit would
       switch engines 0, 1 and 3 to stale or empty roots.
     - high
     - When the drain after a commit ends, every engine copies its active root into its inactive
       root.
     - bench run ``commits`` (one-engine updates over successive commits, every engine's results
       checked); ordering models
   * - 2
     - Capacity equals the 1,024 rule slots, but a replicated rule uses several slots and a
       hitless update needs a free bucket, so a full table could not be changed.
     - high
     - Capacity is 1,024 entries, replicas counted. A rule word can be rewritten in place. A tree
       update needs free buckets and nodes, and the reference model reports them.
     - bench run ``full_load`` (1,024 entries, in-place rewrites under traffic); model cases
       ``full``, ``full_rewrite`` and ``dense_update`` (a tree update at the highest fill)
   * - 3
     - A root write aimed at the active epoch was to be dropped. If the commit after it still
       flipped the epoch, keys would walk a root into reused nodes.
     - medium
     - The root write has no epoch field and always loads the inactive root. Commands that must
       wait are held with ``upd_ready`` low, never dropped.
     - bench run ``commits`` (root writes, commits and writes back to back, also during the
       drain); ordering models
   * - 4
     - The ring node cannot stall, while a four-phase crossing takes about six ring cycles. A
       second write inside that time was lost or took the first write's acknowledge.
     - medium
     - The node holds one write. A write that finds it busy is answered busy and sets a sticky
       flag. The specification gives the minimum spacing of 10 ``ring_clk`` cycles.
     - bench run ``ring`` (writes closer than the minimum spacing and at it)
   * - 5
     - Latency was counted two ways, and 8 added stages gave 28 cycles under the stricter count.
     - medium
     - Latency counts from the accepting edge to the edge at which ``res_valid`` is first sampled
       high: 20 cycles, at most 7 stages added.
     - every bench run measures each key's latency, checks that it is constant and prints
       ``FIGURE latency_cycles``
   * - 6
     - Write slots every eighth cycle give exactly 875 M lookups/s, so a window that does not hold
       whole slot periods reads 874.9.
     - low
     - Slots are at least nine cycles apart, 888 M lookups/s.
     - bench run ``workload`` (``FIGURE mlookups_per_s`` over whole slot periods at the maximum
       update rate)
   * - 7
     - With each bump as one feed point, the top's drop scales to about 3.3%, above its 2.5%
       share, before logic power.
     - medium
     - Each bump lands on a 16 um pad with the M9 strap points under it as sources. M8 and M9
       are sized by a grid-only IR run before the first placement.
     - grid-only IR run in the runs (1.48% worst); IR check at each level after routing, not yet
       run
   * - 8
     - A 50 ps SRAM clock lead used most of the skew budget, and at FF the lead shrinks while
       the SRAM's 50 ps hold does not, so SLVT registers fail hold at SRAM inputs.
     - medium
     - The lead is about 30 ps at SS, register arrivals are held within 50 ps at each corner,
       hold at SRAM inputs at FF is closed with the lead and delay cells, and registers that drive
       SRAM pins are never SLVT.
     - flat timing and the per-instance clock report at SS and FF, after the clock tree, not yet
       run; the SLVT rule is held by the synthesis settings and the floorplan check
   * - 9
     - Table B is written to root 1 and committed, and a second commit follows in the next cycle.
       If the drain held only writes, the epoch would flip back to table A and the root copy at
       the drain's end would copy A over B, losing B with no error.
     - high
     - Commits wait through the drain and the root copy as well.
     - ordering models (the variant without the hold finds the loss); bench run ``commits``
       (back-to-back commits, a commit with no root write)
   * - 10
     - A partly filled bucket, or a freed bucket reused for fewer rules, reads rule words that
       were never written or still hold deleted rules, which can match and win.
     - medium
     - The plan's claim that nothing reads an unwritten word was wrong. Software must write every
       rule word of a bucket, with valid cleared in unused slots, and every child node that a cut
       can select, before the bucket or node becomes reachable. The reference model does so.
     - bench run ``buckets`` (one valid rule in bucket 0 over random power-up contents, and a
       freed bucket reused for fewer rules); model cases ``single`` and ``shrink``
   * - 11
     - A ring reset while the core is taking a ring write clears the held address and data while
       the synchronised request is still high, so the core can load cleared or partial bits.
     - medium
     - The held address and data have no reset and change only while no request is in flight.
       After a ring reset the node waits until it has seen the core's acknowledge low.
     - bench run ``ring_reset`` (ring reset at every core cycle of the handshake)
   * - 12
     - The spine's registers were clocked 65 to 67 ps before the engines' at SS, so register
       spread was 99.4 ps against the planned 50 and skew 99.4 ps against the 100 ps limit.
     - high
     - The engine's views are timed on the sign-off extraction, and the top balances its spine
       to the engine's register insertion measured in the same session (specification, Clocking).
     - per-instance clock report and the clock report of the own checks at SS and FF (spread
       39.2 and 28.2 ps, skew 65.2 and 38.9 ps); record in the runs, Closure of both levels
   * - 13
     - Flat hold missed by 3.9 ps at FF at the result ports in func and shift, and by 0.6 ps on
       ``scan_en`` into an engine in shift.
     - high
     - The clock balance of row 12, and a hold margin of 15 ps in the top's flow. The engine
       carries the margin of its boundary (specification, Port budgets).
     - flat timing of the own checks at SS and FF in func and shift (hold +5.0 ps at FF, setup
       +53.5 ps at SS)
   * - 14
     - The top's VSS drop was 3.77% against its 2.5% share while VDD passed on the same mesh.
     - high
     - The engines' pins are loaded on their centre line, where only VDD had a close M7 strap.
       Three M7 straps on each engine column bring both nets there.
     - IR check of the top's sign-off (VDD 1.37%, VSS 1.83%) and the engine's (0.464%, 0.472%)
   * - 15
     - 20,005 markers of M4.W.3 at the top, on the 96 nm M4 landings of the engine's SRAM
       supply vias, which stand alone where the SRAMs have no layout.
     - medium
     - One cut a crossing with a 24 nm landing on the 24 nm grid.
     - DRC of the top's sign-off (no marker of M4.W.3)
   * - 16
     - 348 crossings of the top had no listed scheme.
     - medium
     - Each group is listed with its scheme and reason: reset synchronisers, core reset state
       into ``ring_clk``, the write and snapshot handshakes with their held data.
     - crossings check of the top's sign-off (14 of 14)
   * - 17
     - ``upd_addr[13:11]`` are read by no logic.
     - low
     - They are reserved and ignored (interface, update commands), and allowed with that reason.
     - structure check of the top's sign-off; bench run ``reserved``
   * - 18
     - 462 flops with an asynchronous reset were off the scan chains, against the requirement of
       full scan.
     - high
     - Each takes its scan input through an AO22 ahead of D. Only the four reset synchroniser
       stages stay off (specification, Resets).
     - scan shift through every chain of the routed netlists; the floorplan and scan check of
       CI holds the engine's count off the chains at 0
   * - 19
     - A bench with two ``pcl_top`` instances breaks the sign-off rule that the design stands once,
       as ``dut``, so bench, gate simulation, coverage, mutants and the power window of the ECO's
       configuration would fail, and two full classifiers would take the runs near the 40 s bar.
     - high
     - ``pcl_top`` stays the only ``dut``. A behavioural second node with another address follows
       it on the ring, and the strap cases take the two runs that the limit of twelve leaves. Two
       ``pcl_top`` instances on one ring are an own simulation outside sign-off.
     - bench runs ``two_nodes`` (straps 0x00, 0x01, 0xFF and another) and ``no_node`` of the ECO's
       configuration in 1.1 and of ``pcl_top`` from 1.2; ``make ring-pair``; ``make
       compare-mutants`` (``eco-ring-pair`` and ``eco-compare-mutants`` in 1.1)
   * - 20
     - The new port needs an input delay. In the 1.0 constraints it would match nothing in the 1.0
       rebuild and in CI's early run, and left out it makes the strap an asynchronous input into
       ``addressed``, which fails the crossings and constrained checks.
     - high
     - The ECO's constraints are a file of their own, read after the 1.0 file in each mode of the
       ECO's configuration and of its hand-off views.
     - sdc, constrained and crossings checks of the ECO's sign-off; 1.0's sign-off and CI unchanged
   * - 21
     - The four-state bench connects ports by name and would leave the strap floating, so
       ``addressed`` and then ``upd_ready`` go unknown at gate level. Editing the 1.0 benches
       instead breaks the 1.0 build, whose ``pcl_top`` has no such port.
     - medium
     - The patch in ``eco/`` covers every testbench that instantiates ``pcl_top`` (main, four-state
       and scan shift), each driving the strap. The 1.0 benches stay as they are.
     - four-state check and scan shift on the ECO's netlists in 1.1 (``make netsim-eco``) and on
       the top's netlists from 1.2 (``make netsim``)
   * - 22
     - The frozen check's keep list did not freeze the pins. Placing the new pins with the 1.0
       west-edge query re-centres the ring row, moving ``ring_clk`` and every ring pin by
       0.768 um while the frozen check still passes, which breaks the chip's ring wiring.
     - medium
     - The 1.0 pins' shapes and order are frozen, with the new pins excepted by name. The ECO
       script places the new pins on free tracks inside the channel band at the ring pins'
       pitch, and their places are in PCL integration, section Pins.
     - frozen check of the ECO's sign-off (pins and pin order kept)
   * - 23
     - Every sink's insertion is trunk, branch and engine insertion, and 1.1 left 12.6 ps to the
       595 ps limit. One more buffer level in the engine's tree (about 15 ps at SS) puts all four
       instances near 597 ps, and rebalancing the top can only pad.
     - high
     - The engine's latest insertion from its clock pin at SS stays within 5 ps of 1.1's 314.0 ps,
       checked on the engine before the top is built. The engine's tree came out 44 ps faster in
       the first trial, so its root is padded back to 1.1's mean register arrival.
     - ``make checks-engine-insertion`` (run by ``make signoff`` before the top), and the
       per-instance clock report of the 1.2 top
   * - 24
     - The top's port registers are matched to the engine's insertion, so a change of the engine's
       tree shifts every clock arc of the top's Liberty; at 30 ps the parser loses 30 ps of setup
       on ``key_*`` or the header editor 30 ps of hold on ``res_*``.
     - high
     - The top's port registers keep their clock arrival within 10 ps of 1.1's at SS and FF.
       Every arc of the 1.2 Liberty is compared with 1.1's, the differences are in PCL
       integration, and the abstract stays within the bounds of the 1.1 abstract record.
     - the instance clock report against 1.1's (section Top port registers), the Liberty
       comparison, and the abstract-against-flat comparison of the hand-off
   * - 25
     - One margin served internal and port hold. An internal hop's slack is the same in all four
       instances, while port paths depend on the spine's arrival, so a later port register either
       brings back the internal failures (added to the margin) or fails the input registers' flat
       hold at FF (left out).
     - high
     - The internal margin comes from the repair's estimate against extraction alone (12 ps at the
       engine, 11.2 ps measured); the spine's clock offsets at FF, measured flat in 1.1, are the
       engine's port minimum delays (specification, Hold margins and port minimum delays).
     - flat hold at FF in both modes over the four instances, with each engine's input and output
       paths reported apart (``make checks-timing``)
   * - 26
     - The own hold-buffer check held 10%, so 9.9% would still pass, and delay moved into scan hop
       cells, the reset distribution or SRAM inputs would not be counted. The "lower than 1.1"
       area and power could be read from figures made by other scripts.
     - high
     - Every cell added for hold is named ``hold*``, every delay cell counts whatever its name, and
       the check holds the engine and the block at 5%. The 1.1 figures are measured by the same
       scripts on the 1.1 databases rebuilt from 91e0e1a.
     - the hold-buffer check at 5% on 1.2 and on the rebuilt 1.1 (9.90% engine, 9.87% block:
       fails, as it should); area and workload power of both from the sign-off runs
   * - 27
     - Only the RTL and bench patches were to be folded, so the straps' own constraint file would
       leave with the ECO stage and the 1.2 SDC and Liberty would lose the straps' arcs.
     - medium
     - The straps' constraints join the top's constraints under ``ring_clk`` in both modes, and so
       the hand-off SDC of both modes.
     - the top's sdc, constrained and crossings checks, and the hand-off SDC of both modes
   * - 28
     - A segment behind an engine's scan output makes a hop from the engine's last chain flop into
       a spine flop. The top's flow repairs it to 12 ps with the engine as a view, but flat timing
       puts the spine 10 to 18 ps later at FF than the engine's registers and the estimate errs by
       up to 11.5 ps, so the hop can end near -14 ps in flat hold at FF in shift.
     - high
     - A hop captured by a spine flop takes 12 ps plus the spine's lateness at FF (31.2 ps), a hop
       launched by one takes 12 ps plus the spine's earliness (18.5 ps), derived in the
       specification (Release 1.3) from flat timing, with delay cells and no lockup latch. The 1.3
       segments all stand ahead of the engines, so only launched hops exist.
     - flat hold at FF in mode ``shift`` over the four instances with the boundary hops reported
       apart (``make checks-timing``): 16 hops, +51.5 ps at the least, at 48253c5, and +50.5 ps
       on the layout recorded at 2164ea7
   * - 29
     - A segment ahead of a north engine puts the first register of its chain about 200 um from
       its ``scan_in`` port, where the global route's estimate has erred by up to 35.6 ps.
     - medium
     - Every ``scan_in`` port whose first register lies over 150 um from it is held to 45 ps after
       global route, as the ring inputs are (eight ports in 1.3).
     - flat hold at FF in mode ``shift`` on every ``scan_in`` port (``make checks-timing``), and
       the top's sign-off hold: both met at 48253c5
   * - 30
     - Holding the top's port registers within 10 ps of 1.2's would let them drift up to 19 ps
       from the 1.1 arrivals that the chip balanced to.
     - medium
     - The reference stays the 1.1 instance clock report, within 10 ps.
     - the instance clock report of 1.3 beside 1.1's (``make instance-clock-report``), and the
       insertion figure: at 48253c5 insertion was 583.8 ps at SS and the ring port groups missed
       by up to 3.9 ps; with the ring's delay chain aimed at its own mean, every port group lies
       within 8.0 ps of 1.1's and insertion is 586.3 ps at SS (runs recorded at 2164ea7)
   * - 31
     - The AND-OR bypass without the OA222's consensus term pulses the core reset low when
       ``scan_mode`` falls with ``rst_n`` high and the synchroniser released.
     - low
     - ``scan_mode`` may change only while both resets are asserted, stated in the specification
       (Resets) and the integration notes.
     - the gate-level test-mode entry and exit simulation of the routed top
       (``make netsim-test-mode``), which fails when the rule is broken (``+break_rule``):
       passes at 48253c5
   * - 32
     - The 1.2 ordering by clock leaf follows a chain only through scan inputs and repeaters, so it
       stops at an engine's ``scan_in`` pin and cannot order a chain that gains a segment.
     - low
     - Each top segment is ordered by leaf as a stretch of its own between its port and the
       engine's pin; the engine's part is left as the engine built it.
     - the top's layout flow (``4_scan_leaves.txt``), and scan shift through every chain of the
       routed netlists (``make netsim-scan-top``): 18 chains shift intact at 48253c5
   * - 33
     - For 0xC5 eight cells of the ID's tie pairs drive nothing. Synthesis keeps them, but the
       netlist carries no attribute, and the floorplan step deletes every cell that drives nothing
       unless the database holds it ``dont_touch``. The routed top would still read 0xC5, so every
       check would pass with no partner cell beside any bit.
     - high
     - The top's floorplan script sets ``dont_touch`` on all 16 ID cells before that step, and the
       placement places them in pairs and fixes them. The own spare check holds each bit to its
       pair.
     - the own spare check on both routed levels (``make checks-spares``): fails on the 1.3
       databases (every ID pair missing), passes on the first 1.4 build
   * - 34
     - A spare ``DFFHQN`` has no reset and no scan input. A control bit written like
       ``update_enable`` needs an asynchronously reset register behind a scan multiplexer, and a
       ring-side bit a scan flop on chain 17, so such a spare would cost a cluster's AO22 and
       break the specified reset, or stay off the chains.
     - high
     - Each cluster holds an ``SDFHx1`` and a ``DFFASRHQNx1`` with its own tied AO22. The scan
       scripts skip ``spare_*`` by name, and a metal-only change stitches a used spare flop into
       the nearest chain (PCL integration, Spare cells and ID).
     - the own spare check (cell kinds by cluster), and scan shift through every chain of the
       routed netlists (``make netsim``), which lists the spare flops apart
   * - 35
     - Spares inserted after global placement are in the placed engine netlist that CI proves equal
       to the RTL. The equivalence run refuses registers that drive nothing, so the 24 spare flops
       of the engine would fail CI on every landing.
     - medium
     - The equivalence run compares a copy with the ``spare_*`` cells taken out by name and prints
       their count, as the scan outputs are taken out. The spare check covers the cells.
     - CI's equivalence step on the placed engine: equivalent on the first 1.4 build, with 192
       spare cells taken out
   * - 36
     - "None sits in a channel" read for the engine would bar clusters from the channel between its
       banks, where the L2 and L3 address registers lie, and the nearest allowed cluster centre
       would then stand about 40.7 um from them.
     - low
     - The bar is on the top's channels. The engine's candidates span its whole core outside the
       SRAMs' keep-out, the channel included.
     - the spare check's distance rule on the routed engine: every register within 20.2 um of a
       cluster centre on the first 1.4 build
   * - 37
     - ``CONTROL`` bits 7:1 were reserved in 1.4 with no rule for writes, and the 1.4 bench writes
       0xFE and 0xFF. Taking bit 1 as ``hold_copies`` from any write would make such a write hold
       every copy, so ``CONTROL`` would read 0x03 where 0x00 is expected, and a 1.4 driver that
       writes 0xFF would see its counts, ``STATUS`` and ``ERRORS`` bit 2 stop.
     - high
     - The bit loads from byte 2 bit 1 only when byte 2 bits 3:2 are 0, and with 0 otherwise, so
       0xFE and 0xFF clear it. The interface states that reserved bits are written 0.
     - the 1.4 bench's ``reserved`` and ``ring`` runs on the patched sources, and the 1.5 cases
       writing 0xFE, 0xFF, 0x06, 0x0A, 0x02 and 0x03 at the end of run ``ring``: pass in the ECO's
       sign-off bench; the hold mutants that drop the check of bits 3:2 are caught
   * - 38
     - The plan held ``CONTROL`` bit 0 and ``ERRORS`` bit 2 with the other copies, while its bench
       row had bit 0 follow the core. With the bit set, a write of ``update_enable`` or a clear of
       ``bad_command`` never shows in a read, and the interface's "shows in a read up to 100 ns
       after its frame" would be false.
     - medium
     - The interface lists every held bit and says that such a write shows up to 100 ns after the
       hold is cleared.
     - bench cases of writes to ``CONTROL`` and clears of ``ERRORS`` while held, and after the
       clear, at the end of run ``ring``: pass in the ECO's sign-off bench
   * - 39
     - The bit is taken at the answer in the ring domain, but the interface called a write that
       the core's reset withdraws "dropped", and a write cut by a ring reset "whole or not at
       all". Bit 1 then stays set after a withdrawn write, and bit 0 can land while a ring reset
       clears bit 1.
     - medium
     - The interface's table of ring writes gives bit 1's own outcome: taken at the answer and kept
       when the core withdraws the write, cleared by a ring reset whether or not bit 0 lands.
     - bench cases of a write answered and then withdrawn by a core reset, and of a ring reset
       with a write in flight, while held, at the end of run ``ring_reset``: pass in the ECO's
       sign-off bench
   * - 40
     - The own spare check fails a spare in the DEF that is not on its record, and a recorded spare
       whose pin left its tie or whose output has loads. Its record could not mark a cell as used
       and the expected ID was fixed at 0xC5, so no record would let it pass on the ECO top.
     - medium
     - The record marks each used cell as used, and the check keeps judging its place and master
       but not its ties and output. The ECO stage writes the record and the expected ID, 0xC6.
     - the own spare check on the ECO top with the ECO's record: passes, 11 cells used; fails on
       each of 11 copies of the record with one used cell marked spare again
   * - 41
     - The mask list named V0, which joins the cells' local layers to M1 inside every cell. A
       change wired on M1 to M4 alters M1 to M4 and V1 to V3.
     - low
     - The plan names M1 to M4 and V1 to V3, and V0 stays with the base layers.
     - the layer-by-layer comparison of the 1.5 GDS with 1.4's (``make checks-masks``): M1 to M4
       and V1 to V3; it failed on a copy of the 1.4 GDS with one M5 box added, and on the second
       ECO attempt, whose rerouted nets lost their M5 to M7 wiring
   * - 42
     - A ring reset of 30 ns to 1 us under counting traffic: the ring side of the snapshot
       handshake reset to 0, so the core saw the acknowledge low, kept its request raised and
       loaded nothing during the reset, and the first copy after the release carried the counts
       and status from when the reset began (``LOOKUPS_HI`` up to 1,069 ns old).
     - medium
     - The node's request synchroniser and acknowledge reset to 1, as the core's acknowledge
       synchroniser and the write handshake's do, so the core drops its request during the reset
       and loads a new snapshot after it. No other handshake keeps a request and its data across
       a reset of the other side: a core reset withdraws a ring write in flight, which the
       minimum ``rst_n`` length covers.
     - ``make ring-age`` (bench ``pcl_ring_age_tb``): fails in every ring reset run on the 1.5
       sources, passes on the mended ones with every count byte at most 89 ns old
