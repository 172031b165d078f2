PCL specification
=================

PCL classifies IPv4 packets for one 400GbE port of a carrier line card. It accepts one 5-tuple key
a cycle from the parser, looks it up in four decision-tree engines, and gives the header editor the
best-priority matching rule 20 cycles later. The table holds 1,024 rule entries, split by priority
range over the four engines. A table manager rewrites the table through the update port while
lookups continue, and a commit moves all four engines to the new table at the same key. The ports,
formats and commands are given in the PCL interface document, which is part of this
specification.

.. list-table:: Main figures
   :header-rows: 1

   * - Item
     - Value
   * - Kit
     - ASAP7; setup at SS (0.63 V, 100 C), hold at SS and FF, power at TT
   * - Core clock ``clk``
     - 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``; uncertainty 30 ps setup, 8 ps hold
   * - Ring clock ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
   * - Levels
     - ``pcl_top``; ``pcl_engine`` placed as ``u_engine0`` (SW), ``u_engine1`` (NW), ``u_engine2``
       (SE) and ``u_engine3`` (NE)
   * - ``RULES_PER_BUCKET``
     - 4 (3 to 5 accepted); 4 rule banks an engine, 7 SRAMs an engine, 28 in all
   * - Capacity
     - 64 buckets of 4 in each engine, 1,024 rule entries in all
   * - Latency
     - 20 cycles, the same for every key
   * - Throughput
     - one key a cycle; at least 888 M lookups/s while updates run

Function
--------

Each engine holds the rules of one priority range. Engine 0 holds the highest-priority range,
which is the lowest priority values. Every key goes to all four engines. An engine walks a fixed
path from its root through one node in each of three node banks to a bucket, and matches the key
against the bucket's rules in parallel. The top merges the four engine results and returns the
best one with the key's tag.

The root is held in flops, once for each epoch. The three node levels L1, L2 and L3 are one 256x64
SRAM each (``fakeram_256x64``), and the bucket is one word of each of the four 64x256 rule banks
(``fakeram7_64x256``). A node selects up to six key bits, and the index that they form is added to
the node's child base to address the next level. An L3 node gives the bucket. A rule holds a
source and a destination prefix with their lengths, a source and a destination port range, a
protocol with a wildcard bit, a 12-bit priority, a 16-bit action and a valid bit. A lower priority
value wins. A tie inside a bucket goes to the lower rule bank and a tie between engines to the
lower engine index, so that a result never depends on timing.

A rule that the tree stores in several buckets uses an entry in each, so capacity is stated in
entries. A hitless tree update needs a free bucket for each changed bucket and free nodes on each
level that it rewrites, so a completely full engine can be changed only by rewriting rule words in
place. The reference model reports the entries and free buckets that a rule set uses.

Pipeline
--------

Edges are counted from the rising edge that accepts the key (edge 0).

.. list-table:: Lookup pipeline
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - key input register, with the tag, the epoch bit and the command slot
     - top, south end of the spine
   * - 1
     - distribution register, one copy for each side
     - top, spine centre
   * - 2
     - engine input register
     - engine, port edge
   * - 3
     - root selected by the key's epoch, cut bits, child base added, write mux; L1 address
     - engine
   * - 4, 5
     - L1 bank read; L1 data register
     - engine
   * - 6 to 8
     - L2 address, read, data
     - engine
   * - 9 to 11
     - L3 address, read, data
     - engine
   * - 12 to 14
     - rule address, four rule banks read, rule data registers
     - engine
   * - 15
     - match flags, priorities and actions
     - engine
   * - 16
     - bucket pick, engine result register
     - engine, port edge
   * - 17
     - merge input register
     - top, spine centre
   * - 18
     - four-way merge register
     - top, spine centre
   * - 19
     - result output register
     - top, north end of the spine

The output register loads 19 edges after the accepting edge and the header editor samples it at
the 20th, so the latency is 20 cycles. The requirement allows 27, so at most 7 stages can be added
where placed timing needs them, and every key keeps the same latency. Every SRAM address, write
enable and chip enable pin is driven straight from a register, and the write mux and the epoch
select sit in the cycle before that register. Each SRAM output is captured in a register with no
logic before it, which gives the 218 ps read a whole cycle less the capture register's setup.

The key's 104 bits travel down the engine beside the nodes, because the cuts at edges 6 and 9
and the match at edge 15 read them. These copies, the tag line at the top and the rule data
registers are most of the design's flops. Their clocks are gated by the valid bit of their stage.

Update and commit
-----------------

The update port carries the five commands of the interface document: stage, root write, node
write, rule write and commit. The sequencer takes them one at a time, in order, from a queue of
two. A node or rule write takes a lookup slot on the single-port banks: the sequencer holds
``key_ready`` low for one cycle, and the empty slot travels down the pipeline with the bank, entry
and target of the write. The bank is written instead of read when the slot reaches it. The
staging register of the engine is the write data.

The sequencer's timing rules follow from the pipeline.

* Write slots are at least 9 cycles apart. At most one cycle in nine is lost, so at least
  8/9 x 1,000 = 888.9 M lookups/s remain while updates run. That is 1.6% above the required 875 M,
  and holds in any window of whole slot periods. Slots 8 cycles apart would give exactly 875.
* A stage beat issued at edge t loads the staging register at edge t + 3, and a rule write issued
  at edge s reads the staging register at edge s + 13. A beat for an engine therefore waits until
  edge s + 11 after that engine's last node or rule write. A beat at s + 10 would load the
  register at the very edge where the SRAM samples it, which still holds, so the wait has one cycle
  of margin. A stage added ahead of the rule banks must lengthen it by one cycle, and the drain
  with it.
* A commit issued at edge c gives the keys accepted after edge c the other epoch. The last key of
  the old epoch reads its rule banks at edge c + 13. Root writes, node and rule writes and commits
  wait through edge c + 13 (the drain). The root copy issues at edge c + 14, every engine copies its
  active root into its inactive root at top edge c + 17, and held commands go on from edge c + 15.

Every key carries the epoch bit, so it is looked up in one epoch in all four engines. Writes issued
before a commit travel ahead of the first key of the new epoch, so that key sees every write of the
new chain. The root copy at the end of the drain keeps an engine that the next update leaves alone
on its table at the next commit.

Commits are held during the drain as well as writes. Were a second commit taken during the drain,
the epoch would flip back to the old table, and the root copy at the drain's end would copy the old
root over the new one. The new table would be lost with no error. The ordering model finds this
case when the hold is left out.

The update and commit ordering was model-checked before the sequencer was written, in two Murphi
models: one of the commands between the table manager and the sequencer, and one of the pipeline
cycle by cycle with its queue, slots, epochs, roots, staging and banks. They run at two engines,
two entries a level, two buckets and three table generations, the smallest size at which commands
collide, and check ownership, data, order and deadlock. The variant without the commit hold loses
the committed table within 60 cycles, which is why commits wait through the drain. The models also
show that the drain itself is longer than ordering needs: writes and keys travel in one pipeline,
so node and rule writes could issue during it, and the copy could follow the commit at once. The
drain is kept as planned, at a cost of 14 cycles of update bandwidth for each commit. The models,
their sizes and what they leave out are described with them in the model folder.

