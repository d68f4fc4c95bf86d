Layout for release 1.1
======================

Release 1.1 keeps the RTL frozen at 3ab3897 and changes the layout in four places: the die's side margins, the clock tree's cells, spare cells, and the scan stitching, which left four unread buffers. Each run below went through the whole flow, from synthesis to GDS, at eight threads. The flow now takes about 75 seconds for the whole layout, and the whole sign-off about 15 minutes, so each idea was judged on a routed and extracted layout.

Die
---

The locked limits now hold the die's ratio to 1.4995 to 1.5005. The 1.0 die (2,614.56 x 1,738.80 um) is 1.5037:1. The core, rows, macros, channels, blockages and pins were kept exactly, relative to the core, and only the side margins changed. With equal margins on the site grid and the height of 1,738.80 um, only 35 or 36 sites a side fall within the bound, and 36 sites keep more room for the nets beside the macro columns:

.. list-table::
   :header-rows: 1

   * - Die
     - Margins
     - Size
     - Ratio
     - Area
   * - release 1.0
     - 42 sites, 3 rows
     - 2,614.56 x 1,738.80 um
     - 1.5037
     - 4,546,197 um2
   * - release 1.1
     - 36 sites, 3 rows
     - 2,608.80 x 1,738.80 um
     - 1.5003
     - 4,536,181 um2

The first layout on the new die, with the 1.0 flow otherwise unchanged, routed with no violation left at detailed route, and the ECO's own extraction gave +0.258 ns of setup and +0.073 ns of hold. The release layout has 3 tracks of global-route overflow on 3 gcell edges before detailed routing (the 1.0 layout had 3 as well) and no routing violation. The narrower margins showed no cost in timing or routing, so no second attempt was needed.

Clock pin access
----------------

The clock-routing check used to take any piece within 15 um of a pin as pin access, 811.9 um in all on the 1.0 layout. It now allows only the landing that a via stack needs: wire below Metal4 or at the default width must lie within the pin's outline grown by the layer's minimum area over its minimum width, 0.72 um on Metal2 to Metal5, and a piece no longer than that at a via counts as the via's landing (the specification, End-of-life set-up). On the first layout of the new die this rule found 94 pieces, 73.1 um, off the rule.

The pieces were read one by one. Most were Metal3 jogs of 0.72 to 1.2 um from a pin to a Metal4 track two tracks away, at drive-1 and drive-2 buffers and inverters. Their input and output pins lie under 1 um apart, and with both nets under the rule's double spacing the second net cannot rise over its pin. Others met another clock net's trunk passing over a pin. Routing the nets again repeats the same routes, since the router is deterministic, and neither giving the clock nets first place in routing nor keeping vias inside pins changed the result.

.. list-table::
   :header-rows: 1

   * - Tree cells
     - Off the rule
     - Setup after the ECO
     - Sign-off (slack and electrical only)
   * - the builder's choice (drive 1 and up)
     - 73.1 um, 94 pieces
     - +0.258 ns
     - not run
   * - buffers of drive 4, 8 and 16
     - none
     - +0.135 ns
     - not run
   * - buffers and inverters of drive 4, 8 and 16
     - 4.7 um, 4 pieces
     - +0.314 ns
     - setup +0.210 ns, hold +0.041 ns, no limit missed

The buffer-only tree put about 0.15 ns more insertion on every clock path, and the late energy-memory clocks cost setup, so the tree with inverters was kept. It is built of buffers and inverters of drive 4 and up. Where a piece stays off the rule after routing, the flow moves the cell at that pin three sites along its row, then three sites to the other side and so on, and routes its nets again, in up to five rounds at the route and in the ECO. With the spare cells in place (below), the first such run left 15.8 um in 12 pieces after a plain reroute and none after the moves.

Skew-group delays and the clk_cfg trunk
---------------------------------------

