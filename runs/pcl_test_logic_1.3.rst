Test logic of the top in release 1.3
====================================

The first build of release 1.3 at 48253c5: the reset bypass from kit cells, the spine flops shared
over the engine chains, the boundary hop and long scan input repair, and the top's views by mode.
The engine was rebuilt unchanged. One whole sign-off run of the top was made, and the own checks on
it. The clean ``make signoff``, the hand-off and the release run were not run in this build.

Reset bypass
------------

Synthesis keeps the three cells of each bypass (``u_functional``, ``u_test_reset``,
``u_select``), and every bench run passes on the new RTL (12 of 12 runs, 9.0 s). The top's netlist
otherwise moved only by synthesis's own choices (3,889 cells against 3,884).

The crossing report's entries for the resets, 1.2 (release run at 4a41ca2) against 1.3 (sign-off
run at 48253c5):

.. list-table::
   :header-rows: 1

   * - Entry
     - Mode
     - 1.2
     - 1.3
   * - ``reset/rst_n``, verified
     - func
     - 2 crossings
     - 2 crossings
   * - ``reset/ring_rst_n``, verified
     - func
     - 2 crossings
     - 2 crossings
   * - ``other/rst_n``, not verified
     - func
     - 177 crossings
     - entry removed
   * - ``other/ring_rst_n``, not verified
     - func
     - 89 crossings
     - entry removed
   * - ``other`` on both resets, not verified
     - shift
     - 271 crossings
     - 271 crossings

In 1.3 the sign-off run prints ``listed with a reason, and not verified: other/rst_n`` only for the
shift entry, where the tester drives the resets through the bypass. ``rst_n`` also left the
synchroniser entry of the ring node's core reset synchroniser, which now takes only the core
synchroniser's output.

Layout runs
-----------

The engine's clock tree stage ran again, as the two scripts that both levels share were edited
(their opening summaries removed, and a kind of hop that the engine does not have added). Its
database came out the same, so routing was not run again, and its LEF and its three Liberty views
are byte for byte those of the 1.2 release.

.. list-table::
   :header-rows: 1

   * - Top run
     - Change
     - Result
   * - 1
     - segments of 39 spine flops ahead of each engine chain, ordered by leaf; boundary margin
       18.5 ps; long scan inputs held to 45 ps
     - the chains as planned, 0 boundary hops under 18.5 ps, 8 long scan inputs
       (``scan_in[4]`` to ``[7]``, ``[12]`` to ``[15]``) with 37 cells with the ring inputs; the
       spine's mean 538.1 ps against the aim of 540.8, short by 2.7 ps, which the 3 ps threshold
       for one more buffer let pass
   * - 2
     - one more spine buffer when short by over 1 ps
     - mean 539.9 ps (1.2: 540.9). The scan trace stopped at ``command_engines[3]``: the repair after
       the tree had merged the scan multiplexer of ``u_sequencer.drain[0]`` into the logic ahead of
       it (an AO32, ``remap1633``), 261 of 262 multiplexers left
   * - 3
     - scan multiplexers kept from the repair (dont_touch)
     - 262 multiplexers; scan shift passes through all 18 chains

From the layout flow's own reports of run 3 (``4_scan_leaves.txt``, ``4_hold_cells.txt``)::

    chain 0: 39 flops, 2 hops between leaves
    ...
    chain 16: 785 flops, 44 hops between leaves
    chain 17: 115 flops, 6 hops between leaves
    leaves 68, hops in one leaf 1402, hops between leaves 104, idle repeaters removed 2
    scan hops: 30 missed the margin of 12.0 ps, one delay cell each; 6 still short
    boundary hops: 0 missed the margin of 18.5 ps, one delay cell each; 0 still short

The boundary hops needed no cell: the spine launches them late enough on its own (flat hold
+51.5 ps at FF at the least).

Sign-off and own checks
-----------------------

The whole sign-off run of the top at 48253c5 (26 min) passed 26 checks, DRC and gatesim included,
with setup +26.3 ps and hold +11.7 ps (engines by their views; 1.2: +33.0 and +12.4), bench
throughput 914.8 M lookups/s and latency 20 cycles, and failed four::

    SIGNOFF FAIL pcl_top (not signed off): 26 passed; failed: equiv, rtl, levels, record

``levels`` failed because the engine's sign-off run is older than the change to
``pcl_reset_sync.sv``, a file that the engine does not use, and ``record`` because the endpoints
under exceptions fell from the recorded 1,388 to 852, as the raw resets' bounds in ``func`` now
reach only their synchronisers. Both stand in the pending list until the next whole run of both
levels, which records the new figure. ``equiv`` and ``rtl`` failed on the same 16 macro inputs::

    FAIL  equiv        5 of 6 items passed, 142 s
            fail macros: 16 of 768 macro inputs differ from the synthesised netlist:
            u_engine3/scan_in[0], ...

