Detailed route on the congested placement
=========================================

The first detailed route ran on the placement at density 0.60, with 4,822 tracks of global overflow after the clock tree. Global-route timing after repair read -1.741 ns at the slow corner. The router's violations rose from 4,182 after its third pass to 11,634 after its sixth::

    [INFO DRT-0199]   Number of violations = 4182.
    [INFO DRT-0199]   Number of violations = 6813.
    [INFO DRT-0199]   Number of violations = 11634.

The run was stopped there, since it was not converging, and the congestion was cleared at placement and global route first (see the records on the placement density and the Metal2 reserve). No routed figures were kept from it.
