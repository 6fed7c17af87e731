=============================================
025 Spare base and release 1.1 in metal only
=============================================

Run 025 is the first build of the base with spare cells, of both base
revisions and of release 1.1 made from them in metal only. It is the run of
record of this work: each of its four sign-off runs wrote its figures into
``runs/signoff.csv`` with ``--record``.

1. What was run
===============

A fresh clone of commit a9c6e97, with an empty build folder and 8 threads,
ran ``make place``, ``make gds``, ``make routed-spef`` and ``make close``.
The RTL and bench are those of the freeze, commit 18d9bcd. Later commits
were pulled into the same clone before the steps that they change. None of
them touches an input of synthesis, placement, the tree or routing, so the
flow's stages were not redone. The steps and the commit that each ran from
are listed below.

=======================================  ========  ==========================
Step                                     Commit    Result
=======================================  ========  ==========================
base flow, routed extraction, closing    a9c6e97   closed base, 3 cells
round                                              touched
``signoff/gsq.toml``, first run          a9c6e97   every check but faults
                                                   and record passed
first ECO round to 7.273 ns              a9c6e97   failed the frozen
                                                   placement check
second ECO round                         73f7c39   0 cells touched
release 1.1 synthesis and metal change   f0d7167   15 spares used
on the 132 MHz base
``signoff/gsq_r11.toml --record``        0ac2927   SIGNOFF PASS
``signoff/gsq_eco.toml --record``        0ac2927   every check but faults
                                                   passed
``signoff/gsq.toml --record``            5eee85f   SIGNOFF PASS
metal change on the 137.5 MHz base,      4d52c2d   SIGNOFF PASS
``signoff/gsq_r11_eco.toml --record``
faults of ``signoff/gsq_eco.toml``       4d52c2d   passed
alone
=======================================  ========  ==========================

``make signoff`` as a whole, with its two chains side by side, was not run
here. Its parts were run one by one, as listed.

2. Spare cells
==============

The spare stage placed 33 clusters in the base, as the stage's report
gives.

.. code-block:: text

   clusters                             33
   logic cells a cluster                16
   tie cells a cluster                  6
   placed cells before spares           34819
   spare cells with ties                726
   spare logic cells                    528
   logic spares of placed cells         1.49%
   spares with ties of placed cells     2.04%

   region       clusters points  distance   at (um)
   core_band          18   6137     219.8 1275, 667
   channel_n           3    558     171.5  265, 894
   s2_channel          1    154     124.2  809, 191
   s1_gap              1    156     122.4  809,   9
   channel_s           5    696     220.5 1065, 180
   east                5   1119     165.4 1475, 610

``make spares-check`` found every spare unchanged, fixed and held in the
closed base and the 137.5 MHz base. The structure check of sign-off reports
no finding for the spares' open outputs and tied inputs. A trial
configuration that listed them (``[[allow]]`` with what =
``constant_output`` and names = ``spare_*``) failed, since sign-off fails a
listed name that matches no finding, so the configurations list none.

3. Timing through the flow
==========================

The spares cost setup at global route on the path that binds the 137.5 MHz
revision, ``rast_ready`` to ``u_parser.track_count``. The routed base then
read better than run 023's at the sign-off extraction. The figures are the
flow's own at each stage and sign-off's on the routed and closed bases.

==========================================  ==============  ==============
Stage, setup at 7.575 ns, slow corner       Run 025         Run 023
==========================================  ==============  ==============
detailed placement                          +0.236 ns       +0.241 ns
clock tree                                  +0.153 ns       +0.229 ns
global route                                +0.006 ns       +0.057 ns
routed base, sign-off                       +0.375 ns       not recorded
closed base, sign-off                       +0.374 ns       +0.251 ns
ECO revision at 7.273 ns, sign-off          +0.075 ns       +0.008 ns
==========================================  ==============  ==============

At global route the difference lies on one net of that path, a NAND2 in
channel S driving about 1 mm of wire up the S2 channel, whose route ran
50 um further west than in run 023, beside the S2-channel cluster. A build
without the S2-channel cluster and with none in channel S below the net
was worse (-0.163 ns after repair at global route), so no cluster was moved.
After detailed routing and extraction the margin of the 137.5 MHz revision
is larger than in release 1.0, so nothing was given away for the spares.

The closing round resized or added 3 cells (hold buffers) and rerouted 6
nets. The first ECO round upsized one cell, ``_49419_``, and legalization
moved it 1.44 um. The ECO revision's frozen placement check failed on it.
The timing round now sets such a cell back to its start master and place,
and stops if a resized cell still moved. The second ECO round then kept no
change, so the 137.5 MHz base is the closed base with 3 nets rerouted, and
it meets 7.273 ns by +0.075 ns.

