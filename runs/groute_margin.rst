Metal2 reserve in the die margins
=================================

After the density change, the 269 tracks of overflow lay on Metal2 in the die margins beside the macro columns (x 0 to 10.5 um and 2,635 to 2,646 um), where nets pass the SRAMs on their outer side. The margins hold no cells, but the global router took 65% of Metal2 there for pin access as everywhere else, which left about 7 tracks in a 10.5 um strip.

Metal2 now keeps a reserve of 0.2 on the whole die and a further cut of 0.56 over the core's span, which gives (1 - 0.2) x (1 - 0.56) = 0.35 of the tracks over the cells, as before, and 0.8 in the margins. The routed resources on Metal2 moved from 309,543 to 316,728.

=======================  ===========  ================
Metal2 reserve           Overflow     Global-route WNS
=======================  ===========  ================
0.65 everywhere          269 tracks   -0.134 ns
0.2, 0.56 more on core   10 tracks    +0.023 ns
=======================  ===========  ================

The 10 tracks that are left lie on 8 gcell edges at two inner corners of the macro columns (x 1,836 to 1,857 um, y 813 to 828 um beside Q0, and x 792 to 799 um, y 1,289 to 1,296 um beside S1), where channel traffic turns. Every one of them has free tracks for the detailed router. A cut of 0.5 in place of 0.56 left 6 tracks, and was not taken, because it shrinks the pin-access reserve under the cells.
