=========================================
Loganberry-GSQ Design Review
=========================================

1. Review
=========

The plan of Loganberry-GSQ was reviewed against *Loganberry-GSQ Statement of
Work* before any design work, by reviewers who had no part in it. They worked
concrete cases through the plan in four areas: ordinary operation, limits,
errors and mode changes, and the budgets. They reported only faults that they
could show, each with its failing case. Cases R1 to R12 are their findings,
and the plan was fixed before the specification was written. Cases S1 to S5
were found in the specification afterwards and fixed there.

The findings are listed below. Section numbers in the fix column refer to
*Loganberry-GSQ Specification* unless another document is named.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The parser read one word a cycle ahead of decode. DRAW 0,3 followed by
       DRAW 3,3 gave the second draw a latency of 30 cycles from its read.
       DRAW, load, DRAW gave about 33 and POP, DRAW gave 28 to 29, against
       the bound of 27.
     - blocking
     - The command read stalls with decode. A word behind a held or
       multi-cycle command is read again, so that it decodes in the first
       cycle that the hold allows. Edge 0 is that read, and LAT_MAX and the
       bound assertion count from it (sections 6.2 and 8.3).
     - test=b2b with back-to-back draws of 1, 3 and 256 vertices, with and
       without a load, PUSH or POP between them, ``rast_ready`` high, under
       the port assertions and the bench's own count of every draw, and
       ``FIGURE draw_latency`` (25). Run and passed at commit 7b298c9. The
       parser-boundary assertion runs in every bench run through
       scripts/run_parser_sva.sh, outside sign-off, and passed at the same
       commit.
   * - R2
     - The lanes are shared between vertices on a four-cycle schedule, but
       the walker issued whenever a credit was free. A rasterizer that took
       one vertex every five cycles returned credits five cycles apart, and
       the third normal-transform slot of one vertex fell on the light-term
       slot of the vertex before it.
     - serious
     - A free-running slot counter of 16 / LANES cycles. The walker issues
       only at a slot boundary (sections 6.3 and 8.1).
     - test=fifth with a rasterizer that takes one vertex every five cycles
       after the queue has filled, and test=b2b with 1-vertex draws decoded
       5, 6 and 7 cycles apart. Run and passed at commit 7b298c9.
   * - R3
     - Vertex arrays were loaded one array word per command word, 5 words a
       vertex. Reloading 256 vertices took 1,280 cycles against a walk of
       1,024, about 9 cycles a vertex, while the rate measured inside a
       draw still read 4.0.
     - serious
     - Block loads of a header followed by raw array words, two colors to a
       word, 2.5 words a vertex (section 5.4). The stated throughput is the
       engines' rate within unstalled draws, and the workload also reports
       its overall rate.
     - test=workload with resident arrays, state changes and block reloads,
       printing ``FIGURE vertex_cycles`` (4.000) and ``FIGURE
       list_vertex_cycles`` (4.469). Run and passed at commit 7b298c9.
   * - R4
     - LANES = 3 rounds 16/3 up to 6 cycles a vertex, 12.5% slower than the
       accepted 16 / LANES.
     - minor
     - LANES is 2 or 4. The throughput of 4.0 cycles a vertex requires four
       lanes (section 1).
     - Trial synthesis at LANES 2 and 4, recorded in runs/ as run 001 at
       commit d269341: 20,106 and 29,521 logic cells.
   * - R5
     - ``hresetn`` was released through a two-flop synchronizer. AHB-Lite
       releases its reset synchronously, so a transfer in the first or
       second cycle after the release was lost while ``hreadyout`` stood
       high.
     - blocking
     - The ``hclk`` domain takes ``hresetn`` directly, timed as an AHB-Lite
       input with recovery and removal checks. The reset synchronizer and its
       test bypass serve ``rst_n`` only (sections 7.2 and 15.4).
     - test=reset_ahb with a write, and reads of ID, STATUS, LAT_MAX and
       LIST_CYCLES, in the first cycle after ``hresetn`` rises,
       test=reset_both with a read of ID there, and test=reset_sweep. Run
       and passed at commit 7b298c9.
   * - R6
     - After BUDGET = 20,000 had reached the core, a pulse of ``rst_n`` alone
       cleared the core's copy while AHB still read 20,000, so a list of
       30,000 cycles raised no overrun.
     - serious
     - The first configuration transfer after the core reset sends CTRL and
       BUDGET again, and ``dma_ready`` stays low until it has been captured.
       The minimum reset length covers the handshakes between the clocks
       (sections 6.1, 7.2 and 7.3).
     - test=reset_core with ``rst_n`` alone after a BUDGET write and then an
       overrun list, and test=reset_sweep at the minimum length, from random
       start states and in each cycle of a transfer between the clocks. Run
       and passed at commit 7b298c9.
   * - R7
     - END_LIST was decoded one cycle after a 256-vertex draw, about 1,040
       cycles before the draw's last vertex left. The list's budget missed
       its longest part, and the next list was charged instead.
     - serious
     - END_LIST completes only when the list's last vertex has been accepted
       at the rasterizer port, and the count runs from the list's first read
       to that point (sections 5.6, 6.2 and 6.4).
     - test=budget with a list that ends in a 256-vertex draw and a budget
       that only the full list exceeds. Run and passed at commit 7b298c9.
   * - R8
     - Channel N held about 20,300 um\ :sup:`2` of cells (225 flops, 412 tie
       cells, about 150 hold cells). At 52% that needs 50 um of rows along
       784 um, more than a 60 um channel holds after its halos.
     - serious
     - Shared tie cells with a fanout of at most 8, channel N at least 90 um
       wide with 5 um halos inside it, and a floorplan generator that counts
       the channel's cells (section 13).
     - First placement, run 005 at commit d269341: channel N holds 1,433
       cells at 42.0% of its rows, with a largest 20 um bin of 86.3%, and
       the density map is in runs/. Full design with channel N at 90 um,
       runs 013 to 018: global route with no overflow on any layer and
       detailed route with no violation, and the congestion map of run 016
       is in runs/.
   * - R9
     - The south band reached the core only through a 131 um opening east of
       row S2. It carried about 370 nets (queue buses, AHB crossings, scan),
       72% to 114% of the routing capacity there, with ``gsq_ahb`` 3 mm from
       the parser.
     - serious
     - A vertical channel at least 150 um wide between ``u_vpos0`` and
       ``u_vpos1``, and a gap below it between ``u_ptq0`` and ``u_ptq1`` that
       holds ``gsq_ahb`` and the south pins. Channel S opens to the east edge
       (section 13).
     - Trial global route on the placed design, run 005 at commit d269341:
       no overflow on any layer, with the congestion map in runs/. Full
       design with the vertical channel at 150 um, runs 013 to 018: no
       overflow at global route and no violation at detailed route. The
       channel's detours set the clock arrival of channel S, which now has
       a clock root of its own at the channel's opening (run 015). The
       pin-side check of scripts/check_floorplan.py passed on every final
       layout of those runs.
   * - R10
     - Drawn with 20 um halos on every inner face, the first outline of
       1,740 x 1,090 um gave 55.4% utilization of the free area, not 52%.
     - minor
     - The generator counts every halo and channel that it draws and derives
       the outline. The planned outline is about 1,780 x 1,110 um
       (section 13.1).
     - The utilization check of scripts/check_floorplan.py on the placed
       design, run 005 at commit d269341: 52.6% against 52 +/- 1.5. The
       outline is 1,741.44 x 1,088.64 um, set by the macro rows. From a
       clean checkout, runs 013 to 018: 52.1% at global placement, the
       same in CI.
   * - R11
     - The step from 7.575 to 7.273 ns takes 0.292 ns from every
       register-to-register path. A base repaired to zero slack leaves about
       360 endpoints of the equal-depth lane paths within 0.29 ns. At a few
       edits each the ECO needs 1,000 to 1,500 instances against its cap of
       4%, about 1,320.
     - serious
     - The base flow repairs setup with a margin of 0.30 ns through
       placement, clock tree synthesis and global route, and the base is
       signed off at 7.575 ns. The RTL is pipelined for 137.5 MHz
       (sections 15.6 and 16).
     - Placed slack at 7.575 and 7.273 ns, run 006 at commit 776a48f (table
       of runs only): 0.334 ns and 0.032 ns, with 113 endpoints under
       0.30 ns. On the signed-off base, runs 017 and 018: +0.431 ns and
       +0.194 ns at sign-off's extraction, with 11 endpoints under 0.30 ns
       at 7.273 ns, whose fan-in cones hold 2,711 cells (184% of the cap of
       1,475) and whose worst paths hold 159 (10.8%). The ECO round touched
       no instance. With the locked uncertainty of 0.228 ns at both periods
       the step costs 0.302 ns, not 0.292 ns.
   * - R12
     - The SRAM supply pins do not run the full macro height. VDDARRAY!
       covers only the 73 um farthest from the pin edge (18.9 um on
       ``u_mvstack``), and MX flips the bands. Metal5 straps at a pitch set
       by IR drop can miss a band, and the check that every supply pin
       reaches the grid fails.
     - minor
     - The Metal5 straps of the macro grid are placed per instance and
       orientation, with a strap over each supply band (section 14.2).
     - The flow's check_power_grid after detailed placement, run 005 at
       commit d269341: every SRAM supply pin connected. The grid and macros
       checks of sign-off passed in every whole run, runs 010, 011, 013,
       015 to 018, with a static drop of 0.15% in run 018.
   * - S1
     - MVP elements in Q7.12 gave translations of only plus or minus 128,
       while positions reach 32,768. Scaling the matrix to fit loses
       precision. A 10-degree rotation with a translation of 20,000 and
       x = 10,000 ended 152 units wrong.
     - serious
     - The translation column is stored as 24-bit Q15.8 and multiplied by
       the constant 1.0 on the lane's 20-bit input. The state grows to 576
       flops (sections 3 and 4.1).
     - test=state with translations across the position range, each vertex
       compared with the model. Run and passed at commit 7b298c9.
   * - S2
     - After a core reset in mid-list, the rest of the old list, raw array
       words among them, would be decoded as commands.
     - serious
     - An integration rule. After a core reset the DMA restarts at the first
       word of a list (section 7.2, and *Loganberry-GSQ Interface*,
       section 3.6).
     - test=reset_core with a core reset inside a block load, followed by a
       restarted list. Run and passed at commit 7b298c9.
   * - S3
     - After an AHB reset alone, the core kept a configuration that AHB no
       longer showed.
     - serious
     - The configuration transfer runs continuously, so the reset values
       reach the core (sections 7.2 and 7.3).
     - test=reset_ahb with ``hresetn`` alone after a BUDGET write. Run and
       passed at commit 7b298c9.
   * - S4
     - A command buffer could be refilled before its last word, held behind
       a multi-cycle command, had been read again.
     - serious
     - A buffer returns to the DMA side only when its last word has been
       decoded and needs no further read (section 6.1).
     - test=bufend with a 256-vertex DRAW in word 254 and a state load in
       word 255 while the other buffer is full. Run and passed at commit
       7b298c9.
   * - S5
     - An asynchronous reset could change the held data of a transfer between
       the clocks while the other clock captured it.
     - serious
     - Holding registers without reset, loaded only while their side is out
       of reset, no request is pending and the acknowledge is low (section
       7.3). The first RTL loaded them during a reset of their side, because
       the reset clears the request at once while the far synchronizer still
       shows it. The bound assertion below found that in 4 of 12 runs, and
       the load is now held during the reset.
     - test=reset_sweep across transfers between the clocks, and the bound
       assertion that held data is stable whenever the far synchronizer
       shows the request, run in all twelve runs by
       ``scripts/run_parser_sva.sh``. Both passed at commit 18d9bcd.