4. Sign-off
===========

Each configuration ran once in full. The verdicts and main figures are
given below.

==========================  ===============  ===============  ===============  ===============
Figure                      Base, 132 MHz    Base, 137.5 MHz  Release 1.1,     Release 1.1,
                                                              132 MHz          137.5 MHz
==========================  ===============  ===============  ===============  ===============
configuration               gsq              gsq_eco          gsq_r11          gsq_r11_eco
verdict                     SIGNOFF PASS     faults failed,   SIGNOFF PASS     SIGNOFF PASS
                            (31 checks)      then passed      (31 checks)      (30 checks)
                                             alone
setup, slow corner          +0.374 ns        +0.075 ns        +0.372 ns        +0.075 ns
hold, fast corner           +0.052 ns        +0.052 ns        +0.052 ns        +0.052 ns
power on the workload       56.3 mW          58.5 mW          56.2 mW          58.5 mW
static IR drop              0.11%            0.12%            0.11%            0.12%
port skew                   0.170 ns         0.170 ns         0.169 ns         0.169 ns
registers                   3,733            3,733            3,734            3,734
timed endpoints             23,730           23,730           23,740           23,740
excepted endpoints          7,582            7,582            7,582            7,582
nets rerouted from start    7                3                44               44
==========================  ===============  ===============  ===============  ===============

The first run of ``signoff/gsq.toml`` failed two of its own checks on the
spare base, and its planted faults showed it. The floorplan check and the
scan shift trace counted the 66 spare flops as scan flops outside the
chains, and the fault that swaps two scan inputs took a spare flop, whose
hold stopped the fault's build (ODB-0370). Both checks now count a scan
flop whose clock pin is on a tie cell as a held spare. The new exception
fault failed on the clean copy twice, first because the fault copy carries
no sign-off extraction and then because make's echo of the recipe printed
the failure text. It now reads the flow's own extraction and looks for the
parser's message. The views' faults of ``signoff/gsq_eco.toml`` read the
old views folder. After these fixes ``signoff/gsq.toml --record`` passed
whole, and the faults of ``signoff/gsq_eco.toml`` passed alone. Its record
figures come from the run that failed only on those faults.

The project's own checks passed on every revision, as listed below.

.. code-block:: text

   check_floorplan: 0 failed                              (closed, eco137, r11_132, r11_137)
   OUTLINE PASS every shape lies inside the outline and outside the keep-out
   SCAN PASS   chain 7 hclk 148 flops (base revisions), 149 flops (release 1.1)
   spares 6_final.odb  listed 726 found 726 missing 0 resized 0 moved 0 ...   (closed, eco137)
   XCHECK PASS words 40 vertices 8                        (frozen and patched RTL)
   GDS XOR PASS only metal and via layers differ (9 layers)   (closed against r11_132, eco137 against r11_137)

5. Release 1.1 in metal only
============================

``make metal132`` and ``make metal137`` ran ``flow/eco/eco_metal.tcl`` on
the signed-off databases of the two base revisions. Both bases have the
same placement, so the stage chose the same 15 spares for both, as the
specification's section 16.3 lists them, and touched the same 43 nets.

.. code-block:: text

   [INFO FLW-1225] Metal ECO: every one of the 86324 instances kept its master, place and orientation.
   [INFO FLW-1226] Metal ECO: 15 spares used, 43 nets rerouted, 0 route violations, 0 antenna violations, 174 s.
   Error flop
     clock  clknet_5_2_0_hclk, 6 loads
     reset  net15629, 7 loads
     scan   chain 7 between u_ahb.host_list_cycles\[23\]$_DFFE_PN0P_ and u_ahb.host_list_cycles\[29\]$_DFFE_PN0P_ (7.6 um longer), enable net16246

The first try on the real base drove ``hreadyout`` and ``hresp`` straight
from gates, and sign-off's electrical check failed it (two ports meet
logic with no buffer). Spare buffers now drive both, and the gates of the
two ID bits go between the read-data logic and its port buffer. The stage
writes its database before it extracts for its own timing report, because
the extraction rewrote every wire in a prototype and the XOR then differed
across the die.

Sign-off's frozen check passed on base layers, ports, pins, pin order and
outline in both changed revisions, with no cell added, moved or resized.
It reports ``cells_removed`` = 2 and 44 nets rerouted. The two cells are
the tie cells that held ``hreadyout`` and ``hresp``: their outputs are now
open, so the netlist lists them without connections, while the layout and
the base-layer check keep them. The 44th net is one that the router moved
beside the 43 that the change touched.

