=============================================
009 Second routed base: the estimate gap
=============================================

The base was rebuilt from synthesis (RTL at 3f84593) to GDS with the fixes of
run 008 in 22 min on 8 threads (``make place gds``), and a whole
``signoff run signoff/gsq.toml`` took 13 min 34 s. Its verdict:

.. code-block:: text

   SIGNOFF FAIL gsq (not signed off): 25 passed; failed: rtl, structure, slack, electrical, record; ...

1. What the fixes of run 008 gained
===================================

The netlist was read, and every check that could not run in run 008 ran.
The table below compares the two runs.

==============================  ==============================  ==============================
Item                            Run 008                         Run 009
==============================  ==============================  ==============================
netlist read by sign-off        no (tie names)                  yes
supply shorts (routing, lvs)    3 and 1                         none; lvs and routing passed
port skew, clk_core, slow       0.734 ns (46 registers over)    0.338 ns, clocks passed
clock fanout over 8             3 nets                          none
crossings, equiv, gatesim       did not run                     passed
power, ir                       did not run                     56.4 mW, 0.16% drop
drc                             stopped unfinished              passed (main and extra rules)
==============================  ==============================  ==============================

The detailed router of this run first met Metal2 spacing at four south pins
placed on adjacent tracks (``clk_core`` beside ``haddr[0]``, ``hclk`` beside a
grid stack) and held at 4 violations from its 20th pass. The run was stopped,
the south pins went back to the stock spacing of two tracks with 2 um
clearance from each strap, and the south pin span was widened to 10 um from
each queue macro, since a pin needs no row. The route then finished clean.

2. The estimate gap
===================

Setup failed at the slow corner by 0.796 ns on the state-load path, 14
endpoints in all, while the flow's last estimate (global route) had given
0.201 ns of setup slack. The path, from sign-off's report:

.. code-block:: text

   Startpoint: u_parser.held$_DFF_PN0_
   Endpoint: u_state.g_nm[3].elements[15]$_DFF_PN0_
     8  193.1558    1.2234    0.9945    4.2100 ^ place15421/X (sg13g2_buf_1)
     3  153.5154    0.9714    0.8578    5.6305 ^ place15418/X (sg13g2_buf_1)
     3  203.9167    1.0641    1.2729    6.9034 v _52281_/Y (sg13g2_a21oi_2)
                                       -0.7957   slack (VIOLATED)

The same path on the same database was timed three ways, at the slow corner:

===========================================  =========
Parasitics                                   slack, ns
===========================================  =========
flow estimate (platform wire figures)        0.263
flow's own extraction, nominal               -0.163
sign-off extraction, maximum RC              -0.796
===========================================  =========

Over all 36,875 driven nets, the sign-off extraction's wire capacitance at
the slow corner stood against the placement estimate as listed below.

=======================  ======  =====================
Estimated wire cap       Nets    Extracted / estimated
=======================  ======  =====================
under 5 fF               24,319  1.04
5 to 20 fF               9,091   1.06
20 to 50 fF              2,478   1.22
over 50 fF               987     1.27
all                      36,875  1.16
=======================  ======  =====================

Long nets on weak cells carried the whole gap, so repair worked to figures
that sign-off does not use. The flow now estimates the slow corner with 1.25
times the platform's wire capacitance in every stage that repairs
(``flow/wire_rc.tcl``, from the global placement to the global route); with
it the path above reads -0.915 ns on this database, slightly beyond
sign-off. The fast corner keeps the platform's figures, which lie above the
sign-off's minimum RC and so keep hold repair on the safe side.

3. The other misses
===================

The other items that failed are listed below with their figures.

=================================  =====================================  ==========================================
Item                               Figure                                 Cause and fix
=================================  =====================================  ==========================================
hold, fast corner                  -0.018 ns, 3 endpoints                 ``intake_data`` to ``u_cmdbuf1`` inputs;
                                                                          the hold margin rises from 0.10 to 0.15 ns
capacitance, slow corner           18 pins, worst 430.6 fF of 300         queue assembly outputs on long nets to the
                                                                          queue and the port; the wire scale above
slew, slow corner                  11 pins, worst 2.742 ns of 2.507       the same nets
port buffers                       7 scan outputs meet a flop directly    the stitch gives a scan output that the
                                                                          RTL ties low a buffer of its own
structure                          ``hreadyout``, ``hresp`` constant;     true of the register slave: listed under
                                   ``haddr[1:0]``, ``htrans[0]`` unread   ``[[allow]]`` with the reason
rtl                                89 holding registers differ            the RTL changed after this synthesis
                                                                          (18d9bcd); the next run resynthesizes
record                             no row in ``runs/signoff.csv``         written by the run of record
=================================  =====================================  ==========================================

The remaining figures of this run: cell area 556,979 um2, utilization 64.1%
of the core with the macros, wire length 1,918 mm, clock latency 1.856 ns
and skew 0.531 ns, clock slew 135 ps, hold slack 0.061 ns at the slow corner
and 0.016 ns at the typical one, setup slack 1.755 ns at the typical corner.
