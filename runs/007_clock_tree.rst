==========================
007 Clock tree of the base
==========================

The placed base of run 006 was taken through clock tree synthesis with
``make cts`` in a series of trial runs, each judged on the tree it built
before timing repair. This run settles the tree buffer, its spacing, the
buffer placement, the SRAM clock arrival and the constraint on ``scan_en``.

1. Tree settings
================

Every trial kept eight sinks a leaf at most (``-sink_clustering_size 8``,
diameter 60 um), as Liberty's fanout limit of 8 requires. The first trial,
with the stock buffer choice and a buffer every 100 um, reported this:

.. code-block:: text

   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 10.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 11.

Its registers' arrival at slow_1p08V_125C ran from 2.08 to 2.47 ns with
1,285 clock buffers (53,057 um2). The trials below were compared on the
typical corner, where the clock pin slew limit of 150 ps is judged, with
placement parasitics.

The trials are listed below, arrivals in ns at typ_1p20V_25C.

============================================  =====  =====  =====  =======  ======  ===========
Tree                                          min    mean   max    buffers  um2     pins >150 ps
============================================  =====  =====  =====  =======  ======  ===========
buf_8, 200 um, obstruction-aware              1.157  1.303  1.487  1,153    24,970  83
buf_16 (chosen from buf_4, 8, 16), 200 um     1.131  1.286  1.446  1,149    46,260  88
buf_8, 100 um                                 1.369  1.502  1.647  1,313    28,878  87
buf_8, 200 um, cluster diameter 30 um         1.153  1.301  1.486  1,653    33,519  78
buf_8, 200 um, buffers placed freely          1.153  1.272  1.417  1,149    24,868  6
============================================  =====  =====  =====  =======  ======  ===========

The obstruction-aware placement put leaf buffers up to 650 um from their
registers beside the SRAM rows (``clkbuf_5_30__f_u_outq.assembly_clk`` at
x = 1,012 um driving registers at x = 1,600 to 1,671 um), which gave the slew
misses. With buffers placed freely and legalized off the macros, 6 pins were
left over the limit, all on ``u_varray.capture_clk``, whose registers sit
both at ``u_vcol`` in the north and at ``u_vpos0`` and ``u_vpos1`` in the
south. The tree is built with ``sg13g2_buf_8`` every 200 um and free buffer
placement (``CTS_ARGS`` in ``flow/config.mk``), which has half the buffer area
of ``sg13g2_buf_16`` at the same arrivals.