The XOR of the 132 MHz change against its start is given below. Only
Metal1 to Metal5 and Via1 to Via4 differ, within a box from (836, 3) to
(932, 266) um around the slave.

.. code-block:: text

   DIFF  layer   8/0   Metal1     10 shapes, 0.200 um2
   DIFF  layer  10/0   Metal2     1054 shapes, 157.541 um2
   DIFF  layer  19/0   Via1       116 shapes, 1.903 um2
   DIFF  layer  29/0   Via2       219 shapes, 7.906 um2
   DIFF  layer  30/0   Metal3     499 shapes, 302.531 um2
   DIFF  layer  49/0   Via3       51 shapes, 1.841 um2
   DIFF  layer  50/0   Metal4     131 shapes, 323.015 um2
   DIFF  layer  66/0   Via4       14 shapes, 0.505 um2
   DIFF  layer  67/0   Metal5     21 shapes, 18.070 um2
   INFO  XOR                      2115 shapes, 813.512 um2
   GDS XOR PASS only metal and via layers differ (9 layers)

The 137.5 MHz change against its start gave the same nine layers, 2,115
shapes and 813.512 um2, with the version of the check that allows Metal1
to Metal5 and Via1 to Via4 only.

The new outputs meet their budget with room. With the sign-off extraction
of the 132 MHz change at the slow corner, ``hreadyout`` arrives 2.31 ns and
``hresp`` 2.91 ns after the ``hclk`` edge at the pin, against the 5.32 ns
that the output budget requires. ``hrdata[1]``, whose new gate lies 214 um
from its logic, arrives at 4.59 ns (slack +0.74 ns).

6. Timing exceptions
====================

Run 023's sign-off read 7,592 excepted endpoints of 23,735 timed ones for
28 exceptions. ``make exceptions`` breaks the figure down by exception. It
runs ``scripts/exception_endpoints.tcl`` in openroad, one session a mode
and corner, reading the database, the sign-off extraction and the mode's
SDC as sign-off reads it, and records every path exception with its file
and line. The endpoints of an exception are those that the timer finds on
paths that match its own ``-from``, ``-through`` and ``-to``, on the check
that the exception changes. An option that the script does not know, an
object list that matches nothing, or an exception that it cannot count
stops the session with the file and line, and a planted fault in
``signoff/gsq.toml`` shows it.

The 28 exceptions are the 24 path exceptions of the two sign-off modes (14
in ``func``, 10 in ``shift``) and the four ``set_case_analysis`` commands
on ``scan_en`` and ``test_mode``. The excepted endpoints are the sum over
the path exceptions of the endpoints that each one's paths reach, on either
check. Every ``set_max_delay`` has a ``set_false_path -hold`` with the same
filter beside it, so each endpoint is counted twice, and the ``rst_n``
bound of the shift mode alone gives 3,585 endpoints, counted twice.

On run 023's closed base two exceptions of the ``func`` mode covered more
than their comments claim. The ``scan_in`` bound and its hold false path
reached four antenna diodes on the ``scan_in`` nets besides the eight first
scan flops, and the ``rst_n`` bound reached the test bypass input of the
reset multiplexer besides the two synchronizer flops. Both now end at
register data pins. On run 023's database this moved no slack at either
corner, and the excepted endpoints fell from 7,592 to 7,582.

The table below is from ``make exceptions`` on run 025's routed base with
its routed extraction, at the slow corner. The fast corner gives the same
endpoints. Setup counts are for ``set_max_delay`` and hold counts for
``set_false_path -hold``.

========  =====================================  =========  ================================  ==========================================
Mode      Exception                              Endpoints  What it covers                    Why it is true
========  =====================================  =========  ================================  ==========================================
func      ``scan_in`` bound, one core period     8 setup    the first scan flop's SCD of      ``scan_en`` is held at 0, so these paths
          and no hold check                                 each chain                        carry no data; the shift mode times them
func      ``scan_out`` bound and no hold check   8 setup    the eight ``scan_out`` ports      read only in shift, which times them
func      ``rst_n`` bound and no hold check      2 setup    RESET_B of the two reset          specification, section 7.2; the reset
                                                            synchronizer flops                crossing of sign-off proves the scheme