The engines' scan inputs are now driven by the segments' last flops in place of the ``scan_in``
ports, which the comparison with ``scan_en`` at 0 still follows. The engine reads them only while
its own ``scan_en`` is high, so the sign-off configuration holds them at 0 as it holds the ports.
A run of ``equiv`` and ``rtl`` alone with that setting passed (6 of 6 items each, with its own
``--out``); the whole run with it is still to be made.

Own checks on the sign-off run's layout and extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.2 (release run)
     - 1.3 (48253c5)
   * - Longest chain, shift cycles a pattern
     - 1,409
     - 788
   * - Scan shift, routed netlists
     - 18 chains pass
     - 18 chains pass (788 x 16, 785, 115)
   * - Test-mode entry and exit, routed top
     - not run
     - pass, 35 checks
   * - Boundary hop cells (``hold_boundary``)
     - no boundary hops
     - 0
   * - Long input cells (ring and scan inputs)
     - 20 (ring)
     - 37 (ring and eight scan inputs)
   * - Boundary hops, flat hold at FF, shift
     - none
     - +51.5 ps (16 hops, launched by the spine)
   * - ``scan_in`` ports, flat hold at FF, shift
     - pass
     - pass (18 ports)
   * - Flat setup at SS, func
     - +35.0 ps
     - +31.7 ps
   * - Flat hold at FF, func / shift
     - +7.7 ps
     - +11.0 / +2.6 ps
   * - Insertion at SS
     - 589.8 ps
     - 583.8 ps
   * - Skew at SS / FF
     - 60.0 / 36.9 ps
     - 57.4 / 34.4 ps
   * - Spread at SS / FF
     - 37.6 / 27.3 ps
     - 40.0 / 24.8 ps
   * - Hold buffers, engine / top's own / block
     - 2.11% / 6.08% / 2.57%
     - 2.11% / 6.89% / 2.66%
   * - Top port registers against 1.1's
     - within 9.0 ps
     - ring groups +11.7 to +13.9 ps at SS: fails

The instance clock report fails on the ring port groups only (``ring_in_data``,
``ring_node_address``, ``ring_out_data``, ``ring_out_valid``), at SS::

    MISSED early mean of the in port registers of ring_node_address at SS moves +12.0 ps from the
    reference (500.9 against 488.9), more than 10.0 ps

The ring tree is padded until its registers' mean arrival by the clock stage's estimate is the
spine's, within half a buffer. That estimate read the ring 1.6 ps later than 1.2's (541.6 against
540.0 ps) where flat timing reads it 4.1 ps later (500.9 against 496.8 ps), and 1.2 already stood
7.9 ps after 1.1. In 1.1 the same estimate read 541.2 ps for 488.9 ps flat, so the estimate does
not carry the ring registers' flat arrival from one layout to the next. The clock path of
``u_ring_node.operation[0]`` at SS, flat on the 1.2 release layout against this one, puts the
4.1 ps in two places: 2.1 ps ahead of the tree's root, where the ``ring_clk`` port's wire to the
first delay buffer grew from 0.5 to 1.8 fF (port 3.5 ps against 1.0, first buffer 24.9 against
23.7 ps), and 2.0 ps in the tree that the builder made below the root, whose leaf now drives 23
sinks against 14. The miss stands in the pending list until the ring's padding is aimed from flat
timing.

Hand-off views
--------------

``make handoff`` built the 1.3 hand-off at f617cc8 (33 files, 155,466,081 bytes, each view with
its corner and mode in the manifest). The engine's views equal 1.2's. ``make
pcl_top-abstract-timing`` compared the top's views with flat timing of both levels on the 1.3
extraction. The shift views at SS and FF are conservative and within their bounds on every port::

    abstract conservative and within the bound on every port: yes

The func views at SS, TT and FF are not, on the raw resets alone::

    func SS setup rst_n: abstract 949.4 reads better than flat 932.8
    func SS setup ring_rst_n: abstract 856.5 reads better than flat 831.7
    func TT setup ring_rst_n: abstract 901.1 reads better than flat 886.8
    abstract conservative and within the bound on every port: no

With ``scan_mode`` blocking the raw resets in ``func``, ``rst_n`` and ``ring_rst_n`` now reach only
their synchronisers' two flops, and the func views' reset arcs, which are written from a model
with ideal clocks, no longer follow flat timing there. Every other port group of the func views is
conservative and within its bound. The miss stands in the pending list until the reset arcs of the
func views are written for the new structure.

Not run in this build: ``make signoff`` from a clean checkout, the engine's sign-off run (its
layout is unchanged from 1.2's), the ring pair and the compare mutants, and the release run.

Second build: ring clock and the reset comparison
-------------------------------------------------

