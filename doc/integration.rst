PCL integration
===============

``pcl_top`` is a hard block that classifies IPv4 5-tuple keys at one key a cycle on a 1.0 GHz
``clk``. It is built in ASAP7 and holds four instances of the hardened partition ``pcl_engine``
around a central spine. The chip places ``pcl_top`` twice, once for each classifier. Each placement
is a complete classifier with its own ports, clocks, resets, ring node, scan chains and supply grid,
and the two placements are independent. The function, the ports and the command formats are
given in the PCL specification and the PCL interface.

These notes describe release 1.6. The ring node's address comes from the strap pins
``ring_node_address``, so that both placements can sit on one ring (release 1.1). Release 1.2
mended the hold repair at its causes, release 1.3 the top's test logic (section Scan, the rule on
``scan_mode`` in section Resets, and a Liberty view for each mode in section Hand-off), and release
1.4 added clusters of spare cells to both levels and built ``ID`` from tie cells (section Spare
cells and ID). Release 1.5 added ``CONTROL`` bit 1, ``hold_copies``, as a metal-only change of the
1.4 top. Release 1.6 is a new layout of the top from sources that hold the function of 1.5, with
the reset of the ring node's refresh handshake mended (section Control ring). The engine is
rebuilt from the sources of 1.4. The top's outline and every pin's shape, layer and place are
those of the 1.1 LEF, and the engine's those of 1.0, so the chip takes 1.6 in place of any
release from 1.1 on with no change to its floorplan. The top's port registers keep their clock
arrival within 10 ps of 1.1's at SS and FF. Section Changes from release 1.5 lists what moved in
the timing views.

Figures are taken from the runs named beside them. The 1.6 figures come from the sign-off runs of
both levels and the project's own checks of the 1.6 build (flat timing, clock reports, scan shift
and the cell shares, record "Ring copies after a ring reset in release 1.6"). Figures that a
section gives for an earlier release name their runs.

Outline
-------

Coordinates are in um from the lower-left corner of the die, with the block placed R0.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 336.096 x 274.320 um (92,197.9 um2)
   * - Core
     - 333.936 x 272.160 um, from (1.080, 1.080)
   * - Engines
     - ``u_engine0`` (1.080, 11.904) R0, ``u_engine1`` (1.080, 147.936) R0, ``u_engine2``
       (175.608, 11.904) MY, ``u_engine3`` (175.608, 147.936) MY, each 159.408 x 125.280 um
   * - Spine
     - 15.120 um wide, on the axis x = 168.048
   * - Signal routing
     - M1 to M7
   * - Supply
     - M7 straps and the M8 and M9 meshes over the whole die. The pins are the M9 straps, 41 of
       VDD and 41 of VSS, each 1.6 um wide and the full height of the die.

The block contains no pads or bumps. M8 and M9 carry only the block's supply, and chip wiring over
the block was neither planned nor checked. The derivation of the outline is given in the PCL
specification, section Floorplan.

Pins
----

.. image:: images/pcl_engine_routed.png
   :alt: the routed engine with its seven SRAMs and the port band on its spine-facing edge
   :width: 520

Every signal pin is a 0.024 x 0.240 um rectangle at the die edge. South and north pins are two M5
tracks apart (0.096 um), and west pins four M4 tracks apart (0.192 um). Within a bus the bits rise
in index with x on the south and north edges and with y on the west edge. The east edge has no pins.
The places below are pin centres from the final DEF of the routed top, as signed off at eedbb0f.

.. csv-table::
   :header: "Edge", "Layer", "Ports", "Pins", "Span (um)"

   "south", "M5", "``clk``", "1", "x = 2.076"
   "south", "M5", "``key_ready``", "1", "x = 156.252"
   "south", "M5", "``key_tag``", "16", "x = 156.348 to 157.788"
   "south", "M5", "``key_tuple``", "104", "x = 157.884 to 167.772"
   "south", "M5", "``key_valid``, ``rst_n``, ``scan_en``", "3", "x = 167.868 to 168.060"
   "south", "M5", "``scan_in``", "18", "x = 168.156 to 169.788"
   "south", "M5", "``scan_mode``", "1", "x = 169.884"
   "south", "M5", "``scan_out``", "18", "x = 169.980 to 171.612"
   "south", "M5", "``upd_addr``, ``upd_ctrl``", "20", "x = 171.708 to 173.532"
   "south", "M5", "``upd_data``", "64", "x = 173.628 to 179.676"
   "south", "M5", "``upd_ready``, ``upd_valid``", "2", "x = 179.772 to 179.868"
   "north", "M5", "``res_action``", "16", "x = 165.900 to 167.340"
   "north", "M5", "``res_hit``, ``res_priority``", "13", "x = 167.436 to 168.588"
   "north", "M5", "``res_tag``, ``res_valid``", "17", "x = 168.684 to 170.220"
   "west", "M4", "``ring_clk``", "1", "y = 140.748"
   "west", "M4", "``ring_in_data``, ``ring_in_valid``", "9", "y = 140.940 to 142.476"
   "west", "M4", "``ring_out_data``, ``ring_out_valid``", "9", "y = 142.668 to 144.204"
   "west", "M4", "``ring_rst_n``", "1", "y = 144.396"
   "west", "M4", "``ring_node_address[3:0]``", "4", "y = 144.588 to 145.164"
   "west", "M4", "``ring_node_address[7:4]``", "4", "y = 145.548 to 146.124"

The key, update, reset and scan pins sit at the spine's foot, the result pins at its head, and the
ring pins at the channel between the west engines. ``clk`` is on the south edge at the west corner.

.. image:: images/pcl_top_eco_straps.png
   :alt: the eight strap nets of release 1.1 highlighted along the channel between the west engines
   :width: 620

The eight ``ring_node_address`` pins are new in release 1.1. They continue the ring row upwards at
its pitch, above ``ring_rst_n``, and leave out the track at y = 145.356, where the wire of
``ring_out_data[1]`` leaves the edge. Every pin of release 1.0 keeps its shape, place and order.
The channel between the west engines runs from y = 137.184 to 147.936.

Clocks
------

.. image:: images/pcl_top_clock.png
   :alt: the top's clock trunk from the south-west corner, the tap and the four branches
   :width: 520

.. csv-table::
   :header: "Clock", "Mode ``func``", "Mode ``shift``", "Serves"

   "``clk``", "1.0 GHz", "100 MHz", "key, update and result ports, engines, chains 0 to 16"
   "``ring_clk``", "100 MHz", "100 MHz", "ring ports, ring node, ring side, chain 17"

Both clocks have 30 ps of setup and 8 ps of hold uncertainty, and timing uses 5% early and late
derates on cells and wires. The two clocks are asynchronous. Paths between their registers are
bounded to 1,000 ps with no hold check, and the chip must not time them as related.

``clk`` enters at the south-west corner. A trunk of eight ``BUFx12f_ASAP7_75t_L`` stages about 43 um
apart runs east along the south channel and north up the spine axis to a tap at (168.05, 142.57),
midway between the engines' clock pins. Four branches of two stages each go from the tap to the
engine clock pins, and a head buffer at the tap drives the spine's own trees. The trunk and branch
nets are routed at twice the normal spacing. ``ring_clk`` enters on the west edge and has its own
tree, delayed by 17 buffers. Up to 1.2 the delay brought its registers' mean arrival at SS to the
spine's by the clock stage's estimate; from 1.3 it is aimed at a mean of its own, with the last
three buffers sized, so that the ring port registers keep 1.1's arrival (PCL specification,
section Release 1.3).

The port budgets count from the mean clock arrival at the block's port registers, so the chip should
balance its registers that face the block against those port registers, which lie behind the block's
clock pins by the mean arrivals below. The hand-off Liberty views carry that insertion. The figures
count from the clock pins, with the driving cell that the constraints assume.

.. csv-table:: Clock arrival in ps
   :header: "Corner", "``clk``, mean at port registers", "``ring_clk``, mean at registers",
            "``clk``, latest sink", "``clk``, skew over the domain"

   "SS", "528.7", "521.1", "582.4", "65.2"
   "TT", "394.3", "387.1", "not measured", "not measured"
   "FF", "317.0", "307.7", "348.1", "38.9"