Software writes only nodes and buckets that no live epoch can reach. The one exception is a single
rule word, which can be rewritten in place because a key reads the whole word in one cycle and so
sees either the old rule or the new one. Bank contents after power-up are unknown, and reset clears
only the roots. Before software makes a node or bucket reachable, it must therefore write every
child node that the node's cuts can select and every rule word of the bucket, with the valid bit
cleared in unused slots. The same holds when a freed bucket is reused for fewer rules.

Ring node
---------

The control ring is 8 bits wide and runs on ``ring_clk``. The node repeats every byte two
``ring_clk`` cycles after it arrives and answers frames addressed to it in place, so it never
stalls the ring. The chip places ``pcl_top`` twice on one ring, one placement for each
classifier, from one layout, so the node's address comes from the strap input
``ring_node_address``, which the chip ties differently at each placement. The first byte of each
frame is compared with the strap into the one register ``addressed``, which then decides both the
read data in byte 2 and the status in byte 3. Release 1.0 compared with the constant 0x01 and had
no strap, so two placements on one ring both answered the same frames. Reads are served from
ring-domain copies of the core's status and counts, which the core refreshes through a request and
acknowledge handshake. Writes reach the core through a second four-phase handshake with two-flop
synchronisers on the request and the acknowledge.

The core loads a snapshot of the status and counts while its request and its synchronised
acknowledge are both low, raises the request, and keeps the snapshot until the acknowledge has
returned and fallen again. The node copies the snapshot at the first ``ring_clk`` edge at which it
sees the request high and has not yet acknowledged it, unless ``hold_copies`` is set. Each side's
synchroniser of the other side's signal, and the node's acknowledge, reset to 1. During a ring
reset the core therefore sees the acknowledge high and drops its request, and during a core reset
its own synchroniser reads high, so no snapshot is loaded while either side is in reset. After the
later release the ring drops its acknowledge, the core loads a new snapshot and raises the request,
and the node copies it at the eighth ``ring_clk`` edge after a ring reset's release, or about
three edges after the core's request, which is within 100 ns either way.

The node holds one write at a time. The address and data registers of each crossing have no reset
and change only while no request is in flight. After a ring reset the acknowledge synchroniser
reads as busy until it has seen the core's acknowledge low, so a write that the core is taking
when the ring is reset lands whole, and no new write can start until the old handshake has ended.
A write that finds the request busy is answered with the busy status and sets the sticky
``ring_busy`` flag.

A four-phase write takes about six ``ring_clk`` cycles: two for the acknowledge to cross into the
ring domain after the core has taken the request within three ``clk`` cycles, one to withdraw the
request, and two more for the withdrawn acknowledge to return. Write frames to the node must
therefore start at least 10 ``ring_clk`` cycles apart, which leaves a frame of four cycles of
margin.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is asserted
asynchronously and released through a two-flop synchroniser in its own domain. In mode ``shift``
``scan_mode`` bypasses both synchronisers.

``scan_mode`` may change only while ``rst_n`` and ``ring_rst_n`` are both asserted. The bypass
selects between the synchroniser's output and the raw reset with no consensus term, so a change
while a reset is released can pulse the reset pins of that domain, or hold them asserted until the
synchroniser releases. With both resets asserted, every reset pin stays asserted across the
change. After ``scan_mode`` rises, each reset pin follows its port directly, so ``key_ready`` and
``upd_ready`` rise at the first or second rising edge of ``clk`` after ``rst_n`` rises, and with
``scan_en`` low the block works as in mode ``func``. After ``scan_mode`` falls, each reset pin is
released through its synchroniser again, at the second rising edge of its clock after the port.

While the core is in reset, ``key_ready``, ``upd_ready`` and ``res_valid`` are low. Every pipeline
valid bit is cleared, so no result of a key accepted before the reset appears after it. The roots
return to empty nodes, the epoch to 0, and ``CONTROL`` bit 0 to 1. The SRAMs keep their
contents, but the empty roots make every key miss until a table is loaded and committed. While the
ring is in reset, the node forwards nothing, drives ``ring_out_valid`` low and ignores its input.
Lookups and updates carry on. The ring keeps answering reads while the core is in reset, and
answers writes to the core with the error status.

``rst_n`` must stay low for at least 60 ns. Asynchronous assertion clears the pipeline at once, and
the synchroniser needs two ``clk`` edges after release. The longest term is a ring write in flight:
the ring domain sees the core reset through its synchroniser within 3 ``ring_clk`` cycles (30 ns),
withdraws the request at the next edge (10 ns), and the withdrawn request reaches the core through
its synchroniser within 3 ``clk`` cycles. That is 43 ns, so a write answered with the error status
is never taken by the core after it leaves reset. ``ring_rst_n`` must stay low for at least 30 ns,
which covers the ring synchroniser, the node's two pipeline stages, and the core's drop of its
snapshot request, which takes at most four ``clk`` cycles.

In mode ``shift`` the tester holds ``rst_n`` and ``ring_rst_n`` high, and ``scan_mode`` passes
them straight to every reset pin. Every flop is then on a scan chain in its own clock domain, except
the four stages of the two reset synchronisers. The kit has no scan flop with an asynchronous
reset, so each flop with one keeps its cell and takes its scan input through an AO22 ahead of D,
which selects it while ``scan_en`` is high. Each engine has four chains on ``clk``. At the top,
chain 4k+i runs through chain i of engine k, behind a segment of spine flops on ``clk``, chain 16
holds the rest of the spine's ``clk`` flops and chain 17 the ``ring_clk`` flops. On a chain, the first stage of every data
synchroniser is followed by its own second stage, so that it feeds no other flop and never ends a
chain. No chain may hold more than 800 flops.

The reset synchroniser stages stay off the chains because ``scan_mode`` bypasses their output in
test mode, so what they hold reaches no logic during test.

.. list-table:: Flops off the scan chains
   :header-rows: 1

   * - Flop
     - Clock
   * - ``u_core_reset.u_sync.capture``
     - ``clk``
   * - ``u_core_reset.u_sync.q``
     - ``clk``
   * - ``u_ring_reset.u_sync.capture``
     - ``ring_clk``
   * - ``u_ring_reset.u_sync.q``
     - ``ring_clk``

Floorplan
---------

The top is a vertical spine between two columns of engines. The west engines ``u_engine0`` (SW)
and ``u_engine1`` (NW) are placed R0 and the east engines ``u_engine2`` (SE) and ``u_engine3`` (NE)
MY, so every engine's port edge faces the spine and the east pair mirrors the west pair. Key,
update, reset and scan ports sit on the south edge at the spine's foot, results on the north edge
at its head, and ring ports on the west edge at the channel between the west engines. ``clk``
enters on the south edge at the west corner, and a south channel carries its trunk to the spine.

.. code-block:: none

      +-----------+------+-----------+
      | u_engine1 |      | u_engine3 |
      |  NW, R0   |  s   |  NE, MY   |
      +-----------+  p   +-----------+   channel 10.752 um
      | u_engine0 |  i   | u_engine2 |
      |  SW, R0   |  n   |  SE, MY   |
      +-----------+  e   +-----------+
      |    south channel, 10.824 um  |
    clk                keys, updates

