Metal revision 1
================

Metal revision 1 changes the configuration slave in the metal layers of the release 1.1 layout alone. A write to a read-only register (ID, CONFIG, STATUS, DROPPED, SAMPLES, PASS_CYCLES or PREEMPT_CYCLES) still has no effect but completes with SLVERR instead of OKAY, and CONFIG[19:16] reads the revision, 1 (CONFIG = 0x00012418). The interface description gives both revisions (Interface, Metal revisions). The frozen RTL, tests and scripts of release 1.1 are unchanged, and ``make`` still builds the 1.1 database from them. The RTL, model and testbench changes are eco/rev1.patch, which ``make eco-src`` applies to a copy (eco/README.rst).

Every figure below comes from the first whole run in this checkout (``make eco-signoff eco-checks eco-compare`` after the 1.1 layout, at commit e113c82), unless it names another run.

The logic
---------

Two registers get a new next state, and every other register keeps its own:

* cfg_bresp[1] takes the reset value of a write response, SLVERR, where the slave is in WAIT, the core is idle (ack_toggle equals req_toggle and core_busy is low), and the request is a write (req_write) to a register word (req_word[8] low) other than CTRL (req_word[2:0] not 2).
* rsp_rdata[16] takes 1 where the core answers a register read of CONFIG (core_busy high, op_table and acc_we low, acc_addr[2:0] = 1).

Both take a select in front of the D pin. The new term needs the synchronous reset of its domain, and each reset net spans the die on Metal4 and Metal5, so a new pin on it would reroute wire on the held layers (below). The reset is taken instead from a neighbour register's next state that equals it under the same select: state[0] goes to RESPOND (1) in that cycle unless the slave is reset, and rsp_rdata[3] takes CONFIG's bit 3, which is 1, unless the core is reset. eco/rev1_gates.tcl lists the 16 gates, term for term with the RTL of the patch.

Spares used
-----------

flow/metal_eco.tcl finds every register by its RTL name and each spare by kind and distance. Each gate takes the free spare of its kind nearest the mean of what it already connects to: its registers, and the gates placed before it, which are its loads because the list runs from the D pins back to the registers. The search stops at 400 um, and a missing register or a search that finds no spare stops the change with a message (``make test-metal-eco``, both seen to fail).

.. list-table::
   :header-rows: 1

   * - Gate
     - Kind
     - Spare (cluster)
     - Distance from its cone's centre
   * - bresp_next
     - MUX2
     - spare_47_9 (configuration unit)
     - 27.3 um
   * - bresp_keep, bresp_select, bresp_wait_write, bresp_core_idle, bresp_toggles
     - NAND2, NOR2, NAND2, NOR2, XOR2
     - cluster 47 (configuration unit)
     - 7.4 to 61.6 um
   * - bresp_not_ctrl, bresp_idle_low, bresp_word_low, bresp_low
     - NAND2, NAND2, NOR2, NOR2
     - cluster 46 (configuration unit)
     - 14.0 to 75.2 um
   * - config_next, config_select, config_word_n
     - MUX2, NOR2, NAND2
     - cluster 5 (grid, at 1,792 x 224 um)
     - 136.4, 10.7 and 2.9 um
   * - config_access_n, config_high
     - NAND2, NOR2
     - cluster 44 (configuration unit)
     - 33.8 and 36.6 um
   * - config_control
     - NOR2
     - cluster 43 (configuration unit)
     - 58.2 um

The write-response term lies where the slave's registers lie, beside the south pins, and uses clusters 46 and 47 of the configuration unit. rsp_rdata[16] sits about 250 um east of the unit's centre, at (1,882, 143) um, so the nearest MUX2 to it and to its old next-state net is grid cluster 5, 136 um off, against about 290 um for the unit's own clusters. The three gates nearest that select follow it there. The 32 unused cells of the five clusters touched stay in place with their inputs tied. No spare register was used.

Masks
-----

No cell was added, removed, resized or moved, so every base layer up to Contact is unchanged. The change is wired on Metal2 and Metal3, with Via1 and Via2 into them and Metal1 only as the vias' landing on cell pins. Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 keep every shape, the clock trunks included.

