Closure of both levels
======================

The first full pass left ``pcl_top`` with four sign-off misses and two own-check misses. This
record gives each class with the report lines before, the cause, the fix and the figures after.
The runs named here are:

- engine sign-off at 8d9a57a: full run of the rebuilt engine with full scan and the new SRAM vias
  (``signoff run signoff/pcl_engine.toml --record``), SIGNOFF PASS;
- top sign-off at eedbb0f: full run of the rebuilt top with the centre-line straps, the crossing
  entries and full scan (``--record``). Every check passed but DRC, whose only item was the stale
  pending row of M4.W.3, removed at 5b960b7;
- own checks at 81fb5d7: ``make -k netsim checks instance-clock-report`` on the outputs of those
  two runs;
- the clean run, recorded in ``pcl_clean_run.rst``.

No violation was left after routing, so no ECO round was run.

Clock balance
-------------

Before (own checks at 35569fc)::

  spine           1411  397.6  417.7  437.5
  register arrival spread 99.4 ps, over the 50 ps budget
  u_engine0  ...  engine - spine +66.7

The top delays its spine head until the spine's mean arrival equals the engine pin arrival plus
the engine's own insertion. That insertion came from the engine's Liberty view, midway between
its earliest and latest sink, about 185 ps at SS. The view session extracted the engine with the
flow's via resistances, which are lower than the sign-off command's (V1 to V3 at 17.2 ohm a cut
there). On the same routed engine the sign-off SPEF gave 50 to 65 ps more insertion than the
flow's extraction (registers 226.8 to 277.5 ps early to late at a 40 ps slew, against 161.8 to
227.0 ps). Taking the midpoint with the SRAM pins cost about 11 ps more, since the banks lead.

Fix: the engine's views are now timed on the sign-off command's extraction
(``signoff run signoff/pcl_engine.toml --only parasitics``), and the same session writes the mean
early and late arrival at the engine's registers for each input slew of the view's tables. The
top balances its spine to that register mean at the slew that its branch delivers.

.. list-table:: Clock report, func
   :header-rows: 1

   * - Figure
     - 35569fc, SS
     - 81fb5d7, SS
     - 81fb5d7, FF
   * - Insertion, limit 595 ps
     - 536.0
     - 582.4
     - 348.1
   * - Skew over registers and banks, limit 100 ps
     - 99.4
     - 65.2
     - 38.9
   * - Register arrival spread, budget 50 ps
     - 99.4
     - 39.2
     - 28.2
   * - Engine port registers minus spine port registers
     - +65.3 to +66.7
     - -16.0 to -18.6
     - -10.0 to -11.3
   * - SRAM lead, planned 30 ps at SS
     - 27.0
     - 27.7
     - 12.5

The spine now arrives 16 to 19 ps after the engines, because the top's flow estimates its own
clock wires with placement parasitics while the check reads the sign-off SPEF. The insertion
limit is met with 12.6 ps to spare, at a spine register behind the delayed head. The lead shrinks
at FF as the specification expects, and hold at SRAM inputs passes there.

Flat timing
-----------

Before (own checks at 35569fc)::

  func       FF     +261.1        0.0      -3.9     -80.8
  shift      FF     +852.6        0.0      -3.9     -81.4
  func SS setup +12.7: u_engine0/res_priority[1]$_DFF_P_/QN -> u_merge.input_order[2]$_DFF_P_/D
  shift FF hold -0.6: scan_en -> u_engine2/g_key[3].key[4]$_DFF_P_/SE

The hold misses were the ``res_*`` output ports. Their registers sit on the spine, which was
clocked 40 ps early at FF, while the outputs' minimum budget counts from the mean arrival over
all registers, which the engines dominate. The setup path ran from an engine result register to
the merge register of the spine, which was clocked 66 ps early. Both came from the clock balance
above. The shift miss was ``scan_en`` into an engine's scan enable, which the top's flow repaired
to a 10 ps margin against the view, and which flat timing reads a few ps worse.

Fixes: the clock balance, and a hold margin of 15 ps in the top's flow.

After (own checks at 81fb5d7)::

  func       SS      +53.5        0.0     +30.0       0.0
  func       FF     +288.2        0.0      +5.0       0.0
  shift      SS     +570.6        0.0     +30.0       0.0
  shift      FF     +781.2        0.0      +5.0       0.0

