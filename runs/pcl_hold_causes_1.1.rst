Hold repair causes in release 1.1
=================================

Release 1.1 (commit 91e0e1a) carries 2,322 hold buffers in each engine copy (hold<N>, BUFx2 and
BUFx4) and 1,175 at the top (1,172 hold<N> and 3 hold_far cells, mostly HB1xp67 to HB4xp67).
This record classes them by the endpoint they protect, compares the estimates that the engine's
repair worked from with the sign-off extraction, and measures the clock offsets across the engine
boundary. Every figure is at FF with the sign-off SPEF unless a table says otherwise. Nothing in
the 1.1 databases was changed.

Method
------

The scripts are in ``flow/analysis`` and the make include in ``tools/`` (targets
``analysis-engine-estimate``, ``analysis-engine-signoff``, ``analysis-flat-func``,
``analysis-flat-shift`` and ``analysis-tables``). They were run on the 1.1 build as follows::

    make -f tools/analysis.mk ANALYSIS_ROOT=/work/release11 \
        ANALYSIS_ENGINE_ODB=$B/pcl_engine/results/asap7/pcl_engine/base/6_final.odb \
        ANALYSIS_ENGINE_NETLIST=$B/pcl_engine/results/asap7/pcl_engine/base/6_final.v \
        ANALYSIS_ENGINE_SPEF=$B/signoff/pcl_engine/parasitics/FF.spef \
        ANALYSIS_TOP_NETLIST=$B/pcl_top_eco/final/pcl_top.v \
        ANALYSIS_TOP_SPEF=$B/signoff/pcl_top_eco/parasitics/FF.spef \
        ANALYSIS_TOP_SDC="/work/release11/constraints/pcl_top.sdc /work/release11/constraints/pcl_top_eco.sdc" \
        ANALYSIS_OUT=/var/cache/pcl-analysis/release11 analysis

with ``B=/var/cache/pcl-build-release11``. The outputs, the session logs and the generated
``tables.rst`` are in ``/var/cache/pcl-analysis/release11``.

The engine is timed alone from ``6_final.odb`` with the engine SDC in its flow mode (scan_en free,
so scan and functional paths are both timed). Flat timing loads both netlists, reads the top SPEF
and the engine SPEF once for each copy, and reads the two top SDC files, as the project's flat
check does. The flat worst hold slack was +4.96 ps in both modes, which matches the 1.1 check.

Each hold buffer is followed forward through further buffers and delay cells to its sink pins,
and each sink is given the worst hold path through it. The class follows the endpoint and the
startpoint in this order: SRAM pin, reset removal, input port (path starts at a port, so chain
heads on scan_in are counted here), scan hop (SI, or A2 of a ``*_scan_mux``), functional. A buffer
that serves several sinks is counted once, under the class of its worst sink. Skew is the capture
register's clock arrival minus the launch register's, each taken midway between its early and late
arrival (the measure that ``at_mean_arrival`` uses), so derating and common-path pessimism are not
in it.

Cause table
-----------

Engine alone:

=============  ==================  =========  =======  ==========  ========  ===========  ========
Class          Buffered endpoints  Endpoints  Buffers  Area (um2)  Skew min  Skew median  Skew max
=============  ==================  =========  =======  ==========  ========  ===========  ========
scan hop       591                 2992       723      56.61       -8.2      0.6          9.5
functional     620                 2867       623      50.34       -4.5      -0.1         9.1
reset removal  49                  49         11       0.86        port      port         port
input port     189                 3168       567      57.34       port      port         port
SRAM pin       606                 1278       398      29.54       -19.2     -12.4        -1.5
=============  ==================  =========  =======  ==========  ========  ===========  ========

Top, flat (func and shift sessions merged, worst row kept). No top hold buffer protects an
endpoint inside an engine, and the top has no SRAM.

=============  ==================  =========  =======  ==========  ========  ===========  ========
Class          Buffered endpoints  Endpoints  Buffers  Area (um2)  Skew min  Skew median  Skew max
=============  ==================  =========  =======  ==========  ========  ===========  ========
scan hop       318                 1265       382      23.11       -15.4     0.1          17.7
functional     118                 1251       167      9.86        -6.5      8.8          12.9
reset removal  0                   262        0        0.00        ..        ..           ..
input port     488                 496        626      43.91       port      port         port
SRAM pin       0                   0          0        0.00        ..        ..           ..
=============  ==================  =========  =======  ==========  ========  ===========  ========

