Abstract of pcl_top against flat timing
=======================================

The hand-off abstract of ``pcl_top`` is a LEF and one Liberty model a corner. From release 1.1
the model is written from both levels' netlists with the sign-off command's extraction of each,
in one session a corner, with the constraints read without the driving cell. It carries the
insertion of both clocks as clock tree arcs, and it reaches the engines' registers as flat
timing does. Three edits follow in the same build. The reset pins take their checks from a
second model written with ideal clocks, each input's hold checks take the lateness of its
lumped load for the SDC's driving cell, and every check takes a guard band of 2 ps. Beside
each model, ``pcl_top_CORNER_clock.txt`` names the register that the port budgets count from,
with its early and late arrival from the clock pin at each slew of the model's index (0 to
320 ps).

Release 1.1 is the strap ECO on the routed 1.0 top. ``make handoff`` reads the ECO database,
netlist, DEF and GDS, and the constraints ``pcl_top.sdc`` then ``pcl_top_eco.sdc``, with the
extraction of ``signoff run -j 4 signoff/pcl_top_eco.toml --only parasitics``. The manifest
gives each file its release and the commit. ``make handoff HANDOFF_RELEASE=1.0`` builds the
same views from the 1.0 top into folders of their own, and each input can also be set alone
(``HANDOFF_TOP_DB``, ``HANDOFF_TOP_STAGE``, ``HANDOFF_TOP_SDC``, ``HANDOFF_TOP_SIGNOFF``).
The engine's views are copied from its own build as in 1.0, and the 1.1 copies are identical
to the 1.0 ones.

Use at the chip
---------------

The model is timed as the abstract's own timing here times it, and as the chip must:

- The clocks are propagated. The model's clock pins give the insertion, and its arcs hold it.
- The top's 5% derates go on cell delays only. The delay arcs and clock tree arcs are written
  without derates, the checks with them.
- A port budget counts from the reference register's arrival in the clock file, read at the
  slew that the clock pin sees, plus the clock's own arrival at the pin.
- Every input is driven by a cell at least as strong as ``BUFx4_ASAP7_75t_R``, which is the
  SDC's driving cell and the cell that the hold checks are set for.
- ``rst_n`` and ``ring_rst_n`` are bounded by ``set_max_delay -ignore_clock_latency`` with no
  hold check, as in the top's SDC. Their checks carry no clock insertion.

An input driven by a weaker cell must be timed flat, or take a hold margin of its own at least
as large as that cell's lumped-load lateness. For ``BUFx4_ASAP7_75t_R`` the lateness reaches
12.4 ps at SS and 7.6 ps at FF (``key_tag[5]``, whose routed net holds 22.8 fF).

Results
-------

Worst slack of each port group in mode func, in ps. Flat timing read both netlists with the
sign-off extraction of both levels and the SDC as the sign-off command reads it. The abstract's
timing holds one instance of the model in a wrapper, with the SDC's clocks, uncertainties,
derates, driving cell and 4 fF loads, against the same budgets. The first table is the 1.0
database, with the 1.0 scripts (before) and the new ones (after). The flat figures are the same
in both runs.