The engine is a rectangle sized by its row of macros and by the 54% starting utilization, counted
as standard cells (flops at the size of their scan twins) and macros over the core after
synthesis. In R0 the port edge is the east edge. Seen from it, the L1 node bank comes first, then
L2 and L3 as a pair on the south and north edges facing a channel, then the four rule banks as two
facing pairs on the north and south edges around a column that holds the rule data registers and
the match. A band at the port edge is kept free of macros for the input registers, the roots and
the update decode. Macros sit flush with the core edges with their pin edges (all pins of a
fakeram are on its left edge, on M4) facing the logic that uses them, and none is flipped
vertically, so its pins stay on the M4 tracks.

.. list-table:: Engine outline
   :header-rows: 1

   * - Item
     - Size
   * - Macro row, west to east
     - rule bank 33.25 um, rule column 20.3 um, rule bank 33.25 um, channel 18.1 um, two node
       banks of 16.72 um, port band 16.4 um
   * - Core
     - 155.088 x 120.960 um, the height rounded up to the 2.16 um row pair
   * - Die
     - 159.408 x 125.280 um
   * - Starting utilization
     - 53.1%: 1,628.8 um2 of cells and 8,331.1 um2 of SRAM over 18,759 um2
   * - Keep-out
     - 2 um around each macro
   * - Pins
     - 226 on M4 on the east edge, four tracks apart within 21.6 um of its middle, ``clk`` on the
       middle track

The engine is smaller than the first outline of about 145 um square because it synthesizes to
about 8,600 cells, not the 22,000 first estimated (see Sizes).

The top's die follows from the engine's LEF by query. The spine is the wider of two figures: the
top's cell area at 50% utilization with a halo, or the 2 x 226 engine ports spread over half of
the M3, M5 and M7 tracks. The wires decide it at 15.12 um. Channels between partitions are
10.752 um and carry no cells.

.. list-table:: Top outline
   :header-rows: 1

   * - Item
     - Size
   * - Core
     - 333.936 x 272.160 um
   * - Die
     - 336.096 x 274.320 um
   * - Engines
     - ``u_engine0`` (1.08, 11.904) R0, ``u_engine1`` (1.08, 147.936) R0, ``u_engine2``
       (175.608, 11.904) MY, ``u_engine3`` (175.608, 147.936) MY

Routing uses M1 to M6 in the engine and M1 to M7 at the top. M8 and M9 carry power only.

Port budgets
------------

Every path across the engine boundary runs between a register at the spine centre and a register
at the engine's port edge. The distribution register launches keys and commands into the engine
input register, the top's reset synchroniser launches ``rst_n``, and the engine result register
launches into the merge input register. Each path has one ``clk`` period less the 30 ps setup
uncertainty, so 970 ps are shared between the levels, counted from the mean clock arrival at each
level's registers.

The engine's pins lie on its spine-facing edge within 21.6 um of the middle. With channels of
12 um at most and a spine of at most 40 um, the farthest pin lies 20 um across and
6 + 62.6 + 21.6 um along the spine from its centre, 110 um in all. Placed MY, the engine keeps the
heights of its pins, so the east engines see the same distances as the west ones.

The top's share is estimated at SS with the 5% derate: the scan flop's clock-to-output (117 ps),
110 um of buffered wire with two buffers (85 ps), and 50 ps for the spread of register arrivals.
The reset adds a buffer tree to four engines of up to 200 um (150 ps). The result side is the wire,
the merge register's setup (35 ps) and the spread. The engine's share was measured on the placed
engine at SS. Each budget gives both levels an equal share of what is left, rounded to 50 ps.

.. list-table:: Engine port budgets
   :header-rows: 1

   * - Ports
     - Budget
     - Top share
     - Engine share, placed at SS
     - Margin, top and engine
   * - ``key_*``, ``upd_*``
     - input 550 ps, minimum 10 ps (``key_*``) and 0 (``upd_*``)
     - 260 ps
     - 98 ps
     - 290 ps, 322 ps
   * - ``rst_n``
     - input 550 ps, minimum 14 ps
     - 320 ps
     - 172 ps
     - 230 ps, 248 ps
   * - ``res_*``
     - output 450 ps, minimum -13 ps
     - 170 ps
     - 272 ps
     - 280 ps, 248 ps
   * - ``scan_*``
     - 30% of the period
     -
     -
     -

For hold, the minimum delays follow the clock arrival of the top registers on each side of the
boundary, as flat timing of release 1.1 measured it at FF (section Hold margins and port minimum
delays). Releases 1.0 and 1.1 held the inputs at 0, so that the engine held its input registers
even when data changed at the mean clock edge, and the outputs at -50 ps, for a merge register
clocked up to 50 ps after the engine's registers. The budgets are met in flat timing with
extracted parasitics across both levels, with the engine placed in both orientations. The top
budgets of the requirements (key 500 ps, update 400 ps, result 450 ps, ring 40% of its period)
count from the mean clock arrival at the port registers in the same way. The straps of release
1.1 take the ring inputs' budget, although the chip ties them, so that they are timed like any
ring input and need no exception.

The engine carries the hold margin of every path across its boundary. It is hardened once and
placed in both orientations, so its one abstract must hold whichever side of the spine it sits
on, and a margin kept inside it holds in every instance. Its inputs hold against data launched
by the earliest top register of each group, its outputs stay stable until the latest merge
register has taken them, and its flow repairs hold to a margin of 12 ps, the measured error of
the repair's estimate. The top then needs only its own margin on the spine's paths and its ports,
which its flow repairs to 12 ps against the engine's views (1.0 and 1.1: 15 ps at both levels). The spine's
registers are clocked at the engines' mean register arrival, within the 50 ps spread, in both
orientations, as the mirrored engines have the same branch and the same insertion.

Hold margins and port minimum delays
------------------------------------

Release 1.2 takes the margins of both levels' hold repair, and the engine's port minimum delays,
from measurements on the 1.1 databases (record "Hold repair causes in release 1.1"), in place of
the 15 ps margin and the zero minimum delays of 1.0 and 1.1.

Internal margin. A hold check between two registers of one level keeps its common clock path in
flat timing, so its slack is the same there as in the level alone: the 1.1 engine's internal
endpoints timed flat in each of the four instances matched the engine alone to 0.05 ps. What the
margin has to cover is the error of the parasitic estimate that the repair works from, against
the sign-off extraction at FF. On the 1.1 engine the estimate was at most 11.2 ps optimistic at
placement and 11.1 ps at global route, over the endpoints that end under 30 ps at sign-off, so
the engine repairs to 12 ps. At the top the same measure gave 10.0 ps at placement and 10.9 ps at
global route on its own registers, and up to 11.5 ps at global route on inputs 50 to 150 um from
their registers, so the top repairs to 12 ps. The estimate of the ring inputs' long wires is
worse: 27.4 ps optimistic at global route on 1.1's top, and at least 35.6 ps on a 1.2 trial. The
ring inputs have 4 ns of setup budget, so the top's separate step after global route holds every
path from a ring input to 45 ps (1.0 and 1.1: every input beyond 50 um at 20 ps).