Scan hops in the engine split sharply by clock leaf:

==========  ====  =============  =======  ========  ===========  ========
Hop         Hops  Buffered hops  Buffers  Skew min  Skew median  Skew max
==========  ====  =============  =======  ========  ===========  ========
same leaf   1613  1              1        0.1       0.1          0.1
other leaf  1379  588            722      -8.2      0.6          9.5
==========  ====  =============  =======  ========  ===========  ========

Almost every scan-hop buffer sits on a hop between two leaves. The median skew of those hops is
near zero, so the cause is the part of the clock path that the two flops do not share: it is
derated 0.95/1.05 and common-path pessimism gives none of it back, where a hop within one leaf
keeps it all. Stitching the chains leaf by leaf would remove most of the 723 scan buffers
(56.6 um2 an engine). The four chains hold 749 flops each (scan_in[0] to scan_in[3]).

Reset removal in the engine passes at sign-off (worst +30.2 ps, ``valid[0]$_DFF_PN0_/RESETN``).
rst_n enters through ``input160`` (BUFx2) and ``rebuffer279`` (BUFx16f), then fans out over three
repair branches: ``hold1117`` (34 pins, up to 31.5 um), ``hold2734`` (11 pins, 14.8 um) and
``rebuffer280`` after three hold buffers (3 pins, 45.8 um). ``valid[0]`` alone has a private chain
of five hold buffers (``hold1431`` to ``hold1435``). The removal buffers exist because the engine
SDC gives rst_n a minimum input delay of 0 against the mean clock arrival. Flat, the top's reset
register is clocked 14.5 to 15.5 ps after the engine mean and the rst_n removal paths have at
least +195 ps of slack, so this budget, not the layout, asks for the buffers. Neither the sign-off
runs nor these sessions show a reset removal failure in 1.1.

Estimate against extraction
---------------------------

Engine internal register-to-register hold endpoints, same final netlist, estimate slack minus
extracted slack in ps (positive: the estimate was optimistic). Endpoints on the asynchronous flops
(their D comes through the scan multiplexer) and on the banks are left out.

============  ==========  ================  =====  ====  =====  ====  ======
Estimate      Endpoints   Extracted slack   Count  Max   99.9%  99%   Median
============  ==========  ================  =====  ====  =====  ====  ======
placement     scan hop    all               2943   22.6  10.9   5.5   0.5
placement     scan hop    under 30 ps       1947   9.1   8.7    4.7   0.5
placement     functional  all               1919   25.7  25.5   24.0  1.1
placement     functional  under 30 ps       830    11.2  11.2   5.5   0.9
global route  scan hop    all               2943   20.9  11.1   5.8   0.6
global route  scan hop    under 30 ps       1947   11.1  8.6    4.1   0.5
global route  functional  all               1919   17.3  16.4   8.4   0.3
global route  functional  under 30 ps       830    6.1   6.1    3.5   0.1
============  ==========  ================  =====  ====  =====  ====  ======

The same endpoints timed flat (func for functional, shift for scan hops) match the engine alone to
within 0.05 ps in every copy (worst 17.4 ps functional, 14.5 ps scan), so nothing beyond the
estimate error appears at the top. A margin of 12 ps covers the largest optimism seen on endpoints
that end under 30 ps (11.2 ps at placement, 11.1 ps at global route), against the 15 ps in 1.1.

Port register skew
------------------

Clock offsets across the engine boundary, flat, in ps, over the four copies (each copy and mode is
in ``tables.rst``). For inputs the skew is the launching top register minus the capturing engine
register; for outputs it is the capturing top register minus the launching engine register. "Top
against mean" is the top register's arrival minus the engine's mean register arrival (304.0 to
305.0 ps), the reference of ``at_mean_arrival clk``. func and shift gave the same figures.