============ ===== ======= ====== ====== ======= ====== ======
Group        Check SS flat before after  FF flat before after
============ ===== ======= ====== ====== ======= ====== ======
key_in       setup 112.9   114.7  111.0  288.2   287.3  285.5
key_in       hold  51.0    28.6   49.9   9.1     9.4    7.4
key_ready    setup 108.2   92.9   82.6   289.0   284.0  273.7
key_ready    hold  216.4   182.6  189.7  97.4    74.4   81.5
res          setup 121.9   106.1  95.9   321.7   316.3  306.0
res          hold  107.0   74.2   81.2   50.7    27.9   34.9
upd_in       setup 53.5    50.1   51.7   293.4   287.5  291.4
upd_in       hold  36.2    21.5   35.2   5.0     6.3    3.3
upd_ready    setup 238.4   223.1  212.9  405.3   400.2  389.9
upd_ready    hold  173.5   140.3  147.3  84.4    61.2   68.3
ring_in      setup 5710.6  5736.1 5708.4 5838.1  5848.0 5834.5
ring_in      hold  30.0    7.7    28.9   6.6     -2.5   5.0
ring_out     setup 5655.0  5586.5 5592.0 5813.4  5775.4 5777.9
ring_out     hold  191.4   140.5  133.9  92.0    61.9   59.1
scan_in      setup 187.2   199.7  185.7  408.4   406.2  405.1
scan_in      hold  87.2    97.3   86.1   20.2    30.7   18.6
scan_out     setup 164.9   147.8  139.2  405.5   400.5  390.1
scan_out     hold  92.7    59.5   66.6   43.7    20.8   27.8
scan_in[17]  setup none    6715.3 6665.0 none    6831.3 6810.7
scan_in[17]  hold  none    41.2   67.7   none    23.7   32.9
scan_out[17] setup 6625.6  6562.7 6568.2 6801.7  6766.1 6768.6
scan_out[17] hold  277.0   226.3  219.7  133.5   103.2  100.3
resets       setup 237.8   698.6  230.0  605.1   880.0  598.5
============ ===== ======= ====== ====== ======= ====== ======

The second table is release 1.1 on the ECO database. Range is the least and the greatest
difference, abstract less flat, over the ports of the group.

============ ===== ======= ======= ============== ======= ======= ==============
Group        Check SS flat SS abs. SS range       FF flat FF abs. FF range
============ ===== ======= ======= ============== ======= ======= ==============
key_in       setup 112.9   111.0   -11.0 to -1.5  288.2   285.5   -8.5 to -1.9
key_in       hold  51.0    49.9    -1.4 to -1.0   9.1     7.4     -1.8 to -1.6
key_ready    setup 108.2   82.6    -25.6          289.0   273.7   -15.3
key_ready    hold  216.4   189.7   -26.7          97.4    81.5    -15.9
res          setup 121.9   95.9    -26.0 to -25.3 321.7   306.0   -15.7 to -15.3
res          hold  107.0   81.2    -26.9 to -25.7 50.7    34.9    -16.1 to -15.7
upd_in       setup 53.5    51.7    -8.1 to -1.4   293.4   291.4   -6.9 to -1.8
upd_in       hold  36.2    35.2    -1.8 to -1.0   5.0     3.3     -2.0 to -1.6
upd_ready    setup 238.4   212.9   -25.5          405.3   389.9   -15.4
upd_ready    hold  173.5   147.3   -26.2          84.4    68.3    -16.1
ring_in      setup 5681.1  5678.9  -3.7 to -1.9   5823.1  5820.4  -3.9 to -2.5
ring_in      hold  29.9    28.8    -1.1 to -1.0   6.5     4.9     -1.7 to -1.6
ring_out     setup 5648.4  5585.3  -63.3 to -57.0 5809.9  5777.1  -36.2 to -32.7
ring_out     hold  192.9   135.3   -63.3 to -57.2 96.8    60.3    -36.5 to -32.9
ring_address setup 5439.0  5437.8  -1.2           5695.2  5693.5  -1.8 to -1.7
ring_address hold  176.7   175.6   -1.1 to -1.0   77.1    75.5    -1.6
scan_in      setup 187.2   185.7   -3.1 to -1.4   408.4   405.1   -3.7 to -1.9
scan_in      hold  87.2    86.1    -1.1 to -1.0   20.2    18.6    -1.7 to -1.6
scan_out     setup 164.9   139.2   -38.5 to -24.9 405.5   390.1   -23.4 to -15.3
scan_out     hold  92.7    66.6    -40.2 to -25.8 43.7    27.8    -23.9 to -15.8
scan_in[17]  setup none    6665.1  \-             none    6810.7  \-
scan_in[17]  hold  none    67.6    \-             none    32.8    \-
scan_out[17] setup 6631.3  6568.1  -63.2          6804.7  6768.5  -36.2
scan_out[17] hold  283.0   219.9   -63.1          136.7   100.4   -36.3
resets       setup 237.8   230.0   -15.7 to -7.8  605.1   598.5   -8.4 to -6.6
============ ===== ======= ======= ============== ======= ======= ==============