The names of the form test=NAME are the runs of the top-level testbench
``gsq_tb``, each selected by the plusarg ``+test=NAME``. All twelve runs were
run at commit 7b298c9, on the RTL of commit 3f84593, by the bench check of
``signoff run signoff/gsq.toml --only lock,design,bench`` and again by
scripts/run_parser_sva.sh with the parser-boundary assertion bound, and all
passed. The flow runs are recorded in runs/, and the run numbers above refer
to its records.

2. Cases found sound
====================

The reviewers also worked the cases below and found them sound.

* The macro sizes and their area of 659,061 um\ :sup:`2`, the stack of eight
  levels of eight words and the 128-bit output word.
* The periods, the uncertainties and the port budgets.
* The SRAM read path to a capture register at the macro pins, with about
  1.6 ns to spare at 7.273 ns, and the decode and enable fanout of a state
  load to about 15 clock gates, about 3.1 ns.
* A two-stage 24 x 20 multiply-accumulate within the spare edges of the
  latency bound.
* The north rows west of the keep-out and the pin counts on each edge.
* The static IR drop between straps, and the 4% ECO budget if the base has
  margin at 7.273 ns.

The sign-off configuration needs its reset crossing entries for the ``func``
mode only, with entries of their own for ``shift``, because the reset bypass
of ``shift`` is not the functional reset scheme.