The first whole sign-off on the new die failed the clock-pin slew at the typical corner: 157.6 ps on 16 of Q0's read registers, behind one drive-1 skew-group delay for eight pins, against the limit of 150 ps. A delay for more than four pins is now a drive-2 buffer. The clk_cfg root delays became drive-4 buffers, because the last of them drives the clk_cfg trunk, which a drive-2 buffer had taken to 0.30 ns at the slow corner, on the limit. The same run also failed the bench's run count (13, at most 12), since three new runs had been added, and one netlist run whose case had just been merged into another. All else passed.

Spare cells
-----------

Spare clusters are added after scan stitching (the specification, Spare cells). Forty clusters gave 680 cells, 0.8% of the 82,800 instances of the routed layout without fill, so the grid was widened to 8 x 4: 48 clusters, 624 spare cells and 192 tie cells. The spares survive repair, the tree and the ECO, pass LVS and equivalence, and take no part in the scan chains.

Hand-off SPEF
-------------

The end-of-life timing report of 1.0 counted 18 nets that the sign-off SPEF does not hold. They were named from report_parasitic_annotation on the 1.0 flow's layout of the new die:

.. list-table::
   :header-rows: 1

   * - Drivers
     - Cause
   * - cfg_araddr[1:0], cfg_awaddr[1:0], cfg_arprot[2:0], cfg_awprot[2:0], job_data[63:60]
     - input ports that nothing reads, so their nets have no wire and no parasitics
   * - _089196_/X to _089199_/X
     - buffers that synthesis put at scan_out[0] to scan_out[3] from tie cells; stitching took the ports over and left the buffers driving nothing

The second cause was the project's. Stitching now removes an unread net together with every cell that only drives it. The report now counts only drivers with a load against the SPEF and stops on any that it misses, and it names the drivers without a load (the fourteen ports and the spare cells' outputs). On the release layout no driver with a load lacks parasitics at any corner (the release record).

The report's setup figure still differs slightly from sign-off's, by a cause outside the SPEF. On the worst path of the layout with 40 spare clusters (E2's read, +0.145 ns in the report and +0.149 ns at sign-off) both read the same SPEF and constraints and agree to the picosecond up to E2's A_DOUT pin, but the router's timer gives that pin a slew of 0.091 ns where sign-off's timer gives 0.0817 ns, from the same load, and the path ends 3 to 4 ps later. The router has no choice of delay calculator. Running the report in OpenROAD's timer instead was tried on the sign-off's own layout database and stopped with a crash, so the report stays on the router, and its figures are given beside sign-off's in the release record.

Setup at sign-off
-----------------

Each whole sign-off below rebuilt the layout from synthesis. The setup slack moved between runs by more than any one change explains, because every change reshapes the tree's delays and the ECO's repairs.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (slow, func)
     - Hold (fast)
     - Worst path
     - Result
   * - drive-4 tree, 40 spare clusters
     - +0.244 ns
     - +0.064 ns
     - E2 read
     - failed clock-pin slew (157.6 ps) and the bench's run count
   * - with stronger delay cells
     - +0.149 ns
     - +0.082 ns
     - E2 read
     - SIGNOFF PASS
   * - 48 spare clusters
     - +0.061 ns
     - +0.052 ns
     - H0's read registers into the group decoder
     - SIGNOFF PASS
   * - skew groups evened to 0.15 ns in the ECO
     - +0.119 ns
     - +0.052 ns
     - H0's read registers into the group decoder
     - SIGNOFF PASS, the release layout
   * - the same with an ECO setup margin of 0.35 ns (slack and electrical only)
     - +0.057 ns
     - +0.052 ns
     - not read
     - not kept

With 48 clusters, the ECO delayed H0's read registers to H0's late clock to hold the group within 0.12 ns, and they launched the decoder's longest path 0.061 ns short of its end at sign-off. The ECO now evens the groups to 0.15 ns, within their limit of 0.2 ns, and the widest group came out at 0.149 ns.

Not run or open
---------------

The kit's extra DRC rules and the density rules were not run. The setup slack of the release layout, +0.119 ns, is under half of release 1.0's +0.279 ns. The worst paths are H0's read registers into the group decoder (+0.119 ns) and E2's read into its unfenced read registers (+0.179 ns).
