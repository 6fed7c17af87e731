==========================
014 First timing ECO round
==========================

The first ECO round at 7.273 ns ran on the routed base of run 011 (RTL
18d9bcd), in a variant of its own, with ``flow/eco/eco_timing.tcl`` at 8
threads. The base's sign-off extraction came from ``signoff run
signoff/gsq.toml --only timing``. The ECO database was timed with a
sign-off extraction of itself, under a trial configuration that named the
ECO database, set the period to 7.273 ns and compared the base under
``[frozen]``. That trial configuration became ``signoff/gsq_eco.toml``.

1. Repair on a routed database
==============================

The first attempt called ``repair_timing``. On a routed database it
switches to the router's parasitics, and buffering then needs global routes
that the base no longer holds, so every buffering move failed:

.. code-block:: text

   makeBufferedNet failed

It resized 15 cells and reached -0.017 ns. The round now calls the
resizer's setup and hold repair below the command, with changed nets
estimated by placement and every other net kept on the sign-off
extraction. This uses an interface of the installed OpenROAD and is marked
as a workaround in the script.

The worst paths at 7.273 ns all started at ``rast_ready``, where ``_43607_``
(``sg13g2_nand2_2``) drove 0.326 pF with a 1.6 ns slew. The round added one
``sg13g2_buf_8`` there, and resized, moved and removed nothing.

2. Result
=========

The figures of the round are listed below, in ns, from ``make
routed-report`` on the sign-off extraction of each database.

================  =========  =========  ========  ==================
Database          setup WNS  setup TNS  hold WNS  endpoints < 0.30
================  =========  =========  ========  ==================
base, slow        -0.043     -0.175     0.329     163
ECO, slow         0.115      0.000      0.336     16
base, fast        2.548      0.000      0.096     0
ECO, fast         2.548      0.000      0.101     0
================  =========  =========  ========  ==================

One instance was touched against the cap of 1,576 (4% of 39,407), and the
sign-off's frozen check gave the same count. Detailed routing ended with no
violation and the antenna check with none. The sign-off checks equiv,
placement, macros, grid, routing, antenna, drc, lvs, clocks, sdc, slack,
corners and parasitics passed on the trial configuration. The round took
4 min 38 s and the final steps 2 min 14 s, and a second run of the script
gave the same netlist, DEF and SDC.

3. Open points
==============

The router reroutes about 117 nets in each round, 73 of them clock nets,
because its first pass on the unchanged base reports 616 Metal1 and Metal2
spacing markers at clock-buffer pins. The clock cells and connections are
unchanged, the skew moved from 0.650 to 0.640 ns, and the cause was not
found. The electrical check still failed on the three ``u_vpos0`` bit-mask
pins of run 011, which the base of run 013 no longer has. Power, IR drop,
crossings, structure, the bench, gate simulation and the project's own
checks were not run on the trial database.
