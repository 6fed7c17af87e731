=========================================
001 Trial synthesis at four and two lanes
=========================================

The RTL at commit d269341 was synthesized twice with the project flow
(``make synth`` and ``make synth-lanes2``), at ``LANES`` = 4 and 2, in the
variants ``base`` and ``lanes2``. Both maps run against the slow corner with
the ABC area script. Cell counts are Yosys's, before the floorplan removes the
buffers that ABC inserts.

The counts are listed below.

=========================  ===========  ===========
Figure                     LANES = 4    LANES = 2
=========================  ===========  ===========
cells, macros included     37,420       21,506
buffers and ties           7,891        1,392
logic cells                29,521       20,106
SRAM macros                8            8
area with macros (um2)     1,155,120    982,855
sequential area (um2)      181,552      153,531
=========================  ===========  ===========

At four lanes the floorplan removes 7,892 buffers and the
scan swap replaces 3,706 flip-flops, which leaves 477,267 um2 of cells. With
the 2,776 um2 of port buffers and 1,481 um2 of shared ties that the placement
adds, the floorplan generator sizes for 481,524 um2.

The delivered block uses four lanes, which the throughput limit of 4.0 cycles
a vertex requires. Two lanes save 9,415 logic cells (32%). Only the four-lane
netlist was placed.
