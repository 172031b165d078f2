PCL interface
=============

PCL takes one IPv4 5-tuple key a cycle, classifies it against a rule table held in four
decision-tree engines, and returns the best-priority matching rule 20 cycles later. The table is
changed through the update port while lookups continue, and a control ring gives access to a few
registers. This document gives what is seen at the ports of ``pcl_top`` and ``pcl_engine``, the
command and word formats, and the outcome wherever two requests meet on one resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``
     - key, update and result ports, engines, sequencer, core side of the ring crossing
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - ring ports and ring node

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low, asserted
asynchronously and released through a two-flop synchroniser in their own domain. Every clock
period quoted below in cycles is a ``clk`` period unless it says ``ring_clk``.

.. list-table:: Reset behaviour
   :header-rows: 1

   * - Reset
     - Minimum low time
     - While asserted
     - After release
   * - ``rst_n``
     - 60 ns (60 ``clk`` and 6 ``ring_clk`` periods)
     - ``key_ready``, ``upd_ready`` and ``res_valid`` low; every pipeline valid bit, the valid bit of
       both roots, the epoch, the sequencer, the counters and the core error flag cleared; ring writes to
       the core are answered with the error status
     - ``key_ready`` and ``upd_ready`` rise together at the third rising edge of ``clk`` after
       ``rst_n`` rises, or the fourth; the first key can be offered in that cycle
   * - ``ring_rst_n``
     - 30 ns (3 ``ring_clk`` periods)
     - ``ring_out_valid`` low and ``ring_out_data`` zero; ring input ignored; ring-domain error
       flags cleared
     - frames whose first byte arrives at the third rising edge of ``ring_clk`` after
       ``ring_rst_n`` rises, or later, are forwarded and answered

Both clocks run while their resets are asserted. A reset of one domain leaves the other domain
working. Lookups and updates continue through a
ring reset. The ring keeps forwarding and answering reads through a core reset. SRAM contents are
not changed by either reset. A node, rule or stage write issued before ``rst_n`` falls lands whole
or not at all. The core's registers written by the ring (``CONTROL``) return to their reset values
only on ``rst_n``.

The minimum lengths cover the following. The core length lets the ring domain see the core reset
through its synchroniser (at most 3 ``ring_clk`` periods) and withdraw a write request in flight
before the core leaves reset, so that a write aborted with the error status never lands later.
The ring length covers the ring synchroniser.

Top-level ports
---------------