In release 1.2 the latest sink is 589.8 ps at SS and 353.2 ps at FF, and the skew over the domain
60.0 ps and 36.9 ps (own checks at 4a41ca2). The top's port registers lie within 9.0 ps of their
1.1 arrival in every port group at SS and FF (instance clock report, section Top port registers,
beside 1.1's), so the mean arrivals above hold for 1.2 to within that. The engine's latest
insertion from its clock pin is 315.1 ps at SS in flat timing, against 314.0 ps in 1.1.

In release 1.3 the latest sink is 586.3 ps at SS and 349.6 ps at FF, the skew over the domain
57.4 ps and 34.9 ps, and the register arrival spread 39.5 ps and 25.3 ps (own checks of the
second 1.3 build, recorded at 2164ea7). The top's port registers lie within 8.0 ps of their 1.1
arrival in every port group at SS and FF (the largest change is the late minimum of
``ring_in_data`` at SS, 544.7 against 552.7 ps), so the mean arrivals above hold for 1.3 to within
that. The engine is that of 1.2.

In release 1.6 the latest sink is 578.3 ps at SS and 348.2 ps at FF, the skew over the domain 56.1
ps and 35.5 ps, and the register arrival spread 36.4 ps and 27.1 ps (own checks of the 1.6 build).
The top's port registers lie within 6.6 ps of their 1.1 arrival in every port group at SS and FF
(the largest change is the late arrival of ``ring_in_valid`` at FF, 6.6 ps early), so the mean
arrivals above hold for 1.6 to within that. The engine is rebuilt from the sources of 1.4, and its
latest insertion from its clock pin is 312.1 ps at SS.

The mean arrivals come from the sign-off of ``pcl_top`` at eedbb0f, with the engines timed by their
views. There the 332 ``clk`` port registers lie within 15.2 ps of their mean at SS, against a limit
of 50 ps. The latest sink and the skew come from the flat clock report on the extracted parasitics
of both levels (``make checks-clock``, own checks at 81fb5d7). The latest sink is a spine register
behind the delayed head (``key_stage_tag[1]``), and it meets the 595 ps insertion limit with only
12.6 ps to spare at SS. The skew covers every register and SRAM clock pin of the domain, against a
limit of 100 ps. The spine's registers arrive 16 to 19 ps after the engines' at SS and 10 to 11 ps
after them at FF, because the top's flow estimates its own clock wires with placement parasitics
while the check reads the sign-off extraction. The register arrival spread over the spine and the
four engines is 39.2 ps at SS, against its 50 ps budget. Inside each engine the SRAM clock pins lead
the registers by 27.7 ps at SS and 12.5 ps at FF.

Port timing
-----------

A budget is the share of the cycle left to the chip's side of a port. For an input it is the latest
arrival at the pin, and for an output the time that the chip needs after the pin. Both count from
the mean clock arrival at the block's port registers. Every minimum is 0, so the chip must hold each
input until that edge, and the block holds each output until it. The constraints assume that a
``BUFx4_ASAP7_75t_R`` drives every input and that every output drives 4 fF. Every output is driven
by a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, maximum and minimum
     - Register in the block
   * - ``key_valid``, ``key_tuple``, ``key_tag``
     - ``clk``
     - input 500 ps, 0
     - key input register at the spine's foot, whose clock gate ``key_valid`` and ``key_ready``
       enable
   * - ``key_ready``
     - ``clk``
     - output 500 ps, 0
     - sequencer
   * - ``upd_valid``, ``upd_ctrl``, ``upd_addr``, ``upd_data``
     - ``clk``
     - input 400 ps, 0
     - the sequencer's two-place command queue
   * - ``upd_ready``
     - ``clk``
     - output 400 ps, 0
     - sequencer
   * - ``res_*``
     - ``clk``
     - output 450 ps, 0
     - result output register at the spine's head
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_*``
     - ``ring_clk``
     - 40% of the period (4 ns), 0
     - ring node input and output registers
   * - ``ring_node_address``
     - ``ring_clk``
     - input 40% of the period (4 ns), 0; tied in use
     - the ring node's ``addressed`` register
   * - ``scan_in[16:0]``, ``scan_out[16:0]``, ``scan_en``
     - ``clk``
     - 30% of the period (300 ps in ``func``, 3 ns in ``shift``), 0
     - first and last flop of a chain, and in ``shift`` also the ``ring_clk`` flops for
       ``scan_en``
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``ring_clk``
     - 30% of the period (3 ns), 0
     - first and last flop of chain 17
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - at most one ``clk`` period to the reset pins (1 ns in ``func``, 10 ns in ``shift``), no
       hold check
     - two-flop reset synchroniser of each domain
   * - ``scan_mode``
     - static
     - held at 0 in ``func`` and at 1 in ``shift``
     - reset synchroniser bypass

A key accepted at edge 0 gives its result at edge 20, and every key has the same latency. The bits
``upd_addr[13:11]`` are reserved and read by no logic. In the sign-off of ``pcl_top`` of release
1.6 (the 1.6 build, recorded with ``--record``) the worst setup slack of the block was +21.0 ps at
SS (``upd_ctrl[0]`` into ``u_sequencer.queue_target[5]``, the sequencer's command queue) and the
worst hold slack +7.8 ps at FF in ``shift`` (``g_tag[12].tag[1]`` into ``lookup_valid[11]``) and
+8.4 ps in ``func``, with the engines timed by their views. Flat timing across both levels (own
checks of the same build) met setup by 28.1 ps at SS, on the same path, and hold by 7.5 ps at FF
in both modes, at an SRAM's ``ce_in`` inside each engine. In flat timing the strap inputs meet
setup by 5,428.8 ps at SS and hold by 52.5 ps at FF (``make pcl_top-abstract-timing``). Releases
1.0 to 1.5 are given in their run records.

Control ring
------------

The ring is 8 bits wide on ``ring_clk``. The node repeats every byte two ``ring_clk`` cycles after
it arrives, valid included, and answers the frames addressed to it in place, so it never stalls the
ring. Write frames to the node must start at least 10 ``ring_clk`` cycles apart. The frames and
registers are given in the PCL interface, section Control ring.

Both placements sit on one ring and take one layout. Each node answers the frames whose first
byte equals its ``ring_node_address``, which the chip ties to a different value at each placement,
for example 0x01 at the first classifier and 0x02 at the second. The ring master's frames pass the
first placement and then the second, each adding two ``ring_clk`` cycles, and a frame to either
node returns to the master after both. Frames to an address that neither placement has come back
unchanged. The strap may change only while ``ring_rst_n`` is asserted (PCL interface, Control
ring). Each strap pin drives only the input of one buffer beside the pin, so a tie cell of the
chip's (``TIEHIx1_ASAP7_75t_R`` or ``TIELOx1_ASAP7_75t_R``) near each pin serves.

Release 1.0 had no strap and answered to the fixed address 0x01 (parameter ``NODE_ID``), so both
placements answered the same frames and had to sit on different rings. That restriction is gone in
release 1.1.

From release 1.5, ``CONTROL`` bit 1 (``hold_copies``) holds the node's copies of ``CONTROL`` bit 0,
``STATUS`` bits 2:0, ``ERRORS`` bit 2 and the counts while software reads them, so that every byte
comes from one refresh. Software writes 0x03 (or 0x02 with updates disabled) to ``CONTROL``, reads,
and writes 0x01 (or 0x00) to clear it. Reserved bits of a written register are written 0. A write
with bit 2 or 3 of ``CONTROL`` set clears ``hold_copies``, so release 1.4 drivers that write 0xFF or
0xFE to ``CONTROL`` see their copies refreshed as before. A 1.4 block ignores bit 1 and reads it as 0,
and software tells the releases apart by ``ID`` (0xC5 and 0xC6). The rules are in the PCL interface,
section Control ring.

A ring reset clears the copies, and they read zero until the first refresh after the later of the
two releases has crossed, within 100 ns. From release 1.6 that refresh carries values loaded after
the release. In release 1.5 the first refresh after a ring reset carried the values of about the
time the reset began, however long it lasted, and the next one, about 60 ns later, was current.
Release 1.6 reads ``ID`` 0xC6 as 1.5 does, so the two cannot be told apart from the ring.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop synchroniser in
their own domain. Both clocks must run while a reset is asserted. A reset of one domain leaves the
other working.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_n``
     - 60 ns
     - every pipeline valid bit, the valid bit of both roots in every engine, the epoch, the
       sequencer, the counters, the core error flag, and ``CONTROL`` bit 0 to 1. ``key_ready``,
       ``upd_ready`` and ``res_valid`` are low while it is asserted.
     - SRAM contents and the staging registers
   * - ``ring_rst_n``
     - 30 ns
     - the ring output (``ring_out_valid`` low, ``ring_out_data`` zero), the ring-domain error
       flags and the ring-domain register copies. The ring input is ignored.
     - the core domain, where lookups and updates go on

``key_ready`` and ``upd_ready`` rise at the third or fourth ``clk`` edge after ``rst_n`` rises. A
frame whose first byte arrives at the third ``ring_clk`` edge after ``ring_rst_n`` rises, or later,
is forwarded and answered. The minimum lengths are derived in the PCL specification, section Resets.

Scan
----

The block has 18 chains. Chain 4e+i enters at ``scan_in[4e+i]``, runs through 39 spine flops and
then through chain i of engine e (``u_engine0`` to ``u_engine3``), and leaves at
``scan_out[4e+i]``. Chain 16 holds the rest of the spine's ``clk`` flops and chain 17 the
``ring_clk`` flops. Every functional flop is on a chain, except the four stages of the two reset
synchronisers (``u_core_reset.u_sync.capture`` and ``u_core_reset.u_sync.q`` on ``clk``,
``u_ring_reset.u_sync.capture`` and ``u_ring_reset.u_sync.q`` on ``ring_clk``). In mode ``shift``
their output is bypassed, so what they hold reaches no logic. The spare flops (24 in each engine
and 16 at the top, section Spare cells and ID) are on no chain until a metal-only change uses one.
``hold_copies`` is a flop of chain 17; in release 1.5 it was the spare ``spare_1_reset_flop``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 15, 39 spine flops and 749 in an engine
     - ``clk``
     - 788 each
   * - 16, spine
     - ``clk``
     - 785
   * - 17, ring node and crossing
     - ``ring_clk``
     - 116 (115 up to release 1.4)
   * - all 18
     -
     - 13,509 (13,508 up to release 1.4)

A pattern takes 788 shift cycles (1,409 in release 1.2, when chain 16 held every spine flop). The
lengths come from the scan shift of the routed netlists of the 1.6 build (``make netsim``), in
which every chain shifted intact. The kit has no scan flop with an
asynchronous reset, so each flop with one takes its scan input through an AO22 ahead of D,
selected by ``scan_en``.

In mode ``func`` the chip holds ``scan_mode`` and ``scan_en`` low. For test, ``scan_mode`` is held
high, which bypasses both reset synchronisers, so ``rst_n`` and ``ring_rst_n`` reach the flops
directly and must be held high while shifting. ``scan_mode`` may change only while ``rst_n`` and
``ring_rst_n`` are both asserted: the bypass has no consensus term, so a change with a reset
released can pulse that domain's reset pins or hold them asserted until its synchroniser releases. ``scan_en`` high shifts the chains and also enables
every clock gate. Both clocks run at 100 MHz in mode ``shift``. Every stage of a chain inverts,
because the kit's scan flops have only an inverted output. The equivalence checks compared the
netlists with the RTL with ``scan_en`` at 0 only.

Spare cells and ID
------------------

Both levels carry clusters of spare cells for metal-only changes. Each cluster holds 16 R-flavour
cells named ``spare_<n>_<cell>`` on two adjacent rows, 4.32 um wide: two inverters, NAND2, NOR2,
AND2, OR2, AO22, AOI22, OAI22, XOR2 and a ``BUFx4``, one ``SDFHx1`` scan flop, one ``DFFASRHQNx1``
with its own AO22 scan multiplexer, and a ``TIEHIx1`` and a ``TIELOx1`` that tie every input.
The specification (Release 1.4) gives the ties of each pin. Every spare is fixed, and its outputs
are unconnected. The places below are cluster centres in each level's own coordinates, the
engine's from the first 1.4 build (record "Spare cells in release 1.4") and the top's from the 1.6
build, whose spare check gave them. The engine's clusters stand at the same
place in every instance, mirrored with the instance in ``u_engine2`` and ``u_engine3``.

.. csv-table:: Spare clusters
   :header: "Level", "Cluster", "Centre x (um)", "Centre y (um)"

   "``pcl_engine``", "0", "122.310", "60.480"
   "``pcl_engine``", "1", "54.324", "56.430"
   "``pcl_engine``", "2", "42.336", "4.320"
   "``pcl_engine``", "3", "146.340", "40.500"
   "``pcl_engine``", "4", "94.338", "40.500"
   "``pcl_engine``", "5", "70.308", "68.310"
   "``pcl_engine``", "6", "138.294", "68.310"
   "``pcl_engine``", "7", "46.332", "40.500"
   "``pcl_engine``", "8", "86.346", "60.480"
   "``pcl_engine``", "9", "46.332", "72.360"
   "``pcl_engine``", "10", "113.778", "76.410"
   "``pcl_engine``", "11", "34.344", "56.430"
   "``pcl_top``", "0", "166.806", "155.250"
   "``pcl_top``", "1", "170.802", "159.300"
   "``pcl_top``", "2", "166.806", "67.230"
   "``pcl_top``", "3", "166.806", "215.460"
   "``pcl_top``", "4", "166.806", "3.240"
   "``pcl_top``", "5", "166.806", "87.480"
   "``pcl_top``", "6", "170.802", "47.250"
   "``pcl_top``", "7", "166.806", "235.440"

Every register of each level lies within 40 um of a cluster centre (20.2 um at most in the engine
and 33.9 um at the top). Clusters 0 and 1 of the top lie at the ring node and the ring crossing,
where the first metal-only change is expected.

``ID`` (ring register 0x00) reads 0xC6 from release 1.5 and 0xC5 in release 1.4. Each bit comes
from a pair of tie cells, ``u_ring_node.gen_id[i].u_id_bit.u_high`` (``TIEHIx1``) and
``u_ring_node.gen_id[i].u_id_bit.u_low`` (``TIELOx1``), which stand side by side in one row of the
top at y = 156.600 um (157.410 um in 1.4 and 1.5), fixed, beside the ring node's read multiplexer.
The bit is the output of the cell that drives it, and the other cell of the pair is unconnected.

.. csv-table:: ID bit cells, lower-left corners
   :header: "Bit", "``u_high`` x (um)", "``u_low`` x (um)", "Drives the bit"

   "0", "166.158", "166.320", "u_low (u_high in 1.4)"
   "1", "166.482", "166.644", "u_high (u_low in 1.4)"
   "2", "166.806", "166.968", "u_high"
   "3", "167.130", "167.292", "u_low"
   "4", "167.454", "167.616", "u_low"
   "5", "167.778", "167.940", "u_low"
   "6", "168.102", "168.264", "u_high"
   "7", "168.426", "168.588", "u_high"

A metal-only change must keep these rules:

- It takes spares from the cluster nearest to the logic that it changes. A spare input that the
  change uses is moved from its tie net to the signal, and every input that it does not use stays
  on its tie.
- A spare flop that the change uses joins the nearest chain of its clock's domain, between two
  stages of that chain, so that full scan holds: the scan flop takes the chain on ``SI`` and
  ``scan_en`` on ``SE``, and the reset flop's multiplexer takes the chain on ``A2``, ``scan_en``
  on ``A1``, the inverted ``scan_en`` of its level on ``B1`` and the data on ``B2``. Its clock comes
  from the nearest leaf of its domain's tree, and a reset flop's set and reset from its domain's
  synchronised reset. The chain grows by one flop (788 now, against a limit of 800).
- An ``ID`` bit is flipped by moving its connection to the other cell of its pair, on M1 and M2
  only. Both cells of every pair stay.
- The change updates its level's record of spare cells, so that the spare check judges the cells
  that are left, and the scan shift, equivalence and sign-off runs are repeated.
- A net that the change gives a pin is routed again, so a signal is taken from a net of it that
  is wired on M1 to M4 only. Every wire and via from V4 up then stays.

Release 1.5 was the first such change: it wired 11 spares of clusters 0 and 1 of the 1.4 top on
M1 to M4 and moved two ``ID`` nets to the other cell of their pairs (PCL specification, section
Release 1.5). In release 1.6 that logic is part of the sources, the top is laid out anew, and
every spare of both levels is unused.

Power
-----

The block's grid has M1 and M2 rails, M5 and M6 straps in the spine and channels, M7 straps of 0.544
um at a 10.8 um pitch over the whole die that join the engines' M6 supply pins, and the M8 and M9
meshes. Each engine column has three more M7 straps near the engine's centre line, one of VDD and
two of VSS, so that both nets reach the middle of the engine's supply pins from both sides. The M8
straps run east to west and the M9 straps south to north, each 1.6 um wide at an 8 um pitch that
holds one VDD and one VSS strap. A VDD strap of M7 and of M9 lies on the spine axis and
one of M8 on the die's middle line (y = 137.160).

The IR check assumes the chip's bumps above the block on two 40 um arrays. The VDD array is centred
on the die, with pad centres at (8.048 + 40i, 17.160 + 40j), and the VSS array is offset by 20 um in
x and in y, at (28.048 + 40i, -2.840 + 40j). Each bump lands on a 16 um pad, and 63 VDD and 64 VSS
pads lie wholly or partly over the die. The supply enters at the points of the M9 straps under each
pad, 525 for VDD and 480 for VSS. Both placements rely on the same pattern, so their origins should
differ by a multiple of 40 um in x and in y. A shift of the arrays by 10 um was checked only in the
grid-only IR run, which gave a worst drop of 1.48% before the engines' power was known.

The static drop limit of 3% of the 0.7 V supply is shared between the levels, since their drops add.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - ``pcl_engine``
     - 0.5% (3.5 mV)
     - VDD 0.464% (3.25 mV), VSS 0.472% (3.31 mV)
     - ``pcl_engine`` full sign-off, 8d9a57a
   * - ``pcl_top``
     - 2.5% (17.5 mV)
     - VDD 1.37% (9.58 mV at ``u_engine1``), VSS 1.83% (12.8 mV at ``u_engine3``)
     - ``pcl_top`` full sign-off, eedbb0f
   * - Sum
     - 3.0% (21 mV)
     - VDD 1.83%, VSS 2.30%, added from the two levels and not measured as one figure
     -

.. list-table:: Power at TT, workload run
   :header-rows: 1

   * - Level
     - Power
     - Run
   * - ``pcl_engine``
     - 94.4 mW, of which 87.8 mW in its seven SRAMs
     - ``pcl_engine`` full sign-off, 8d9a57a
   * - ``pcl_top``, whole block
     - 382.2 mW, of which 377.7 mW in the four engines at 94.42 mW each
     - ``pcl_top`` full sign-off, eedbb0f

The power comes from the activity of the testbench's workload run (a key every cycle with updates
and commits at the full rate), counted from 684 to 41,142 ns at 1.0 GHz. The simulation has no cell
delays, so glitch power is left out. The drop is static, with ideal supplies at the source points.

SRAMs
-----

Each engine holds seven SRAMs: the three node banks (``fakeram_256x64``) and the four rule banks
(``fakeram7_64x256``), 28 in the block. Their timing views are typical only, and timing uses them
with a 10% derate, so slack on paths through them is an estimate. Their power is stated as 8 mW for
each ``fakeram_256x64`` and 11 mW for each ``fakeram7_64x256`` at full rate, so the power and the IR
drop above are estimates as well. DRC and LVS take the SRAMs as black boxes with their LEF pins.

Hand-off
--------

The hand-off is built by ``make handoff`` into ``build/handoff``. It holds 33 files and their
manifest, which names the release and the commit of each file. Both levels' views come from their
own routed databases, the top's with its one constraints file, which holds the straps'
constraints under ``ring_clk`` in both modes, and the top has views for ``func`` and ``shift``.
Each timing view is written in a session of its own, one corner a session. A release's views are
built by ``make handoff`` at its commit; release 1.5's hand-off, built from the ECO's database,
also held the list of the masks that its metal-only change altered. ``make
handoff-liberty-compare HANDOFF_LIBERTY_REFERENCE=FOLDER`` compares every arc of both levels'
views at every corner with an earlier hand-off; section Changes from release 1.5 gives the result
against 1.5's.

.. list-table::
   :header-rows: 1

   * - Item
     - Given for
   * - GDS
     - each level, ``pcl_engine`` and ``pcl_top``
   * - Netlist, with and without power pins
     - each level
   * - SPEF
     - each level and corner (SS, TT, FF)
   * - SDC
     - each level and mode (``func``, ``shift``)
   * - LEF
     - each level
   * - Liberty, carrying the clock insertion
     - ``pcl_top``, each corner (SS, TT, FF) and mode (``func``, ``shift``); ``pcl_engine``, each
       corner, for both modes
   * - Clock arrivals of the reference register that the port budgets count from, at each slew
       of the Liberty view's index, with the earliest, latest and mean of each clock's registers
     - ``pcl_top``, each corner (SS, TT, FF) and mode
   * - Manifest
     - every file above, with its size, checksum, corner, mode, release and commit

One set of RC rules serves every corner, so the SPEF files of the three corners hold the same wire
parasitics.

Release 1.3 gives the top one Liberty view for each corner and mode, because the raw resets are
blocked by ``scan_mode`` in ``func`` and reach every reset pin in ``shift``, so the reset arcs
differ between the modes. Each view is written in a session of its own with one corner's
libraries and extraction, as the engine's views are.

.. list-table:: Liberty views of ``pcl_top``
   :header-rows: 1

   * - File
     - Chip mode
     - Constraints read in mode
     - Clock file
   * - ``pcl_top_slow.lib``, ``pcl_top_typical.lib``, ``pcl_top_fast.lib``
     - ``func``
     - ``flow``
     - ``pcl_top_CORNER_clock.txt``
   * - ``pcl_top_shift_slow.lib``, ``pcl_top_shift_typical.lib``, ``pcl_top_shift_fast.lib``
     - ``shift``
     - ``shift``
     - ``pcl_top_shift_CORNER_clock.txt``

The ``func`` views keep the names of release 1.2. They are written in mode ``flow``, which has the
clock and ``scan_mode`` of ``func`` but leaves ``scan_en`` free, so they hold every arc of ``func``
and also the arcs of ``scan_en`` and of ``scan_in[17]``. The chip's own layout flow needs those
arcs at 1 ns for its hold repair, and in ``func`` the chip holds ``scan_en`` low, so they do not
count there. The engine's views are written in its mode ``flow`` and serve the top in both modes. The top's LEF has 324 pins, the eight strap pins included, and every corner's Liberty
view has setup and hold checks for them against ``ring_clk``.

The top's Liberty view is written from the netlists and the sign-off extraction of both levels,
so it reaches the engines' registers as flat timing does. The chip must time it as follows:

- Clocks are propagated. The view's clock pins carry the insertion.
- The 5% derates go on cell delays only. The view's delay and clock tree arcs are written without
  derates, and its checks with them.
- A port budget counts from the reference register's arrival in ``pcl_top_CORNER_clock.txt``, read
  at the slew that the clock pin sees, plus the clock's own arrival at the pin.
- Every input is driven by a cell at least as strong as ``BUFx4_ASAP7_75t_R``, for which the hold
  checks are set. An input with a weaker driver must be timed flat, or take its own hold margin
  of at least that cell's lateness into the lumped pin load (12.4 ps at SS for
  ``BUFx4_ASAP7_75t_R`` on ``key_tag[5]``).
