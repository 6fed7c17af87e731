============================================
022 Hand-off timing models against the block
============================================

1. Comparison
=============

The hand-off Liberty model of each corner was compared with the block's own
timing of the same ports, on the databases and sign-off extractions of run
018. The models were written by ``make views VARIANT=closed`` with the view
script of that run's commit, and for the ECO revision by the same target with
``VARIANT=eco137``, the ECO extraction and ``GSQ_CORE_PERIOD=7.273``.

``scripts/compare_liberty.py`` reads the model with its own Liberty parser
and runs ``scripts/compare_liberty.tcl`` in OpenROAD on the database, the
corner's cell libraries, the SPEF and the functional SDC, with
``SIGNOFF_MODE=func`` as the view script sets it. The SDC is read without
its port budgets, since an input delay set against a reference pin cannot be
unset. Each input is launched at 0 ns by each clock in turn, and for every
check captured by that clock the setup figure is the data arrival minus the
capturing pin's clock arrival plus the setup time, and the hold figure is
the clock arrival minus the data arrival plus the hold time. The worst over
the checks is kept for a rising and a falling input. The clock-to-output is
the arrival at each output from a clock edge at the clock port, at the
SDC's 20 fF, latest and earliest. The insertion figures are the earliest
and latest rise of each clock at its registers.

The block is timed in two views. The ideal view has no on-chip variation
derates, as the model writer takes it. The derated view keeps the SDC's 5%
derates. The model's clock-to-output is read from its table at 20 fF plus
the pin's own capacitance, which is how a chip timer looks it up. This
lookup was checked once by timing a wrapper of the slow model in ``sta`` with
propagated clocks, which gave 3.6202 ns from ``clk_core`` to ``rast_valid``,
the parser's figure.

2. Results
==========

2.1 Base revision
-----------------

