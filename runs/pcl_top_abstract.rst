Abstract of pcl_top against flat timing
=======================================

The hand-off abstract of ``pcl_top`` is a LEF and one Liberty model a corner, written from the
routed top with the four engines loaded as their own views of the same corner. The constraints
are read without the driving cell, and the parasitics are the sign-off command's extraction of
the routed top. The model carries the insertion of both clocks as clock tree arcs on its clock
pins. Over the index of input slews (0 to 320 ps) it gives:

======== ======== ================ ================
Corner   Pin      min tree (ps)    max tree (ps)
======== ======== ================ ================
SS       clk      458.9 to 490.5   543.2 to 574.7
SS       ring_clk 498.2 to 544.1   511.6 to 557.6
FF       clk      277.4 to 291.3   326.4 to 340.4
FF       ring_clk 297.2 to 321.3   304.7 to 328.7
======== ======== ================ ================

The model was timed alone against the port budgets of mode func at SS and FF. A wrapper holds one
instance of it, the clocks are propagated, the top's 5% derates go on the model's arcs, every
input takes the slew that the driving cell gives the clk port in flat timing (20.7 ps at SS,
10.6 ps at FF), and every output 4 fF. Each budget counts from the arrival at the register that
the view's own session chose as the clock's reference, late for maximum delays and early for
minimum ones. Flat timing read both netlists and the sign-off extraction of both levels, from the
same routed databases, with the SDC as sign-off reads it. The flat figures of the earlier session
on record date from before the last routing of the top, so they were not used here. Its worst
setup slack agrees (53.5 ps at SS), and its worst hold at SS (34.6 ps) was 4.6 ps better than on
the present layout.

Results
-------

Worst slack of each port group in ps. Difference is the abstract's slack less the flat slack.

============= ===== ======= ======= ===== ======= ======= =====
Group         Check SS flat SS abs. Diff. FF flat FF abs. Diff.
============= ===== ======= ======= ===== ======= ======= =====
key_in        setup 112.9   114.7   1.8   288.2   287.3   -0.9
key_in        hold  51.0    28.6    -22.4 9.1     9.4     0.3
key_ready     setup 108.2   92.9    -15.3 289.0   284.0   -5.0
key_ready     hold  216.4   182.6   -33.8 97.4    74.4    -23.0
res           setup 121.9   106.1   -15.8 321.7   316.3   -5.4
res           hold  107.0   74.2    -32.8 50.7    27.9    -22.8
upd_in        setup 53.5    50.1    -3.4  293.4   287.5   -5.9
upd_in        hold  36.2    21.5    -14.7 5.0     6.3     1.3
upd_ready     setup 238.4   223.1   -15.3 405.3   400.2   -5.1
upd_ready     hold  173.5   140.3   -33.2 84.4    61.2    -23.2
ring_in       setup 5710.6  5736.1  25.5  5838.1  5848.0  9.9
ring_in       hold  30.0    7.7     -22.3 6.6     -2.5    -9.1
ring_out      setup 5655.0  5586.5  -68.5 5813.4  5775.4  -38.0
ring_out      hold  191.4   140.5   -50.9 92.0    61.9    -30.1
scan_in       setup 187.2   199.7   12.5  408.4   406.2   -2.2
scan_in       hold  87.2    97.3    10.1  20.2    30.7    10.5
scan_out      setup 164.9   147.8   -17.1 405.5   400.5   -5.0
scan_out      hold  92.7    59.5    -33.2 43.7    20.8    -22.9
scan_in[17]   setup none    6715.3  \-    none    6831.3  \-
scan_in[17]   hold  none    41.2    \-    none    23.7    \-
scan_out[17]  setup 6625.6  6562.7  -62.9 6801.7  6766.1  -35.6
scan_out[17]  hold  277.0   226.3   -50.7 133.5   103.2   -30.3
resets        setup 237.8   698.6   460.8 605.1   880.0   274.9
============= ===== ======= ======= ===== ======= ======= =====

Inputs agree within 26 ps either way, and outputs read 5 to 69 ps worse on the abstract. The
abstract reads better than flat on ring_in setup (25.5 ps at SS), scan_in (up to 12.5 ps) and the
resets, and it shows one miss that flat timing does not: ring_in hold at FF, -2.5 ps against
6.6 ps.

Causes
------

The timing model is written without derates. Its maximum clock tree arc at SS and slew 0
(543.19 ps) is exactly the latest register arrival of the session that wrote it (570.3 ps)
divided by 1.05, and the engine's own view shows the same ratio (279.14 against 293.1 ps). Timed
without derates, the abstract's clk outputs read 24 to 31 ps better than flat at SS, which is on
the unsafe side. With the derates on the model's arcs, as the chip's constraints will put them, each
output arc is derated as a whole, the clock part included, and no clock reconvergence credit can
be taken back (flat timing takes back 27.3 ps on the path to res_hit at SS). That is the
pessimism of the outputs.

The reference registers differ. Sign-off picks the register nearest the mean arrival among all
registers, the engines' included (u_engine3/res_hit at SS), while the view's session sees the
top's own registers only (u_sequencer.queue_entry[2] at SS). The views are also written without
the driving cell, whose delay and slew flat timing counts into every clock arrival: the same
ring_clk register arrives 14.9 ps earlier in the view's session at SS. The reference
arrivals differ by up to 16.8 ps in either direction, which accounts for most of the differences
on the inputs, both ways.

Two groups cannot be compared. The resets are bounded by set_max_delay -ignore_clock_latency,
which removes a latency that the model has already folded into its recovery arcs, so the
abstract's reset figures are too optimistic by about the insertion and must not be used. Case
analysis on scan_en does not pass through the model, so the abstract also times scan_in[17],
which mode func blocks flat.

The SRAMs have a typical view only. No port path above passes through a bank, in either run, so
no figure in the table rests on it. The engine's SS and FF views do hold the banks' arcs at their
typical values, and, since the model is written without derates, presumably without the 10%
derate that the engine's constraints give the banks (this was not checked apart from the global
derate). Any figure derived from a bank arc of those views, at the top or the chip, is an
estimate.

Not run
-------

The abstract was not timed at TT or in mode shift, and the LEF was not checked against the GDS
beyond its size and pin count (336.096 by 274.32 um, 316 pins). The chip's own use of the views
was not tried.