- ``rst_n`` and ``ring_rst_n`` are bounded by ``set_max_delay -ignore_clock_latency`` with no hold
  check. Their checks in the view carry no clock insertion.

In mode ``shift`` the chip times the ``shift`` views with the clock of that mode (10 ns), the scan
ports' budgets of 30% of the period, ``scan_en`` from both clocks, and the resets bounded to one
period.

``make pcl_top-abstract-timing`` times each view against the port budgets of its mode, in a wrapper
as the chip must, beside flat timing of both levels on the sign-off extraction, in ``func`` at SS,
TT and FF and in ``shift`` at SS and FF. The comparison fails where a port of the view reads
better than flat timing, fails a check that flat timing passes, has no check where flat timing
has one, or lies below the flat slack by more than its bound. It also fails where the table of
any mode or corner is missing. Every check of the view carries the 2 ps guard band, and slacks are compared to 0.1 ps.
A path that ends inside the netlist with no clock and no check is left out of both runs' slacks
and listed in the comparison: in ``func``, where ``scan_mode`` is held at 0, each raw reset's
path stops at the input of its bypass AND gate (``u_core_reset.u_test_reset/B``,
``u_ring_reset.u_test_reset/B``), which flat timing reports as an endpoint of the resets'
``set_max_delay`` though no register or port lies behind it. The resets' figures in ``func`` are
those of the synchronisers' recovery checks.
The outputs' bound is the clock reconvergence credit that flat timing takes between the
launching register and the reference register, which a chip register does not share. The
bounds are ``HANDOFF_BOUNDS_func`` and ``HANDOFF_BOUNDS_shift`` in ``tools/handoff.mk``, and the
comparison and its causes are recorded in the run record Abstract of pcl_top against flat timing.

