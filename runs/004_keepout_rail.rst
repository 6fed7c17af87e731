===========================
004 Rail under the keep-out
===========================

With the repair after legalization in place, the new full grid check on the
legal placement stopped detailed placement:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance _47989_/VSS at location (1610.933um, 816.150um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The keep-out square starts at y = 816.48 um, which is a row edge. The Metal1
rail on that edge is 0.44 um wide, so half of it lies inside the keep-out's
Metal1 blockage, and pdngen leaves the whole rail out east of x = 1469.28 um.
The cells of the row under the keep-out had no VSS rail.

The floorplan generator now extends the keep-out's placement blockage one row
down. The routing blockages still cover exactly the square. This run used the
RTL of a working tree with an uncommitted parser change; the failure does not
depend on it.