.. list-table::
   :header-rows: 1

   * - Masks
     - Changed shapes (sign-off's frozen check, a run with every metal layer held)
   * - Metal1, Via1
     - 29 nets (via landings on pins)
   * - Metal2
     - 46 nets
   * - Via2, Metal3
     - 42 nets
   * - Via3 to TopMetal2
     - none

The 46 rerouted nets are the 16 gate outputs, 15 register outputs that gained a load, the four D nets (the two old next states and the two neighbours' next states), and 11 tie nets that lost loads. The goal of at most 60 came from counting these ahead of the run.

The first layouts moved held wire in two ways. The router takes the detailed wires off every net whose pins change and lays them again from what fits its new global route. Holding every changed net to Metal2-Metal3 took Metal4 and Metal5 pieces off u_cfg.req_write and off the core reset net. Leaving the nets of the start layout free put new Metal4 and Metal5 branches on nine nets. The script now holds only nets without wire above Metal3 to Metal2-Metal3 (req_write and acc_we keep their layers and came back unchanged above Metal3), avoids the reset nets, and stops if a changed net has any other shape on Metal4 and up afterwards. A route without the incremental session left about 70 violations for nine rounds and moved a clock leaf net. The tool notes give the router's messages (tools/README.rst).

Sign-off
--------

``signoff run signoff/srch_eco1.toml`` (the same limits, a [frozen] table, the patched copy's bench and the patched RTL synthesized again as files.synth) ended with SIGNOFF PASS, 30 passed, and the record check wrote the srch_eco1 rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - 14 of 14: base layers, pins, pin order, outline, ports and clock tree, and the eight held layers, each 0 changes
   * - goals
     - cells_added 0, cells_removed 0, cells_moved 0 (each at most 0), nets_rerouted 46 (at most 60)
   * - equiv
     - 11,088 of 11,088 registers' next states, 109 of 109 outputs and 2,576 macro inputs proved equal to the patched RTL synthesized again (55,403 cells)
   * - rtl
     - the final netlist equal to the patched RTL
   * - bench, coverage, mutants
     - 12 runs of the patched copy; lines 98.1%, branches 96.9%; mutants 96.7% (all) and 90% (control), survivors 29, 96 and 98 as on 1.1
   * - drc, lvs, antenna, routing
     - the kit's main rules clean, LVS clean (234,662 instances, 84,248 nets), no antenna or routing fault
   * - slack, electrical, clocks
     - as below; no slew, capacitance or fanout violation

The equivalence checker of the tools also proved the changed netlist equal to the patched RTL in about 10 s before sign-off ran.

The project's own checks on the changed layout passed: clock routing (469 upper nets, 0 um off the rule), clock insertion difference and skew groups, current density (worst 0.310 of the limit on VSS, 0.181 on VDD), scan shift through all four chains of the changed netlist, no unknown control output after reset on the patched RTL, and ``make test-metal-eco``.

Timing before and after
-----------------------

flow/compare_slacks.py reads the endpoint slacks of both sign-off runs (build/eco/layout/reports/slack_compare.txt). The worst setup and hold paths did not move at any corner or mode. At the slow corner in func mode:

.. list-table::
   :header-rows: 1

   * - Setup endpoint (func, slow)
     - Before (ns)
     - After (ns)
   * - u_groups.memory_data_in[3] from read_data_0[0]
     - +0.119
     - +0.119
   * - u_accum.bank_data[2][62] from E2's A_DOUT[62]
     - +0.179
     - +0.179
   * - u_groups.memory_data_in[13], [27], [28], [31], [5], [25], [10], [12]
     - +0.229 to +0.253
     - the same

.. list-table::
   :header-rows: 1

   * - Hold endpoint (func, fast)
     - Before (ns)
     - After (ns)
   * - u_capture.pack[6]/SCD from write_data[134]
     - +0.052
     - +0.052
   * - u_capture.write_data[72]/SCD, u_accum.pend_data[15]/SCD, u_groups.hro_value[23]/SCD, u_capture.late_sample[0], write_data[1], [6], u_accum.pend_data[13], u_capture.write_data[70], pack[9]
     - +0.064 to +0.089
     - the same

Endpoints that moved by more than 5 ps: 153 in setup and 51 in hold at the slow corner in func mode, 30 in hold at the fast corner. The largest setup losses are on the changed next states themselves (cfg_bresp[1] 5.435 to 4.529 ns, rsp_rdata[16] 4.474 to 3.840 ns, rsp_rdata[3] 5.904 to 5.268 ns) and on the paths from ack_toggle, which gained the XOR's input (about 0.13 ns on every slave register, which keep over 4.7 ns). Every hold change is a gain, the largest +0.120 ns on rsp_rdata[16] at the fast corner.

Trace of the moved endpoints
----------------------------

All 234 checks that moved by more than 5 ps in func mode (153 setup and 51 hold at the slow corner, 30 hold at the fast corner) were timed again in OpenROAD with the sign-off's recipe, database and SPEF of each layout, one corner a session. Each agreed with the sign-off figure within 0.5 ps, and the two reports of each check were compared stage by stage by script. A comparison of the two DEFs found exactly the 46 changed nets with other wiring, so every other net kept its wires. Every setup move is a loss and every hold move a gain, except state[1]/D (setup +6 ps, hold -8 ps). Loads below are at the driver at the slow corner.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Change (ns)
     - Cause
   * - the rewired D pins
     - cfg_bresp[1]/D
     - setup -0.906 (5.435 to 4.529); hold +0.231 slow, +0.086 fast
     - the worst path now comes through the MUX2's A0 from state[0]'s next state; the old next state gains the MUX2's A1 arc
   * - 
     - rsp_rdata[16]/D
     - setup -0.634; hold +0.357 slow, +0.120 fast
     - the old next-state net grew from 3.46 to 26.31 fF (0.207 ns) and the MUX2 adds 0.398 ns driving 24 fF
   * - nets that gained a load
     - 88 slave D pins and core_busy/SCD
     - setup -0.110 to -0.141
     - ack_toggle's output gains the XOR2's input, 7.70 to 21.43 fF
   * - 
     - state[0]/D, rsp_rdata[3]/D
     - setup -0.222 and -0.636
     - their next-state nets now also feed a MUX2 (3.66 to 8.18 fF; 4.06 to 38.95 fF, the MUX2 136 um away)
   * - 
     - avail[7]/SCD, rsp_rdata[0]/D, irq_enable/D, acc_addr[2]/SCD, acc_wstrb[0]/SCD, gap_anchor[0][12]/SCD, rsp_error/SCD, ack_toggle/SCD, acc_req/D, acc_we/D, req_live/SCD and the scan neighbours of req_word, req_write and state
     - setup -0.015 to -0.167; hold +0.011 to +0.136
     - acc_addr[0] (11.27 to 36.49 fF), acc_addr[1], acc_addr[2], acc_we, core_busy, op_table, req_toggle and the slave registers gained 8 to 28 fF each
   * - no changed net on the path
     - tick_anchor[9], pass_count[20] to [23], gap_anchor[0][14] to [22], gap_anchor[1][17], pass_cycles[9], rsp_rdata[4], [5], [8], [9], [24] to [31], ack_toggle/D, some scan paths, cfg_bresp[0] and its port
     - -0.005 to -0.022
     - a new wire of the change one or two tracks away on the same layer adds 0.2 to 1.5 fF (4.5 fF on cfg_bresp[0]'s output, beside a 44.6 um Metal3 run of the change); clknet_leaf_277_clk_core gained 1.47 fF beside two new Metal2 wires, 3.7 ps on pass_count's launch
   * - 
     - state[1]/D
     - setup +0.006, hold -0.008
     - a neighbour lost 0.58 fF where the tie wires of cluster 47 were taken off

The paths through ack_toggle (89 setup checks) were grouped by the script's stage list and not read one by one. Crosstalk delay, the typical corner, setup at the fast corner and shift mode were not traced, though the comparison lists their moves too. For wires two tracks apart the extraction writes no coupling entry and adds the capacitance to ground, so the column of new wires beside a net rests on the DEF's geometry.

The kit's extra DRC rules
-------------------------

The extra rules had never run on any layout of the block. They ran once on this changed layout, as a drc-only sign-off run with its own folder, from a copy of the configuration with ``extra_rules = true`` and a patience of 12, beside the other work. The check took 2,107 s (35 minutes). Its largest deck ran on one core for 1,818 s, and the other parts took 4 to 5 minutes each::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 2107 s

Every part reported 0 errors, so nothing had to be fixed. The time allows a release run, so signoff/srch_eco1.toml now runs the extra rules, with a patience of 12. The density rules are still not checked, because the design has no fill.

What stayed open
----------------

* The bench judges cfg_bresp only while cfg_bvalid is high. A fault that set the new term on reads too would change cfg_bresp only while cfg_bvalid is low (eco/README.rst, Limits). Equivalence with the patched RTL covers the layout's wiring.