.. list-table:: Bounds of the view below flat timing, in ps
   :header-rows: 1

   * - Port kind
     - ``func`` (SS, TT, FF)
     - ``shift`` (SS, FF)
   * - Input setup
     - 15
     - 20 (15 up to 1.3)
   * - Input hold
     - 3
     - 3
   * - Output, setup and hold
     - 70
     - 70
   * - Reset (``rst_n``, ``ring_rst_n``), recovery
     - 20
     - 20

The table below gives the development figures on the 1.2 layout: the views of both modes written
from the 1.2 databases by the rules at commit e78a48c, and timed by ``make
pcl_top-abstract-timing`` at the same commit. Each entry is the worst port of that kind, view
less flat. No port read better than flat timing; the nearest came to 1.0 ps below it. The 1.3
figures will be taken from the 1.3 build.

.. list-table:: Worst port of the view against flat timing, development run on the 1.2 layout
   at e78a48c, in ps
   :header-rows: 1

   * - Mode and corner
     - Input setup
     - Input hold
     - Output
     - Reset
   * - ``func`` SS
     - -12.4 (``key_tag[7]``)
     - -1.9 (``ring_node_address[3]``)
     - -57.4 (``ring_out_data[1]``)
     - -13.4 (``ring_rst_n``)
   * - ``func`` TT
     - -10.4 (``key_tag[7]``)
     - -1.9 (``ring_in_data[6]``)
     - -42.0 (``ring_out_valid``)
     - -10.1 (``ring_rst_n``)
   * - ``func`` FF
     - -8.2 (``key_tag[7]``)
     - -1.9 (``ring_in_data[7]``)
     - -32.8 (``scan_out[17]``)
     - -8.7 (``ring_rst_n``)
   * - ``shift`` SS
     - -12.4 (``key_tag[7]``)
     - -1.8 (``ring_in_data[6]``)
     - -57.4 (``ring_out_data[1]``)
     - -13.4 (``ring_rst_n``)
   * - ``shift`` FF
     - -8.2 (``key_tag[7]``)
     - -1.9 (``ring_in_data[7]``)
     - -32.8 (``scan_out[17]``)
     - -8.7 (``ring_rst_n``)

On the 1.2 layout the two modes' views differ only in the setup checks of ``rst_n`` (-3.48 ps at
SS, +2.56 ps at TT and +2.64 ps at FF, ``shift`` less ``func``), because the bypass of 1.2 was
merged by synthesis into one complex gate through which ``rst_n`` reaches every reset pin in
both modes. The shift bounds are therefore those of ``func`` until the 1.3 layout is measured.
The ``func`` views of that run were identical, byte for byte, to those of the 1.2 hand-off.

On the 1.3 layout (``make handoff`` and ``make pcl_top-abstract-timing`` of the second 1.3 build,
the layout recorded at 2164ea7) every port of the views of both modes is conservative and within
its bound. Each entry is the worst port of that kind, view less flat; the nearest any port came
to flat timing is 1.0 ps below it (``key_tuple[98]`` hold at SS).

.. list-table:: Worst port of the view against flat timing, 1.3 layout, in ps
   :header-rows: 1

   * - Mode and corner
     - Input setup
     - Input hold
     - Output
     - Reset
   * - ``func`` SS
     - -13.2 (``scan_in[5]``)
     - -1.6 (``ring_node_address[7]``)
     - -63.9 (``ring_out_data[0]``)
     - -13.6 (``ring_rst_n``)
   * - ``func`` TT
     - -10.8 (``scan_in[5]``)
     - -1.8 (``ring_node_address[4]``)
     - -46.8 (``ring_out_data[7]``)
     - -10.8 (``ring_rst_n``)
   * - ``func`` FF
     - -8.6 (``scan_in[13]``)
     - -1.9 (``ring_node_address[0]``)
     - -44.8 (``scan_out[1]``)
     - -6.7 (``ring_rst_n``)
   * - ``shift`` SS
     - -13.2 (``scan_in[5]``)
     - -1.6 (``ring_node_address[7]``)
     - -63.9 (``ring_out_data[0]``)
     - -15.6 (``ring_rst_n``)
   * - ``shift`` FF
     - -8.6 (``scan_in[13]``)
     - -1.9 (``ring_node_address[0]``)
     - -44.8 (``scan_out[1]``)
     - -9.1 (``ring_rst_n``)