No port reads better on the abstract than flat, and every port passes, at both corners and in
both releases. The tightest is ``upd_addr[15]`` hold at FF (flat 5.0 ps, abstract 3.3 ps). The
eight ``ring_node_address`` pins have setup and hold checks against ``ring_clk`` in every
corner's model, and the LEF of 1.1 has 324 pins on the 1.0 outline (336.096 by 274.32 um).

Bound
-----

Each port's slack on the abstract lies between flat timing less the bound below and flat
timing. The abstract's timing checks every port against these figures and fails on any excess.

=========================== ========= =====================
Ports                       Bound, ps Seen, ps (both runs)
=========================== ========= =====================
inputs, hold                3         1.0 to 2.0
inputs, setup               15        1.2 to 11.0
outputs, setup and hold     70        15.3 to 63.3
resets, setup               20        6.6 to 15.7
=========================== ========= =====================

The outputs' bound is the clock reconvergence credit that flat timing takes between the launch
register and the reference register that the budgets count from. It reaches 27.3 ps on
``res_hit`` and 64.1 ps on ``ring_out`` at SS, where both registers share the ``ring_clk``
delay chain. A chip's capture register shares none of the top's tree, so the model gives no
such credit. The inputs' setup bound is the lumped load, which the driving cell reaches later
than the routed net, and which is left on setup because it can only be pessimistic there.

Causes and fixes
----------------

The reference registers differed. The view's session saw the engines as macros, so its
reference was a register of the top (``u_sequencer.queue_entry[2]`` at SS, 482.7 and 553.1 ps
early and late) where flat timing counts the engines' registers too (``u_engine3/res_hit``,
476.3 and 551.5 ps). Its arrivals were also taken at a clock slew of 0 without the driving cell,
so even the same ``ring_clk`` register read 474.0 against 488.9 ps early. Written from both
netlists, the model's session now picks flat timing's register, and the clock file gives its
arrivals over the slews of the model. The reference then agrees within 1.0 ps (477.2 and
551.5 ps at SS).

The inputs had no driver. The wrapper gave each input the driving cell's slew but not its delay
(5.8 ps on ``ring_in_data[3]`` at FF). With the reference, that explains the 1.0 miss on
``ring_in`` hold at FF, which was 6.2 ps of reference and 5.8 ps of drive, less 2.9 ps from the
arc. The abstract's timing now drives every input with the SDC's driving cell. That exposed the
lumped load. On the model, ``key_tag[5]`` presents its 22.8 fF as one load, which delays the
cell by 35.2 ps early at SS against 21.7 ps on the routed net, and hold read up to 12.9 ps better
than flat. Pin loads of the gates alone were tried and read hold up to 36.8 ps worse, failing
``key_in``, ``upd_in`` and ``ring_in`` at FF. Instead the build measures how much the driving
cell raises each input's worst hold slack on the routed net and on the model, and adds the
excess to that input's hold checks.

The derates were not the fault. A model written with and without derates gives the same delay
and clock tree arcs (432.68 ps for ``key_ready`` at FF, both ways) and different checks (268.82
against 251.30 ps for ``ring_in_data[3]`` hold). With the derates on its cell delays, the
model's launch of ``key_ready`` at SS equals flat timing's (859.8 against 859.5 ps from the
clock pin). The rest of the outputs' difference is the reconvergence credit described above.

The reset checks had the insertion taken off. On ``rst_n`` against ``clk`` at FF the propagated
model gives 119.2 ps and the model with ideal clocks 397.1 ps, so 277.8 ps of insertion was
missing, which ``-ignore_clock_latency`` never adds back. The reset pins now take the setup
checks of the ideal-clock model, which are timed with a clock slew of 0 at the synchronisers and
read 6.6 to 15.7 ps below flat.

