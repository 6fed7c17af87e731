====================================
008 First routed base and its faults
====================================

The tree of run 007 was routed with ``make grt route final gds`` on 8 threads
and taken through a first ``signoff run signoff/gsq.toml``. The route was
clean. The sign-off run found six faults of the flow, all fixed for run 009,
and was stopped in its DRC step once they were known, since the database it
checked was to be rebuilt.

1. Global and detailed routing
==============================

Global routing used the layer adjustments of the flow (0.65 on Metal2, 0.50
on Metal3, 0.15 above) and took 18 extra iterations to clear overflow at the
rasterizer pins beside the east end of ``u_vpos1``, where 22 um of core lie
between the macro and the die edge. Its final report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          103959         52577           50.57%             0 /  0 /  0
   Metal3          179303        104037           58.02%             0 /  0 /  0
   Metal4          255523         33861           13.25%             0 /  0 /  0
   Metal5          290917         74392           25.57%             0 /  0 /  0
   Total           829702        264867           31.92%             0 /  0 /  0

After the repair at global route (setup margin 0.30 ns, hold 0.05 ns, both
corners) the post-route hook (``flow/grt_post.tcl``) gave 0.288 ns of setup
slack at 7.575 ns and 0.051 ns of hold, so detailed routing started. The hook
stops the flow on any congestion report of the last pass or of a repair's
incremental route. It first counted the router's snapshots of earlier passes
(``congestion-5.rpt`` and the like), which hold overflow that later passes
cleared, and stopped a clean run:

.. code-block:: text

   [ERROR FLW-0971] Global route overflow in congestion-10.rpt, congestion-5.rpt, congestion-15.rpt; detailed routing is not started.

It now reads only the final report and the repair reports newer than the
stage's input. With a copy of ``congestion-15.rpt`` as a fresh
``congestion.rpt`` it still stops (FLW-0971); with the same file older than
the input it passes on.

Detailed routing took 341 s and cleared 7,692 violations to none in five
passes. Antenna repair found 9 nets, then 1, then none, each followed by a
detailed route; the route stage took 10 min 18 s in all.

2. Faults found by sign-off
===========================

The first sign-off run gave the lines below, among others.

.. code-block:: text

   ERROR rtl          ... final.v:133799: ERROR: Failed to detect width for identifier \tie_low_254!
   FAIL  parasitics   299 of 36258 loaded nets have no or partial parasitics: tie_low_197, ...
   FAIL  routing      3 shorts: VSS to hwdata[6] on Metal2 at 852.008 0.048 um, VSS to hwdata[7] ...
   FAIL  lvs          1 shorts: VSS [...] with hwdata[7] [...] with hwdata[6] [...]
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.73358 ns (at most 0.5),
                      u_dma_in.intake_address[5]$_DFFE_PN0P_/CLK at 2.597, mean 1.864; 46 of 453 port registers over
   FAIL  electrical   fanout: clkbuf_0_hclk/X 32 (at most 8), clkbuf_1_0_0_u_outq.output_clk/X 16 (at most 8)
   FAIL  electrical   capacitance: u_outq.assembly_q[112]$_DFF_PN0_/Q 465.5 fF (at most 300), ...
   FAIL  slack        setup/func/slow_1p08V_125C: -0.19472 ns, rast_ready to u_outq.rast_valid$_DFF_PN0_/D
   FAIL  slack        hold/func/slow_1p08V_125C: -0.089047 ns, u_outq.assembly_q[3]$_DFF_PN0_/Q to u_outq.u_ptq0.u_macro/A_DIN[3]

The causes and fixes are listed below.

=========================  ==================================================  ==========================================
Fault                      Cause                                               Fix
=========================  ==================================================  ==========================================
netlist unreadable         The shared tie cells and their nets had the same    Tie nets are named ``tie_low_output_N``
                           names (``tie_low_254``); Verilog keeps instances    (``flow/ties.tcl``).
                           and nets in one name space.
supply shorts at 3 pins    The grid's stacks from the bottom rail to each      South pins keep 1 um clear of every strap
                           TopMetal1 strap have Metal2 pads on the south       that reaches the south edge, and may take
                           edge, and pins were placed on them.                 every track (``flow/pins.tcl``,
                                                                               ``PLACE_PINS_ARGS``).
port skew 0.73 ns          Channel N is walled in by the N1 and N2 macro       Channel N's 242 ungated registers get a
                           rows. The tree's branches to it crossed those rows  clock root of their own at the channel's
                           three times (y = 665, 888, 665, 888 um), and its    mouth, which the tree builder treats as
                           DMA registers came 0.86 ns after the mean.          one sink with a subtree (``cts_pre.tcl``).
clock fanout 32 and 16     The tree builder gave small nets' roots all their   Clock nets over eight loads are split by
                           branch buffers.                                     place behind one buffer each group.
capacitance and slew       Repair read estimated wires up to a third below     ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 30%.
                           the sign-off extraction on long nets
                           (``rast_valid`` D net 233 fF on ``sg13g2_buf_1``).
setup on ``rast_ready``    The same under-repaired net, 1.47 ns of slew.       As above.
hold at ``u_ptq0`` inputs  The chain to ``u_ptq0`` crosses ``u_vpos0`` and     Not fixed in run 009: its figure is taken
                           its wire read longer at extraction; the queue       again on the rebuilt base.
                           registers' gated clock comes 0.16 ns before the
                           mean, so the SRAM's lead over them was 0.44 ns.
=========================  ==================================================  ==========================================

The other groups of that run passed or could not run for the unreadable
netlist: lock, design, size, placement, antenna, grid, corners, bench,
coverage, macros, constrained, exceptions, sdc and mutants passed; rtl,
structure, crossings, equiv, power, ir and the final-netlist gate simulation
did not run. DRC was stopped unfinished.
