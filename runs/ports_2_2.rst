Port repairs of release 2.2
===========================

Release 2.2 repairs three faults that release 2.1 showed at its ports, each on a legal input, and lays the block out again on release 2.1's flow, constraints, die, pins, macro places and power grid. Unless a line says otherwise, the figures come from the sign-off of commit bc027e2 (``make signoff``: SIGNOFF PASS, 29 passed, every own check passing) against release 2.1's record (runs/release_2_1.rst, runs/area_2_1.rst).

The faults
----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
   * - A normal job that ended OVERRUN with one word less than the reserve free (F = R - 1) kept the array until its report found room, so a gap job queued before its window never started and ended MISSED.
     - The scheduler granted the one-word report only with avail not 0 and waited in ENG_FAIL meanwhile, a state that takes no preemption.
     - The report goes to a one-entry hold and the job leaves the array at once. The hold is granted at F >= R, ahead of a DROPPED report, and no normal job starts while it waits (Interface, Measurement queue).
   * - A configuration reset that fell after the slave had raised its readies and before the handshake still passed the write to the core, which performed it.
     - HANDSHAKE toggled the request without looking at the valids, and the slave's own reset comes two or three clk_cfg edges after the pin.
     - The slave returns to IDLE when the valids have fallen in the cycle of its readies, for reads as well.
   * - A TABLE write presented while a preempted SYNC-DL job was saved waited about 10,700 cycles, and every access behind it as long.
     - The array's abort did not reach the code unit, so the aborted batch left ``reading`` high and the unit refused TABLE writes until the next batch load.
     - The abort (cg_abort) ends the unit's table reads.

Each fault is a scene of a bench run, built from the interface description: the gap run gains jobs 101 to 114, 19, 20 and 21 (the report without room) and jobs 22 and 23 with a write to word 250 that must complete within 10 clk_cfg cycles, and reset_cfg gains a sweep of the configuration reset from 6 clk_core cycles before to 10 after a TABLE or CTRL write's due cycle (tests/cases/README.rst). The reference model holds the report in the same way. The other runs' case files are byte for byte as before.

On release 2.1's RTL with the new cases (``Vsrch_tb +test=gap`` and ``+test=reset_cfg``):

.. code-block:: text

  [1010208] ERROR read 0x00c: 00ef0114, expected 00ef0014 under mask 01ff033f
  [1122210] ERROR PREEMPT_CYCLES 10245 outside 1 to 300
  [1134439] ERROR unexpected report: job 20 MISSED, header 0000000000005814
  [1374378] ERROR write 0x7e8 took 5423 clk_cfg cycles, limit 10
  [1945335] ERROR expected report never arrived: job 20 DONE, 17 beats
  BENCH FAIL
  [187748] ERROR TABLE word 255 reads c0de07ff, last completed write left 5eed0037
  [187988] ERROR TABLE word 248 reads c0de08f8, last completed write left 5eed0038
  [191826] ERROR CTRL reads 00000000, last completed write left 00000001
  [192066] ERROR CTRL reads 00000001, last completed write left 00000000
  BENCH FAIL

The sweep fails only where the reset falls 1 or 2 clk_core cycles after the due cycle. With the repaired RTL all twelve runs of ``make bench`` pass, gap with the reports DROPPED, job 20 DONE and job 21 OVERRUN in that order and PREEMPT_CYCLES 35, and ``make prove-survivors`` passes (64 of 64 holding gates proved, every broken copy refused).

