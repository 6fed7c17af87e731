======================================
002 Supply pins removed with the rails
======================================

The first floorplan of the RTL stopped in the power grid stage:

.. code-block:: text

   [ERROR PSM-0025] VDD does not contain any terminals
   Error: pdn.tcl, 9 PSM-0025

pdngen makes block pins of the Metal1 rails and the Metal5 straps that end on
the die edge, as well as of the TopMetal1 straps. The grid hook removed every
pin that was not on TopMetal1, but pdngen keeps all the shapes of a net in one
pin, so the whole pin went and VDD had no terminal left.

The hook now deletes the boxes on other layers and keeps the pin. The next
floorplan had 23 TopMetal1 boxes on each of VDD and VSS and no other, and
``check_power_grid`` reported both nets connected.
