====================================
010 Third routed base: run of record
====================================

The base was rebuilt from synthesis with the RTL of commit 18d9bcd, which
holds the crossing holding registers during their side's reset, and the flow
of commit 8013e36 (wire estimate scaled to the sign-off extraction, hold
margin 0.15 ns, buffered scan outputs, the AHB slave's constant and unread
ports listed). The GDS was written at 10:43, and a whole
``signoff run signoff/gsq.toml --record`` took 11 min 34 s on it. Its
verdict:

.. code-block:: text

   SIGNOFF FAIL gsq (not signed off): 27 passed; failed: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

1. What passed
==============

Every check but two passed, among them design, bench, coverage, mutants,
gatesim, size, structure, equiv, rtl, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions and goals. The main figures are listed below.

==============================  ============================================
Figure                          Value
==============================  ============================================
setup slack, slow corner        -0.255 ns (1 of 8,056 endpoints)
setup slack, typical, fast      +1.954 ns, +2.710 ns
hold slack, fast corner         +0.087 ns (slow +0.316, typical +0.190)
clock latency and skew          2.064 ns and 0.686 ns at the slow corner
port skew                       0.375 ns
clock slew, typical             118 ps
placed cells, cell area         39,308 cells, 587,795 um2
utilization of the core         65.8% with the macros
wire length                     1,936 mm, 254,056 vias
power on the workload           57.8 mW (clock 11.2 mW, macros 13.9 mW)
static IR drop                  0.10% (1.25 mV)
DRC, LVS, router markers        0, clean, 0
==============================  ============================================

2. What failed
==============

The two failing checks gave these lines.

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C: -0.2548 ns (at least 0),
                      u_outq.assembly_valid_q$_DFF_PN0_/Q to u_outq.u_ptq1.u_macro/A_MEN
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 4 pins over;
                      worst _46897_/Y 346.8 fF (at most 300), _46894_/Y 343.9 fF

The setup path leaves ``u_outq.assembly_valid_q`` with 301 fF on its output
(1.69 ns) and passes ``sg13g2_buf_2``, ``sg13g2_inv_1`` and two
``sg13g2_buf_1`` cells that each drive 189 to 255 fF, on its way to the
memory enables of both queue memories. Long nets on weak cells again carry
the miss, as in run 009. The capacitance misses are four nets of the same
kind. Both stand in ``signoff/pending``.

3. Not run
==========

The routed slack at 7.273 ns and the count of instances in the cones of
endpoints under 0.30 ns of slack (design review R11) were not made on this
database. ``make signoff`` was not run from a clean checkout.
