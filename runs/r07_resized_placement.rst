.. ---------------------------------------------------------------------
.. r07_resized_placement.rst  Both levels placed on the resized floorplan
.. ---------------------------------------------------------------------

===============================================
r07 Both Levels on the Resized Floorplan
===============================================

The outlines were sized again from the synthesis of the complete RTL
(``WAIT_DEPTH`` 96), with every flop counted at its scan size: the slice at
4,221.1 + 5,420 x 0.073 = 4,616.2 um2 of cells needs 8,548.6 um2 of free
rows for 54%, the top at 3,981.0 + 6,083 x 0.073 = 4,424.5 um2 needs
8,508.6 um2 for 52%. The parameter file now gives a slice of 149.472 x
100.440 um, a spine of 46.656 um, a 9.720 um channel and a die of 345.600 x
210.600 um. The scan enable gets a two-level buffer tree after global
placement, since the resizer had strung its 5,400 loads on a chain of 20
buffers.

Detailed placement at the slow corner, ideal clocks, scan chains in::

    pge_slice   wns max -12.80    tns max -35.92
    pge_top     wns max -327.86   tns max -155169.22

The floorplan check passes on the slice at 53.5% of its free rows, and the
slice's global route has no overflow. The slice's worst path is the waiting
queue's head entry. At the top, 2,094 of the failing endpoints lie in the
reorder window: the worst path runs from the output stage's next-word
pointer through the slot-valid OR trees (``u_slot_valid``) back to the
output stage. The 2,048 valid flops do not fit between the bank columns and
spread along the channel, far from the banks. The top's placer also
estimated overflow in 82% of its tiles, which a global route must confirm.

Next: pipeline the slot-valid lookup (the pointer's next word is known a
cycle ahead) or give it a region beside the banks, then route the top
globally before its clock tree.