Setup is now set at SS by the update inputs into ``u_sequencer.queue_data`` (+53.5 ps), and hold
at FF by the same inputs into ``u_sequencer.queue_engine`` (+5.0 ps). Both are top port paths:
moving the spine's clock later narrows their window against the input budget's reference.
Across the engine boundary the worst setup is +108.3 ps at SS (``u_engine0`` result into the
merge) and the worst hold +37.2 ps at FF, with the mirrored pairs within 3 ps of each other.

SRAM vias and rule M4.W.3
-------------------------

Before (top sign-off at 35569fc)::

  rule/M4.W.3  20005 of 'M4 vertical width may not be an even integer multiple of its minimum
  width' at (276.21, 102.86) in pcl_top ... stock blocks have none

Every marker was a vertical edge of 0.096 um, and each sat on an M4 landing of the via
``via4_5_216_96_2_1_250_58`` in the engine's SRAM grid. pdngen builds that via with two cuts and
fills the SRAM's 96 nm supply stripe with M4. At the engine level the sign-off command takes the
SRAMs as their LEF pins and reports nothing; at the top the engine's SRAMs have no layout, so the
96 nm landings stand alone. The clock nets were not involved: their rules widen spacing only.

Fix: a hook after the engine's grid (``flow/pcl_engine/pdn_vias.tcl``) gives that via one cut and
no enclosure, a 24 nm landing, raised by 12 nm so that its edges stay on the 24 nm grid.

After: the DRC of the top finds no marker of M4.W.3 (a run with ``--only drc`` on the rebuilt
engine and the old top grid, and the top sign-off at eedbb0f). With one cut a crossing the
engine's worst drop went from 0.459% to 0.464% on VDD and 0.472% on VSS, full scan included
(engine sign-off at 8d9a57a; the same with the sources of the new top grid).

IR drop
-------

The cause and fix are recorded in ``pcl_top_ir.rst``: each engine's supply pins are loaded at
their midpoint, where the M7 pattern had a VDD strap 0.864 um away and the nearest VSS straps
4.5 and 6.3 um away. Three M7 straps on each engine column now bring both nets to that line.

.. list-table:: Static drop, sign-off IR check
   :header-rows: 1

   * - Rail
     - Top at 35569fc
     - Top at eedbb0f, limit 2.5%
     - Engine at 8d9a57a, limit 0.5%
     - Sum, limit 3%
   * - VDD
     - 1.96%
     - 1.37% (9.58 mV)
     - 0.464%
     - 1.83%
   * - VSS
     - 3.77%
     - 1.83% (12.8 mV)
     - 0.472%
     - 2.30%

Crossings and unread inputs
---------------------------

Before (top sign-off at 35569fc): 348 crossings unlisted, and ``upd_addr[11]`` to ``[13]`` unread.

The crossings are now listed in the top's sign-off configuration with their schemes: the two reset
synchronisers (func only), the core's reset state into ``ring_clk``, the write request and
acknowledge with the held address and data as qualified data, the snapshot request and
acknowledge with the held status and counts, and the reset fan-out of each mode as listed but
not verified. ``upd_addr[13:11]`` are reserved, ignored by the design, and allowed with that
reason. The bench run ``reserved`` sends every command with them set.

After (top sign-off at eedbb0f): crossings 14 of 14, structure 7 of 7.

Full scan
---------

Before: 49 flops in each engine and 266 in the top with an asynchronous reset were off the
chains. The kit has no scan flop with an asynchronous reset. Each such flop now takes its scan
input through an AO22 ahead of D, selected by ``scan_en``, and joins the chain of its clock.
Only the four reset synchroniser stages stay off the chains (see the specification's Resets
section).

After (own checks at 81fb5d7)::

  scan pcl_engine: pass, 4 chains, 2996 flops, ... lengths 749 749 749 749, 0 flops off the chains
  scan pcl_top: pass, 18 chains, 13508 flops, ... lengths 749 (x16) 1409 115, 4 flops off the chains

The top's chains follow its clock domains, so chain 16 (``clk``, 1,409) and chain 17 (``ring_clk``,
115) are not balanced with the engines' chains.

Other figures at 81fb5d7
------------------------

Hold buffers are 9.90% of the engine's standard-cell area and 9.68% over the block (limit 10%).
The engine's share is close to the limit. SLVT cells are 0.92% of the block. Power is 94.4 mW an
engine and 382.2 mW for the block (sign-off runs above), with the SRAMs' power from their
typical-only views, so the figures are estimates.