On the 1.4 layout (``make handoff`` and ``make pcl_top-abstract-timing`` of the 1.4 build) every
port of the views of both modes is conservative and within its bound, with the ``shift`` bound on
input setup raised to 20 ps: ``scan_in[17]``, the input of chain 17 on ``ring_clk``, reads 15.3 ps
below flat timing at SS in ``shift`` (10.2 ps on the 1.3 layout), against a period of 10 ns. The
groups' worst ports, view less flat, are in ``build/handoff-timing/comparison.txt`` of that run;
among the other kinds the outputs lie furthest below, by up to 65.1 ps (``ring_out`` hold at SS).

In 1.3 the two modes' views differ in the resets' setup checks alone: in ``func`` each raw reset
reaches only the two flops of its synchroniser, and in ``shift`` it reaches every reset pin of its
domain through the bypass. The ``func`` figures of the resets are those of the synchronisers'
recovery checks; the raw resets' paths that stop at the bypass AND gates are left out of both
tables, as said above.

``make handoff-liberty-compare`` compares the ``shift`` views as well. Where the earlier
hand-off has no ``shift`` view, as 1.2 has none, each is compared with that hand-off's ``func``
view of the same corner, and its report and summary line say so.

Changes from release 1.5
------------------------

Outline, pins, ports, constraints and port budgets of both levels are those of 1.5, and the
engine's views equal 1.5's. The function differs from 1.5 only in the first refresh of the ring
node's copies after a ring reset (section Control ring). What moved is the top's layout, placed,
repaired, clocked and routed anew from sources that hold ``hold_copies`` as logic of their own,
with the flow and settings of 1.4. ``hold_copies`` stays on chain 17 (116 flops), and the spare
cells are all unused again (section Spare cells and ID).

Every arc of the 1.6 Liberty views at every corner was compared with 1.5's (``make
handoff-liberty-compare`` against the 1.5 hand-off rebuilt from 86d994e; the figures are from the
1.6 build's hand-off). No arc was added or lost: 454 at each corner of the engine, 640 in the top's
``func`` views and 641 in its ``shift`` views. Every arc and pin attribute of the engine is
unchanged at every corner. The ranges are the least and the greatest change of the arc's table
entries at SS, 1.6 less 1.5, where the two views share index points; TT and FF move less. The full
reports are ``build/handoff-liberty/VIEW_CORNER.txt``.

- ``ring_clk``: the insertion from the pin fell by 31 to 38 ps (clock tree paths) and every ring
  register's arrival by 32 to 37 ps, while the pin's capacitance rose by 7.3 fF, which points to a
  longer wire from the pin to the delay chain's first buffer. With the constraints' driving cell
  the ring port registers arrive 12.3 ps earlier than in 1.5 at SS (547.1 against 559.4 ps, late
  mean of ``ring_in_data``), 6.1 ps before 1.1's. The minimum period fell by 150 ps, as the next
  state of ``hold_copies`` no longer runs through five spare gates and a scan multiplexer.
- Ring ports: ``ring_in_data`` setup -31 to +94 ps and hold -95 to +19 ps, ``ring_in_valid`` setup
  +20 to +37 ps, ``ring_node_address`` setup -128 to +169 ps and hold -158 to +102 ps, and
  ``ring_out_data`` -363 to +372 ps at the tables' extremes, with the input buffers, repeaters and
  output cells on the new placement; the budgets are 4 ns.
- ``scan_en`` against ``ring_clk``: setup +117 to +123 ps and hold -92 to -84 ps; against ``clk``
  setup +2 to +7 ps and hold -56 to -53 ps. ``scan_out[17]`` +13 to +401 ps and the other
  ``scan_out`` -84 to +318 ps at the tables' extremes; ``scan_in`` -111 to +105 ps. Mode
  ``shift`` runs at 10 ns.
- Core inputs: ``key_valid`` setup -122 to -71 ps, ``upd_valid`` setup -105 to -42 ps, and the
  other key and update inputs -129 to +102 ps in setup and -54 to +88 ps in hold, with their input
  and hold cells on the new placement.
- Core outputs: ``res_valid`` -332 to -28 ps at the tables' extremes, the other ``res_*`` -42 to
  +59 ps, ``key_ready`` -19 to +17 ps and ``upd_ready`` 0 to +33 ps. ``max_capacitance`` changed on
  ``res_valid``, five ``ring_out_data`` and four ``scan_out`` pins, with their output cells.
- ``clk``: clock tree paths -10 to -6 ps (late) and +1 ps (early). The top's port registers stay
  within 6.6 ps of 1.1's arrivals (section Clocks).
- The area in the top's views rose from 40,766.8 to 40,770.9 um2.

Changes from release 1.4
------------------------

Release 1.5 is a metal-only change of the 1.4 top. Outline, pins and their order, ports, base
layers, constraints, port budgets, the engine and every wire and via from V4 up are those of 1.4,
and the LEF view of the top equals 1.4's pin for pin. The function adds ``CONTROL`` bit 1
(section Control ring), ``ID`` reads 0xC6, and chain 17 holds 116 flops (section Scan). The masks
of M1 to M4 and V1 to V3 change (section Spare cells and ID).

Every arc of the 1.5 Liberty views at every corner was compared with 1.4's (``make
handoff-liberty-compare`` against the 1.4 release hand-off, 0621a55; the figures are from the hand-off
of the ECO's sign-off build). No arc was added or lost: 454 at each corner of the engine, 640 in the
top's ``func`` views and 641 in its ``shift`` views. The engine's views are 1.4's, unchanged. In the
top's views, at SS:

- ``ring_clk``: minimum period +114.7 ps, as the new register's next state adds a path through
  five gates and its scan multiplexer inside the ring domain (the period is 10 ns); clock tree paths
  up to +1.8 ps and minimum pulse width +0.9 ps, from the new sink on leaf 2.
- ``scan_en``: setup -2.0 ps, with the new multiplexer's inputs on its ``scan_en`` and inverted
  ``scan_en`` nets.
- ``scan_in[13]`` hold +0.09 ps and ``scan_out[5]`` +0.14 ps, the largest of the other arcs;
  their cause was not traced.

TT and FF move less. The full reports are ``build/handoff-liberty/VIEW_CORNER.txt``.

Changes from release 1.3
------------------------

Outline, pins, ports, function, constraints and port budgets of both levels are those of 1.3. What
moved is the layout of both levels: the spare clusters, fixed after global placement, displaced
the cells around them, so placement, repair, hold cells and trees were built again, and the top's
flow now repairs ``scan_en``'s hold from ``ring_clk``.

Every arc of the 1.4 Liberty views of both levels at every corner was compared with 1.3's (``make
handoff-liberty-compare`` against the 1.3 release hand-off, 2164ea7; the figures below are from
the 1.4 build's hand-off). No arc was added or lost: 454 at each corner of the engine, 640 in the
top's ``func`` views and 641 in its ``shift`` views. The ranges are the least and the greatest
change of the arc's table entries at SS, 1.4 less 1.3, where the two views share index points;
TT and FF move less. The full reports are ``build/handoff-liberty/VIEW_CORNER.txt``.

- Engine, ``scan_en``: setup +83 to +127 ps and hold -72 to -47 ps. The engine's hold repair put a
  delay cell (``HB1xp67``, 96 ps at SS) at the root of the ``scan_en`` tree, where 1.3 had none.
  In mode ``shift`` the period is 10 ns.
- Engine, outputs: ``res_action`` -173 to +72 ps, ``res_priority`` -77 to +134 ps, ``res_hit``
  -34 to -6 ps and ``scan_out`` -71 to +44 ps over their tables, with their output cells, whose
  pin capacitances changed by up to 7.4 fF. Inputs moved by up to 35 ps (``key_tuple``) with their
  input cells.
- Engine, ``clk``: minimum period +33 ps at SS (the engine's worst internal path, whose slack fell
  from +106.0 to +71.1 ps), clock tree paths -9 to +9 ps.
- Top, ``scan_en`` against ``ring_clk``: hold +19 to +42 ps and setup -62 to -40 ps, as the flow
  now repairs that hold; against ``clk`` setup +87 to +112 ps and hold -9 to -4 ps, with the
  engine's slower ``scan_en`` tree behind it.
- Top, inputs: ``key_valid`` setup +96 to +149 ps, ``upd_ctrl`` setup +51 to +113 ps,
  ``ring_node_address`` hold +2 to +112 ps, and the other inputs tens of ps in both directions
  (``scan_in`` -106 to +95 ps), with their input and hold cells on the new placement.
- Top, outputs: ``scan_out`` -415 to +109 ps, ``ring_out_data`` -370 to +400 ps and ``res_valid``
  +25 to +333 ps at the tables' extremes, with their output cells (``max_capacitance`` changed on
  ``res_valid``, ``ring_out_valid``, six ``ring_out_data`` and four ``scan_out`` pins); the other
  ``res_*`` outputs -159 to +35 ps, ``key_ready`` -63 to +78 ps.
- Top, clocks: ``clk``'s minimum period follows the engine's (+33 ps), ``ring_clk``'s fell by
  89 ps with its new layout, and the clock tree arcs moved by 3 to 12 ps. The top's port registers
  stay within 7.1 ps of 1.1's arrivals (section Clocks).
- The area in the views rose from 9,920.7 to 9,950.6 um2 in the engine and from 40,629.6 to
  40,766.8 um2 at the top.

Changes from release 1.2
------------------------

Outline, pins, ports, function, constraints and port budgets of ``pcl_top`` are those of 1.2 (and
of 1.1), and the engine is 1.2's. What moved is the top's test logic and, with the rebuilt layout,
its cells and trees: the chains, the reset bypass, the boundary hop and long scan input cells, the
ring's delay chain, the hold and port cells of the new placement.

