Own checks seen to fail on bad inputs
=====================================

Each check that the project writes was run once on a deliberately broken input, in a copy of the
project under ``build/`` or ``/tmp``, and failed as it should. None of these copies is kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - constraint that matches nothing (engine flow, after synthesis)
     - ``set_false_path -hold -to [get_ports res_parity]`` added to the engine SDC
     - ``get_ports res_parity matches nothing``, make stopped with exit 2
   * - unconstrained endpoint (engine flow, after synthesis and after global placement)
     - the output delay taken off ``res_hit``
     - ``check_setup found unconstrained or unclocked logic``, exit 2
   * - illegal macro (engine flow, at global placement)
     - the L2 bank turned MX; in a second copy the L1 bank placed over another bank
     - ``u_level2_bank.u_ram is oriented MX``; the overlap stopped macro placement (MPL-0041)
   * - unconnected supply (engine flow, after detailed placement)
     - VSS connected to the rule banks only; in a second copy the M2 to M5 vias deleted
     - ``_09833_/VSS has no supply``; PSM-0069 from the grid check
   * - floorplan and scan targets (``flow/check_floorplan.py``)
     - the L2 bank turned FS in a copy of the placed DEF; ``MAX_ROUTING_LAYER = M7`` in a copy of
       the engine's ``config.mk``
     - ``macro u_level2_bank.u_ram is MX, not R0 or MY`` and ``MAX_ROUTING_LAYER is M7, not M6``,
       exit 1 each
   * - equivalence of the placed engine netlist with the RTL
     - one NAND2 in the placed netlist swapped for a NOR2
     - not equivalent, non-zero exit
   * - four-state reset simulation (``make xcheck``)
     - six reset assignments of ``rtl/pcl_top.sv`` changed from ``1'b0`` to ``1'bx`` in a copy
     - ``res_valid`` unknown from 20 ns, 105 unknown outputs in all, exit 1

The ordering models have their own fault run: ``make model-unsafe`` lets commits issue during the
drain and passes only when both models find the lost-table counterexample.

Netlist simulation checks
-------------------------

The scan shift and the four-state check of the netlists were each run on broken copies of three
netlists, made under ``build/netsim/faults``: the placed engine, a copy of the routed engine
(``build/netsim/engine_routed_snapshot.v``), and the top after its clock tree, whose netlist was
written from the layout database into ``build/netsim/top_cts/pcl_top.v`` because the flow writes
no top netlist before routing. Every run below ended on one ``FAIL`` line, and make exited with 2.
The numbers in the first column refer to the commands that follow the table.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - 1 scan shift, engine
     - ``SI`` of ``bucket_address[1]`` tied low, which cuts chain 3
     - ``chain 3: ... stops at net _00798_ after 562 flops``, from the trace
   * - 2 scan shift, engine
     - scan enable of ``bucket_address[0]`` tied low, so that flop loads ``D`` while the chain
       shifts (the trace still passes)
     - ``SCAN FAIL: 1 of 4 chains wrong``, chain 3 with its first known bit after 275 clocks
       instead of 737 and 400 of 801 bits wrong
   * - 3 scan shift, engine
     - test enable of the clock gate ``g_key[10].u_gate.u_cell`` tied low
     - ``SCAN FAIL: 3 of 4 chains wrong``, chains 1 to 3 with no known bit at their outputs
   * - 4 scan shift, engine
     - the ``scan_out[0]`` and ``scan_out[1]`` buffers' inputs swapped
     - ``chain 0: scan_in[0] comes out at scan_out[1], not scan_out[0]``
   * - 5 scan shift, top
     - the ``scan_in[0]`` nets of ``u_engine0`` and ``u_engine2`` swapped
     - ``chain 0: scan_in[0] comes out at scan_out[8]``, and ``does not pass u_engine0
       (passes u_engine2)`` in the trace's record
   * - 6 scan shift, top
     - scan enable of the spine flop ``key_stage_epoch`` tied low
     - ``SCAN FAIL: 1 of 18 chains wrong``, chain 16 with no known bit at its output
   * - 7 both
     - no netlist at the default paths (the routed top)
     - ``scan pcl_top: FAIL, no netlist`` with the missing file's path
   * - 8 scan shift, engine
     - a time limit of 0.1 s
     - ``FAIL, no result within 0.1 s``
   * - 9 scan shift, engine
     - the cell of ``output275`` renamed to ``BUFx2_ASAP7_75t_Q``, which no model defines
     - the simulator stopped on the missing module, and the result line gave its message
   * - 10 four-state, netlists
     - ``RESETN`` of both flops of the core reset synchroniser tied high in the top (reset
       removed)
     - ``key_ready x upd_ready x res_valid 0 at 20.0 ns``, no update accepted, the watchdog
       after 19,980 unknown outputs
   * - 11 four-state, netlists
     - ``D`` of the engine's ``res_valid`` flop forced to ``1'bx``
     - ``result outputs x XXX XXXX 0137 with res_valid 1 at 451.0 ns``, 1,479 unknown outputs