3. Review of release 1.1
========================

The spare cells, the change in metal only and the ERROR response of release
1.1 were reviewed in the same way, against the statement of work, the
specification's sections 13.8 and 16 and the interface document's sections
on the AHB-Lite slave, after the first build of the four revisions (run 025)
and before its figures were read. The review simulated ten bus cases on the
patched RTL and found them as specified. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - ``hreadyout`` is now logic, and the bus returns it as ``hready``,
       which enables the address phase. The locked budgets give the output
       5.0 ns of external delay and the input 5.0 ns, so a design whose
       ``hreadyout`` arrives at 4.7 ns passes sign-off and leaves the bus
       0.3 ns to return it.
     - medium
     - No change of the budgets, which are the specification's. The
       measured arrival is given to the chip team with the time left for
       the bus (*Loganberry-GSQ Interface*, section 10.2).
     - Run 025, 132 MHz release 1.1 with its sign-off extraction, slow
       corner: ``hreadyout`` at 2.31 ns and ``hresp`` at 2.91 ns after the
       ``hclk`` edge, 0.57 ns of clock insertion included.
   * - T2
     - The first change of one decode term and one state bit used 15 spares
       from three clusters, not one, and took the only buffer and mux2 of
       the two clusters beside the slave. A later change of the slave finds
       no mux2 or buffer within about 120 um.
     - medium
     - The specification's claim that such a change fits in one cluster is
       corrected. The base layers of both revisions are made, so the mix
       and the count stay. A richer mix in the S1 gap and channel S is
       left to the next base.
     - The metal stage stops with "no free spare of CELL left" when a cell
       runs out, seen on a base without spares.
   * - T3
     - The change adds a scan link between two chain-7 flops and loads on
       ``data_offset``, ``data_phase``, the reset and enable nets, and can
       leave an antenna on a long new net, while no cell may be added.
     - medium
     - Hold of the new links, fanout and slew are judged by sign-off in
       both modes and at every corner. The stage stops if antenna repair
       would add a diode, since it fails on any added cell.
     - Run 025: both changed revisions passed slack (hold +0.052 ns at the
       fast corner, chain-7 links +0.182 ns in the stage's own report),
       electrical and antenna; no antenna violation after the change.
   * - T4
     - The metal-only XOR accepted a change on TopMetal1, which carries the
       grid, and on TopMetal2, which is the chip's.
     - low
     - ``gds_xor.py --metal-only`` allows Metal1 to Metal5 and Via1 to Via4
       only. The metal round also compares every supply shape with its
       start (``scripts/check_eco_cap.py``).
     - On run 025's layouts a TopMetal2 box added to the changed GDS makes
       it fail, and the changed layout itself passes. Run 023's closed and
       ECO layouts, which differ by added cells, fail on Activ, GatPoly and
       Cont.
   * - T5
     - The spares were checked only up to global route, not on the
       databases that the change starts from, and the 137.5 MHz change had
       no figures.
     - low
     - ``make spares-check`` runs on both signed-off base databases in
       ``make signoff``. The specification gives the change on both.
     - Run 025: all 726 spares unchanged, fixed and held on the closed base
       and the 137.5 MHz base.
   * - T6
     - The router may move wires of nets that the change did not touch, so
       "only the touched nets" cannot be taken for granted.
     - low
     - Sign-off's frozen check counts the rerouted nets, and the clock and
       port-skew checks run again on each changed revision.
     - Run 025, 132 MHz: 43 nets touched, 44 rerouted by sign-off's count,
       port skew 0.169 ns against the base's 0.170 ns.
   * - T7
     - The specification listed no scan shift or four-state check for the
       changed revisions.
     - low
     - ``make signoff`` runs the scan shift on each changed database with
       its own chain report, and the four-state check on the patched RTL.
     - Run 025: SCAN PASS with chain 7 at 149 flops, XCHECK PASS.

4. Review of the clock and power plan of release 1.2
====================================================

The diagnosis of the base's power and the plan of release 1.2 (record 027,
sections 1 to 4, as first written) were reviewed against the statement of
work alone, before the first implementation. The review checked the plan's
arithmetic, the kit's Liberty figures and the tree builder's options, and
read no run data. Its findings are listed below, with the change that each
brought and the trial or run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - Every trial widened the spread, and the plan balances again on the
       placement estimate, which record 021 names as a cause. The spread
       grew by about 0.29 ns from the placement estimate to sign-off, so
       0.40 ns at sign-off needs about 0.11 ns at the estimate.
     - high
     - The slow corner's estimates of the clock reports carry the wire
       scaling of the repairing stages. The subtrees are balanced in two
       passes after the tree and once more on the global-route estimate,
       where chain cells are added or taken out.
     - Trials C4 and C5 (record 027, section 5). Run 029: 0.574 ns on the
       routed base at sign-off, where 99% of the registers lay within
       0.40 ns, so the closing round now trims the arrivals on the
       extraction: 0.344 ns, which passes ``make clock-check``. Run 033:
       0.376 ns. Run 035: 0.329 ns. Run 036: 0.334 ns.
   * - P2
     - The 105 ps sizing target had no measured gap to the extraction, and
       no command of the tree builder holds a slew target.
     - high
     - The gap was measured on run 026: the clock pins' slew at sign-off
       reads at most 1.14 times the placement estimate at the 99th
       percentile and 1.24 times the global-route estimate. The targets
       are 130 ps after the tree and 120 ps at global route, held by
       scripted sizing in both stages.
     - Record 027, section 6. Trial C5: no clock pin over 150 ps at the
       placement estimate. Run 032: 42 pins over 150 ps at sign-off, at
       the outputs of three clock gates, which have one size, below them,
       and behind the trim's cells. The closing round now repairs the
       slews on the extraction (record 032, section 3). Run 033: 2 pins
       over, at 0.155 and 0.154 ns. The round now splits a net's far loads
       by direction (record 034). Run 035: no pin over, worst 0.144 ns,
       in all four revisions. Run 036, with the pins at release 1.1's
       places: 1 pin at 0.168 ns behind a split buffer that the legalizer
       put beside a macro row. The buffer now goes to the row's open end
       (record 036): 0.137 ns in a trial. Open until a whole run passes.
   * - P3
     - Sizing down raised the insertion delay from 2.22 to 3.07 ns, which
       costs the enable paths of the clock gates and the derated
       non-common clock paths.
     - medium
     - The tree is built of ``sg13g2_buf_4`` and only ever sized up. No
       stage is ``sg13g2_buf_2`` except the balance chains.
     - Trials C4 and C5: setup +0.208 and +0.162 ns after the tree
       against +0.153 ns for run 026's base. Run 029: latency 2.935 ns
       against 2.198 ns, and setup at 7.575 ns +0.030 ns against +0.374 ns,
       on the port path of P11. Run 032, with the detour buffers of P11:
       setup +0.320 ns at 7.575 ns and +0.139 ns at 7.273 ns.
   * - P4
     - Nothing checks the 137.5 MHz ECO's headroom or the ECO revision's
       power.
     - medium
     - The power recovery step, which took slack at 7.273 ns, is left out.
       The ECO revision's power is measured by sign-off.
     - Run 029: the ECO round undid 38 resizes that legalization had
       moved and stopped, so the 137.5 MHz revisions were not made. Run
       032: the base meets 7.273 ns by +0.139 ns with no ECO change, at
       397.7 pJ a cycle. Run 033: +0.167 ns after an ECO round of 14
       hold buffers, at 398.2 pJ. Run 035: +0.165 ns after 16 hold
       buffers, at 398.47 pJ. With the pins at release 1.1's places the
       round ends at -0.061 ns, since it undoes the resizes that
       legalization moved (record 036, section 4). Open.
   * - P5
     - The SRAM chain saving was counted inside trial B1's sizing too, and
       B1 also widened the leaves.
     - low
     - The savings are taken from trials that carry one set of changes
       each, and from sign-off's power of the implementation.
     - Record 027, section 5.
   * - P6
     - The balance chains cost 0.35 to 0.7 mW, not 0.1 mW.
     - medium
     - Counted as a cost. The chains are ``sg13g2_buf_2``.
     - Trial C5: 95 chain cells after the tree. Run 029: about 0.3 mW of
       sign-off's power in balance and trim chains.
   * - P7
     - Hold at the fast corner and in shift mode is not assessed, and a
       tree balanced at the slow corner drifts at the fast one.
     - medium
     - Hold is repaired again after the balance at global route.
     - Run 029: hold +0.045 ns at the fast corner in both modes, 1,114
       hold buffers against 889.
   * - P8
     - The 0.3 mW from smaller placement margins assumes that every buffer
       not needed for fanout goes.
     - low
     - The placement buffers come from timing-driven global placement,
       which the margins of the resize step do not reach.
     - Trial C1: 4,515 placement buffers, as in run 026.
   * - P9
     - Power recovery has no trial behind it.
     - medium
     - Tried in trial C1 at global route, judged at 7.273 ns: 995 cells
       downsized, and the logic's estimate moved by 0.02 mW. The step is
       left out.
     - Record 027, section 5. Run 029's sign-off: 406.7 pJ against 383 pJ.
   * - P10
     - The stage table counts 1,121 or more gated registers at stage 11 or
       deeper, against the text, and leaves out the ``hclk`` tree.
     - low
     - The text is corrected. The clock check reads every ``hclk`` pin
       too.
     - Record 027, section 2.2. The clock check on every revision.
   * - P11
     - The port budgets count from the mean arrival, and the ``rast_ready``
       path into ``u_parser`` is left open.
     - medium
     - Judged on the implementation's port paths.
     - Run 029: the worst setup path at 7.575 ns runs from ``rast_ready``
       into ``u_parser.track_count[3]``, whose clock arrives 0.26 ns before
       the register mean, through a gate that drives 257 fF round an SRAM.
       The flow now puts a buffer beside the driver of each such detouring
       net at global route (record 031): +0.133 to +0.892 ns on that path.
       Run 032: +0.139 ns at 7.273 ns.
   * - P12
     - The shortfall is sent to the pending list before any attempt.
     - medium
     - The plan names further levers and tries them: clock gates inserted
       by synthesis (trial G).
     - Record 027, section 5. Three attempts missed the goal: runs 029
       (406.7 pJ), 030 (401.8 pJ) and 032 (398.1 pJ). Gates behind the
       RTL's gates were tried and stopped (record 031). The goal is on the
       pending list with run 032's figure.