Without the guard band, hold still read up to 1.0 ps better than flat, from the clock pin's own
lumped load and the reference read at the pin's slew. The 2 ps on every check covers it.

Not run
-------

TT and mode shift were not compared. The model is written in the layout flow's mode, with
``scan_en`` free and ``scan_mode`` low, so it times ``scan_in[17]`` in func too, where flat
timing blocks it, and it has no arcs for the reset bypass of mode shift. Inputs driven by cells
other than ``BUFx4_ASAP7_75t_R`` were not tried, nor was the chip's own use of the views. The
LEF was checked for its size and pin count only. The sign-off command itself counts from a
register of the top (``u_sequencer.command_data[61]`` at SS), since it sees the engines as
macros. The abstract follows flat timing's register instead, and the two were not compared.
Whether any port path passes through an SRAM, whose arcs have a typical view only, was not
checked again.

The 1.1 run read the ECO database as it stood when it was built, with the sha256 sums below. If
that stage is rerun, ``make handoff`` and ``make pcl_top-abstract-timing`` must be run again. The manifest names
commit 995ba16 with uncommitted changes in the tree.

=========== ================================================================
File        sha256
=========== ================================================================
pcl_top.odb b27976653db93a3f20165e2707a415b56a4dea18760f2c3ba0c7d5af6c210f9c
pcl_top.def d70542519122f0e1cea84079f23a4a83c63f9784844b7fd18b8ba8e2cf37a104
pcl_top.v   56b7ffa1c47868637bb5ebf9caac2c392d5c58b79a7373ba01f2a9ff227d53da
pcl_top.gds 435c1b8fa999425cf87f70835826fa54e8f9768466c21dffbf9e194094eb4dc8
=========== ================================================================

Views by mode, development on the 1.2 layout
--------------------------------------------

For release 1.3 the top has a view for each mode. The ``func`` views are written as before, in
the layout flow's mode, and the new ``shift`` views with ``SIGNOFF_MODE=shift``. Both were
written from the 1.2 databases in a copy of the 1.2 build, by the rules at e78a48c (``make
-o`` on the routed stage files, since that copy's stage sums name another folder), with
``FLOW_THREADS=4``. The comparison ran in ``func`` at SS, TT and FF and in ``shift`` at SS and
FF. The figures are the worst port of each kind, the view less flat, in ps.

========= =========== ========== ====== =====
Run       Input setup Input hold Output Reset
========= =========== ========== ====== =====
func SS   -12.4       -1.9       -57.4  -13.4
func TT   -10.4       -1.9       -42.0  -10.1
func FF   -8.2        -1.9       -32.8  -8.7
shift SS  -12.4       -1.8       -57.4  -13.4
shift FF  -8.2        -1.9       -32.8  -8.7
========= =========== ========== ====== =====

No port read better than flat timing. The nearest were hold checks of the key inputs, 1.0 ps
below flat at SS. In ``shift``, ``scan_en`` has checks and lies 1.5 to 2.2 ps below flat for
setup and 1.1 to 1.7 ps for hold, and ``scan_in[17]`` is timed by flat timing as well (7.0 ps
below at SS). The ``func`` views came out byte for byte the same as those of the 1.2 hand-off.

On this layout the two modes' views differ only in the setup checks of ``rst_n``, by -3.48 to
+2.64 ps. In flat timing ``rst_n`` reaches ``u_engine3/live[12]`` through the same complex gate
(``_04009_``, OA222x2) in ``func`` and in ``shift``, where synthesis merged the 1.2 bypass, so the
raw reset is not blocked in ``func`` here. The split of the reset arcs that the 1.3 bypass brings
could not be seen, and the shift bounds stay those of ``func`` until the 1.3 layout is measured.