The good netlists passed the same commands without the fault: 4 chains of 736, 737, 737 and 737
flops in the engine, 18 chains at the top, and 1,910 cycles with 1,779 results and 1,479 hits in
the four-state check. Commands, from the project root::

    E=build/pcl_engine/placed/pcl_engine.v R=build/netsim/engine_routed_snapshot.v
    T=build/netsim/top_cts/pcl_top.v F=build/netsim/faults
    M="make -f tools/netsim.mk"
    mkdir -p $F
    # 1
    sed 's/\.SI(_00798_)/.SI(1'"'"'b0)/' $E > $F/engine_broken.v
    $M netsim-scan-engine ENGINE_NETLIST=$F/engine_broken.v
    # 2
    perl -0pe 's/(\\bucket_address\[0\]\$_DFF_P_  \(.*?\.SE\()net860/${1}1'"'"'b0/s' $E \
      > $F/engine_se_low.v
    $M netsim-scan-engine ENGINE_NETLIST=$F/engine_se_low.v
    # 3
    sed 's/\.SE(net856)/.SE(1'"'"'b0)/' $E > $F/engine_gate_low.v
    $M netsim-scan-engine ENGINE_NETLIST=$F/engine_gate_low.v
    # 4
    sed 's/output275 (.A(net275)/output275 (.A(net276)/; s/output276 (.A(net276)/output276 (.A(net275)/' \
      $E > $F/engine_crossed.v
    $M netsim-scan-engine ENGINE_NETLIST=$F/engine_crossed.v
    # 5
    sed 's/net420})/TMP})/; s/net436})/net420})/; s/TMP})/net436})/' $T > $F/top_crossed.v
    $M netsim-scan-top ENGINE_NETLIST=$R TOP_ROUTED_NETLIST=$F/top_crossed.v
    # 6
    perl -0pe 's/(\\key_stage_epoch\$_DFF_P_  \(.*?\.SE\()net1129/${1}1'"'"'b0/s' $T > $F/top_se_low.v
    $M netsim-scan-top ENGINE_NETLIST=$R TOP_ROUTED_NETLIST=$F/top_se_low.v
    # 7
    $M netsim
    # 8
    $M netsim-scan-engine ENGINE_NETLIST=$E NETSIM_TIMEOUT=0.1
    # 9
    sed '0,/BUFx2_ASAP7_75t_R output275/s//BUFx2_ASAP7_75t_Q output275/' $E > $F/engine_unknown_cell.v
    $M netsim-scan-engine ENGINE_NETLIST=$F/engine_unknown_cell.v
    # 10
    perl -0pe 's/(\\u_core_reset\.u_sync\.(?:capture|q)\$_DFF_PN0_  \([^;]*?\.RESETN\()net1161/${1}1'"'"'b1/g' \
      $T > $F/top_no_reset.v
    $M netsim-xcheck ENGINE_NETLIST=$R TOP_ROUTED_NETLIST=$F/top_no_reset.v
    # 11
    perl -0pe 's/(\\res_valid\$_DFF_PN0_  \(\.CLK\(clk\),\s*\.D\()_09827_/${1}1'"'"'bx/' $E > $F/engine_x.v
    $M netsim-xcheck ENGINE_NETLIST=$F/engine_x.v TOP_ROUTED_NETLIST=$T

The net and instance names are those of the netlists of these runs, and they change with every
layout run.

Physical checks on the signed-off layouts
-----------------------------------------

The targets of the physical checks (flat timing, clock report, hold buffer share, SLVT share and
utilization) were run on copies of two layouts under ``build/checks/fault``: the engine's routed
netlist, DEF and SS and FF parasitics from its first full sign-off run, and the top after global
placement. The top had no routed layout yet, so its netlist and a SPEF of estimated parasitics
were written from ``3_3_place_gp.def`` with the platform's RC values (``estimate_parasitics
-placement -spef_file``, the same file serving as ``SS.spef`` and ``FF.spef``). Every run below
ended on one ``FAIL`` line and a non-zero exit.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - flat timing
     - the engine's ``SS.spef`` removed
     - ``CANNOT RUN: ... the timing session ended with status 1 (Error: missing input
       .../pcl_engine/parasitics/SS.spef)``
   * - flat timing
     - the engine's ``SS.spef`` cut off before the middle one of its nets
     - ``func at SS: 24764 loaded nets unannotated by the SPEF files``
   * - flat timing
     - ``CHECKS_TIMEOUT=3``
     - ``CANNOT RUN: .../func_SS: the timing session timed out``
   * - flat timing
     - the top with no clock tree
     - setup and hold missed in every mode and corner but shift at FF (setup), such as ``setup
       in func at SS: WNS -2753.5 ps``
   * - flat timing, report
     - in a copy of the session summaries edited to pass, the hold line of shift at FF set to
       -3.2 ps, then to ``-3.2 ps``
     - ``hold in shift at FF: WNS -3.2 ps, TNS -9.1 ps``, then ``CANNOT RUN: ... unparsed line``
   * - clock report
     - the top with no clock tree
     - ``insertion 4470.2 ps at SS`` and ``skew 2141.5 ps over the domain at SS``, boundary skew
       of 477 to 1,634 ps at every instance
   * - clock report
     - in a copy of the clock pin lists edited to pass (arrivals of 400 ps, banks at 370 ps, 10 ps
       either way), the port registers of ``u_engine2`` moved 120 ps later at SS, then one spine
       register's late arrival set to 650 ps at FF, then the FF list cut short
     - ``boundary skew 139.8 ps between u_engine2 and the spine at SS``, then ``insertion 650.0 ps
       at FF``, then ``CANNOT RUN: ... ends early, without its end line``
   * - hold buffer share
     - every buffer and inverter of the engine renamed ``hold`` and a number in its DEF
     - ``hold buffers are 19.91% of the standard-cell area of pcl_engine``, 18.16% of the block
   * - SLVT share
     - every ``_R`` master of the engine's DEF turned ``_SL``
     - ``SLVT cells are 87.48% of the block's standard cells, limit 32%``
   * - utilization
     - the engine's die made 1.08 um wider in its DEF, and in a second copy one component line
       written ``-hold1111``
     - ``pcl_engine die is 160.488 x 125.280 um, planned 159.408 x 125.280`` with the LEF view's
       mismatch, and ``CANNOT RUN: ... unparsed component``
   * - every layout check
     - no top DEF
     - ``CANNOT RUN: missing DEF .../pcl_top/layout/final.def``