In both levels the repair pads only the endpoints that miss the margin. The margin already holds
the estimate's error, and padding the endpoints that meet it narrowly as well took 671 buffers at
the engine's global route for 98 endpoints under the margin, against 98 without.

Port minimum delays. The engine's port budgets count from the mean clock arrival at its
registers. Flat timing of 1.1 at FF, over the four instances and both modes, gave the clock
arrival of the top registers on each side of the boundary against that mean:

.. list-table:: Engine port minimum delays
   :header-rows: 1

   * - Ports
     - Top registers against the engine's mean, FF
     - Minimum delay
   * - ``key_*``, launched by the distribution register
     - +10.5 to +15.2 ps
     - input 10 ps
   * - ``upd_*``, launched by the sequencer
     - +0.7 to +14.4 ps
     - input 0 ps
   * - ``rst_n``, launched by the core reset synchroniser
     - +14.5 to +15.5 ps
     - input 14 ps
   * - ``res_*``, captured by the merge register
     - +9.6 to +12.5 ps
     - output -13 ps

Each input minimum is the earliest top launch clock, rounded down; the launching register's
clock-to-output and the spine's wire are left out, and are the engine's margin against flat
timing. The output minimum keeps every result bit stable until 13 ps after the mean edge, for the
latest merge register. 1.1 held inputs at 0 and outputs at -50 ps. The ``rst_n`` minimum is what
asked for the engine's reset removal buffers in 1.1: with it, the removal check is met at the
root of the reset distribution, where one delay cell serves every reset pin. The scan ports join
top ports, not registers, and keep their budgets.

Clocking
--------

The clock tree is designed rather than left to the tool. At the top a buffered trunk runs from the
corner root along the south channel and up the spine to a centre tap. Four matched branches go
from the tap to the engine clock pins, and the spine's own registers hang from the same tap with
delay matched to the engines' internal insertion delay. Inside an engine one tree serves the
registers and the SRAM clock pins together, with the SRAM pins about 30 ps ahead of the registers
at SS. The lead helps the SRAM's 50 ps hold at its inputs and gives the 218 ps read more time. It
shrinks at FF while the SRAM's hold does not, so hold at SRAM inputs is closed at FF by the lead
and a delay cell where needed, and registers that drive SRAM pins are never SLVT.

.. list-table:: Clock budgets
   :header-rows: 1

   * - Budget
     - Value
   * - Top trunk and branch, corner to engine pin
     - 300 ps
   * - Engine, pin to sinks
     - 250 ps
   * - Margin to the 595 ps insertion limit
     - 45 ps
   * - Spread of register arrivals over the domain, all engines and the spine, at each corner
     - 50 ps
   * - SRAM clock lead at SS
     - 30 ps
   * - Skew over all registers and SRAM pins of the domain
     - 100 ps, 80 ps planned

The engine's clock pin sits at the exact middle of its port edge, so the north and south engines
sit at the same distance from the spine's centre tap, in both orientations. ``ring_clk`` serves
only the ring node and the ring side of its crossings, near the west end of the ring channel.

The top's trunk is placed by script, not by the tree builder. Its buffers stand at most 50 um
apart on the path from ``clk`` east along the middle of the south channel and north up the spine
axis to the tap, which lies on the axis midway between the four engine clock pins. Each branch
leaves the tap with its own buffer and has a second one halfway to its engine pin, so the four
branches are alike in cells and in length. The trunk and branch nets are routed at twice the
normal spacing.

A head buffer at the tap drives two nets, one to the spine's clock gates and one to its plain
registers, and the tree builder makes a tree on each of them, on the output of every clock gate
and on ``ring_clk``. The registers behind one clock gate, or behind none, form a group. Each group
is delayed by buffers at its entry until its mean arrival at SS matches that of the latest group,
and the head is then delayed until the spine's mean arrival at SS is the engine pin arrival plus
the engine's own insertion (from release 1.2, 1.1's mean arrival, with the engine's insertion
held to 1.1's; section Release 1.2). That insertion is the mean of the early and late arrival at the
engine's registers, from its clock pin, at the slew that the branch delivers there. It is measured
on the routed engine with the sign-off command's own extraction, at each input slew of the view's
tables, in the same session that writes the engine's timing view of that corner, so the view's
clock tree arcs and the figure agree. The flow's own extraction gave about 60 ps less insertion
at SS, because its via resistances are lower, and a spine balanced to it arrived 66 ps early.

Power
-----

The engine's grid uses M1 and M2 rails with M5 and M6 straps, and its M6 straps are its supply
pins. M5 straps cross each SRAM to reach its M4 supply stripes. The top adds M7 straps of 0.544 um
at 10.8 um that join the engines' M6 pins, and M8 and M9 meshes over the whole die, with rails and
straps in the spine. Power enters from the chip's bumps above the block, VDD and VSS each on a
40 um array offset from each other by 20 um. Each bump lands on a 16 um pad, and the sources of
the IR check are the points of the M9 straps under each pad.

The static drop limit of 3% of the 0.7 V supply is shared as 0.5% (3.5 mV) inside an engine and
2.5% (17.5 mV) at the top, since the drops of the two levels add. The SRAMs draw 8 mW for each
256x64 and 11 mW for each 64x256 at full rate, 68 mW an engine. A grid-only IR run at 365 mW
(SRAMs, 20 mW of logic an engine and 13 mW at the top) set the M8 and M9 straps to 1.6 um at an
8 um pitch, for a worst drop of 1.48% on VSS with the bump arrays shifted by 10 um. The run and
its options are recorded with the runs.

RTL freeze
----------

The RTL is frozen at commit 13c4739. Later RTL changes need a reason from a report, a review or
a failing test.

Release 1.1
-----------

Release 1.1 adds the ring node address straps (section Ring node) as a functional ECO on the
routed top of release 1.0. The RTL, constraints, testbenches and scripts of 1.0 are not edited,
so ``make`` still rebuilds and signs off the 1.0 database. The RTL and test changes are the
patches in ``eco/``, which ``make eco-sources`` applies to a copy of ``rtl/`` and ``tb/``. The
strap constraints are a file of their own, read after the 1.0 file in every mode. The engine is
not changed, and its 1.0 sign-off and views stand. From release 1.2 on, the patches are part of
``rtl/`` and ``tb/``, the strap constraints are part of the top's constraints under ``ring_clk``,
and the top is laid out with the straps from synthesis, with every pin where 1.1 has it. The ECO
stage described here is rebuilt from commit 91e0e1a.

The ECO script edits the routed, filled 1.0 top and finds every object by query. It places the
eight pins on free M4 tracks of the west edge above the ring row, at the ring pins' pitch. It finds
the constant compare as the largest part of the ``addressed`` register's input cone that reads
only ``in_data``, and checks that the part is true for the one value 0x01. It replaces that part
by an XOR of each ``in_data`` register output with its strap bit, joined by an AND4 and an AND5
that drive the old root net, and removes the old cells that are left without a load. Each strap
gets a buffer beside its pin and a repeater halfway to the compare, as the ring inputs have, since
the compare sits at the spine about 163 um from the pins. The new cells take the places of fill
cells beside the ring node and the pins, with every 1.0 cell locked, and only the nets whose pins
changed are routed again before the gaps are refilled.