The existing sweep of reset_cfg over a table write does not meet its writes: the control stream still waits for job 1 when its resets fall, so its writes come after them. The new sweep covers that range of reset edges around one write.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 2.2-1
     - the repaired RTL on release 2.1's flow
     - SIGNOFF PASS (setup +0.293 ns, hold +0.071 ns, cell power 21.46 mW), but make check-ties failed: net837 78.2 um after the tree step and 89.3 um after routing, net188 72.2 um, net80 across an SRAM channel strip's edge
   * - 2.2-2
     - tie nets measured again after the sharing and after the routing step's and route ECO's repairs, and split where they break the rules
     - check-ties passes; the sign-off's netlist reads stopped on a split tie cell and its net of the same name
   * - 2.2-3
     - the split net takes the suffix _net, and the tie cells of placement are mended too, since the placed design's check failed on net144 (a tie cell legalized out of an SRAM's channel strip)
     - SIGNOFF PASS (setup +0.181 ns, hold +0.076 ns), but the own clock-routing check failed on clknet_3_1__f__000644_ (115.9 um at the default width on Metal4 along the die's west edge) and clknet_leaf_3_clk_core (a 1.3 um jog on Metal3 at a clock gate's CLK pin beside a power strap's via stack)
   * - 2.2-5
     - obstructions over the pieces of the clock layers at the default width for each reroute, and cells moved at a piece held while legalizing
     - SIGNOFF PASS and every own check passing

The sharing step had logged one net still outside its span after legalizing and gone on, since release 2.1's layout had none. Legalizing behind the tree's skew-group delays and hold repair, and behind the routing step's repairs, moves the loads of the fixed tie cells, in the crowded channel strips of the energy memories by up to some 10 um. Release 2.1's flow measured from the average of the pins' shapes and the check from the first shape of each pin; both now take the middle of the box around a pin's shapes, so the flow sees what the check sees.

The clock-routing faults of run 2.2-4 came from the router, not the rule. Moving the cell nearest a piece never changed the path along the die edge, and the legalizer put a moved clock gate back in its old place in every round, next to the via stack of a TopMetal1 strap that leaves no room for the rule on the pin's Metal4 track. In run 2.2-5 the routing step left one net off its rule after five rounds, and the route ECO mended it.

Timing, power and clocks
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - setup, func, slow / typical / fast
     - +0.218 / +2.220 / +3.018 ns
     - +0.184 / +2.495 / +3.196 ns
   * - worst setup path (slow)
     - E2's read register bank_data[2][47]
     - the same register, every macro read path at least +0.184 ns
   * - setup, shift, slow
     - +23.237 ns
     - +23.405 ns
   * - hold, func, slow / typical / fast
     - +0.298 / +0.176 / +0.063 ns
     - +0.318 / +0.188 / +0.071 ns
   * - hold, shift, slow / typical / fast
     - not recorded
     - +0.233 / +0.182 / +0.071 ns
   * - cell_power_mw
     - 20.460 mW
     - 21.164 mW (+3.4%)
   * - clock buffers, registers, logic (make power-report tables)
     - 6.632, 12.349, 1.338 mW
     - 7.281, 12.425, 1.318 mW
   * - clock tree (cells of the tree step; release 2.1 from a rebuild of e140641)
     - 2,347: 53 buf_16, 29 inv_16, 86 buf_8, 169 inv_8
     - 2,349: 38 buf_16, 34 inv_16, 67 buf_8, 205 inv_8
   * - clock-pin slew at typical
     - 83.9 ps
     - 105.1 ps (at most 150)
   * - insertion difference, worst skew group
     - +0.043 ns, 0.127 ns
     - -0.033 ns, 0.154 ns (at most 0.2)
   * - IR drop VDD / VSS
     - 0.061% / 0.071%
     - 0.116% / 0.067%
   * - current density, worst share of the limit
     - 0.139 (VDD), 0.166 (VSS)
     - 0.379 (VDD), 0.162 (VSS)
   * - cell area, placed cells
     - 1,278,105 um2, 72,959
     - 1,281,113 um2, 73,386
   * - tie cells (spares' among them)
     - 2,686 (192)
     - 2,682 (192)
   * - routing step's first global route: overflow, wire
     - 23 tracks, 6,085,659 um
     - 1 track, 6,125,146 um
   * - routed utilization
     - 55.8%
     - 56.1%

The RTL adds 23 cells to the netlist (55,911 against 55,888) and 15 registers, which moves placement, so the clock tree is built anew. The new tree has 15 fewer buf_16 and 36 more inv_8, a lower insertion (mean 1.72 ns against 2.00 ns at the tree step) and draws 0.65 mW more; registers draw 0.08 mW more, mostly the new hold register of the failure report. Cell power stays within its limit of 28 mW; no step aimed to win the tree's power back.