Every figure that the model carries agreed with the ideal view within its
tolerance at all three corners (``PASS  831 model figures within their
tolerance of the block's own``). The table below gives, at the slow corner,
the model minus the block over the ports of each interface, smallest and
largest, in ps.

   ===========  =================  =========  =====  =================  =================
   Interface    Figure             Clock      Ports  Ideal (ps)         Derated (ps)
   ===========  =================  =========  =====  =================  =================
   ahb          clock_output_max   hclk       32     -1.2 / +0.1        -189.8 / -150.2
   ahb          clock_output_min   hclk       32     +1615.6 / +2411.0  +1684.3 / +2475.5
   ahb          hold               hclk       49     +0.0 / +0.0        -71.6 / -42.0
   ahb          setup              hclk       49     +0.0 / +0.0        -95.6 / -46.3
   clocks       insertion_max      clk_core   1      +0.0 / +0.0        -130.5 / -130.5
   clocks       insertion_max      hclk       1      +0.0 / +0.0        -28.4 / -28.4
   clocks       insertion_min      clk_core   1      +0.0 / +0.0        +65.8 / +65.8
   clocks       insertion_min      hclk       1      +0.0 / +0.0        +25.4 / +25.4
   dma          clock_output_max   clk_core   1      +0.1 / +0.1        -135.1 / -135.1
   dma          clock_output_min   clk_core   1      +0.1 / +0.1        +135.1 / +135.1
   dma          hold               clk_core   66     +0.0 / +0.0        -175.0 / -130.2
   dma          setup              clk_core   66     +0.0 / +0.0        -240.1 / -130.2
   interrupt    clock_output_max   hclk       1      -0.6 / -0.6        -55.0 / -55.0
   interrupt    clock_output_min   hclk       1      -0.6 / -0.6        +53.8 / +53.8
   rasterizer   clock_output_max   clk_core   129    -14.6 / +0.0       -190.7 / -137.0
   rasterizer   clock_output_min   clk_core   129    -14.5 / +0.1       +136.5 / +190.2
   rasterizer   hold               clk_core   1      +0.0 / +0.0        -164.6 / -164.6
   rasterizer   setup              clk_core   1      +0.0 / +0.0        -250.3 / -250.3
   resets       hold               hclk       1      +0.0 / +0.0        -106.0 / -106.0
   resets       setup              clk_core   1      +0.0 / +0.0        -116.4 / -116.4
   resets       setup              hclk       1      +0.0 / +0.0        -192.7 / -192.7
   scan         clock_output_max   clk_core   7      -0.9 / -0.4        -189.5 / -133.8
   scan         clock_output_max   hclk       1      -0.3 / -0.3        -55.7 / -55.7
   scan         setup              clk_core   7      +0.0 / +0.0        -159.9 / -140.9
   scan         setup              hclk       1      +0.0 / +0.0        -55.9 / -55.9
   ===========  =================  =========  =====  =================  =================

The same comparison at the typical corner is given below.

   ===========  =================  =========  =====  =================  =================
   Interface    Figure             Clock      Ports  Ideal (ps)         Derated (ps)
   ===========  =================  =========  =====  =================  =================
   ahb          clock_output_max   hclk       32     -1.0 / -0.1        -116.7 / -91.8
   ahb          clock_output_min   hclk       32     +975.8 / +1477.9   +1018.2 / +1517.7
   ahb          hold               hclk       49     +0.0 / +0.0        -44.4 / -25.8
   ahb          setup              hclk       49     +0.0 / +0.0        -58.5 / -28.8
   clocks       insertion_max      clk_core   1      +0.0 / +0.0        -81.7 / -81.7
   clocks       insertion_max      hclk       1      +0.0 / +0.0        -17.7 / -17.7
   clocks       insertion_min      clk_core   1      +0.0 / +0.0        +40.6 / +40.6
   clocks       insertion_min      hclk       1      +0.0 / +0.0        +15.6 / +15.6
   dma          clock_output_max   clk_core   1      -0.2 / -0.2        -83.8 / -83.8
   dma          clock_output_min   clk_core   1      -0.2 / -0.2        +83.4 / +83.4
   dma          hold               clk_core   66     +0.0 / +0.0        -107.0 / -79.8
   dma          setup              clk_core   66     +0.0 / +0.0        -146.0 / -79.8
   interrupt    clock_output_max   hclk       1      -0.3 / -0.3        -33.8 / -33.8
   interrupt    clock_output_min   hclk       1      -0.3 / -0.3        +33.3 / +33.3
   rasterizer   clock_output_max   clk_core   129    -16.3 / -0.1       -115.5 / -85.6
   rasterizer   clock_output_min   clk_core   129    -16.3 / -0.0       +83.4 / +114.6
   rasterizer   hold               clk_core   1      +0.0 / +0.0        -100.2 / -100.2
   rasterizer   setup              clk_core   1      +0.0 / +0.0        -153.3 / -153.3
   resets       hold               hclk       1      +0.0 / +0.0        -64.5 / -64.5
   resets       setup              clk_core   1      +0.0 / +0.0        -72.1 / -72.1
   resets       setup              hclk       1      +0.0 / +0.0        -119.0 / -119.0
   scan         clock_output_max   clk_core   7      -0.9 / -0.4        -115.2 / -83.1
   scan         clock_output_max   hclk       1      -0.3 / -0.3        -34.5 / -34.5
   scan         setup              clk_core   7      +0.0 / +0.0        -99.0 / -86.9
   scan         setup              hclk       1      +0.0 / +0.0        -34.7 / -34.7
   ===========  =================  =========  =====  =================  =================

The same comparison at the fast corner is given below.

   ===========  =================  =========  =====  =================  =================
   Interface    Figure             Clock      Ports  Ideal (ps)         Derated (ps)
   ===========  =================  =========  =====  =================  =================
   ahb          clock_output_max   hclk       32     -1.0 / -0.1        -74.4 / -58.3
   ahb          clock_output_min   hclk       32     +599.4 / +920.2    +627.0 / +946.3
   ahb          hold               hclk       49     +0.0 / +0.0        -29.3 / -16.8
   ahb          setup              hclk       49     +0.0 / +0.0        -39.2 / -18.9
   clocks       insertion_max      clk_core   1      +0.0 / +0.0        -54.4 / -54.4
   clocks       insertion_max      hclk       1      +0.0 / +0.0        -11.6 / -11.6
   clocks       insertion_min      clk_core   1      +0.0 / +0.0        +26.9 / +26.9
   clocks       insertion_min      hclk       1      +0.0 / +0.0        +10.2 / +10.2
   dma          clock_output_max   clk_core   1      -0.3 / -0.3        -55.1 / -55.1
   dma          clock_output_min   clk_core   1      -0.3 / -0.3        +54.5 / +54.5
   dma          hold               clk_core   66     +0.0 / +0.0        -69.2 / -51.5
   dma          setup              clk_core   66     -0.0 / +0.0        -93.2 / -51.5
   interrupt    clock_output_max   hclk       1      -0.3 / -0.3        -22.3 / -22.3
   interrupt    clock_output_min   hclk       1      -0.3 / -0.3        +21.6 / +21.6
   rasterizer   clock_output_max   clk_core   129    -17.1 / -0.1       -83.9 / -56.5
   rasterizer   clock_output_min   clk_core   129    -17.1 / -0.1       +50.2 / +72.4
   rasterizer   hold               clk_core   1      +0.0 / +0.0        -64.9 / -64.9
   rasterizer   setup              clk_core   1      +0.0 / +0.0        -99.6 / -99.6
   resets       hold               hclk       1      +0.0 / +0.0        -42.0 / -42.0
   resets       setup              clk_core   1      +0.0 / +0.0        -47.7 / -47.7
   resets       setup              hclk       1      +0.0 / +0.0        -76.3 / -76.3
   scan         clock_output_max   clk_core   7      -0.9 / -0.3        -73.0 / -55.3
   scan         clock_output_max   hclk       1      -0.3 / -0.3        -22.6 / -22.6
   scan         setup              clk_core   7      +0.0 / +0.0        -64.7 / -57.1
   scan         setup              hclk       1      +0.0 / +0.0        -23.1 / -23.1
   ===========  =================  =========  =====  =================  =================

2.2 ECO revision
----------------

At 7.273 ns the ECO revision's models passed at the slow, typical and fast
corners with the same 831 figures. The run 018 ECO round touched no instance, and
the models of the two revisions are identical byte for byte at every
corner, so their tables equal those of the base revision.

3. Causes of the differences
============================

The setup, hold and insertion figures agree with the ideal view to 0.1 ps,
because the writer takes them from the same timer and extraction and prints
them to 10 fs. The differences in the derated column are the on-chip
variation derates (0.95 early, 1.05 late) that the writer sets aside. They
make the model optimistic by 5% of the data path and of the clock path at
each port, up to 250 ps (``rast_ready`` setup) at the slow corner and
100 ps at the fast corner.

The latest clock-to-output agrees within 1.2 ps except on outputs with a
long wire between the port driver and the pin. The model's table is the
driver's delay against load, shifted by the driver's delay at the block's
own net, so the resistance of that wire does not see the external load. On
``rast_data[86]`` (372 fF of wire behind ``sg13g2_buf_8``, 0.26 ns of wire
delay) the model is 14.6 ps early at the slow corner, 16.3 ps at the typical
corner and 17.1 ps at the fast corner.

The model has one clock-to-output table, from the latest path, and a chip
timer reads it for the earliest as well. The clock_output_min rows give the
error. On the AHB read data the earliest path is 1.6 ns to 2.4 ns shorter
than the latest at the slow corner, and 0.6 ns to 0.9 ns at the fast corner,
so a hold check at the fabric would be optimistic by that much. On the DMA,
rasterizer, interrupt and scan outputs the earliest and latest paths are the
same register, and the error is below 1 ps in the ideal view.

The view script of run 018 set ``set_drive 0`` to take the SDC's input
drivers off. In OpenSTA 3.1.0 that command does not replace a driving cell
that the SDC set, which was shown on a one-buffer netlist in ``sta``, where
the input slew stayed at 31.6 ps after it. The models of run 018 and both
views of the block above therefore carry the ``sg13g2_buf_4`` at every
input. The view script now writes each model in a session of its own, in
which the SDC's ``set_driving_cell`` does nothing, and the comparison reads
the SDC without those lines, so model and block both see an ideal input.
``make views`` runs the comparison at every corner of both revisions, and
its figures for the release are in that run's record.

4. What the model does not carry
================================

The following are left out of every model, and the chip's own constraints
must supply them:

* The on-chip variation derates of the SDC (5% early and late), worth up to
  250 ps at the slow corner (section 2.1).
* Clock uncertainty (0.228 ns setup and 0.05 ns hold on ``clk_core``, 0.30 ns
  and 0.05 ns on ``hclk``), which a setup or hold figure never includes.
* Signal integrity (crosstalk), which the block's sign-off does not time
  either.
* The earliest clock-to-output, replaced by the latest (section 3).
* An input slew dependence: setup and hold are scalars, taken with an ideal
  input (run 018's models with the SDC's ``sg13g2_buf_4``).
* The exceptions inside the block. The set_max_delay bounds of ``rst_n``,
  ``test_mode``, ``scan_in`` and ``scan_out`` and of the crossings, and the
  false hold paths, are folded into plain setup and clock-to-output arcs or
  leave no arc (no hold arc on ``rst_n`` and ``scan_in``, none at all on
  ``scan_en`` and ``test_mode``, which the functional mode holds at 0).
* The internal register-to-register timing, and with it the crossings
  between ``clk_core`` and ``hclk``.
* The scan shift mode, since only the functional constraints are read.
* Power and leakage.
* Clock insertion is carried as min and max clock tree path figures
  (``clk_core`` 1.315 ns and 2.610 ns, ``hclk`` 0.508 ns and 0.568 ns at the
  slow corner) but is also folded into every arc, so a chip timer with ideal
  clocks subtracts it from the arcs.

5. Check and its tolerance
==========================

The script exits with 1 when a carried figure differs from the ideal view by
more than its tolerance, or exists on one side only. The tolerance is 1 ps
for setup, hold and insertion, which differ only by rounding, and 20 ps for
the latest clock-to-output, which covers the wire effect of section 3 (at
most 17.1 ps) and no more. A model of another corner, revision or database,
or an edited arc, exceeds it.

The check was seen to fail on a copy of the base revision's slow model in
which the rising setup constraint of ``dma_data[5]`` was changed from
-0.93458 ns to -0.83458 ns. It exited with 1 and printed the following.

.. code-block:: text

   FAIL  setup dma_data[5] clk_core rise: model -0.8346 ns, block -0.9346 ns, difference +100.0 ps, allowed 1 ps
   FAIL  1 of 831 model figures differ by more than their tolerance or have no counterpart

6. Not run
==========

No model of the shift mode was written or compared. The input slew and
output load sensitivity of the model was taken at one slew and one load.
The model was not read in a chip-level timing run.