=========  =========  ===============  ================  ==============  =================
Ports      Direction  Skew min to max  Top against mean  Engine vs mean  Worst flat hold
=========  =========  ===============  ================  ==============  =================
key_*      in         10.4 to 20.5     10.5 to 15.2      -5.3 to 0.3     +93.3
upd_*      in         3.2 to 18.8      0.7 to 14.4       -4.5 to -2.3    +85.6
rst_n      in         10.1 to 21.2     14.5 to 15.5      -5.7 to 4.4     +195.1
scan_in*   in         port             port              -3.8 to -0.8    +36.6
scan_en    in         port             port              -5.8 to 8.4     +57.3
res_*      out        6.2 to 14.1      9.6 to 12.5       -1.8 to 4.2     +54.8
scan_out*  out        port             port              -3.9 to 2.5     +70.4
=========  =========  ===============  ================  ==============  =================

Suggested engine port minimum delays against the mean arrival: key_* 10 ps, upd_* 0 ps (unchanged),
rst_n 14 ps, and an output minimum of -13 ps on res_* in place of -50 ps. The scan ports are driven
and read by top ports, not registers, so their budgets stay with the top's own input and output
delays.

Top estimate against extraction
-------------------------------

The top's own repair times each engine as a macro with the engine's Liberty view, so the same
measurement was made on the top alone. The database is the 1.0 top (``pcl_top/results``
``6_final.odb``), which is the layout that the sign-off top extraction was made from; the 1.1 top
differs from it by the small ECO. The engines are the fast views that the top flow reads
(``pcl_top/views/pcl_engine_fast.lib``), with the FF cell libraries, and the top SDC is read in
its flow mode (scan_en free). The placement estimate uses the platform RC with clock wires on M5,
as in the tree stage, and the SDC is read on a first estimate so that the port budgets take their
reference register as the tree-stage hook does. The global-route estimate follows a global route
rerun in the session (M2 to M7, clocks from M4). The extraction session reads the SPEF, the SDC
and the SPEF again. Every timed net is annotated: the 19 drivers without parasitics are
``upd_addr[11]`` to ``upd_addr[13]``, which have no loads, and 16 tie cells. ::

    make -f tools/analysis.mk ANALYSIS_ROOT=/work/release11 \
        ANALYSIS_TOP_ODB=$B/pcl_top/results/asap7/pcl_top/base/6_final.odb \
        ANALYSIS_TOP_ODB_SPEF=$B/signoff/pcl_top/parasitics/FF.spef \
        ANALYSIS_TOP_ODB_SDC=/work/release11/constraints/pcl_top.sdc \
        ANALYSIS_TOP_ENGINE_LIB=$B/pcl_top/views/pcl_engine_fast.lib \
        ANALYSIS_OUT=/var/cache/pcl-analysis/release11 analysis-top-estimate

The logs, the endpoint files and ``tables.rst`` are in ``/var/cache/pcl-analysis/release11/top``.
Each endpoint is compared through its worst hold path. Register-to-register paths are split into
scan hops (into SI, or through A2 of a ``*_scan_mux``) and functional paths. Input port paths
start at a top port (scan_en alone gives 1,292 of them). Engine pin paths start at or end on an
engine pin (138 from, 764 into). The table gives estimate slack minus extracted slack in ps, so a
positive figure means the estimate was optimistic.

============  ===========  ================  =====  ====  =====  ====  ======
Estimate      Endpoints    Extracted slack   Count  Max   99.9%  99%   Median
============  ===========  ================  =====  ====  =====  ====  ======
placement     scan hop     all               1471   13.2  10.0   4.5   0.4
placement     scan hop     under 30 ps       1182   10.0  4.8    3.6   0.4
placement     functional   all               1187   12.2  12.2   11.9  1.1
placement     functional   under 30 ps       235    7.9   7.9    7.1   1.8
placement     input port   all               1584   39.9  36.9   31.0  21.0
placement     input port   under 30 ps       139    39.9  39.9   36.9  4.6
placement     engine pin   all               902    36.9  36.9   23.9  -10.9
placement     engine pin   under 30 ps       0      ..    ..     ..    ..
global route  scan hop     all               1471   11.2  10.9   8.4   0.4
global route  scan hop     under 30 ps       1182   10.9  10.0   8.4   0.5
global route  functional   all               1187   13.4  13.1   12.6  1.0
global route  functional   under 30 ps       235    6.2   6.2    5.1   1.3
global route  input port   all               1584   27.4  21.8   19.4  6.0
global route  input port   under 30 ps       139    27.4  27.4   15.2  4.0
global route  engine pin   all               902    32.3  32.3   24.8  0.9
global route  engine pin   under 30 ps       0      ..    ..     ..    ..
============  ===========  ================  =====  ====  =====  ====  ======