Ring port registers. The clock stage now aims ``ring_clk``'s delay chain at a mean of its own,
531.5 ps by its estimate at SS, and sizes the chain's last three buffers to it as it does the
spine's (specification, section Release 1.3, Ring clock). The stage's report on the rebuilt top
(8ca7f55, four threads)::

    ring_clk delay: 17 buffers, the last ones BUFx6f_ASAP7_75t_L, BUFx4_ASAP7_75t_L, BUFx4_ASAP7_75t_L, aim 531.5 ps at the slow corner, mean 532.0 ps

The spine's chain and its report are the same as in the first build (mean 539.9 ps). A rebuild just
before this one was started with 8 threads in place of the pinned 4 by mistake; its placement and
trunk came out different (engine clock pins 243.9 ps against 261.8 ps, spine mean 527.8 ps by the
estimate), so it was discarded and the flow run again from the floorplan with 4 threads, which
gave the figures above. On the
sign-off extraction of the rebuilt top (``signoff run --only parasitics``), the ring port
registers read at SS, early mean against 1.1's:

.. list-table::
   :header-rows: 1

   * - Group
     - First 1.3 build
     - Second build
     - 1.1
   * - ``ring_in_data``
     - 497.0
     - 486.1
     - 488.7
   * - ``ring_node_address``
     - 500.9
     - 489.5
     - 488.9
   * - ``ring_out_data``
     - 500.9
     - 489.7
     - 488.8

and every ring group's early and late minimum, mean and maximum lies within 10 ps of 1.1's at SS
and FF; the instance clock report passes. The other groups moved by up to 6.5 ps with the new
placement (``upd_*`` late maximum 576.9 against 570.4 ps), within the 10 ps. In the same session,
``clk``'s reference register (``u_engine0/key_input[60]``) arrives at 286.7 ps early at FF and
``ring_clk``'s (``u_ring_node.ring_out_data[7]``) at 291.0 ps, so ``scan_en``'s worst hold in
``shift`` at FF is +2.6 ps from ``clk`` and +6.9 ps from ``ring_clk`` (at SS 482.2 against
489.6 ps, +13.8 and +21.2 ps).

Func views' reset arcs. The first build's diagnosis was wrong. The flat figures that the func
views read better than were not checks: with ``scan_mode`` held at 0, the raw reset's path stops
at the bypass AND gate's input, and OpenSTA reports that pin as an internal endpoint of the
resets' ``set_max_delay`` (``u_ring_reset.u_test_reset/B``, 831.7 ps at SS; ``rst_n`` 932.8 ps),
with no clock and no check behind it. The recovery checks of the synchronisers' flops read
870.3 ps (``ring_rst_n``) and 957.2 ps (``rst_n``) flat, against 856.5 and 949.4 ps on the func
view, which is conservative there. The port comparison now leaves such ends out of both tables'
slacks and lists each in the comparison (7456047). ``make handoff`` and ``make
pcl_top-abstract-timing`` on the rebuilt top::

    func SS: resets setup flat 858.9, abstract 845.3
    func FF: resets setup flat 928.1, abstract 921.4
    func TT: resets setup flat 904.3, abstract 893.5
    abstract conservative and within the bound on every port: yes   (func)
    abstract conservative and within the bound on every port: yes   (shift)

The comparison was seen failing on two bad inputs (own checks' fault tests).

Whole runs of the second build. The engine's sign-off run on its unchanged layout gave SIGNOFF
PASS (29 checks, record within 2%; setup +106.0 ps, hold +9.5 ps). The top's run with
``--record`` passed 28 checks; ``levels`` and ``record`` failed only because nothing failed under
their pending rows any more, and the rows were removed. It wrote the top's figures to
``runs/signoff.csv``: setup +60.3 ps (upd_addr[8] to u_sequencer.queue_data[20] at SS), hold
+6.8 ps (``scan_en`` from ``ring_clk`` to ``u_sequencer.queue_entry[1]`` in ``shift`` at FF),
852 endpoints under exceptions (1,388 in 1.2), 946.9 um2 of top cells, 380.3 mW. ``make -k checks
netsim`` on its outputs passed every own check: flat setup +62.7 ps at SS, hold +9.9 ps at FF in
``func`` and +2.6 ps in ``shift``; 16 boundary hops (+50.5 ps at FF) and 18 ``scan_in`` ports;
insertion 586.3 ps, skew 57.4 ps, spread 39.5 ps at SS (349.6, 34.9 and 25.3 ps at FF); hold
buffers engine 2.11%, top's own 6.86%, block 2.66%; SLVT 0.82%; utilization; LEF pins; scan shift
through 18 chains (788 x16, 785, 115) and the length check at 800; the four-state check; the
test-mode entry and exit (35 checks).