The same two layouts unedited passed the hold buffer share (7.08% in the engine, 6.46% for the
block), the SLVT share (0.56% for the block) and utilization (engine 54.5%, top 88.7%), and the
edited session summaries and clock pin lists passed before each fault was put in. Flat timing and
the clock report have not passed on a real layout, since the top has no clock tree in these
copies. The engine's own figures in the clock report were plausible: 21 ps of register spread in
each instance and a bank lead of 26.7 ps at SS and 10.2 ps at FF. Commands, from the project root,
with ``F=build/checks/fault`` and ``A="CHECKS_ENGINE_OUT=$F/pcl_engine CHECKS_TOP_OUT=$F/pcl_top"``::

    rm $F/pcl_engine/parasitics/SS.spef; make -f tools/checks.mk checks-timing $A
    S=$F/pcl_engine/parasitics/SS.spef; n=$(grep -c '^\*D_NET' $S)
    cut=$(grep -n '^\*D_NET' $S | sed -n "$((n/2))p" | cut -d: -f1); head -n $((cut-1)) $S > $S.half
    mv $S.half $S; make -f tools/checks.mk checks-timing $A CHECKS_MODES=func
    make -f tools/checks.mk checks-timing $A CHECKS_TIMEOUT=3
    make -f tools/checks.mk -k checks-timing checks-clock $A
    sed -i 's/^\( *- \S* \S*\)_ASAP7_75t_R /\1_ASAP7_75t_SL /' $F/pcl_engine/layout/final.def
    make -f tools/checks.mk checks-slvt $A
    sed -i 's/^DIEAREA ( 0 0 ) ( 159408 125280 ) ;/DIEAREA ( 0 0 ) ( 160488 125280 ) ;/' \
      $F/pcl_engine/layout/final.def
    make -f tools/checks.mk checks-utilization $A

Each command ran on a fresh copy of the two layouts. The hold buffers were renamed by a regular
expression over the component lines of the DEF (``^(\s*- )(\S+) ((?:BUF|INV)\w+)``), and the
session summaries and clock pin lists were edited in a copy of ``build/checks/timing`` and judged
by the report scripts directly.

Full scan checks
----------------

The flops with an asynchronous reset went onto the chains behind an AO22 scan multiplexer each,
and the two chain checks now follow the chains through these multiplexers and count the flops off
them. The engine's floorplan and scan targets (``flow/check_floorplan.py``) allow none off the
chains, and the scan trace of the netlist simulation (``tb/scan_chains.py``) allows none in the
engine and only the four reset synchroniser stages in the top. The trace also requires the first
stage of every synchroniser to be followed on its chain by its own second stage. The inputs were
the placed engine DEF and the netlist written from the top's global placement, copied to ``/tmp``
and edited by a short script, with the placed engine netlist in the four engine places.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - floorplan and scan targets, chains through the multiplexers
     - ``( res_valid$_DFF_PN0__scan_mux A2 )`` taken off its net in the engine DEF
     - ``chain 3 does not end at scan_out[3]`` and ``9 flops on no chain``, exit 1
   * - floorplan and scan targets, multiplexer select
     - A1 and B1 of ``epoch$_DFF_PN0__scan_mux`` swapped in the engine DEF
     - ``flop epoch$_DFF_PN0_ has a multiplexer epoch$_DFF_PN0__scan_mux whose A1 is not
       scan_en``, with the chain cut there and 30 flops on no chain, exit 1
   * - floorplan and scan targets, flops off the chains
     - ``live[6]`` skipped in the engine DEF: its multiplexer's A2 left open, and the next flop's
       SI moved onto the net that fed it
     - ``flops off the chains: 1``, ``1 flops on no chain, such as live\[6\]$_DFF_PN0_``, exit 1
   * - scan trace of the top, chains through the multiplexers
     - ``.A2()`` on the multiplexer of ``g_side[0].side_upd_valid[0]`` in the top netlist
     - ``scan pcl_top: FAIL, ... chain from scan_in[16] stops at net _00824_ after 342 flops``
   * - scan trace of the top, flops off the chains
     - the same flop skipped: its multiplexer's A2 tied low, and the next flop's SI moved onto the
       net that fed it
     - ``5 flops off the chains`` and ``scan pcl_top: FAIL, scan_chains: 1 flops on no chain, such
       as pcl_top/\g_side[0].side_upd_valid[0]$_DFF_PP0_``
   * - scan trace of the top, synchroniser stages in order
     - ``u_ring_node.u_core_reset_sync.capture`` moved to the end of chain 17
     - ``chain 17: the first synchroniser stage u_ring_node.u_core_reset_sync.capture is followed
       by scan_out[17], not by its second stage``