Every arc of the 1.3 Liberty views of both levels at every corner was compared with 1.2's (``make
handoff-liberty-compare`` against the 1.2 hand-off rebuilt from 4a41ca2; the figures below come
from the second 1.3 build's hand-off, and the release run repeats them). The engine's views equal
1.2's in every arc and every entry (454 arcs at each corner). The top's ``func`` views have 640 of
1.2's 641 arcs and no new one; the ``shift`` views, compared with 1.2's ``func`` views as 1.2 has no
``shift`` view, have all 641. The ranges are the least and the greatest change of the arc's table
entries at SS, TT and FF, 1.3 less 1.2, where the two views share index points; the extremes lie at
the tables' corners (the largest slews and loads), and the views' indices differ on most tables.
The full reports are ``build/handoff-liberty/VIEW_CORNER.txt`` of a run of that target.

- ``rst_n`` and ``ring_rst_n``, setup, ``func`` views: the requirement fell by 568 ps at SS
  (408 at TT, 318 at FF) for ``rst_n`` and by 162 ps (117, 93) for ``ring_rst_n``, and the arc of
  ``rst_n`` against ``ring_clk`` is gone. In 1.2 synthesis merged the bypass into one OA222 that
  passed the raw reset in ``func`` too, so the arcs were those of the farthest reset pin of each
  domain, in the ``ring_clk`` domain as well; in 1.3 ``scan_mode`` low blocks the raw reset at the
  bypass AND gate, and the arcs are the synchronisers' recovery checks.
- The same arcs in the ``shift`` views, where the raw resets reach every reset pin through the
  bypass as in 1.2: ``rst_n`` -33 to -21 ps against ``clk`` and +8 to +23 ps against ``ring_clk``,
  ``ring_rst_n`` +9 to +60 ps, with the rebuilt layout's reset distribution and, against
  ``ring_clk``, the ring's earlier tree, which raises a setup requirement by as much as it moves.
- ``ring_clk``'s clock tree arcs moved earlier by 5 to 11 ps (late) and 10 to 18 ps (early), its
  minimum period by 11 to 13 ps and its minimum pulse width by up to 2.6 ps: the ring's delay chain
  is aimed 10 ps earlier by the clock stage's estimate, back to 1.1's arrival (section Clocks).
- ``clk``'s clock tree arcs moved earlier by 1.4 to 5.2 ps (late) and 0.7 to 1.1 ps (early): the
  spine keeps its aim, and the rebuilt placement and leaves moved the registers' extracted arrival.
- ``scan_in[0]`` to ``[16]``, against ``clk``: hold -19 to +176 ps and setup -195 to +25 ps. Each
  of chains 0 to 15 now enters at a spine flop of its segment in place of the engine's scan pin,
  whose first register lay behind the engine's input cells, so the paths are shorter; the eight
  north inputs (``scan_in[4]`` to ``[7]``, ``[12]`` to ``[15]``) are held to 45 ps as long
  inputs. At the budgets' slews and loads the comparison above bounds them.
- ``scan_in[17]``, against ``ring_clk``: hold +2 to +33 ps and setup -39 to -3 ps. Chain 17 was
  ordered again by leaf on the rebuilt ring tree, and its first register is now
  ``u_ring_node.write_address``, reached through a ``BUFx2`` (in 1.2 the ring node's core reset
  synchroniser's first stage, through a delay cell and its scan multiplexer); the ring's tree is
  earlier.
- ``scan_en``: against ``clk`` hold +4 to +15 ps and setup +6 to +7 ps; against ``ring_clk`` hold
  -13 to -1 ps and setup +4 to +20 ps. Its buffer tree was built again by the repair on the new
  placement; against ``clk``'s 1.4 to 5.2 ps earlier tree, the hold arcs imply a fastest path to a
  scan enable pin up to about 17 ps shorter at SS. Against ``ring_clk`` the earlier ring tree
  lowers the hold requirement.
- ``scan_out``: against ``clk`` -403 to +604 ps at the tables' extremes, against ``ring_clk`` -43 to
  +2 ps. The output cells of the chains were chosen again on the new layout (``max_capacitance``
  changed on four of the 18 pins); chains 0 to 15 still leave through the engines' scan outputs,
  chain 16 from a spine flop.
- The other inputs (``key_*``, ``upd_*``, ``ring_in_*``, ``ring_node_address``) moved by tens of ps
  in both directions over their tables (``key_tag`` hold up to +112 ps, ``upd_data`` setup up to
  +113 ps, ``ring_node_address`` hold up to +97 ps at SS), with their input cells: the new placement
  took 751 input port hold cells at the top against 651 in 1.2, and the long inputs (ring inputs,
  straps and eight scan inputs) 38 cells. Their pin capacitances changed by up to 18 fF.
- The outputs moved with their output cells: ``ring_out_data`` -358 to +387 ps and ``res_*``
  -43 to +47 ps over their tables, ``key_ready`` -87 to -4 ps. ``upd_ready``'s output cell is now
  smaller (``max_capacitance`` down by 69 fF), its load index runs from 0.7 to 23 fF against 8.8 to
  92 fF, and the few entries at shared points read +49 to +326 ps later; at the 4 fF of the port
  budgets the comparison above bounds it.
- The area in the views rose from 40,618.6 to 40,629.6 um2 at the top.


Changes from release 1.1
------------------------

Outline, pins, ports, function, constraints and port budgets of ``pcl_top`` are those of 1.1. The
LEF pin check holds the top's outline and every pin's shape, layer and place to the 1.1 LEF, and
the engine's to the 1.0 LEF. What moved is inside: the hold cells, the scan order, the clock trees'
cells, and with them the timing views.

Every arc of the 1.2 Liberty views of both levels at every corner was compared with 1.1's (``make
handoff-liberty-compare`` in the release run at 4a41ca2, against the 1.1 hand-off built from
91e0e1a). Both levels have the same arcs as in 1.1, none added or lost: 641 at the top and 454 at
the engine. The table gives, for each arc, the least and the greatest change of its table entries,
1.2 less 1.1, where the two views share index points; the views' slew and load indices differ
between the releases on most tables, and entries at points that only one view has are counted in
the reports, not compared. The extremes lie at the tables' corners (the largest slews and loads).
The full reports are ``build/handoff-liberty/LEVEL_CORNER.txt`` of a run of that target.

- The clock tree arcs of ``clk`` moved later by 5 to 12 ps, and ``ring_clk``'s by about 20 ps at
  SS. The top's port registers themselves lie within 9.0 ps of their 1.1 arrival in every port
  group at SS and FF (instance clock report, flat).
- The inputs' setup and hold checks moved by tens of picoseconds in both directions over the
  tables. The top now pads its ``clk`` inputs for flat timing's reference register, so their hold
  requirement mostly fell and their setup requirement rose; the port budgets still hold with the
  bounds of the abstract record (abstract against flat: every port within bounds in the release
  run).
- The ring inputs and the straps are held to 45 ps inside the top, so their hold requirement
  fell and their setup requirement rose by up to 216 ps at SS, against a 4 ns budget.
- The outputs' delays changed most at the largest loads of their tables, where the output
  buffers now differ (``scan_out`` and ``ring_out_data`` by up to 545 and 338 ps at SS); at the
  loads of the port budgets the abstract comparison bounds them.
- The engine's views changed on every port group, as its hold cells, scan order and tree are new.
  The chip times the top's views, which include the engines; the engine's views serve the top.
- The area in the views fell from 41,371.2 to 40,618.6 um2 at the top and from 10,100.5 to
  9,920.7 um2 at the engine.