.. list-table:: ``pcl_top`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - a key is offered
   * - ``key_ready``
     - out
     - 1
     - ``clk``
     - a key is accepted at a rising edge where ``key_valid`` and ``key_ready`` are both high
   * - ``key_tuple``
     - in
     - 104
     - ``clk``
     - {source address[31:0], destination address[31:0], source port[15:0], destination
       port[15:0], protocol[7:0]}
   * - ``key_tag``
     - in
     - 16
     - ``clk``
     - returned unchanged with the result
   * - ``upd_valid``
     - in
     - 1
     - ``clk``
     - a command is offered
   * - ``upd_ready``
     - out
     - 1
     - ``clk``
     - a command is accepted at a rising edge where ``upd_valid`` and ``upd_ready`` are both high
   * - ``upd_ctrl``
     - in
     - 4
     - ``clk``
     - command opcode
   * - ``upd_addr``
     - in
     - 16
     - ``clk``
     - engine, target and entry
   * - ``upd_data``
     - in
     - 64
     - ``clk``
     - staging beat
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result is given, for exactly one cycle a key
   * - ``res_hit``
     - out
     - 1
     - ``clk``
     - a rule matched
   * - ``res_priority``
     - out
     - 12
     - ``clk``
     - priority of the winning rule
   * - ``res_action``
     - out
     - 16
     - ``clk``
     - action of the winning rule
   * - ``res_tag``
     - out
     - 16
     - ``clk``
     - the key's tag
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_node_address``
     - in
     - 8
     - static, timed on ``ring_clk``
     - ring node address, tied by the chip (release 1.1)
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a ring byte arrives
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte, ignored while ``ring_in_valid`` is low
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a ring byte leaves
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte, free while ``ring_out_valid`` is low, zero during ``ring_rst_n``
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``ring_clk``
     - shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: the reset synchronisers pass ``rst_n`` and ``ring_rst_n`` straight through
   * - ``scan_in``
     - in
     - 18
     - ``clk``, ``ring_clk``
     - chain inputs: bits 4e to 4e+3 feed engine e, bit 16 the top's ``clk`` chain, bit 17 the
       ``ring_clk`` chain
   * - ``scan_out``
     - out
     - 18
     - ``clk``, ``ring_clk``
     - chain outputs, in the same order; tied low in the RTL, stitched in the layout

Every output is driven by a register. In mode ``func``, ``scan_en`` and ``scan_mode`` are low.

Lookup
------

A key accepted at rising edge 0 gives its result at the output registers after edge 19, so
``res_valid`` is first sampled high at edge 20. The latency is 20 cycles for every key,
whatever the table, the updates or the other keys. Results leave in the order the keys were
accepted, and the result port has no back-pressure.

While ``res_valid`` is low, ``res_hit``, ``res_priority``, ``res_action`` and ``res_tag`` are
zero. On a miss ``res_hit``, ``res_priority`` and ``res_action`` are zero and ``res_tag`` is the
key's tag.

``key_ready`` is low during a core reset and for exactly one cycle before each node or rule write
enters the pipeline (a write slot). It is high in every other cycle. Between two write slots there
are at least eight cycles with ``key_ready`` high, so at least eight keys in nine cycles are
accepted while updates run.

The table
~~~~~~~~~

Each engine walks a fixed path of five nodes: its root, one node in each of the node banks L1, L2
and L3, and a bucket of ``RULES_PER_BUCKET`` rules (4 as built) read as one word of each rule bank.

A node is a 64-bit word.

.. list-table:: Node word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``valid``
     - 0 makes every key that reaches the node miss in this engine
   * - 62:59
     - reserved
     - written as zero, ignored
   * - 58:56
     - ``cut_count``
     - number of cut bits used, 0 to 6; 7 acts as 6
   * - 55:48
     - ``child_base``
     - base entry of the children in the next level
   * - 47:42
     - reserved
     - written as zero, ignored
   * - 41:0
     - ``cut_position``
     - six 7-bit key bit positions, cut i in bits 7i+6 to 7i

Cut i selects ``key_tuple[cut_position_i]``, or 0 where the position is 104 or more. The cut
index is the 6-bit number whose bit i is cut i's bit for i below ``cut_count`` and 0 otherwise. The
child entry is ``child_base + index``, modulo 256. From the root it addresses L1, from an L1 node
L2 and from an L2 node L3. From an L3 node its low 6 bits are the bucket. A key misses in an
engine unless the root, the L1, L2 and L3 nodes on its path are all valid.

A rule is a 256-bit word, one in each rule bank at the bucket's entry.

.. list-table:: Rule word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``src_addr``
     - source prefix
   * - 63:32
     - ``dst_addr``
     - destination prefix
   * - 79:64
     - ``src_port_lo``
     - lowest source port
   * - 95:80
     - ``src_port_hi``
     - highest source port
   * - 111:96
     - ``dst_port_lo``
     - lowest destination port
   * - 127:112
     - ``dst_port_hi``
     - highest destination port
   * - 135:128
     - ``protocol``
     - protocol
   * - 136
     - ``protocol_any``
     - 1 matches every protocol
   * - 142:137
     - ``src_length``
     - source prefix length, 0 to 32; 33 to 63 act as 32
   * - 148:143
     - ``dst_length``
     - destination prefix length, 0 to 32; 33 to 63 act as 32
   * - 160:149
     - ``priority``
     - lower value wins
   * - 176:161
     - ``action``
     - returned on a hit
   * - 177
     - ``valid``
     - 0 never matches
   * - 255:178
     - reserved
     - written as zero, ignored

A rule matches a key when it is valid, the top ``src_length`` bits of the key's source address
equal those of ``src_addr``, the same holds for the destination, ``src_port_lo`` <= source port
<= ``src_port_hi``, the same holds for the destination port, and ``protocol_any`` is set or
``protocol`` equals the key's protocol. Within a bucket the matching rule with the lowest
priority value wins, and on a tie the lower rule bank. Across engines the hit with the lowest
priority value wins, and on a tie the lower engine index. A key that hits in no engine misses.

Before software makes a node or bucket reachable, it must have written every word that the node's
cuts can select and every rule word of the bucket, with ``valid`` cleared in unused rule slots and
unused child nodes. Bank contents after power-up are unknown, and only the roots are cleared by
reset.

Update commands
---------------

``upd_ctrl`` is the opcode. ``upd_addr[15:14]`` selects the engine.

.. list-table:: Commands
   :header-rows: 1

   * - ``upd_ctrl``
     - Command
     - ``upd_addr`` fields
     - Effect
     - Takes a slot
   * - 0
     - stage
     - [1:0] beat
     - loads ``upd_data`` into bits 64b+63 to 64b of the engine's staging register
     - no
   * - 1
     - root write
     - none
     - loads staging bits 63:0 into the engine's inactive root
     - no
   * - 2
     - node write
     - [9:8] level (1 to 3), [7:0] entry
     - writes staging bits 63:0 into the entry of node bank L1, L2 or L3
     - yes
   * - 3
     - rule write
     - [10:8] rule bank (0 to ``RULES_PER_BUCKET`` - 1), [5:0] bucket
     - writes the whole staging register into the bucket's word of the rule bank
     - yes
   * - 4
     - commit
     - none
     - flips the epoch in all four engines for the keys that follow
     - no

Fields not listed are ignored. A command with opcode 5 to 15, a node write with level 0, or a rule
write to a bank number of ``RULES_PER_BUCKET`` or more is accepted, has no effect and sets the
``bad_command`` error flag. It takes no slot, waits for nothing and is not counted in ``WRITES``.
It takes no place in the queue and sets ``bad_command`` at the edge that accepts it, also while a
command ahead of it waits.

``upd_addr[13:11]`` belong to no command and are reserved. Software writes them as zero, but the
design does not read them. A command with any of them set acts exactly as the same command with
them clear: it writes the same word, takes the same slot, is counted the same way, and sets
``bad_command`` only if it is malformed as described above.

The staging register is not cleared by reset, and its contents after power-up are unknown.
Software stages every beat that a following write uses.

Commands take effect one at a time in the order accepted, at most one in each cycle. A command
accepted at edge t issues at edge t + 1 at the earliest. ``upd_ready`` is a registered signal and
the port holds up to two commands, so one command a cycle is accepted while none waits. A command
that must wait holds the ones behind it, with ``upd_ready`` low once the two places are full.
Nothing is dropped. ``upd_ready`` is low while ``CONTROL.update_enable`` is 0 and during a core
reset. Clearing ``update_enable`` stops only the acceptance of commands, and the commands already
held still issue.

.. list-table:: When a command waits
   :header-rows: 1

   * - Command
     - Waits while
   * - stage
     - a node or rule write for the same engine issued less than 11 cycles before, so that the
       write still reads the staging register at its SRAM write edge; or the root copy issues in
       the same cycle
   * - root write
     - the drain after a commit, up to and including the root copy
   * - node write, rule write
     - the drain, up to and including the root copy; or the previous node or rule write issued
       less than 9 cycles before
   * - commit
     - the drain, up to and including the root copy

Epochs, the drain and the root copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine holds two roots, one for each epoch. Every key carries the epoch that was current
when it was accepted, and every engine selects its root by that bit, so a key is looked up in one
epoch in all four engines. After reset the epoch is 0 and both roots are empty nodes (``valid``
0), so every key misses.

A commit that issues at edge c makes the keys accepted after edge c use the other epoch. The keys
accepted at or before edge c keep the old one. For 13 cycles after c (the drain, long enough for
the last old key to read its rule banks) root writes, node and rule writes and commits wait. At
edge c + 14 the root copy issues to all four engines, which copy their active root into their
inactive root at engine edge 1 (top edge c + 17). Waiting commands may issue from edge c + 15. Because of the copy, an engine that the next update leaves alone keeps its
table at the next commit, and a commit that follows with no root write keeps the table that is
live. Commits are held during the drain as well, because a second commit there would make the old
table live again and the copy would then write it over the new one.

Writes and keys travel down one pipeline in order. A write that issues before a key reaches each
bank before that key does, and after every key accepted ahead of it. Software writes only nodes
and buckets that no live epoch can reach, with one exception: a rule word can be rewritten in
place, since a key reads the whole word in one cycle and so matches against either the old or the
new rule. A rule stored in several buckets takes one rule write for each copy, and a key reads only
one of them.

For verification: the result of a key accepted at edge t reflects every command accepted before
edge t - 48 and none accepted after edge t. Between, a key sees the table either before or after
each such command, and once a key has seen a command's effect every later key does.

Control ring
------------

The ring carries bytes. ``ring_in_valid`` high marks a byte. A frame is four bytes on four
consecutive ``ring_clk`` cycles, and frames are separated by at least one cycle with
``ring_in_valid`` low. The node repeats every byte at ``ring_out_valid`` and ``ring_out_data``
exactly two ``ring_clk`` cycles later, valid included, and alters only bytes 2 and 3 of frames
addressed to it. Bytes beyond the fourth of a longer burst pass unchanged.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Sent by the master
     - Leaves the node, when addressed
   * - 0
     - node address; the node answers when it equals ``ring_node_address``
     - unchanged
   * - 1
     - bits 7:6 operation (0 read, 1 write, 2 and 3 reserved), bits 5:0 register
     - unchanged
   * - 2
     - write data, or any value for a read
     - read: the register's value; write: unchanged
   * - 3
     - zero
     - status: 0x01 answered, 0x03 busy, 0x05 error

The node compares byte 0 with ``ring_node_address`` at the ``ring_clk`` edge after the one that
takes byte 0, and every value from 0x00 to 0xFF is a valid address. The address is static. The chip
ties each bit high or low, and the value may change only while ``ring_rst_n`` is asserted. A change
at any other time takes effect at the first comparison after it, so that a frame is compared with
one value only and is either answered whole or passed unchanged. A change that misses the input's
setup or hold window at that edge decides that one frame either way. Release 1.0 had no such port
and answered to the fixed address 0x01 (parameter ``NODE_ID``).

The node decides at the edge that sends byte 3, so a frame of fewer than four bytes is forwarded
and has no effect, apart from byte 2 of a read, which is replaced by the register's value. Where
several outcomes apply, the first of this list is given:

#. A reserved operation, or a register that does not exist: error, byte 2 passes unchanged, and
   ``bad_register`` is set.
#. A write to a read-only register: error, nothing changes and no flag is set.
#. A write while the ring sees the core in reset: error, the write is dropped and
   ``core_reset_access`` is set.
#. A write while the previous write is in flight: busy, the write is dropped and ``ring_busy`` is
   set.
#. Otherwise the frame is answered and a write is taken.

.. list-table:: Registers
   :header-rows: 1

   * - Register
     - Address
     - Access
     - Reset
     - Bits
   * - ``ID``
     - 0x00
     - read
     - 0xC6
     - constant, from tie cells, and changed by each metal-only revision (PCL integration, Spare
       cells and ID); release 1.4 reads 0xC5
   * - ``CONTROL``
     - 0x01
     - read, write
     - bit 0: 1 on ``rst_n``; bit 1: 0 on ``ring_rst_n``
     - 0 ``update_enable``, 1 ``hold_copies``; 7:2 reserved, read 0
   * - ``STATUS``
     - 0x02
     - read
     - see below
     - 0 active epoch, 1 drain running, 2 ``update_enable``, 3 core in reset, 7:4 zero
   * - ``ERRORS``
     - 0x03
     - read, write 1 to clear
     - 0x00
     - 0 ``ring_busy``, 1 ``core_reset_access``, 2 ``bad_command``, 3 ``bad_register``, 7:4 zero
   * - ``LOOKUPS_LO``, ``LOOKUPS_HI``
     - 0x04, 0x05
     - read
     - 0
     - keys accepted, 16 bits, wrapping
   * - ``HITS_LO``, ``HITS_HI``
     - 0x06, 0x07
     - read
     - 0
     - results with ``res_hit``, 16 bits, wrapping
   * - ``WRITES_LO``, ``WRITES_HI``
     - 0x08, 0x09
     - read
     - 0
     - node and rule writes issued, 16 bits, wrapping
   * - ``COMMITS_LO``, ``COMMITS_HI``
     - 0x0A, 0x0B
     - read
     - 0
     - commits issued, 16 bits, wrapping

Reserved bits of a written register are written 0. A write with a reserved bit set is taken as
the rules below give, and a later release may give that bit a meaning.

Reads of ``CONTROL`` bit 0, ``STATUS`` bits 2:0, ``ERRORS`` bit 2 and the counts are served from
ring-domain copies, which the core refreshes through a request and acknowledge handshake about
every 100 ns. Once both domains are out of reset and a refresh has crossed, a value read is at most
100 ns old at the ``ring_clk`` edge that loads byte 2 into ``ring_out_data`` while ``hold_copies``
is 0, and the two bytes of a count can then come from different refreshes. A ring reset clears the
copies, so they read zero until the first refresh after it. The first refresh after either reset
crosses within 100 ns of the later release.
While the core is in reset the copies keep their last values, and ``STATUS`` bit 3, which follows
the core reset through a synchroniser, reads 1. After a core reset the copies show the reset values
once the first refresh has crossed. A write to ``CONTROL`` or a clear of ``bad_command`` therefore
shows in a read up to 100 ns after its frame, or after ``hold_copies`` is cleared if it is set.

``hold_copies`` lives in the ring domain. While it is 1 every copy keeps the value of the last
refresh taken before it was set, so that every byte read comes from one refresh. ``STATUS`` bit 3
and ``ERRORS`` bits 0, 1 and 3 are not copies and stay live. The handshake runs on while the copies
are held, so the core never waits for the ring. When the bit returns to 0 the next refresh is taken
as before, within 100 ns. Software sets the bit, reads the registers that it needs, and clears it.

A write to ``CONTROL`` that is answered and taken (the last outcome of the list above) loads
``hold_copies`` at the ``ring_clk`` edge that decides the frame: with byte 2 bit 1 when byte 2 bits
3:2 are 0, and with 0 otherwise. Only a write with 0x2 or 0x3 in bits 3:0 of byte 2 sets it, and a
write of 0xFE or 0xFF, which release 1.4 software may send, clears it. The next read of ``CONTROL``
returns it. A busy, error or refused write leaves it unchanged. Bit 0 of the same write goes to the
core through the handshake below, so the two bits can part: a write that a core reset later
withdraws keeps its bit 1, and a ring reset clears bit 1 whether or not bit 0 lands. Release 1.4
and earlier have no ``hold_copies`` and read ``CONTROL`` bit 1 as 0.

Every write to ``CONTROL`` or ``ERRORS`` reaches the core through a second handshake, and the node
holds one such write at a time. The ring-domain bits of ``ERRORS`` (0, 1 and 3) clear when such a
write is taken, and ``bad_command`` (bit 2) clears in the core when the write lands. The ring sees
the core reset up to 3 ``ring_clk`` cycles late and its release up to 3 cycles late, so a write in
either window is answered as if the core were in the state before. A write that was answered but
not yet acknowledged when the ring sees the core reset is withdrawn and sets ``core_reset_access``,
even if it had landed just before the reset.

.. list-table:: Ring writes that meet other events
   :header-rows: 1

   * - Case
     - Outcome
   * - write frame while the previous write is still in flight
     - answered with the busy status (bits 0 and 1), dropped, ``ring_busy`` set
   * - write frames at least 10 ``ring_clk`` cycles apart, first byte to first byte
     - every write lands, none is busy
   * - write while the core is in reset, or the core enters reset while the write is in flight
     - answered with the error status if the core was in reset when the frame arrived, the write
       is dropped, ``core_reset_access`` set; a write already taken by the core completes
   * - ``ring_rst_n`` falls while a write is in flight
     - the write either lands whole or not at all, and never lands with other data or at another
       register; the node sends no new request until the core has acknowledged the old one
   * - read of a count while the core counts
     - the value of the last refresh, or of the last refresh before ``hold_copies`` was set
   * - write to ``CONTROL`` answered and taken, with byte 2 bits 3:0 equal to 0x2 or 0x3
     - ``hold_copies`` set at the edge that decides the frame; bit 0 goes to the core
   * - write to ``CONTROL`` answered and taken, with any other value in byte 2 bits 3:0
     - ``hold_copies`` cleared at the edge that decides the frame; bit 0 goes to the core
   * - busy, error or refused write, to any register
     - ``hold_copies`` unchanged
   * - write to ``CONTROL`` answered and taken, then withdrawn by a core reset
     - bit 0 never lands; ``hold_copies`` keeps the value that the write gave it
   * - ``ring_rst_n`` falls while a write to ``CONTROL`` is in flight
     - ``hold_copies`` cleared; bit 0 lands whole or not at all, as for any write
   * - ``ring_rst_n`` falls while ``hold_copies`` is 1
     - ``hold_copies`` cleared and the copies cleared; they read zero until the first refresh
   * - ``rst_n`` falls while ``hold_copies`` is 1
     - ``hold_copies`` stays 1 and the copies keep the held refresh; ``STATUS`` bit 3 reads 1
   * - write to ``CONTROL`` or clear of ``bad_command`` taken while ``hold_copies`` is 1
     - lands in the core as usual, and shows in a read up to 100 ns after ``hold_copies`` is
       cleared

Engine ports
------------

``pcl_engine`` is one engine. The top places it four times, and every port is on the edge that
faces the spine.

.. list-table:: ``pcl_engine`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's synchroniser: asserted asynchronously, released on a ``clk`` edge
   * - ``key_valid``, ``key_tuple``, ``key_epoch``
     - in
     - 1, 104, 1
     - key slot and the epoch it is looked up in
   * - ``upd_valid``
     - in
     - 1
     - a command for this engine
   * - ``upd_op``
     - in
     - 3
     - 0 stage, 1 root write, 2 node write, 3 rule write, 4 commit, 5 root copy; 6 and 7 are
       never sent
   * - ``upd_target``
     - in
     - 3
     - stage: beat in bits 1:0, bit 2 ignored; node write: level 1 to 3; rule write: rule
       bank
   * - ``upd_entry``
     - in
     - 8
     - node entry, or bucket in bits 5:0
   * - ``upd_data``
     - in
     - 64
     - stage beat
   * - ``res_valid``, ``res_hit``, ``res_priority``, ``res_action``
     - out
     - 1, 1, 12, 16
     - the engine's best rule; hit, priority and action are zero while ``res_valid`` is low,
       except until the second rising edge of ``clk`` after ``rst_n`` falls, and priority and
       action are zero on a miss
   * - ``scan_en``
     - in
     - 1
     - shift enable and clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - four chains; ``scan_out`` tied low in the RTL

Fields not given for a command are ignored: all of ``upd_target``, ``upd_entry`` and ``upd_data``
for root write, commit and root copy, and ``upd_entry`` bits 7:6 of a rule write.

The engine registers its inputs at its port edge (engine edge 0, top edge 2). A key's result is in
the engine's output register after engine edge 14. A command is in the input register with the
key slot of the same cycle and acts as follows.

.. list-table:: Engine command timing
   :header-rows: 1

   * - Command
     - Acts at engine edge
   * - stage, root write, commit (the engine's own epoch flips), root copy
     - 1
   * - node write L1, L2, L3
     - SRAM write at 2, 5, 8, with staging bits 63:0
   * - rule write
     - SRAM write at 11, with the whole staging register

Each command acts at these edges whatever the spacing of the commands, with ``key_valid`` low in
the slot of each node or rule write. The top sends node and rule writes only in slots with
``key_valid`` low, commits and root copies to all four engines at once, and the other commands to
the addressed engine.