The ECO's own targets bound what the change may touch. They follow from the logic above.

.. list-table:: ECO bounds
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - Cells added
     - 26
     - for each of the 8 bits a pin buffer, a repeater and an XOR (24), and the AND4 and AND5
   * - Cells removed
     - 2
     - the AND5 and AND4 of the constant compare; the inverter of ``in_data[0]`` also drives other
       logic and stays
   * - Cells resized, cells moved
     - 0
     - no 1.0 cell is touched; fill cells are not counted
   * - Nets rerouted
     - 50
     - 33 new nets (8 at the pins, 8 after the pin buffers, 8 after the repeaters, 8 matches and
       the AND4's output), 10 changed nets (the 8 ``in_data`` outputs that gain an XOR, the
       inverter's output that loses the AND5, and the root net with its new driver), the removed
       net between the old AND4 and AND5, and up to 6 untouched neighbours that the router may
       move

The frozen check of the ECO's sign-off compares the final layout with the rebuilt 1.0 routed
top. It keeps the outline, the clock tree, the place of every start cell, the 1.0 pins' shapes and
their order on each edge, and the supply layers M8, V8 and M9. The eight strap pins and the two
removed cells are excepted by name. The check does not count fill cells, and an exception that
matches no change fails it, so the fill cells that the new cells displace are listed in the ECO
report instead (18 in the ECO run of this release).

Release 1.2
-----------

Release 1.2 is a new spin of both levels with the function of 1.1. The strap change is part of the
sources, and the hold repair, which took 9.90% of each engine's standard-cell area in 1.1, is
mended at its causes. The causes were measured first, on the 1.1 databases rebuilt from commit
91e0e1a (record "Hold repair causes in release 1.1"):

- scan hops (723 buffers an engine): 1,379 of the 2,992 hops joined flops on different clock
  leaves, and 722 of the buffers sat on them. Their skew was near zero; what they paid for is the
  part of the clock path that the two flops do not share, derated and not given back by common
  path pessimism removal;
- functional paths (623 an engine) and SRAM inputs (398), at a margin of 15 ps and with the
  repair padding endpoints that already met it;
- input ports (567 an engine) and reset removal (11), from minimum delays of 0 at the mean edge,
  where flat timing showed the top's launching registers 0.7 to 15.5 ps later;
- at the top, scan hops (382), functional paths (167) and the chip's input ports (626).

The fixes, each at its cause:

- Scan hops. After the tree is built, the chains are stitched again by clock leaf: the leaves are
  walked out from the scan ports and back, band by band, each leaf's flops in a nearest-next
  path, and each chain keeps its length, its ports and its place in the top's stitching (four
  chains of 749 flops an engine; chains 16 and 17 of the top, each in its own clock domain, with
  every synchroniser's stages kept together). A hop that then misses the margin gets one delay
  cell at its scan input, sized until it holds.
- Resets. The removal check follows from ``rst_n``'s minimum delay, which now comes from flat
  timing. Where it still misses the margin, delay cells go in at the root of the reset
  distribution, which every reset pin shares, never at a flop.
- Margins and port delays. Section Hold margins and port minimum delays.
- Cells. The HB delay cells are allowed for hold repair in the engine, as at the top. No
  register is SLVT.
- Repair. The repair pads only endpoints that miss the margin.

Every buffer or delay cell that a step adds for hold carries a name that starts with ``hold``
(the repair's ``hold<N>``, the scan hops' ``hold_scan``, the reset root's ``hold_reset``, the top's
far inputs' ``hold_far``), and the hold-buffer check counts these and every delay cell, whatever
its name, against 5% of the standard-cell area of the engine and of the block.

The engine's clock tree came out 44 ps faster than 1.1's in the first trial, as the tree builder
follows the placement. The top matches its spine and port registers to the engine's insertion, so
a faster engine would have moved every clock arc of the top's Liberty. The engine's root takes
buffers behind the tree's root buffer until the mean register arrival at SS, by the clock tree
stage's own estimate, is 1.1's (336.5 ps); the last two are sized together to come nearest. The
engine's latest insertion from its clock pin at SS is checked before the top is built, at the pin
slew under which 1.1's engine gave 314.0 ps (76.5 ps), against 319.0 ps. The top's spine is aimed
at 1.1's mean arrival (540.8 ps at SS by the same estimate) and its last three delay buffers are
sized to come nearest, none weaker than the chain's own cell, so that the top's port registers
keep their clock arrival; the instance clock report
holds each port group within 10 ps of 1.1's at SS and FF.

The top's ``clk`` inputs count their budgets from the mean register arrival. Flat timing takes
that mean over the engines' registers too, and there it lies about 15 ps earlier at FF than in the
top's own timing with the engines as views (14.6 to 14.9 ps on the inputs' worst endpoints of the
first 1.2 layout, which failed flat hold by 6.9 ps). The top's layout flow lowers these inputs'
minimum delay by 15 ps for its own repair, so that they are padded for the flat reference where
their setup allows; the constraints that sign-off reads are unchanged. Holding every input to a
larger margin after global route instead cost 24 ps of setup on the update inputs.

The engine's core grid loses an M5 strap beside an SRAM's halo, where a stretch of rows is fed
along its rails from one side. A leaf buffer of the 1.2 tree placed there drew 0.71% of VSS drop,
against the engine's 0.5%, so every buffer of the engine's tree lies within half a strap pitch of
a core M5 strap that crosses its row, and is moved to the nearest one otherwise.

The top's outline and pins are those of the 1.1 hand-off LEF, and the engine's those of 1.0, so
that the chip takes 1.2 in place of 1.1; the LEF pin check holds both.

Release 1.3
-----------

Release 1.3 is a new spin of the top that mends its test logic. The engine's sources, constraints
and scripts are those of 1.2, and its database and views were rebuilt byte for byte the same.

The reset bypass of each reset synchroniser is instantiated from kit cells (an inverter, an AND2
and an AO21) behind the synchroniser wrapper, as the clock gate is, and kept through synthesis and
layout. In 1.2 it was a plain select, which synthesis mapped to an OA222 that took ``rst_n`` on two
pins, so the crossing check, which reduces a cell's pins one at a time under case analysis, saw the
raw reset pass that cell in mode ``func`` and every register behind ``rst_n`` and ``ring_rst_n``
stood in the sign-off configuration as scheme ``other``, printed as not verified. Now ``scan_mode``
low blocks the raw reset at the AND2 alone, and both resets' entries in ``func`` are of scheme
``reset``. This is an RTL change after freeze, made for that reason only. The OA222's consensus
term goes with it, which gives the rule on ``scan_mode`` in section Resets.

Scan chains
~~~~~~~~~~~

The 13,393 ``clk`` flops are shared over chains 0 to 16: 13,393 / 17 is 787.8, so each engine chain
of 749 takes a segment of 39 spine flops ahead of the engine's scan input, and chain 16 keeps 785.
A pattern then takes 788 shift cycles, against 1,409 in 1.2. Each engine takes in turn the spine
flops nearest its four scan pins after the first global placement, cut into bands across the
pins. Synchroniser stages stay on chain 16, each first stage followed by its own second stage.
After the tree is built each segment is ordered by clock leaf as a stretch of its own, from its
port to the engine's pin, and the engine's part of the chain is left as the engine built it.

.. list-table:: Scan chains of the top
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Engine flops
     - Length
   * - 4k+i (k, i = 0 to 3)
     - ``clk``
     - 39
     - 749
     - 788
   * - 16
     - ``clk``
     - 785
     - 0
     - 785
   * - 17
     - ``ring_clk``
     - 115
     - 0
     - 115

A hop between a spine flop and an engine's chain crosses from the spine's leaves to the engine's,
and their common clock path ends at the centre tap, so the 12 ps margin of hops inside one level
does not cover it. Flat timing of the 1.2 layout at FF puts the spine's scan flops 9.6 to 10.5 ps
later than each engine's registers on average and 18.3 to 19.2 ps later at the latest, and the
earliest spine flop (306.3 ps) 6.5 ps before the latest engine register (312.8 ps). A hop launched
by a spine flop into an engine's chain is therefore repaired at the top to 12 + 6.5 = 18.5 ps, and
a hop captured by a spine flop from an engine's chain would take 12 + 19.2 = 31.2 ps. All the
segments of 1.3 stand ahead of the engines, so only the first kind exists. A lockup latch gives
half a shift period (5 ns) where the skew approaches the period; a skew of at most 31 ps is far
from that and is covered by one delay cell, so no lockup latch is used. The hops are timed only in
mode ``shift``, since ``scan_en`` is low in ``func``.

A ``scan_in`` port whose first register lies over 150 um from the port is a long input, like the
ring inputs, where the global route's estimate has erred by up to 35.6 ps. Those of the segments
ahead of the two north engines (``scan_in[4]`` to ``[7]`` and ``[12]`` to ``[15]``, about 210 um)
are held to 45 ps after global route as the ring inputs are. The ``clk`` scan inputs also take the
15 ps lower minimum delay of the other ``clk`` inputs in the layout flow. The delay cells on
boundary hops are named ``hold_boundary``, and those on the long inputs ``hold_long`` (the ring
inputs' cells were ``hold_ring`` in 1.2).

The top's Liberty views are written for each mode, since the resets' arcs differ between them
(integration notes, section Hand-off).

Ring clock
~~~~~~~~~~

Up to 1.2, ``ring_clk``'s tree was delayed by whole buffers at its root until its registers' mean
arrival at SS, by the clock stage's estimate, was the spine's within half a buffer (about 9 ps).
The chip balanced its clocks to 1.1's arrivals, and the top's port registers must stay within
10 ps of them at SS and FF. On the first 1.3 layout the ring port registers read 12.0 ps after
1.1's at SS in flat timing (500.9 against 488.9 ps), though the estimate read the ring only 0.4 ps
later than in 1.1: the estimate's offset from flat timing moved from 52.3 ps (1.1) over 43.2 ps
(1.2) to 40.7 ps, with the port's wire to the first delay buffer and the ring's leaves.

From 1.3 the ring's chain is aimed at a mean of its own, 531.5 ps by the estimate, and its last
three buffers are sized to the aim as the spine's are, which holds the estimate within about 1 ps
of it. The aim is the first 1.3 layout's 541.6 ps less 10 ps. The range that keeps every ring port
group's early and late minimum, mean and maximum within 10 ps of 1.1's on that layout is a shift
of -16 to -3.9 ps at SS (the late maximum of ``ring_out_data`` bounds it on one side, the early
minimum of ``ring_in_data`` on the other), and 10 ps is near its middle. The aim is a figure by
estimate, as the spine's is, and holds only while the estimate's offset from flat timing stays
within a few ps of the first 1.3 layout's; the instance clock report judges each layout.

Up to 1.3 the layout flow repaired ``scan_en``'s hold from ``clk`` only, so its hold from
``ring_clk`` in ``shift`` rested on the ring's reference register (the register at the mean
arrival, from which the port budgets count) arriving no earlier than ``clk``'s less the margin.
In flat timing of the 1.3 layout the ring's reference arrived 4.3 ps after ``clk``'s at FF, which
is an engine register there. In the sign-off run, which reads the engines as views and takes a
spine register as ``clk``'s reference, it arrived earlier, and the worst hold of ``shift`` at FF
was ``scan_en`` from ``ring_clk`` at +6.8 ps. From 1.4 the flow repairs that hold as well
(section Release 1.4).


Release 1.4
-----------

Release 1.4 is a new spin of both levels with the function of 1.3. Each level carries clusters of
spare cells for metal-only changes, and the ring node's ``ID`` is built from tie cells, so that a
metal-only revision of the block can be told apart by software. The outline, pins, floorplan,
macro places, power grid, clock structure, chains and sign-off constraints of 1.3 stay, so the chip
takes 1.4 in place of 1.3.

Spare clusters
~~~~~~~~~~~~~~

A cluster holds 16 R-flavour cells on two adjacent rows, 4.32 um wide. The flops, the reset
flop's scan multiplexer and the two ties share one row and the gates the other. No cluster holds a
delay cell or an SLVT cell.

.. list-table:: Cells of cluster n
   :header-rows: 1

   * - Cells
     - Kit cells
     - Inputs
   * - ``spare_<n>_tie_high``, ``spare_<n>_tie_low``
     - ``TIEHIx1``, ``TIELOx1``
     - none; their outputs are the cluster's tie nets ``spare_<n>_high`` and ``spare_<n>_low``
   * - ``spare_<n>_inv_0``, ``spare_<n>_inv_1``, ``_nand``, ``_nor``, ``_and``, ``_or``,
       ``_ao22``, ``_aoi22``, ``_oai22``, ``_xor``, ``_buf``
     - ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AO22x1`` (the kit's AND-OR
       select), ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``BUFx4``
     - every input high
   * - ``spare_<n>_scan_flop``
     - ``SDFHx1``
     - clock, data, scan input and scan enable low
   * - ``spare_<n>_reset_flop`` with ``spare_<n>_reset_flop_scan_mux``
     - ``DFFASRHQNx1`` and ``AO22x1``, as the scan swap builds the resettable registers
     - clock and data low, set and reset high (inactive); the multiplexer's four inputs low

Every output is left unconnected. The clusters of a level are numbered from 0, and later scripts
find each cell by its name.

The number of clusters of a level is the larger of two counts made after global placement: the
clusters that a greedy cover needs to bring every register within 35 um of a cluster centre, and
2% of the level's standard cells (taps left out, and fill and decap not yet placed) divided by 16.
The 35 um leave 5 um of the 40 um rule for the registers' moves in legalization and repair. The
cover takes candidate centres on a 4 um grid, clear of the macros' keep-out by half a cluster. The
candidates that take the most registers not yet covered are chosen first. Clusters beyond the cover
go where registers are densest and least covered, at least 17.5 um from any other cluster.

.. list-table:: Clusters of the first 1.4 build (record "Spare cells in release 1.4")
   :header-rows: 1

   * - Level
     - Cells at global placement
     - Registers
     - 2% of the cells
     - Cover
     - Clusters
     - Spare share, routed
     - Farthest register, routed
   * - ``pcl_engine``
     - 9,495
     - 2,996
     - 11.9, so 12
     - 5
     - 12
     - 192 of 10,150 cells, 1.89%
     - 20.2 um
   * - ``pcl_top``
     - 5,621
     - 1,528
     - 7.03, so 8
     - 6
     - 8
     - 128 of 6,205 cells, 2.06%
     - 33.1 um

In the engine the candidates span the whole core outside the SRAMs' keep-out, so clusters stand in
the port band, the rule column and the channel between the banks, where the L2 and L3 address
registers lie. At the top they are held to the spine between the engine columns, and none stands in
a channel. The ring node and the ring crossing each get the first cluster at the centroid of their
registers, where the first metal-only change is expected (a control bit of about 2 flops and 15
gates on both clocks, and an ID change). A register that the placer leaves in a channel would lie
out of every cluster's reach, as 8 ring input registers did in 1.3, up to 100 um from the spine.
The flow moves such a register to the spine's edge at its own height before the clusters are
chosen, which matches the floorplan's ring wires running through the channel to the ring node.
The first 1.4 build had none to move.

Each cluster is placed on the nearest free stretch of two rows within 10 um of its chosen centre,
clear of taps, fixed cells and blockages, and fixed. The gates, the ties and the two tie nets are
``dont_touch``. The flops are not, since ``dont_touch`` on a flop stops the clock tree builder, but
their clock pins sit on the tie net, so they are on no clock net and no chain. Being fixed, every
spare is left as inserted by repair, resizing, buffer removal and the sweep of idle repeaters
after the chains are stitched. The scan scripts, the clock tree's mean arrival and the clock
report pick flops by master and skip ``spare_*`` by name. The equivalence run of the placed engine
compares a copy with the spare cells taken out by name and prints their count, and the own spare
check covers them. The scan checks list the spare flops apart, as cells with no function.

ID bits
~~~~~~~

``ID`` keeps its value 0xC5 and its place in the register map. Each bit comes from the wrapper
``pcl_id_bit``: one ``TIEHIx1`` (``u_high``) and one ``TIELOx1`` (``u_low``), with the bit taken
from one of them by the parameter ``VALUE``. For 0xC5 the eight unused cells drive nothing.
Synthesis keeps them by ``dont_touch``. The netlist carries no such attribute, and the floorplan
step deletes every cell that drives nothing unless the database holds it ``dont_touch``, so the
top's floorplan script sets it on all 16 cells before that step. After global placement the 16
cells are placed in one row beside the read multiplexer (at the centroid of the bits' loads), bit
0 first and the ``u_high`` cell of each bit first, and fixed. A metal-only change flips a bit by
moving its connection to the other cell of its pair, on M1 and M2 only. This is an RTL change after
freeze, made because a constant ``ID`` cannot change without new base layers. The model, the bench
and the interface see 0xC5.

Hold of ``scan_en`` from ``ring_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the layout flow the constraints now give ``scan_en`` a minimum input delay from ``ring_clk`` as
well as from ``clk``, so the flow repairs its hold from both clocks, with the same 12 ps margin.
Its setup stays timed from ``clk`` alone in the flow, and the sign-off modes are unchanged.


Release 1.5
-----------

Release 1.5 adds ``CONTROL`` bit 1, ``hold_copies``, which holds the ring node's copies while
software reads them (PCL interface, Control ring), and reads ``ID`` as 0xC6. It is a metal-only
change of the routed 1.4 top: spare cells of clusters 0 and 1 and the ID tie pairs are wired on M1
to M4, and no cell is added, removed, moved or resized. The engine, the outline, the pins, every
base layer and every wire and via from V4 up are those of 1.4. The 1.4 sources, constraints and
scripts were left as they were, so the 1.4 top was rebuilt and signed off with it, and the RTL and
bench changes were patches in ``eco/``, applied to a copy. From release 1.6 on, the patches are
part of ``rtl/`` and ``tb/``, and the top is laid out from the sources. The ECO stage described
here, with its scripts in ``flow/pcl_top_eco``, ``eco/`` and the checks that only it uses, runs
at commit 86d994e, the release 1.5 commit.

Logic
~~~~~

The bit is a ring-domain register with the ring node's synchronised reset. It loads at a write that
the node takes, to ``CONTROL`` rather than ``ERRORS``, and the copies load only while it is low:

.. code-block:: text

   write_control = write_accept & ~register_address[1]
   next          = write_control ? frame_data[1] & ~frame_data[2] & ~frame_data[3] : hold_copies
   copy_enable   = copy_request_sync & ~snapshot_acknowledge & ~hold_copies
   read bit 1    = read value bit 1 | read_select & (register_address == 0x01) & hold_copies

``write_accept`` is the enable of the held write address and data, and only ``CONTROL`` (0x01) and
``ERRORS`` (0x03) are writable, so address bit 1 tells them apart. The copies of ``CONTROL`` bit 0,
``STATUS`` bits 2:0, ``ERRORS`` bit 2 and the counts share one load enable, an AND2 of the request
synchroniser and the inverted acknowledge, whose output and its inverter drive the 68 select
inputs. Gating it at that AND2 changes one driver connection. The handshake itself is left alone,
so it runs on while the copies are held.

The change takes the routed 1.4 netlist's nets by their function: ``write_accept`` in the cone of
the held data register, the read select (low active) and the writable-address decode (address 0x01
or 0x03) in the cone of bit 1 of the output register, and the copy enable as the root of the nets
that every copy register's cone shares. The registers' own outputs (``frame_data[3:1]``,
``register_address[1]``) are taken from their QN pins.

.. list-table:: Spares of the change (1.4 top, clusters 1 and 0)
   :header-rows: 1

   * - Function
     - Spare
     - Inputs
   * - write to ``CONTROL``, low
     - ``spare_1_nand``
     - ``write_accept``, ``register_address[1]`` QN
   * - write to ``CONTROL``
     - ``spare_1_inv_0``
     - the above
   * - data bit 2 or 3 set
     - ``spare_0_nand``
     - ``frame_data[2]`` QN, ``frame_data[3]`` QN
   * - new value, low
     - ``spare_1_or``
     - ``frame_data[1]`` QN, the above
   * - next state
     - ``spare_1_aoi22``
     - write, new value low, write low, ``hold_copies`` QN
   * - ``hold_copies``
     - ``spare_1_reset_flop`` and ``spare_1_reset_flop_scan_mux``
     - the next state on B2, the chain on A2, ``scan_en`` on A1, its inverse on B1
   * - copy enable gate
     - ``spare_1_and``
     - the old enable, ``hold_copies`` QN
   * - read select and ``hold_copies``
     - ``spare_1_nor``
     - read select (low active), ``hold_copies`` QN
   * - address 0x01
     - ``spare_0_and``
     - writable address, ``register_address[1]`` QN
   * - read data bit 1
     - ``spare_1_ao22``
     - the two above on A1 and A2, the old bit 1 on B1, B2 left on its tie high

Cluster 1 is the nearer of the two to the ring node's registers and gives its cell of each kind
first. The two NAND2 and two AND2 cells take both clusters' cells of those kinds, so no cell comes
from a third cluster. Eleven of the 32 spares of clusters 0 and 1 are used, and the rest keep their
ties.

The flop's clock, reset and scan enables come from existing nets of those signals: the
``ring_clk`` leaf, the ring reset net (from the ring reset synchroniser), the ``scan_en`` net and
the inverted ``scan_en`` net with a pin nearest to the cell that they feed. A net that gains a pin
is routed again, and a net wired from V4 up would lose those wires, so only nets wired on M1 to M4
are taken. This passes over ``ring_clk`` leaf 1 for leaf 2, whose nearest sink is 1.7 um from the
flop, and over the nearer ``scan_en`` nets for one 14.1 um away. The flop joins chain 17 between
the two ring stages whose hop it lengthens least, ``counts_copy[61]`` and ``counts_copy[8]``, so
the chain grows from 115 to 116 flops. Its QN takes ``counts_copy[8]``'s scan input, and the
inversion that it adds is followed by the chain trace.

``ID`` bits 0 and 1 differ between 0xC5 and 0xC6. For each, the bit's net moves from the cell that
drove it to the other cell of its pair, and that cell's unloaded net moves the other way. The two
cells stand side by side, and the new cell's output bar spans the height of the old M1 to M2 via,
so the net keeps its wiring and the via moves 0.162 um along its M2 wire, the M2 segment ending at
the new via. The change to these nets is on M1, V1 and M2 alone.

Routing
~~~~~~~

The wiring of 30 nets changes: 11 new nets and 19 of 1.4. These are the nine tapped nets
(``write_accept``, four register outputs, the read select, the address decode, the old read bit 1
and the copy enable), the hop's old scan net, the ``scan_en`` and inverted ``scan_en`` nets, the
ring clock leaf and the reset net that gain a pin, the three tie nets of clusters 0 and 1 that lose
pins, and the two ID nets. The two tie nets of the ID partners keep one pin and no wire. The bound
on rerouted nets is therefore 30. The 28 nets other than the ID nets are routed on M2 to M4, to
pins on M1. The router works in a scratch session read from the patched DEF, in which every other
net is a special net with its wiring as special wires, so that it can neither move nor reroute
them, and the new wiring is spliced into the patched DEF. A comparison of the spliced DEF with
1.4's holds every other net's wiring equal, statement by statement, and each changed net within
its layers.

Release 1.6
-----------

Release 1.6 is a new layout of the top with the function of 1.5 in the sources and the reset of
the snapshot handshake mended (section Ring node), so that the first copy after a ring reset
carries values loaded after its release. The engine's sources, constraints and scripts are those
of 1.4, and it is rebuilt from them. The top's floorplan, pins, constraints, clock structure and
flow settings are those of 1.4, and its spare clusters are placed by the same rules. ``ID`` stays
0xC6, as the interface gives it.

Sizes
-----

.. list-table:: Cells, planned and counted at the first synthesis
   :header-rows: 1

   * - Level
     - First estimate
     - Counted
     - Flops
   * - ``pcl_engine``
     - 22,000 and 7 SRAMs
     - 8,657 and 7 SRAMs
     - 2,996
   * - ``pcl_top`` own logic
     - 14,000
     - 3,884
     - 1,528

The first estimate was about 2.5 times the engine's logic. ``RULES_PER_BUCKET`` cannot close the
gap: with 28 SRAMs and 1,024 entries only the value 4 fits (3 gives 768 entries with 24 SRAMs, and
5 gives 1,280 entries with 32 SRAMs), and a fifth rule bank adds only its registers and match,
about 700 cells. The planned size is therefore corrected to the counted one: about 9,000 cells an
engine before scan, tree and repair buffers, and about 12,000 placed with its 2,656 tap cells.

The sign-off limits set ``cells`` at twice the corrected plan, 18,000 for the engine and 8,000 for
the top, so that synthesis settings can move the count. The size check holds the synthesized
count, buffers and tie cells aside, to 1.5 times that figure.

Verification
------------

The reference model in ``model/`` builds each engine's tree from a rule set, places it in the
banks, emits the update commands that load it, and is checked against a linear search over the
same rules for ``RULES_PER_BUCKET`` of 3, 4 and 5. Its command streams are the test cases in
``tests/cases``. The update ordering is checked by the Murphi models described above.

The top-level testbench drives ``pcl_top`` through its ports and checks every result against a
shadow of the table and a linear search. Its ten runs are described with it in ``tb/``.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - a key every cycle with updates at the full rate and commits; throughput and the activity
       for power
   * - ``full_load``
     - 1,024 entries, in-place rewrites under traffic, a tree update at the highest fill
   * - ``commits``
     - one-engine updates over successive commits, root writes, commits and writes back to back
       and in the drain, back-to-back commits, writes cut by a core reset
   * - ``buckets``
     - partly filled and reused buckets over random power-up contents
   * - ``ring``
     - ring reads and writes, busy answers, writes at the minimum spacing, bad commands
   * - ``ring_reset``
     - ring reset at every core cycle of a ring write's handshake
   * - ``core_reset``
     - core resets alone, in mid-traffic, at the minimum length, during ring transfers
   * - ``resets`` (two seeds)
     - both resets together and apart from a random start, each followed by an access in the
       first cycle after it ends
   * - ``reserved``
     - update commands with the reserved bits ``upd_addr[13:11]`` set, which change nothing

Every run checks that each key's latency is 20 cycles. ``make xcheck`` runs a short four-state
simulation in which no control output may be unknown after reset.

The bench of release 1.1, which release 1.2 keeps unchanged, drives
``ring_node_address``, and a behavioural second ring node with another address follows ``dut`` on
the ring, as the other placement does on the chip. The ten runs above keep the strap at 0x01 and
give the same results as in 1.0, and two runs are added.

.. list-table:: Bench runs of release 1.1
   :header-rows: 1

   * - Run
     - Covers
   * - ``two_nodes``
     - frames to both nodes, reads and writes interleaved, with the strap at 0x00, 0x01, 0xFF and
       another value, changed only while ``ring_rst_n`` is asserted; each frame is answered by its
       node alone and passes the other unchanged
   * - ``no_node``
     - frames to addresses that neither node has, one bit away from either included, which come
       back unchanged and leave the core's state as it was

``make ring-pair`` places two ``pcl_top`` instances with different straps on one ring, as the
chip does, outside the sign-off bench. ``make ring-age`` runs a bench of its own that judges the
age of the ring-domain copies after ring and core resets of 30 ns to 1 us under counting traffic
(described with it in ``tb/``). ``make compare-mutants`` builds the bench with each of
nine hand-written mutants of the address compare and requires one of the two new runs to fail
for each.