.. list-table:: Arc changes of 1.2 against 1.1, least and greatest over each table, in ps
   :header-rows: 1

   * - Level
     - Pin or bus
     - Clock
     - Arc
     - SS
     - TT
     - FF
   * - ``pcl_top``
     - ``clk``
     - 
     - max_clock_tree_path
     - +7.04 to +8.94
     - +5.62 to +6.33
     - +4.76 to +4.88
   * - ``pcl_top``
     - ``clk``
     - 
     - min_clock_tree_path
     - +11.49 to +11.89
     - +8.85 to +9.59
     - +6.78 to +7.83
   * - ``pcl_top``
     - ``clk``
     - ``clk``
     - min_pulse_width
     - -2.01 to +6.53
     - -0.17 to +3.40
     - +2.01 to +3.93
   * - ``pcl_top``
     - ``clk``
     - ``clk``
     - minimum_period
     - +5.49 to +5.49
     - +4.80 to +4.80
     - +7.40 to +7.40
   * - ``pcl_top``
     - ``key_ready``
     - ``clk``
     - rising_edge
     - -148.80 to +10.92
     - -67.57 to +92.80
     - -30.37 to +135.28
   * - ``pcl_top``
     - ``key_tag``
     - ``clk``
     - hold_rising
     - -104.27 to +39.54
     - -60.39 to +26.40
     - -35.72 to +17.89
   * - ``pcl_top``
     - ``key_tag``
     - ``clk``
     - setup_rising
     - -49.56 to +107.28
     - -33.08 to +60.92
     - -21.90 to +35.63
   * - ``pcl_top``
     - ``key_tuple``
     - ``clk``
     - hold_rising
     - -59.50 to +44.60
     - -35.38 to +28.35
     - -22.57 to +19.48
   * - ``pcl_top``
     - ``key_tuple``
     - ``clk``
     - setup_rising
     - -43.33 to +66.34
     - -27.90 to +40.26
     - -18.41 to +28.17
   * - ``pcl_top``
     - ``key_valid``
     - ``clk``
     - hold_rising
     - +28.88 to +43.28
     - +21.61 to +30.03
     - +15.97 to +20.28
   * - ``pcl_top``
     - ``key_valid``
     - ``clk``
     - setup_rising
     - -38.23 to -26.13
     - -23.59 to -17.54
     - -16.97 to -13.74
   * - ``pcl_top``
     - ``res_action``
     - ``clk``
     - rising_edge
     - -31.11 to +24.17
     - -34.24 to +26.43
     - -37.74 to +28.96
   * - ``pcl_top``
     - ``res_hit``
     - ``clk``
     - rising_edge
     - -64.27 to -0.01
     - -43.13 to -0.01
     - -32.18 to -0.01
   * - ``pcl_top``
     - ``res_priority``
     - ``clk``
     - rising_edge
     - -30.38 to +35.03
     - -33.45 to +38.68
     - -36.97 to +42.96
   * - ``pcl_top``
     - ``res_tag``
     - ``clk``
     - rising_edge
     - -36.27 to +30.18
     - -40.00 to +29.09
     - -44.28 to +32.15
   * - ``pcl_top``
     - ``res_valid``
     - ``clk``
     - rising_edge
     - -3.35 to +6.32
     - -3.76 to +2.24
     - -4.28 to +0.36
   * - ``pcl_top``
     - ``ring_clk``
     - 
     - max_clock_tree_path
     - +18.82 to +20.36
     - +13.71 to +15.28
     - +10.87 to +12.31
   * - ``pcl_top``
     - ``ring_clk``
     - 
     - min_clock_tree_path
     - +19.16 to +20.56
     - +13.80 to +15.23
     - +10.54 to +11.76
   * - ``pcl_top``
     - ``ring_clk``
     - ``ring_clk``
     - min_pulse_width
     - -0.15 to +1.53
     - -0.11 to +0.87
     - -0.43 to +0.26
   * - ``pcl_top``
     - ``ring_clk``
     - ``ring_clk``
     - minimum_period
     - +237.86 to +237.86
     - +162.11 to +162.11
     - +115.31 to +115.31
   * - ``pcl_top``
     - ``ring_in_data``
     - ``ring_clk``
     - hold_rising
     - -94.54 to -7.25
     - -53.64 to -2.11
     - -31.30 to -0.81
   * - ``pcl_top``
     - ``ring_in_data``
     - ``ring_clk``
     - setup_rising
     - +9.91 to +106.61
     - +2.47 to +60.31
     - +0.29 to +35.22
   * - ``pcl_top``
     - ``ring_in_valid``
     - ``ring_clk``
     - hold_rising
     - -18.04 to -0.46
     - -7.46 to +9.49
     - -2.23 to +11.06
   * - ``pcl_top``
     - ``ring_in_valid``
     - ``ring_clk``
     - setup_rising
     - +10.46 to +27.89
     - -3.94 to +14.80
     - -9.55 to +6.58
   * - ``pcl_top``
     - ``ring_node_address``
     - ``ring_clk``
     - hold_rising
     - -156.04 to +62.81
     - -107.19 to +45.11
     - -75.57 to +39.82
   * - ``pcl_top``
     - ``ring_node_address``
     - ``ring_clk``
     - setup_rising
     - -81.46 to +215.93
     - -64.32 to +138.15
     - -56.50 to +83.44
   * - ``pcl_top``
     - ``ring_out_data``
     - ``ring_clk``
     - rising_edge
     - -319.05 to +338.04
     - -326.56 to +189.73
     - -327.03 to +158.50
   * - ``pcl_top``
     - ``ring_out_valid``
     - ``ring_clk``
     - rising_edge
     - -279.62 to -25.32
     - -304.69 to -50.53
     - -316.05 to -58.40
   * - ``pcl_top``
     - ``ring_rst_n``
     - ``ring_clk``
     - setup_rising
     - -50.47 to -50.13
     - -24.37 to -24.17
     - -13.03 to -12.80
   * - ``pcl_top``
     - ``rst_n``
     - ``clk``
     - setup_rising
     - -168.67 to -152.35
     - -105.64 to -92.52
     - -68.52 to -59.63
   * - ``pcl_top``
     - ``rst_n``
     - ``ring_clk``
     - setup_rising
     - -105.41 to -86.87
     - -72.08 to -58.62
     - -52.85 to -43.95
   * - ``pcl_top``
     - ``scan_en``
     - ``clk``
     - hold_rising
     - +24.22 to +52.50
     - +19.52 to +37.29
     - +20.09 to +32.40
   * - ``pcl_top``
     - ``scan_en``
     - ``clk``
     - setup_rising
     - -22.89 to +3.72
     - -8.69 to +3.20
     - -2.63 to +5.06
   * - ``pcl_top``
     - ``scan_en``
     - ``ring_clk``
     - hold_rising
     - +42.39 to +44.16
     - +27.21 to +33.07
     - +17.37 to +27.79
   * - ``pcl_top``
     - ``scan_en``
     - ``ring_clk``
     - setup_rising
     - -84.24 to -73.87
     - -70.29 to -62.41
     - -53.15 to -49.33
   * - ``pcl_top``
     - ``scan_in``
     - ``clk``
     - hold_rising
     - -101.58 to +118.89
     - -55.59 to +73.01
     - -33.97 to +45.40
   * - ``pcl_top``
     - ``scan_in``
     - ``clk``
     - setup_rising
     - -121.57 to +124.00
     - -74.09 to +69.14
     - -46.35 to +42.44
   * - ``pcl_top``
     - ``scan_in``
     - ``ring_clk``
     - hold_rising
     - +37.52 to +44.93
     - +31.11 to +35.70
     - +26.05 to +29.95
   * - ``pcl_top``
     - ``scan_in``
     - ``ring_clk``
     - setup_rising
     - -50.52 to -42.13
     - -38.53 to -33.88
     - -31.62 to -28.10
   * - ``pcl_top``
     - ``scan_out``
     - ``clk``
     - rising_edge
     - -544.90 to +260.41
     - -431.86 to +213.49
     - -382.97 to +258.45
   * - ``pcl_top``
     - ``scan_out``
     - ``ring_clk``
     - rising_edge
     - -1.64 to +137.65
     - -1.58 to +89.06
     - -1.56 to +63.40
   * - ``pcl_top``
     - ``upd_addr``
     - ``clk``
     - hold_rising
     - -46.02 to +79.67
     - -30.14 to +46.29
     - -20.89 to +27.92
   * - ``pcl_top``
     - ``upd_addr``
     - ``clk``
     - setup_rising
     - -96.70 to +100.46
     - -57.18 to +72.61
     - -36.95 to +54.51
   * - ``pcl_top``
     - ``upd_ctrl``
     - ``clk``
     - hold_rising
     - -30.70 to +37.88
     - -24.35 to +32.36
     - -17.85 to +24.99
   * - ``pcl_top``
     - ``upd_ctrl``
     - ``clk``
     - setup_rising
     - -20.40 to +27.37
     - -14.75 to +22.64
     - -11.91 to +18.05
   * - ``pcl_top``
     - ``upd_data``
     - ``clk``
     - hold_rising
     - -67.12 to +69.01
     - -53.04 to +39.55
     - -42.69 to +24.61
   * - ``pcl_top``
     - ``upd_data``
     - ``clk``
     - setup_rising
     - -103.87 to +72.20
     - -63.48 to +58.40
     - -41.05 to +46.75
   * - ``pcl_top``
     - ``upd_ready``
     - ``clk``
     - rising_edge
     - +2.21 to +90.22
     - +2.96 to +62.98
     - +3.48 to +56.68
   * - ``pcl_top``
     - ``upd_valid``
     - ``clk``
     - hold_rising
     - -15.53 to +18.92
     - -12.81 to +16.86
     - -11.57 to +14.14
   * - ``pcl_top``
     - ``upd_valid``
     - ``clk``
     - setup_rising
     - -22.21 to +3.69
     - -14.90 to +8.13
     - -10.74 to +7.76
   * - ``pcl_engine``
     - ``clk``
     - 
     - max_clock_tree_path
     - +1.97 to +8.96
     - -2.43 to +0.10
     - -4.12 to -3.14
   * - ``pcl_engine``
     - ``clk``
     - 
     - min_clock_tree_path
     - +6.78 to +8.10
     - +5.51 to +6.48
     - +3.83 to +5.21
   * - ``pcl_engine``
     - ``key_epoch``
     - ``clk``
     - hold_rising
     - +41.35 to +63.38
     - +31.04 to +44.77
     - +23.81 to +33.84
   * - ``pcl_engine``
     - ``key_epoch``
     - ``clk``
     - setup_rising
     - -64.03 to -39.07
     - -45.06 to -29.69
     - -33.76 to -23.16
   * - ``pcl_engine``
     - ``key_tuple``
     - ``clk``
     - hold_rising
     - +32.07 to +69.73
     - +24.27 to +48.00
     - +16.96 to +36.47
   * - ``pcl_engine``
     - ``key_tuple``
     - ``clk``
     - setup_rising
     - -69.11 to -27.37
     - -47.94 to -22.48
     - -36.97 to -17.22
   * - ``pcl_engine``
     - ``key_valid``
     - ``clk``
     - hold_rising
     - +34.08 to +54.00
     - +27.62 to +38.11
     - +22.49 to +28.77
   * - ``pcl_engine``
     - ``key_valid``
     - ``clk``
     - setup_rising
     - +3.17 to +11.85
     - -1.27 to +6.53
     - -1.76 to +2.12
   * - ``pcl_engine``
     - ``res_action``
     - ``clk``
     - rising_edge
     - -248.74 to +102.89
     - -160.92 to +167.71
     - -115.75 to +216.80
   * - ``pcl_engine``
     - ``res_hit``
     - ``clk``
     - rising_edge
     - -38.56 to +140.78
     - -26.55 to +158.81
     - -9.41 to +180.34
   * - ``pcl_engine``
     - ``res_priority``
     - ``clk``
     - rising_edge
     - -236.52 to +480.40
     - -143.38 to +371.02
     - -109.50 to +331.21
   * - ``pcl_engine``
     - ``res_valid``
     - ``clk``
     - rising_edge
     - -86.32 to +345.28
     - -53.76 to +213.13
     - -37.60 to +144.02
   * - ``pcl_engine``
     - ``rst_n``
     - ``clk``
     - hold_rising
     - -11.41 to -2.92
     - -11.54 to -3.30
     - -11.22 to -4.48
   * - ``pcl_engine``
     - ``rst_n``
     - ``clk``
     - setup_rising
     - -16.78 to -7.54
     - -6.97 to +1.89
     - +3.18 to +10.51
   * - ``pcl_engine``
     - ``scan_en``
     - ``clk``
     - hold_rising
     - +41.82 to +60.27
     - +28.55 to +41.51
     - +20.27 to +30.73
   * - ``pcl_engine``
     - ``scan_en``
     - ``clk``
     - setup_rising
     - -53.80 to -17.07
     - -29.82 to -9.71
     - -16.37 to -3.70
   * - ``pcl_engine``
     - ``scan_in``
     - ``clk``
     - hold_rising
     - +7.29 to +38.32
     - +7.07 to +26.95
     - +6.32 to +24.04
   * - ``pcl_engine``
     - ``scan_in``
     - ``clk``
     - setup_rising
     - -34.46 to +1.15
     - -23.80 to -3.28
     - -21.97 to -3.38
   * - ``pcl_engine``
     - ``scan_out``
     - ``clk``
     - rising_edge
     - -13.51 to +342.66
     - -14.21 to +210.53
     - -17.51 to +141.44
   * - ``pcl_engine``
     - ``upd_data``
     - ``clk``
     - hold_rising
     - +9.93 to +29.09
     - +6.02 to +23.79
     - +5.74 to +19.22
   * - ``pcl_engine``
     - ``upd_data``
     - ``clk``
     - setup_rising
     - -24.66 to -3.88
     - -22.26 to -3.78
     - -17.83 to -2.40
   * - ``pcl_engine``
     - ``upd_entry``
     - ``clk``
     - hold_rising
     - +17.68 to +28.28
     - +11.91 to +22.72
     - +9.71 to +17.87
   * - ``pcl_engine``
     - ``upd_entry``
     - ``clk``
     - setup_rising
     - -24.51 to -13.53
     - -22.13 to -10.14
     - -16.66 to -6.78
   * - ``pcl_engine``
     - ``upd_op``
     - ``clk``
     - hold_rising
     - +17.86 to +24.16
     - +11.93 to +19.47
     - +9.57 to +15.70
   * - ``pcl_engine``
     - ``upd_op``
     - ``clk``
     - setup_rising
     - -19.59 to -13.69
     - -18.97 to -10.17
     - -14.38 to -6.75
   * - ``pcl_engine``
     - ``upd_target``
     - ``clk``
     - hold_rising
     - +20.38 to +25.66
     - +13.44 to +20.82
     - +10.74 to +16.72
   * - ``pcl_engine``
     - ``upd_target``
     - ``clk``
     - setup_rising
     - -20.97 to -16.30
     - -20.23 to -11.80
     - -15.47 to -7.89
   * - ``pcl_engine``
     - ``upd_valid``
     - ``clk``
     - hold_rising
     - +40.75 to +58.01
     - +30.61 to +39.64
     - +21.55 to +28.52
   * - ``pcl_engine``
     - ``upd_valid``
     - ``clk``
     - setup_rising
     - -18.32 to +2.39
     - -10.33 to +3.07
     - -7.55 to -3.20


Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Commit
     - Result
   * - ``pcl_engine`` full sign-off
     - 8d9a57a
     - SIGNOFF PASS, 28 passed, and frozen, antenna, rebuilt, levels, faults and record not
       applicable
   * - ``pcl_top`` full sign-off, engines by their views
     - eedbb0f
     - 28 passed, and frozen, antenna, rebuilt, faults and record not applicable. DRC found no
       marker of rule M4.W.3 and failed only on that rule's pending row, which was then removed
       (5b960b7).
   * - Flat timing of both levels, extracted (``make checks-timing``)
     - 81fb5d7
     - setup +53.5 ps at SS, hold +5.0 ps at FF, in both modes, met
   * - Clock report (``make checks-clock``)
     - 81fb5d7
     - insertion 582.4 ps and skew 65.2 ps at SS (348.1 and 38.9 ps at FF), register spread
       39.2 ps at SS against the 50 ps budget, and SRAM lead 27.7 ps at SS against 30 ps planned,
       all passed
   * - Hold buffer share, SLVT share, utilization
     - 81fb5d7
     - 9.68% over the block (9.90% in the engine), 0.92%, and 54.9% in the engine and 89.0% in
       the top, all passed
   * - Scan shift and four-state reset of the routed netlists (``make netsim``)
     - 81fb5d7
     - 18 chains and 13,508 flops shift intact with only the four reset synchroniser stages off,
       and no control output is unknown after reset
   * - Hand-off (``make handoff``) from a clean checkout
     - 6e81784 (1.0)
     - 27 files and the manifest, 159,724,869 bytes
   * - ``make signoff`` and ``signoff run --release`` at both levels from a clean checkout
     - 6e81784 (1.0)
     - SIGNOFF PASS at both levels, release bars passed (record "Release 1.0 runs")
   * - ``make signoff`` from a clean checkout, the clean run (record "Clean run of make signoff")
     - 81fb5d7
     - SIGNOFF PASS at both levels, own checks pass, 2,046 s
   * - ``pcl_top_eco`` full sign-off of the 1.1 ECO on the rebuilt 1.0 top
     - 380c278 (1.1)
     - SIGNOFF PASS, 30 passed; frozen 9 of 9 with 26 cells added, 2 removed, 0 moved and 45 nets
       rerouted (record "ECO of release 1.1")
   * - Own checks on the ECO database (``make checks-eco netsim-eco``)
     - 380c278 (1.1)
     - flat setup +53.5 ps at SS and hold +5.0 ps at FF in both modes; insertion, skew, spread,
       hold buffers, SLVT and utilization as for 1.0; scan shift through 18 chains and no unknown
       output, all passed
   * - Two ``pcl_top`` on one ring, compare mutants (``make eco-ring-pair eco-compare-mutants``)
     - 380c278 (1.1)
     - 66 frames each answered by its node alone; 9 of 9 mutants of the address compare caught
   * - ``make signoff``, ``make handoff`` and ``signoff run --release`` on ``pcl_engine``,
       ``pcl_top`` and ``pcl_top_eco`` from a clean checkout
     - 91e0e1a (1.1)
     - SIGNOFF PASS on all three, own checks pass on both top databases, release bars passed,
       27 hand-off files and the manifest, 159,963,490 bytes (record "Release 1.1 runs")
   * - ``make signoff`` from a clean checkout: both levels from the 1.2 sources, sign-off, own
       checks, ring pair, compare mutants, scan shift, four-state check, instance clock report
     - 4a41ca2 (1.2)
     - SIGNOFF PASS at ``pcl_engine`` (29) and ``pcl_top`` (30), every own check passing, 3,088 s
       (record "Release 1.2 runs")
   * - ``make handoff``, ``make pcl_top-abstract-timing``, ``make handoff-liberty-compare``
     - 4a41ca2 (1.2)
     - 27 files and the manifest, 153,482,250 bytes; abstract within bounds on every port; every
       arc compared with 1.1's
   * - ``signoff run --release`` at both levels
     - 4a41ca2 (1.2)
     - SIGNOFF PASS at both levels, release bars passed
   * - Development: the hand-off with the views of both modes, ``make pcl_top-abstract-timing``
       and ``make handoff-liberty-compare`` against the 1.2 hand-off, on the 1.2 databases
     - e78a48c (1.3 rules)
     - 33 files and the manifest; every port within bounds in ``func`` at SS, TT, FF and
       ``shift`` at SS, FF; ``func`` views unchanged from 1.2
   * - ``make signoff`` from a clean checkout: both levels from the 1.6 sources, sign-off, own
       checks, ring pair, copy age bench, compare and hold mutants, scan shift, four-state check,
       instance clock report
     - eed6528 (1.6)
     - SIGNOFF PASS at ``pcl_engine`` (29) and ``pcl_top`` (30), every own check passing, 6,318 s
       (record "Release 1.6 runs")
   * - ``make handoff``, ``make pcl_top-abstract-timing``, ``make handoff-liberty-compare``
       against the 1.5 hand-off
     - eed6528 (1.6)
     - 33 files and the manifest, 156,142,396 bytes; every port within bounds in both modes; no
       arc added or lost
   * - ``signoff run --release`` at both levels
     - eed6528 (1.6)
     - SIGNOFF PASS at both levels, release bars passed

Some checks were partial or not run. LVS extracted no devices, because the kit has no LVS deck, and
only traced the metal and vias to the cells' pins. The DRC deck ran on 42 of the engine's 208
windows and on 191 of the top's 952, and the markers in rules that stock blocks also break were
not judged (15,328 in 13 rules in the engine, 126,055 in 15 rules in the top). The crossings of the
reset fan-out are listed in the sign-off configuration but not verified by it. The grid's current
density and the alignment of the chip's bump array were not checked, and no dynamic drop was
computed. The top's Liberty views of release 1.2 were not timed at TT or in mode ``shift``. The kit
has no antenna rules.