The post-tree hook (``flow/cts_post.tcl``) then moves a register that lies
over 150 um from its leaf buffer to a leaf of the same gated net at the same
depth whose registers lie near it, and moves a leaf buffer to the centroid
of its registers where it lies over 60 um away. On the trial tree that moved
111 registers and 84 leaf buffers, and left 1 tree pin over 150 ps (168 ps,
a moved leaf buffer's input) and no register clock pin.

2. SRAM clock arrival
=====================

Each SRAM's read path runs from its clock pin through 5.2 to 5.5 ns of
clock-to-output into a capture register, and each SRAM input has a hold time
of 0.80 ns at the slow corner and 0.31 ns at the fast corner. With the SRAMs
balanced with the registers (ideal clocks on the placed base), the paths
stood as listed below, in ns, setup at 7.273 ns.

==============  ======  =============  =============  =============
Macro           read    input setup    input hold     input hold
                setup                  slow           fast
==============  ======  =============  =============  =============
u_cmdbuf0       0.814   0.299          -0.460         -0.191
u_cmdbuf1       0.901   0.411          -0.459         -0.191
u_ptq0, 1       1.251   2.881          -0.583         -0.241
u_mvstack       0.939   2.660          -0.480         -0.198
u_vcol          1.139   1.693          0.375          0.147
u_vpos0, 1      0.951   1.885          0.489          0.200
==============  ======  =============  =============  =============

A balanced SRAM clock would need hold buffers on 324 SRAM inputs at the
fast corner (68 on ``u_cmdbuf0`` and 64 on each of ``u_cmdbuf1``, ``u_ptq0``,
``u_ptq1`` and ``u_mvstack``), most of them in channel N, which design review case R8 found crowded. An SRAM clock 0.70 ns
ahead of the register mean at the slow corner clears every input hold, adds
0.70 ns to every read path and leaves the read hold with 1.1 ns at the fast
corner (1.81 ns less the lead). It costs the inputs' setup the same 0.70 ns,
which all but the command buffers' enable (``A_MEN``, 0.299 ns) can give.
That path is left to the setup repair after the tree.

The early tree buffers lie near the middle of the block and the SRAM pins on
its north and south edges, up to 740 um away. Tapping the nearest tree net
gave arrivals 0.5 to 1.2 ns off target, so each SRAM clock pin gets a chain
of ``sg13g2_buf_8`` of its own, one buffer every 250 um, from the tree buffer
whose estimate is nearest the target; the three best estimates are built and
the nearest kept. The SRAM pins were taken off the clock net before the tree
was built (``flow/cts_pre.tcl``), so that the tree builder balanced only the
registers and clock gates. The chains of the first routed base are listed
below (``4_sram_clocks.rpt``), arrivals at the slow corner.

===========================  ====================  ======  ======  =======
Macro                        Chain source          Stages  Target  Arrival
===========================  ====================  ======  ======  =======
u_dma_in.u_cmdbuf0.u_macro   delaybuf_31_clk_core  4       1.125   1.082
u_dma_in.u_cmdbuf1.u_macro   delaybuf_33_clk_core  5       1.125   1.158
u_outq.u_ptq0.u_macro        delaybuf_31_clk_core  4       1.125   1.119
u_outq.u_ptq1.u_macro        delaybuf_34_clk_core  4       1.129   1.129
u_state.u_mvstack.u_macro    delaybuf_9_clk_core   3       1.140   1.153
u_varray.u_vcol.u_macro      clkbuf_regs_0_clk...  3       1.141   1.138
u_varray.u_vpos0.u_macro     clkbuf_regs_0_clk...  3       1.148   1.159
u_varray.u_vpos1.u_macro     delaybuf_7_clk_core   1       1.152   1.140
===========================  ====================  ======  ======  =======

After the setup and hold repair, hold at the SRAM inputs needed 51 buffers
at both corners, against 324 failing SRAM inputs with a balanced clock.

3. Scan enable in the flow
==========================

The flow's constraints left ``scan_en`` free with an input delay of 40% of
the core period, so that shift paths get hold repair. With the tree built,
the worst setup path of the block ran from ``scan_en`` into a clock gate's
test enable:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_light.u_engine_gate.u_cell
             (rising clock gating-check end-point clocked by clk_core)
   ...
                           -1.284   slack (VIOLATED)

``scan_en`` changes only between shift and capture, with both clocks at the
tester's 25 MHz, and sign-off holds it constant in both modes. The flow's
constraints now give its paths one shift period of 40 ns (``set_max_delay``
with its reason above it), and keep its hold check. The placed base was
rebuilt with this constraint: 0.310 ns of setup slack at 7.575 ns after
legalization (run 006: 0.334 ns).

4. After the tree
=================

The hook reads the SDC again with ``::clock_tree_built`` set, so that port
budgets count from the built tree, and repairs setup with the margin of
0.30 ns and hold with 0.05 ns at both corners. Its closing lines:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 51 hold buffers.
   worst slack max 0.242
   worst slack min 0.048

The one endpoint under the margin was ``u_dma_in.u_cmdbuf0.u_macro/A_MEN``,
the command buffers' enable, which the SRAM clock lead moved. The clock
report (``make clock-report``, ``flow/report_clocks.tcl``, one session a
corner) gave the figures below for this tree, in ns, placement parasitics,
late arrivals with the 5% derate.

======  =========================  ===========  ==============  ============
Corner  clk_core min / mean / max  clk_core     hclk            SRAM lead
                                   skew         min / max       range
======  =========================  ===========  ==============  ============
slow    1.718 / 1.950 / 2.166      0.448        0.622 / 0.668   0.78 to 0.84
typ     1.145 / 1.276 / 1.425      0.280        0.397 / 0.440   0.51 to 0.54
fast    0.798 / 0.890 / 1.005      0.208        0.261 / 0.305   0.35 to 0.38
======  =========================  ===========  ==============  ============

No register clock pin was over 150 ps at any corner (worst 80 ps at typ).
The first sign-off run on this tree found the branches to channel N late and
two nets over the fanout limit; run 008 gives the cause and the fix.