The same files unedited passed: the engine targets with chains of 749, 749, 749 and 749 flops and
none off them, and the trace of the top with 18 chains, 13,508 flops and the four reset
synchroniser stages off them. The top's trace runs in ``make netsim-scan-top``, which CI does not
run, because CI does not place the top. While these were tried, the failure lines of the netsim
targets lost their end at an escaped instance name (the shell's ``echo`` read ``\c``), so they are
now printed with ``printf``.

Instance clock report
---------------------

The instance clock report was judged directly by its script on copies of the two ``func``
sessions of the signed-off engine and the routed top, made under ``build/checks/fault``. Each
faulty run ended on ``CANNOT RUN`` and ``FAIL`` with exit 1, and the unedited copy passed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Seen
   * - the ``late`` column cut from ``instance_clock.tsv`` at FF
     - ``.../cut/func_FF/instance_clock.tsv: unexpected header 'instance\tside\tgroup\tpin\tlate'``
   * - a corner TT asked for, with no session
     - ``.../timing/func_TT: the timing session did not run``
   * - the early arrival of ``u_engine1/clk`` written ``217.75ps`` at SS
     - ``.../parse/func_SS/instance_clock.tsv:3: unparsed line``
   * - the ``clk`` pin line of ``u_engine3`` deleted at FF
     - ``.../noclk/func_FF/instance_clock.tsv has no clk pin arrival for u_engine3``

Commands, from the project root, with the sessions copied to ``$F/timing``::

    F=build/checks/fault
    R="python3 checks/instance_clock_report.py --mode func --instances u_engine0 u_engine1
      u_engine2 u_engine3 --pairs u_engine0 u_engine2 --pairs u_engine1 u_engine3"
    cp -r $F/timing $F/cut; cut -f1-4,6 $F/timing/func_FF/instance_clock.tsv > $F/cut/func_FF/instance_clock.tsv
    $R --sessions $F/cut --corners SS FF --report $F/cut.txt
    $R --sessions $F/timing --corners SS FF TT --report $F/corner.txt
    cp -r $F/timing $F/parse; sed -i '3s/\t217\.75\t/\t217.75ps\t/' $F/parse/func_SS/instance_clock.tsv
    $R --sessions $F/parse --corners SS FF --report $F/parse.txt
    cp -r $F/timing $F/noclk; sed -i '/^u_engine3\tclk\t/d' $F/noclk/func_FF/instance_clock.tsv
    $R --sessions $F/noclk --corners SS FF --report $F/noclk.txt

Checks of release 1.1
---------------------

Each new check was run once on a bad input, and failed, before it was used.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - GDS check of the ECO (``flow/pcl_top_eco/gds_check.py``)
     - the engine's GDS given as the merged top, against the 1.0 top's GDS
     - ``FAULT AO331x1_ASAP7_75t_SL differs from the reference`` and more, exit 1
   * - Flat timing with a list of constraint files (``make checks-eco``)
     - the two files checked as one path, before the script checked each
     - ``CANNOT RUN: ... the timing session ended with status 1 (Error: missing input
       .../pcl_top.sdc .../pcl_top_eco.sdc)``, then ``FAIL`` in every target that reads it
   * - Compare mutants (``make eco-compare-mutants``)
     - a list with the compare line unchanged and one with its operands swapped
     - "the mutant changes nothing" and "survived", then ``FAIL``, exit 1
   * - Ring pair (``make eco-ring-pair``)
     - the second top's strap set to 0x03 in a copy of the bench
     - 31 failed frames and ``RING PAIR FAIL``
   * - Abstract bounds (``flow/handoff/compare_ports.py``)
     - the input hold bound cut from 3 ps to 0.5 ps, on the 1.1 comparison
     - ``abstract conservative and within the bound on every port: no``, 474 faults, exit 1
   * - Abstract against flat by mode (``flow/handoff/compare_ports.py --mode shift``), on copies
       of the shift tables of the development run on the 1.2 layout
     - the view's hold slack of ``scan_en`` at FF raised to 20.0 ps; in a second copy the
       view's recovery check of ``ring_rst_n`` at SS taken out; in a third the FF table of
       the view deleted
     - ``shift FF hold scan_en: abstract 20.0 reads better than flat 11.5``; ``shift SS setup
       ring_rst_n: flat 9703.7, the abstract has no check``; ``abstract_shift_FF.tsv is
       missing``; exit 1 each
   * - Hand-off manifest with corner and mode (``flow/handoff/manifest.py``)
     - ``pcl_top_shift_fast.lib`` deleted from a copy of the hand-off; an entry without a mode;
       an entry with the mode ``test``
     - ``manifest: missing pcl_top/pcl_top_shift_fast.lib``, ``bad entry ... expected
       PATH=CORNER:MODE``, exit 1 each
   * - Liberty against an earlier release, shift views (``make handoff-liberty-compare``)
     - a reference folder without ``pcl_top_fast.lib``, so that the fast func view and the fast
       shift view, which falls back to it, have no reference
     - ``CANNOT RUN: .../pcl_top_fast.lib: No such file or directory`` for both, make exited
       with 2

The unchanged inputs passed: the GDS check on the ECO's merged GDS, the flat timing sessions
with each file checked, the nine mutants all caught with the unchanged bench passing both runs,
the ring pair with 66 frames, and the bounds as set in ``tools/handoff.mk``. The comparison by
mode, the manifest and the Liberty comparison passed on the unchanged hand-off and tables.

LEF pin check
-------------

The LEF pin check (``make checks-lef-pins``) was run on edited copies of the views of the 1.2
build in ``build/checks/fault_lef``, one fault at a time. Each faulty run ended on ``FAIL`` and make
exited with 2.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Seen
   * - in one copy of the top's LEF, ``ring_node_address[3]`` moved up by one M4 track
       (0.048 um), ``res_valid`` deleted, and a pin ``spare_in`` added on M4 above the straps
     - ``pcl_top pin res_valid is missing``, ``pcl_top pin ring_node_address[3] differs,
       reference M4 (0.000 145.152 0.240 145.176), LEF M4 (0.000 145.200 0.240 145.224)`` and
       ``pcl_top pin spare_in is extra, at M4 (0.000 146.304 0.240 146.328)``
   * - the engine's LEF made 1.08 um wider
     - ``pcl_engine size is 160.488 125.280 um, in the reference 159.408 125.280``
   * - no top LEF at the given path
     - ``CANNOT RUN: missing LEF build/checks/fault_lef/none.lef``
   * - one rectangle of ``ring_node_address[2]`` written as a polygon
     - ``CANNOT RUN: ...pcl_top_polygon.lef:1466: unparsed line in pin ring_node_address[2]``
   * - the top's table without its first header line
     - ``CANNOT RUN: .../tables/pcl_top_pins.tsv does not say what generated it``
   * - one pin line of the engine's table with spaces for tabs
     - ``CANNOT RUN: .../tables/pcl_engine_pins.tsv:10: unparsed line``

The unedited views passed, with 324 pins and 840 rectangles at the top and 228 pins and 272
rectangles in the engine. ``make lef-pin-table`` with no LEF given stopped with ``set PIN_LEF and
PIN_RELEASE``, and the tables written again from the 1.1 top LEF and the 1.0 engine LEF were the
same bytes as the committed ones. Commands, from the project root, with
``F=build/checks/fault_lef`` and ``M="make checks-lef-pins"``, after the top's LEF copy had been
edited by a short script::

    $M CHECKS_TOP_LEF=$F/pcl_top.lef
    sed 's/^  SIZE 159.408 BY 125.28 ;/  SIZE 160.488 BY 125.28 ;/' \
      build/pcl_engine/views/pcl_engine.lef > $F/pcl_engine_wide.lef
    $M CHECKS_ENGINE_LEF=$F/pcl_engine_wide.lef
    $M CHECKS_TOP_LEF=$F/none.lef
    sed 's/RECT  0 144.96 0.24 144.984 ;/POLYGON 0 144.96 0.24 144.96 0.24 144.984 ;/' \
      build/handoff/pcl_top/pcl_top.lef > $F/pcl_top_polygon.lef
    $M CHECKS_TOP_LEF=$F/pcl_top_polygon.lef
    mkdir -p $F/tables; sed '1d' checks/reference/pcl_top_pins.tsv > $F/tables/pcl_top_pins.tsv
    cp checks/reference/pcl_engine_pins.tsv $F/tables/; $M CHECKS_PIN_TABLES=$F/tables
    cp checks/reference/pcl_top_pins.tsv $F/tables/; sed -i '10s/\t/ /g' $F/tables/pcl_engine_pins.tsv
    $M CHECKS_PIN_TABLES=$F/tables

Scan trace with swapped multiplexer inputs
------------------------------------------

In the first top of release 1.2, timing repair had swapped the two inputs of the B pair of the
scan multiplexer of ``u_sequencer.key_ready`` (the inverse of ``scan_en`` on B2, the functional
input on B1). The trace had read the select from B1 alone and failed on this legal netlist with
``takes B1 from _06251_ (OAI21x1_ASAP7_75t_SL), not the inverse of scan_en``. It now reads each
AND pair by which of its inputs ``scan_en`` drives. The edits below were made to copies of the
routed top's netlist in ``build/netsim/faults``, with the routed engine in its four places.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Seen
   * - A1 and B2 of that multiplexer exchanged, so that it passes the scan input while
       ``scan_en`` is low
     - ``scan pcl_top: FAIL, ... chain from scan_in[16] stops at net _00833_ after 338 flops``
   * - B2 of that multiplexer tied to ``1'b1``
     - ``scan pcl_top: FAIL, ... scan multiplexer \u_sequencer.key_ready$_DFF_PP0__scan_mux takes
       neither B1 nor B2 from the inverse of scan_en``

The unedited netlist passed with 18 chains and 13,508 flops, and so did a copy with A1 and A2 of
the same multiplexer exchanged. The engine's chains passed as before. Commands, from the project
root, with ``T=build/pcl_top/final/pcl_top.v``, ``F=build/netsim/faults`` and
``M="make netsim-scan-top"``::

    perl -0pe 's/(key_ready\$_DFF_PP0__scan_mux  \(\.A1\()net2704(\),\s*\.A2\(_00833_\),\s*\.B1\(_03935_\),\s*\.B2\()net1356/${1}net1356${2}net2704/' \
      $T > $F/top_select_inverted.v
    $M TOP_ROUTED_NETLIST=$F/top_select_inverted.v
    perl -0pe 's/(key_ready\$_DFF_PP0__scan_mux  \(\.A1\(net2704\),\s*\.A2\(_00833_\),\s*\.B1\(_03935_\),\s*\.B2\()net1356/${1}1'"'"'b1/' \
      $T > $F/top_no_inverse.v
    $M TOP_ROUTED_NETLIST=$F/top_no_inverse.v

The net names are those of this layout run.

Liberty comparison of releases
------------------------------

The Liberty comparison (``flow/handoff/compare_liberty.py``) was first run on the hand-off views
of releases 1.0 and 1.1 of both levels at every corner, with 1.0 as the reference, and every run
exited with 0. It was then run on two broken copies of the 1.1 top's slow view, on a view that
does not exist, and with a bound that the 1.1 top exceeds. Each of these ended on ``FAIL`` with
exit 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Seen
   * - the new view cut off after 450,000 bytes, just after the ``pin(`` of line 10247
     - ``CANNOT RUN: .../pcl_top_slow_cut.lib ends inside the statement of line 10247, so it was
       cut short``
   * - ``timing_type : hold_rising;`` of line 2928 (``key_valid``) written with ``=``
     - ``CANNOT RUN: .../pcl_top_slow_unparsed.lib:2928: unparsed line: timing_type =
       hold_rising;``
   * - a new view that does not exist
     - ``CANNOT RUN: .../pcl_top_slower.lib: No such file or directory``
   * - ``--fail-above 5`` on the unedited 1.0 and 1.1 slow views of the top
     - nine misses, such as ``MISSED setup_rising from ring_clk changes by more than 5 ps at
       ring_in_data[7:6], at most 29.42 ps``

The engine's slow views passed with ``--fail-above 0``. The summaries of the good runs are given
below, with the largest change of each check kind in ps (1.1 less 1.0).

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Arcs in both
     - Only in 1.0
     - Only in 1.1
     - Unchanged
     - Setup
     - Hold
     - Clock to output
   * - ``pcl_engine`` slow, typical, fast
     - 454
     - 0
     - 0
     - 454
     - 0
     - 0
     - 0
   * - ``pcl_top`` slow
     - 625
     - 0
     - 16
     - 327
     - +29.42
     - -26.78
     - +8.79
   * - ``pcl_top`` typical
     - 625
     - 0
     - 16
     - 326
     - +20.13
     - -18.32
     - +5.79
   * - ``pcl_top`` fast
     - 625
     - 0
     - 16
     - 326
     - +16.08
     - -14.47
     - -4.97

The engine's views of the two releases are the same files, and every arc compared equal. The 16
arcs only in the 1.1 top are the setup and hold checks of ``ring_node_address[7:0]`` against
``ring_clk``. The large changes all lie on the ring pins that the strap ECO touched: the setup
and hold checks of ``ring_in_data`` and ``ring_in_valid`` (beyond 5 ps on ``ring_in_data[7:6]``
and ``ring_in_valid``), the clock to output arcs of ``ring_out_data`` and ``ring_out_valid``, and
the ``setup_rising`` check of ``ring_rst_n`` (+9.59 ps at SS). Every arc of the other pins,
``ring_clk`` included, changed by at most 0.25 ps (``scan_in`` against ``ring_clk`` at SS). The
top's area grew from 41,368.294 to 41,371.210. The pin capacitance changed on ``ring_out_data``
(-0.06 to +5.96 fF), on 2 of the 8 ``ring_in_data`` bits (up to +2.40 fF), on ``ring_out_valid``
(+1.43 fF) and on ``ring_rst_n`` (+0.39 fF).

The writer takes each output's own load as the first capacitance point of its tables and each
input's ``max_transition`` as the last slew point of its checks, so these tables have other index
points wherever those pins changed. They were compared at the points that both releases share,
and the report counts the rest, which were not compared (116 entries in each of the two groups
of ``ring_out_data`` arcs at SS, for example). The comparison has not yet been run on release 1.2 views. Commands, from the
project root::

    S=flow/handoff/compare_liberty.py R=/var/cache/pcl-ref O=/var/cache/pcl-liberty
    for level in pcl_top pcl_engine; do for corner in slow typical fast; do
      python3 $S --reference $R/handoff-1.0/$level/${level}_$corner.lib \
        --new $R/handoff-1.1/$level/${level}_$corner.lib \
        --report $O/1.0-1.1/${level}_$corner.txt --label "$level $corner"
    done; done
    T=$R/handoff-1.1/pcl_top; mkdir -p $O/fault
    head -c 450000 $T/pcl_top_slow.lib > $O/fault/pcl_top_slow_cut.lib
    sed '2928s/timing_type : /timing_type = /' $T/pcl_top_slow.lib > $O/fault/pcl_top_slow_unparsed.lib
    for new in $O/fault/pcl_top_slow_cut.lib $O/fault/pcl_top_slow_unparsed.lib $T/pcl_top_slower.lib; do
      python3 $S --reference $R/handoff-1.0/pcl_top/pcl_top_slow.lib --new $new \
        --report $O/fault/$(basename $new .lib).txt --label "pcl_top slow"
    done
    python3 $S --reference $R/handoff-1.0/pcl_top/pcl_top_slow.lib --new $T/pcl_top_slow.lib \
      --report $O/fault/bound.txt --label "pcl_top slow" --fail-above 5
    python3 $S --reference $R/handoff-1.0/pcl_engine/pcl_engine_slow.lib \
      --new $R/handoff-1.1/pcl_engine/pcl_engine_slow.lib \
      --report $O/fault/engine_bound.txt --label "pcl_engine slow" --fail-above 0

Top port registers against release 1.1
--------------------------------------

The instance clock report's comparison of the top port registers (``--reference``) was first run
on the two ``func`` clock-pin sessions of the 1.1 databases, the signed-off engine and the ECO
top at SS and FF with both constraint files, against the 1.1 report that these sessions had
just regenerated. It passed with every figure unchanged. It was then run on three bad
references and on sessions without the new list. Each of these ended on ``FAIL`` with exit 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Seen
   * - the ``upd_data`` row at SS raised by 12.0 ps in a copy of the 1.1 report
     - six misses, such as ``MISSED early min of the in port registers of upd_data at SS moves
       -12.0 ps from the reference (492.2 against 504.2), more than 10.0 ps``
   * - the 1.1 report as committed before, without the section
     - ``CANNOT RUN: reference .../fault/before.txt has no section 'Top port registers'``
   * - the ``ring_node_address`` row at FF deleted from a copy of the 1.1 report
     - ``CANNOT RUN: the reference has no in port registers of ring_node_address at FF``
   * - the 1.1 sign-off sessions, written before ``top_port_registers.tsv`` existed
     - ``CANNOT RUN: .../func_SS/top_port_registers.tsv is missing``

A copy with the same row raised by exactly 10.0 ps passed, since the tolerance is a bound that
may be reached. The new sessions' ``clock_pins.tsv``, ``instance_clock.tsv`` and ``timing.txt``
are the same bytes as those of 1.1's own sign-off sessions, and the regenerated 1.1 report
differs from the one committed before only by its first line and the new section. Commands, from
the project root, with the sessions in ``/var/cache/pcl-clockref/timing``::

    F=/var/cache/pcl-clockref/fault
    R="python3 checks/instance_clock_report.py --mode func --corners SS FF --instances u_engine0
      u_engine1 u_engine2 u_engine3 --pairs u_engine0 u_engine2 --pairs u_engine1 u_engine3"
    S=/var/cache/pcl-clockref/timing
    $R --sessions $S --reference runs/instance_clock_report_1.1.txt --report $F/self.report
    sed '74s/.*/upd_data  in  128  504.2  506.8  507.9  577.1  580.8  582.4/' \
      runs/instance_clock_report_1.1.txt > $F/moved.txt
    $R --sessions $S --reference $F/moved.txt --report $F/moved.report
    sed '74s/.*/upd_data  in  128  502.2  504.8  505.9  575.1  578.8  580.4/' \
      runs/instance_clock_report_1.1.txt > $F/edge.txt
    $R --sessions $S --reference $F/edge.txt --report $F/edge.report
    git show HEAD:runs/instance_clock_report_1.1.txt > $F/before.txt
    $R --sessions $S --reference $F/before.txt --report $F/before.report
    sed '92d' runs/instance_clock_report_1.1.txt > $F/nogroup.txt
    $R --sessions $S --reference $F/nogroup.txt --report $F/nogroup.report
    $R --sessions /var/cache/pcl-build-release11/pcl_top_eco/checks/timing --report $F/nofile.report

The line numbers are those of the regenerated 1.1 report.

Hold-buffer share at 5% and the engine's insertion
--------------------------------------------------

The hold-buffer check of release 1.2 counts every cell whose name starts with ``hold`` and every
delay cell (``HB*xp67``), whatever its name, and holds the engine and the block at 5%. Run on the
1.1 sign-off outputs rebuilt from 91e0e1a, it failed, as it should: engine 9.90%, block 9.87%
(top's own cells 9.64%, of which 284 delay cells carry port or repair names, such as ``input*``
and ``rebuffer*``, that the 1.1 check's pattern ``hold[0-9]+`` did not count)::

    make checks-hold-buffers CHECKS_BUILD=/var/cache/pcl-analysis/release11/checks \
      CHECKS_ENGINE_OUT=/var/cache/pcl-build-release11/signoff/pcl_engine \
      CHECKS_TOP_OUT=/var/cache/pcl-build-release11/signoff/pcl_top_eco \
      CHECKS_ENGINE_LEF=/var/cache/pcl-build-release11/pcl_engine/views/pcl_engine.lef

The engine insertion check (``checks/engine_insertion.py``) reads the engine's slow clock table
at a pin slew. On 1.1's table at 76.5 ps it gave 314.0 ps and passed against 319.0 ps; against a
limit of 310.0 ps it failed with ``MISSED latest insertion 314.0 ps over 310.0 ps``; on a copy of
the table with one header word changed it failed with ``CANNOT RUN: ... unexpected header``. It
also refuses a slew outside the table's range. In the first 1.2 trial with buffers at the clock
port it failed on the real design (343.6 ps), as recorded in "Hold repair recovery of release 1.2".

Chain length and test mode of release 1.3
-----------------------------------------

The chain length check (``make netsim-scan-length``) and the test mode bench (``make
netsim-test-mode``) were each run on bad inputs, and every run below ended on one ``FAIL`` line
with make exiting with 2. The length check ran on the 1.2 routed top, whose chain 16 still holds
every spine flop on ``clk``. The bench ran on the synthesized 1.3 top (a copy of it in
``build/netsim/inputs``), with the 1.2 routed engine in its four places.

Scan boundary hops and scan inputs in flat timing
-------------------------------------------------

The flat timing check times the scan hops across each engine boundary and the paths from each
``scan_in`` port in mode ``shift``, and counts both. It was run on the signed-off databases of
release 1.2, whose chains 0 to 15 run from the ports straight into the engines, so that no hop is
launched by the spine. It failed there on the count, as it should, with exit 2 from make::

    make checks-timing CHECKS_THREADS=4

.. code-block:: text

    boundary hops: FAIL (0 launched by the spine at SS, 16 expected; 0 launched by the spine at FF, 16 expected)
    scan inputs: PASS (18 ports at each corner, every path at 0 ps or more)
    MISSED boundary hops: 0 launched by the spine at SS, 16 expected
    MISSED boundary hops: 0 launched by the spine at FF, 16 expected
    FAIL

The sections that were there before came out unchanged. To see the hops found at all, a copy of
the 1.2 top's netlist was rewired in ``build/checks/probe``: ``u_engine0/scan_in[3]`` taken from
the ``QN`` of the spine flop ``u_sequencer.queue_data[85]``, and that flop's ``SI`` taken from
``u_engine0/scan_out[3]``, with the SPEF of the release. The report summaries were then edited
in copies of the sessions. Each run ended on ``FAIL``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - chain length
     - the 1.2 routed top, limit 800
     - ``scan length pcl_top: FAIL, longest chain 16 with 1409 flops (1409 pcl_top), over the
       limit of 800 (1 of 18 chains over it, ...)``
   * - test mode
     - ``+break_rule``: ``scan_mode`` lowered with both resets released and both synchronisers
       held by stopped clocks
     - ``test mode netlists: FAIL, error: core reset pins moved from 11111 to 00000 at 275.7 ns,
       scan_mode to 0 at 275.7 ns``, and the ring pin alike, ``TEST MODE FAIL: 2 of 35 checks
       failed``
   * - test mode
     - ``A`` of ``u_core_reset.u_test_reset`` tied high, so that ``rst_n`` reaches the core
       select in ``func``
     - ``error: core reset pins released with rst_n, not through the synchroniser``, at both
       releases in ``func``, 6 of 35 checks failed
   * - test mode
     - the 1.2 routed top, which has no bypass cells
     - ``test mode netlists: FAIL, tb/pcl_test_mode_tb.sv:72: error: u_core_reset.u_select is not
       declared in the scope that the path reaches``

The same inputs passed where they should. The length check passed on the 1.2 top with
``SCAN_MAX_LENGTH=1409`` (``longest chain 16 with 1409 flops (1409 pcl_top), limit 1409``), and
the bench passed on the unedited 1.3 top without the plusarg (``35 checks, scan_mode changed twice
under reset``). The trace of chain segments was tried on a copy of the 1.2 routed top edited by a
short script, which moved 39 flops of chain 16 ahead of chain 0 of ``u_engine0`` and 5 behind its
chain 1. The trace gave ``39 pcl_top + 749 u_engine0`` and ``749 u_engine0 + 5 pcl_top``, and the
scan shift passed on these lengths, with the first known bit of chain 0 after 788 clocks. No
routed top of 1.3 has been run. Commands, from the project root, with four threads::

    export NETSIM_THREADS=4 S=build/netsim/inputs/pcl_top_synth_1.3.v F=build/netsim/faults
    make netsim-scan-length
    make netsim-scan-length SCAN_MAX_LENGTH=1409
    make netsim-test-mode TOP_ROUTED_NETLIST=$S TEST_MODE_PLUSARGS=+break_rule
    perl -0pe 's/(\\u_core_reset\.u_test_reset  \(\s*\.Y\(\w+\),\s*\.A\()scan_mode/${1}1'"'"'b1/' \
      $S > $F/top_test_reset_open.v
    make netsim-test-mode TOP_ROUTED_NETLIST=$F/top_test_reset_open.v
    make netsim-test-mode
    make netsim-test-mode TOP_ROUTED_NETLIST=$S

   * - Bad input
     - Seen
   * - the rewired top
     - one hop each way in ``u_engine0`` (launched: setup +9632.9 ps at SS, hold +69.8 ps at FF;
       captured: hold +25.2 ps at FF), ``1 launched by the spine at SS, 16 expected``, ``1
       captured by the spine at SS, 0 expected``, ``no path from scan_in[3] at SS`` and ``16
       scan input ports with a timed path at SS, 18 expected``
   * - the hold slack of the launched hop at FF set to -3.0 ps, with the counts expected set to 1
     - ``boundary hops: FAIL (hold -3.0 ps u_sequencer.queue_data[85]$_DFFE_PP_ ->
       u_engine0/scan_in[3] at FF)``
   * - the ``hops`` line of ``u_engine2`` out deleted at SS
     - ``CANNOT RUN: the shift_SS session has no out hop section for u_engine2``
   * - the ``clock_group`` line of ``u_engine1`` deleted in ``func`` at FF
     - ``CANNOT RUN: the func_FF session has no clock arrival of u_engine1``

Commands, from the project root, with ``P=build/checks/probe`` holding a copy of the top's
``layout/final.v`` and links to its ``parasitics/SS.spef`` and ``FF.spef``::

    perl -0pe 's/\.scan_in\(\{net686,/.scan_in({_01306_,/;
      s/(\\u_sequencer\.queue_data\[85\]\$_DFFE_PP_  \(.*?\.SI\()net2077/${1}net598/s' \
      build/signoff/pcl_top/layout/final.v > $P/pcl_top/layout/final.v
    make checks-timing CHECKS_THREADS=4 CHECKS_TOP_OUT=$P/pcl_top CHECKS_BUILD=$PWD/$P/checks
    R="python3 checks/flat_timing.py --modes func shift --corners SS FF --instances u_engine0
      u_engine1 u_engine2 u_engine3 --scan-mode shift --launched-hops 16 --captured-hops 0
      --scan-inputs 18"
    cp -r $P/checks/timing $P/negative
    sed -i 's/^\(hop\tu_engine0\tin\t.*\t\)69\.8$/\1-3.0/' $P/negative/shift_FF/timing.txt
    $R --sessions $P/negative --launched-hops 1 --captured-hops 1 --report $P/negative.txt
    cp -r build/checks/timing $P/nosection
    sed -i '/^hops\tu_engine2\tout/d' $P/nosection/shift_SS/timing.txt
    $R --sessions $P/nosection --report $P/nosection.txt
    cp -r build/checks/timing $P/noclock
    sed -i '/^clock_group\tu_engine1/d' $P/noclock/func_FF/timing.txt
    $R --sessions $P/noclock --report $P/noclock.txt

The net names are those of the 1.2 layout. No database of release 1.3 was at hand, so the check
has not yet passed on a design with hops.

Since then the check has passed on the 1.3 layouts, with 16 launched hops and 0 captured at SS
and FF.

Port comparison with ends left out
----------------------------------

The port comparison (``flow/handoff/compare_ports.py``) now reads ``internal`` rows, the paths that
end inside the netlist with no clock and no check, which ``flow/handoff/port_slack.tcl`` leaves
out of the slacks. It was run on copies of two tables of ``func`` at SS on the first 1.3 layout:
the flat table that ``port_slack.tcl`` wrote at 7456047, and the view's table of the first 1.3
hand-off:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Seen
   * - the ``internal`` row of ``rst_n`` cut to two fields
     - ``unparsed line 'internal\trst_n\n'``, exit 1
   * - the view's ``rst_n`` setup raised from 949.4 to 960.0 ps, above flat's 957.2 ps
     - ``func SS setup rst_n: abstract 960.0 reads better than flat 957.2``, ``abstract
       conservative and within the bound on every port: no``, exit 1

The unedited tables passed, with both ends listed as left out. Commands, with ``D`` holding
``flat_func_SS.tsv`` and ``abstract_func_SS.tsv``::

    sed -i 's/^internal\trst_n\tu_core_reset.u_test_reset\/B$/internal\trst_n/' $D/flat_func_SS.tsv
    sed -i 's/^port\trst_n\tsetup\t949.4/port\trst_n\tsetup\t960.0/' $D/abstract_func_SS.tsv
    python3 flow/handoff/compare_ports.py --dir $D --mode func --corners SS --release test \
      --bound input_setup=15 input_hold=3 output=70 reset=20 --out $D/cmp.txt

Each edit was made on a copy of its own.