func,     first synchronizer stages, both        2 + 2      D of the four first stages        two-flop ``gsq_sync``; sign-off's
shift     directions                             each                                         synchroniser scheme
func,     ``config_hold_*`` into ``clk_core``    33 each    ``core_budget``, ``core_enable``  crossing-data assertion
shift                                                                                         ``config_hold_stable`` (make parser-sva),
                                                                                              which the planted fault
                                                                                              ``crossing_hold_in_reset`` makes fail
func,     ``status_hold_*`` into ``hclk``        57 each    ``host_list_cycles``,             crossing-data assertion
shift                                                       ``host_latency_max``, STATUS      ``status_hold_stable``; every capture goes
                                                            events, busy, ready, ``irq``      through ``status_capture``
shift     ``rst_n`` bound, 40 ns, no hold        3,585      RESET_B of the core flops and     the tester changes ``rst_n`` only with
          check                                  setup      the status holding register's     both clocks stopped; not narrowed, since
                                                            D pins behind its load enable     the 56 D pins would then have no check
========  =====================================  =========  ================================  ==========================================

No sign-off exception lies inside one clock, and the constraints hold no
multicycle path. The flow reads the functional SDC without the sign-off
case analysis, and there a bound of 40 ns from ``scan_en`` covers 3,757
endpoints inside ``clk_core`` and ``hclk``. It rests on the tester's word
that ``scan_en`` changes only with the clocks stopped, and no check of the
project changes ``scan_en`` with the clocks running. It is listed as open.

7. The surviving control mutant
===============================

The mutant that leaves ``u_outq.capture_valid_q`` without its reset still
survives. Without the reset, the flop's next value is ``read_pending_q |
(capture_valid_q & ~output_free)``. During a core reset ``read_pending_q``
is 0 and ``rast_valid`` is 0, so ``output_free`` is 1 and the first clock
edge in reset clears the flop. *Loganberry-GSQ Interface*, section 2.3
Resets, requires every reset to be held low for at least 4 cycles of
``clk_core`` and 4 of ``hclk`` with both clocks running. While the reset
is low, ``dma_ready``, ``rast_valid`` and ``rast_data`` are held by their
own asynchronous resets, so the flop's value cannot reach a port before it
is cleared. No legal port sequence shows the mutant, and it stays listed.

8. Bench and mutants of release 1.1
===================================

The patched bench was run on the RTL of 18d9bcd (a design description
with the frozen RTL and the patched bench, ``signoff run --only
design,bench``) and failed all 12 runs, as it must. Two of the failing
lines are given below.

.. code-block:: text

   BENCH FAIL at 181000 ps, core edge 24: register 000 read 47535101, expected 47535102 under mask ffffffff
   %Error: gsq_ahb_sva.sv:103: Assertion failed in gsq_tb.u_ahb_sva.a_unmapped_error: no ERROR for a transfer outside the register map

On the patched RTL all 12 runs pass, and so do the parser and
crossing-data assertions and the four-state check. Coverage is 100% of
lines and 99.7% of branches, and the mutants check passes with 100% of 30
and 95% of 20. Its default draw holds no mutant of the new logic, so the
draws of other seeds were searched. Seeds 1, 2, 5 and 10 each pass and
together hold seven mutants of the ERROR logic (``error_second`` inverted
or stuck in ``hresp``, ``hreadyout`` stuck at 0, the flop inverted,
``data_unmapped`` inverted), and every one was caught. ``make mutants-r11``
runs those four draws. Seed 2 also showed a survivor next to the new
logic, ``data_offset[7]`` stuck at 0 in the LAT_MAX read decode. The bench
now reads one offset bit away from each register, and from LAT_MAX while
it holds a latency, and the mutant is caught. Seed 6 fails the 85% bar with
five survivors, all in release 1.0 logic, and seed 9 passes with no
margin. Both are listed.

9. What failed or was not checked
=================================

* ``make signoff`` as a whole was not run here. Its parts ran one by one
  in the same clone, from the commits of section 1.
* The figures of ``signoff/gsq_eco.toml`` were recorded by a run that
  failed on its planted faults (a fixture bug); the faults passed alone
  afterwards, and the whole configuration was not run again.
* The exception table of section 6 comes from the routed base, before the
  closing round, which added three hold buffers. Sign-off's count on the
  closed base is the same, 7,582.
* No release run of release 1.1 was made.
* The seed 6 draw of the mutants fails its bar with five survivors in
  release 1.0 logic, and seed 9 passes with no margin. The default draw,
  which sign-off runs, passes on both releases.
* The flow's 40 ns bound on ``scan_en`` (section 6) is not covered by any
  check that changes ``scan_en`` with the clocks running.
* The spares are not listed under ``[[allow]]`` (section 2).