The worst extracted hold is +6.62 ps at ``u_ring_node.in_data[3]$_DFF_P_/D`` from
``ring_in_data[3]``, against +14.56 ps (placement) and +15.08 ps (global route) estimated for the
worst endpoints. The engine pin paths end at +49.1 ps or more, and the 59 register paths to
output ports at +44.1 ps or more, so neither class has an endpoint under 30 ps.

Data input paths by the distance that the flow's far-input rule measures (port to the endpoint's
cell), in ps. scan_en reaches its pins through a buffer tree and none of its paths end under
30 ps (worst +50.8 ps), although the estimates are up to 33.4 ps (placement) and 21.8 ps (global
route) optimistic on them.

==============  =====  ===========  =====================  ========================  ===================  =========
Distance (um)   Paths  Under 30 ps  Placement max, < 30    Global route max, < 30    Global route median  Worst
==============  =====  ===========  =====================  ========================  ===================  =========
0 to 25         6      0            ..                     ..                        0.0                  +32.9
25 to 50        153    74           9.1                    9.9                       -0.4                 +20.1
50 to 100       110    48           19.7                   11.5                      3.9                  +17.4
100 to 150      22     8            15.9                   6.8                       0.8                  +19.4
over 150        21     9            39.9                   27.4                      4.6                  +6.6
==============  =====  ===========  =====================  ========================  ===================  =========

The error does not grow evenly with length. A least-squares line through the 312 data input
paths rises 1.5 ps per 100 um at global route (4.8 ps at placement), and up to 150 um the global
route optimism stays within 11.5 ps. The excess sits on the ring inputs, whose registers lie 163
to 168 um from their ports: ``ring_in_data[3]`` is 27.4 ps optimistic at global route and
35.7 ps at placement. At global route the clock arrives about 22 ps later than extracted at the
reference register and 21 to 26 ps later at the capture registers (medians), so the two largely
cancel, because the port budgets follow the mean arrival.

A top margin of 11 ps covers the largest optimism on endpoints that end under 30 ps, outside the
port paths longer than 50 um (10.0 ps at placement and 10.9 ps at global route, both on scan
hops; 9.9 ps on the nearer ports), against the 15 ps in 1.1. The engine pin paths do not set it:
none ends under 30 ps, although the estimates are up to 36.9 ps optimistic on them.

The long port paths still need their own rule at this margin. The far-input rule runs after the
global route with that estimate, and the largest optimism it must cover on ports over 50 um that
end under 30 ps is 27.4 ps, so its margin should be 28 ps in place of 20 ps. With 20 ps,
``ring_in_data[3]`` was left alone at an estimate of +34.0 ps and ended at +6.6 ps. The placement
estimate is up to 39.9 ps optimistic on the same paths, so the tree-stage repair cannot be relied
on for them. Because the optimism between 50 and 150 um stays at 11.5 ps or less, the rule could
instead start at 150 um if the general margin were 12 ps.

Not measured for the top: SS and TT, the func and shift modes, and the tree-stage and
global-route databases themselves (both estimates were taken on the final netlist). The session
times one fast scene, where the flow times slow and fast together, so the flow's reference
register can differ. The 1.1 ECO top and the flat timing of the engines behind these paths were
not part of this comparison, and neither margin was tried in a flow run.

Not measured
------------

SS and TT corners were not run. The CTS-stage repair's own view (the 4_cts netlist with its fewer
buffers) was not timed: both estimates were taken on the final netlist, and the global-route
estimate comes from a global route rerun in the session on the routed database. Skews leave out
derating and common-path pessimism. The scan multiplexer inputs of the 49 asynchronous flops were
timed at sign-off only. The parasitics report 344 drivers without annotation in the engine session and
1,395 in the flat ones; they were not examined. Which buffers the repair would no longer insert with the suggested margin
and budgets was not tried.
