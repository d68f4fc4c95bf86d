Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and later read again for the cases in the second table. The change to 24 lanes was reviewed from the requirements, the specification and the interface description alone, and its findings are in the third table. The fourth table gives the change of metal revision 1 and the case that motivates it, the fifth the reading of release 2.0's clock gating, the sixth the reading of release 2.1's layout change, the seventh three faults at the ports of release 2.1, and the eighth a one-line fault of release 2.2's RTL that no test caught. Each row gives the failing case, its severity, the fix now in the specification (or the reason for none) and the bench run or flow run that covers it. Bench runs are named by their ``+test=`` argument. The last column says whether that run has been made on the current design, and with what result.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Nothing held a batch until its samples were captured, so a step-1 job read ring words from the previous wrap and a multi-period job ran ahead of capture.
     - high
     - A batch starts only when every sample it reads is captured. Periods follow every P samples from the base.
     - workload (two-period step 1 and SSC at the real sample rate)
     - see Status
   * - R2
     - After a long gap the sample count and real time drift apart, so a resumed job accumulates at a shifted position or reads overwritten samples.
     - high
     - Capture latches its sample counter at every slot and subframe tick. A resumed job takes the first tick after the resume as its new anchor.
     - gap (step 1 preempted by a long gap job with a sample-rate change)
     - see Status
   * - R3
     - A job preempted in its last period lost its peak list, because the sorter saw only part of the positions.
     - high
     - The sorter runs in a readout after the last period, which restarts from its beginning after a preemption.
     - gap (window opening during a readout and during the last period)
     - see Status
   * - R4
     - An asynchronous reset of one domain changed flops that launch into the other domain in mid-cycle, so the core could load half-cleared data and a macro could see a glitching enable.
     - high
     - Resets are synchronized in assertion and release, and every flop is cleared synchronously. Each domain sees the other's reset through a synchronizer, and SLVERR is decided from that copy.
     - reset_core, reset_cfg, reset_both
     - see Status
   * - R5
     - Lanes took taps in multiples of G, so lane groups sat G half-chips apart and some code sets did not fit 24 or 40 lanes.
     - medium
     - Lane k takes tap floor(k / G) and code k mod G. Larger code sets run as several jobs with a code offset, and lanes past the last position are masked.
     - searches, tdscdma (the model compares every energy through the peak lists)
     - see Status
   * - R6
     - A full descriptor queue kept a gap descriptor off the job port until after its window.
     - medium
     - Separate normal and gap queues. job_ready depends only on the input buffer, and a descriptor for a full queue is rejected with QUEUE_FULL.
     - gap (gap descriptor sent while the normal queue is full)
     - see Status
   * - R7
     - Report back-pressure stopped the sorter, so a gap job stalled in its readout.
     - medium
     - The measurement queue keeps a reserve for every accepted gap job's report and for one DROPPED report.
     - gap (rpt_ready low across a gap window), errors
     - see Status
   * - R8
     - H0 and H1 between the macro columns left 95 um strips for three macro channels and 77% local density in the middle.
     - medium
     - West column S0 to S2, H0, H1; C0 at the north edge; no channel drains through a strip under 150 um.
     - global route on the designed floorplan, congestion map in runs/
     - see Status
   * - R9
     - A clock tree built to the 0.3 ns limit reads about 0.195 ns at the typical corner, above sign-off's 150 ps.
     - medium
     - The tree is built to 0.2 ns at the slow corner, and the SDC keeps 0.3 ns.
     - clock tree stage and sign-off's clocks check
     - see Status
   * - R10
     - TABLE writes had no cycle while a SYNC-DL job read the code table every cycle.
     - low
     - A table-reading batch takes one extra cycle, in which one waiting TABLE access is performed.
     - tdscdma (TABLE writes during a SYNC-DL job)
     - see Status
   * - R11
     - 16-bit lane accumulators wrapped on a full-scale 256-chip sum.
     - low
     - 18-bit I and Q accumulators.
     - searches (full-scale samples)
     - see Status
   * - R12
     - The read register cannot share a clock leaf with its macro, and the margin assumed a non-scan setup time.
     - low
     - One skew group per macro with its read registers, within 0.2 ns; the margin is 0.86 ns.
     - routed timing of the 512-word read paths at the slow corner with aging
     - see Status
   * - R13
     - A step-1 bound of 40,960 cycles fails at 24 lanes and counts fill cycles.
     - low
     - The bound is ceil(5,120 / LANES) x 256 cycles from the first batch's start to the last batch's end (PASS_CYCLES).
     - workload (FIGURE step1_cycles against the goal)
     - see Status

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - With the timer wrapping at 2^20 the slot tick after 1,047,040 comes 1,536 chips early, so a job resumed after a wrap splits its peak.
     - high
     - The modem timer wraps at 1,036,800 chips (27 frames, 54 subframes) and every timer comparison is made modulo that value. This is an integration requirement on the modem timer.
     - wrap
     - see Status
   * - S2
     - A resumed SSC or scrambling-code job kept its saved slot counter, so slot 11's energies were added as slot 4's.
     - high
     - Capture latches the slot number with each slot tick. Each period uses the slot number of its own tick for the group update and the scrambling-code phase.
     - wrap (resumed SSC job)
     - see Status
   * - S3
     - A TD-SCDMA gap job could not locate its samples from a tick before the gap, because the sample rate changes inside the gap.
     - high
     - A gap job gives anchor_time, and capture's sample count at that time is its anchor.
     - wrap (TD-SCDMA gap job)
     - see Status
   * - S4
     - Asynchronous reset assertion reached the data inputs of synchronously cleared launch flops, so the other domain could sample a mixture.
     - high
     - Reset assertion is synchronized as well as release, and every flop is cleared synchronously. The minimum reset lengths include the added latency.
     - reset_cfg (reset in each cycle of a crossing), reset_core
     - see Status
   * - S5
     - The overlap check on arrival rejected jobs that never run together and missed a gap job that overwrites a saved job's region.
     - medium
     - Regions are checked when a job starts, against the saved job.
     - errors (OVERLAP at start)
     - see Status
   * - S6
     - Rejection reports could exhaust the measurement queue, losing a report or stalling the job port.
     - medium
     - The queue reserves room for each accepted gap job's report and for one DROPPED report that counts the rejections that found no room.
     - errors (DROPPED report)
     - see Status

Status
------

At 24 lanes every bench run named above passes under the sign-off command's bench check (runs/signoff_routed_24.rst), with step1_cycles 54,784 and preempt_cycles at most 33. The mutant check catches 29 of 30 drawn mutants and 17 of 20 in control logic. The survivors 29, 94 and 98 are proved invisible at the ports, and 96 is caught by the long run smpwrap. The scenarios behind R1 to R7, R10, R11 and S1 to S6 are in the generated cases of those runs (tests/cases/README.rst).

R8: at placement density 0.50 with a Metal2 reserve in the die margins, global route leaves 10 tracks of overflow at two inner corners of the macro columns, and detailed routing closes with no violation (runs/groute_margin.rst). The congestion is marked in the README's picture. Zero overflow is not yet reached.

R9: met. Sign-off of routed run 5 finds every clock pin within 150 ps at the typical corner, in both modes; routed run 2 had 81 pins over, from clock leaves that joined read registers of several macro channels. The read registers are now fenced below their macros and the fences are released before the tree (runs/signoff_routed_run3.rst).

R12: met on routed run 7. The 512-word read paths meet setup at sign-off of routed run 5 (worst setup slack of the design +0.117 ns). Every macro's skew group ends within 0.118 ns on routed run 7, after delays at the tree and in the ECO (runs/skew_groups.rst); on routed run 5, which had the tree's delays only, S1 spread 0.272 ns. Sign-off was not run again on routed run 7.

Review of the 24-lane change
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - L1
     - A gap descriptor queued after its anchor_time had gone by (queued at tmr_time 1,200 with win_start 1,000, anchor_time 1,100 and win_end 5,000) never latched its anchor, and the job held the array until the timer wrapped.
     - high
     - A queued gap job whose anchor_time has passed (tmr_time after anchor_time, within half a wrap) without its anchor latched is removed with status MISSED and never started. The interface states the order of the timer fields as the RTL checks it, and a descriptor that breaks it is BAD.
     - gap, late-anchor job (gap descriptor after its anchor time ends MISSED)
     - pass
   * - L2
     - The 300-cycle bound was stated for every gap job, but a job queued inside its window or behind another gap job waits longer, and PREEMPT_CYCLES had no stated start or limit.
     - medium
     - The bound is stated for a descriptor queued before win_start while no other gap job holds the array. PREEMPT_CYCLES counts from the window's opening or the queueing, whichever is later, and holds at 65,535. Software gives the second gap job of a set a window that opens after the first job's expected end.
     - gap (PREEMPT_CYCLES read in range). The hold at 65,535 is not run.
     - pass, 15 cycles
   * - L3
     - The procedure for all 32 SYNC-DL codes placed the second job in later subframes, but it takes the latest subframe tick at its own start and can end OVERRUN when that start is late.
     - low
     - The text gives the second job's anchor and the start limit, and tells software to repeat the job early in a subframe or to run the pair with a larger offset.
     - tdscdma (a G = 24 job followed by G = 6 and G = 2 jobs)
     - pass
   * - L4
     - A normal TD-SCDMA job started more than offset + 6,080 samples after the latest subframe tick always ends OVERRUN, which at offset 0 is 52.5% of the start phases.
     - medium
     - No RTL change. The interface gives the window of start phases in which a TD-SCDMA job can complete, and software starts such jobs early in the subframe or gives them an offset.
     - tdscdma (every job starts inside the window)
     - pass
   * - L5
     - The period gate, the batch gate and the overrun rule appeared in several wordings that disagreed with each other and with the RTL (N x Q in place of positions + Q, and no cap at 6,016).
     - medium
     - The interface gives each rule once, as the RTL checks it: C - B(k) >= min(positions + Q + 2L + 2, 6,016), C - F(b) > Q + 2L + 2, and OVERRUN for C - F(b) > 6,080. The specification refers to them.
     - workload, searches and tdscdma (PASS_CYCLES of periods that run back to back), and errors (OVERRUN, the only run that reaches it)
     - pass
   * - L6
     - The code unit was allowed 1,000 cycles to raise cg_ready, so SCR batches could take 1,256 cycles each and a long SCR job would fall behind capture.
     - low
     - No fault. A load with the group and phase of the last jump raises cg_ready in the next cycle, so SCR batches follow every 256 cycles. Only the first batch of a period waits for the jump, at most 438 cycles. The specification and interface give these figures.
     - workload and searches (one-batch SCR periods), and wide (an SCR job over 768 positions, with the model's phase wait now on the first batch of a period only)
     - pass, PASS_CYCLES 65,536 for 256 batches
   * - L7
     - A running gap job is not stopped at win_end, so a job larger than its window runs on past the gap.
     - medium
     - No RTL change. The interface states that a gap job runs to its end and gives its length, periods x (N x T + U) + 37 + E cycles, so that software sizes it to its window.
     - none (documentation)
     - no run
   * - L8
     - A step-1 pass takes 54,784 cycles (214 whole batches) against the requirements' 54,600 to 32,800.
     - medium
     - Deviation, which needs the customer's acceptance. The requirements' 54,600 is 5,120 x 256 / 24 rounded, which whole batches of 256 cycles cannot reach, and 25 lanes is not the accepted count nearest the planned size. No change.
     - workload (FIGURE step1_cycles)
     - 54,784
   * - L9
     - Jobs with G = 1 above a position limit were found to end OVERRUN always (PSC above 5,544 positions, SYNCDL above 5,928, MIDAMBLE above 5,808), by the earlier gate without its cap.
     - low
     - No fault in the RTL. With the period gate capped at 6,016, the first batch of a wider period starts inside the overrun limit, and the later batches wait at the batch gate. Every position count that fits the energy memory completes, and the search-types table gives each type's largest.
     - wide (a G = 1 job over 6,144 positions, with the model's period gate now capped at 6,016)
     - DONE for all three
   * - L10
     - The midamble batch length in cycles was not given, and PASS_CYCLES was not defined for a period that a preemption interrupted.
     - low
     - A midamble batch takes 133 cycles and a SYNC-DL batch 69 (the search-types table). PASS_CYCLES counts from the start of the latest batch that began a period, so after an interrupted period it includes the gap job and the wait for the new tick.
     - tdscdma (PASS_CYCLES within its bounds), and bench runs outside the set of 256 SYNC-DL and 256 midamble batches
     - pass, PASS_CYCLES 17,659 and 34,043
   * - L11
     - The gap anchor was defined in other words than the tick anchor, which left open which sample it counts.
     - low
     - The gap anchor is the number of the first sample that arrives in or after the cycle in which tmr_time first shows anchor_time, as for a tick.
     - wrap (TD-SCDMA gap job anchored at anchor_time)
     - pass
   * - L12
     - The specification described 32 code streams, a 6-bit bat_npos, about ten words of prefill and IR-drop figures measured at 32 lanes.
     - low
     - The code unit keeps 32 streams for the 32 SYNC-DL codes of the table, and synthesis removes streams 24 to 31, which the array never reads. bat_npos stays 6 bits inside the block. The prefill is seven words, the 28-sample window. The 32-lane IR-drop figures are marked as replaced by the 24-lane sign-off.
     - none (documentation)
     - no run
   * - L13
     - The die of 2,614.56 x 1,738.80 um has a ratio of 1.5037, not 1.5:1.
     - medium
     - A die of 1.5:1 with a wider core and margins (2,630.88 x 1,753.92 um) routed with setup -3.5 ns and slews of 3.1 ns at E2 after the ECO, so the core was kept. The die now keeps the core, rows, macros, channels, blockages and pins in place and narrows only its side margins from 42 to 36 sites: 2,608.80 x 1,738.80 um, 1.5003:1, 4,536,181 um2.
     - floorplan check (die held to 2,608.80 x 1,738.80 um); the sign-off's die_area_um2 and die_aspect goals; the run record of the 1.1 layout
     - met
   * - L14
     - The timing plan left about 0.7 ns on the 512-word read path, but 8.68 - 7.26 - 0.26 - 0.30 is 0.86 ns.
     - low
     - The arithmetic is corrected to 0.86 ns. No term was missing.
     - none (documentation)
     - no run
   * - L15
     - The 400 cells between the flat count (55,085) and the units' sum (54,685) were attributed without a count, and the units' 11,080 registers exceed the flat netlist's 11,044.
     - low
     - The 400 cells are given as the difference of the two counts. Each unit synthesized alone keeps registers that the flat netlist shares or removes at unit borders, and the difference is not measured further.
     - unit synthesis (make unit-cells) and the flat netlist
     - 55,085 and 54,685 cells
   * - L16
     - The specification gives no commit for the RTL freeze at 24 lanes.
     - low
     - The Floorplan section names commit 3ab3897, the last RTL change.
     - none needed
     - met

The bench runs in this table were first made on the 24-lane RTL with the testbench that make bench builds, when the runs for L6 and L9 stood outside the set, because the reference model drew up to 1,000 cycles of code setup before every SCR batch and applied the period gate without its cap. The model now follows the interface description in both, and the wide run carries those cases in the set. All twelve runs that the bench target runs pass, with step1_cycles 54,784 and preempt_cycles of 15 (gap), 6 (errors), 33 (wrap), 6 (timers) and 13 (wide).

Metal revision 1
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - M1
     - A write to a read-only register (ID, CONFIG, STATUS, DROPPED, SAMPLES, PASS_CYCLES or PREEMPT_CYCLES) completes with OKAY and changes nothing, so software cannot tell from the response that the write had no effect. Once parts with another write policy exist, software also cannot tell them from the 1.1 parts, because no register gives the revision.
     - medium
     - Metal revision 1, a metal-only ECO on the spare cells of the 1.1 layout. A write to a read-only register still has no effect but completes with SLVERR at every time, also in the cycles around either reset's edges. CONFIG[19:16] holds the metal revision, 0 on the 1.1 layout and 1 after the ECO. Reads, writes to CTRL and TABLE, addresses outside the map and accesses during a core reset are unchanged.
     - bench on the patched copy (axi, reset_core, reset_cfg, reset_both), and equivalence of the ECO layout to the patched RTL synthesized again
     - met (patched bench, sign-off srch_eco1 equiv)
   * - M2
     - rst_cfg_n alone is asserted and released. An access presented within about six clk_core cycles of the release gets SLVERR (read data 0) and has no effect, on both revisions, because the configuration reset also clears the slave's copy of the core reset. The interface said that the first transfer after a reset is handled normally.
     - medium
     - The interface now gives this window beside the one after a core reset, and the revision 0 write policy refers to both. The RTL is unchanged.
     - reset_cfg, whose read-only writes after the release expect SLVERR; its other accesses there accept either response
     - documented
   * - M3
     - In reset_cfg every read-only write of the new sweep was issued after the last configuration reset, and the write meant for the first cycle after each reset reached the slave 79 to 101 cycles late, so neither met a reset edge.
     - medium
     - Such a write now carries its due cycle, goes out in that clk_cfg cycle, and the bench fails if it cannot. The first-cycle writes are presented one cycle after the release in reset_core, reset_cfg and reset_both.
     - reset_core, reset_cfg, reset_both
     - met
   * - M4
     - In reset_both the new SLVERR term decides no response near the reset edges, because those writes are abandoned or refused locally.
     - low
     - None. reset_core covers the term at the core reset's edges, and the limit is listed in eco/README.rst.
     - reset_core
     - listed
   * - M5
     - The model's write response ignored its METAL_REVISION constant, so at revision 0 it gave revision 1's responses.
     - low
     - The response follows the constant. With it at 0, the regenerated cases equal the committed 1.1 cases apart from the new checks' records.
     - make eco-src with the patched model
     - met
   * - M6
     - Address bits [1:0] are not decoded, so a write to 0x006 reaches CONFIG and one to 0x00A reaches CTRL, which the interface did not say.
     - low
     - The interface now says so. The RTL is unchanged.
     - none
     - documented

Rows M2 to M6 come from a reading of the patch against the interface description by a reader who did not write either. The reading found no fault in the RTL change. It ran beside the layout work rather than before it, and the layout implements only the RTL part of the patch, which the later fixes did not touch.

Clock gating of release 2.0
---------------------------

Before the layout of release 2.0, a reader who did not write the gating read the gating plan (Clock gating and Power in the specification) and the RTL change against the specification, and ran nothing. The reading found no functional fault: every gated register that it checked loads in exactly the cycles in which it loaded in release 1.2, reset branches included. Its other findings follow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - G1
     - The clk_cfg gates u_write_icg and u_read_icg take the core side's acknowledge and busy registers, u_access_icg on clk_core takes the slave's request registers, and u_write_icg also takes cfg_awvalid and cfg_wvalid from their ports. Each is a path between the related clocks or from a port into a gate's latch, with 0.3 to 0.5 ns less time than the load it replaces. The plan said that every enable comes from registers.
     - medium
     - The specification now names these enables. The RTL is unchanged.
     - sign-off setup and hold checks at every gate's GATE pin (slack, func and shift, every corner)
     - met: at the four configuration gates, setup at least +4.653 ns (slow) and hold at least +0.355 ns (fast, u_access_icg from req_live); from cfg_awvalid, hold +0.424 ns (fast)
   * - G2
     - The report port's gates (u_port_icg and the four u_spare_icg) take rpt_ready from its input port through send, with the port's 3.9 ns budget.
     - medium
     - As G1.
     - as G1
     - met: setup at least +1.367 ns from rpt_ready (slow, u_spare_icg of entry 3)
   * - G3
     - Gated registers drive SRAM input pins: acc_addr, acc_wdata and acc_wstrb into the code table, write_bank and write_addr into the ring memories' enables and addresses (beside the free-clock read address), and memory_data_in into the report queue. Their launch latency now differs from the macros' clocks, and the hold padding was sized for free-clock launches.
     - medium
     - None in the RTL. The tree balances the gated banks with the rest, and hold repair covers the macro pins.
     - sign-off setup and hold at every macro input pin at every corner, and the skew-group check of the macros
     - met: hold at the macro pins at least +0.163 ns (fast), against +0.173 ns in release 1.2; from a gated launch at least +0.197 ns (ring2's A_WEN from write_bank); skew groups within their limit
   * - G4
     - Some enables are long and cross units: cg_load into the code unit's batch, key, chips and jump gates (with a 22-bit compare), and the engine grant into the scheduler's request and FIFO gates.
     - low
     - None.
     - sign-off setup checks at the GATE pins
     - met: the code unit's gates at least +1.638 ns, the FIFO gates +2.240 ns (slow)
   * - G5
     - The gating table said "reset, or ..." for seven scheduler gates whose enables are taken out of reset.
     - low
     - The table now says "out of reset". The RTL is right: those registers never had a reset.
     - none
     - documented
   * - G6
     - The rule that one named enable serves both the gate and the register's own if is not kept literally in the configuration unit, the report unit, the code unit and the scrambling generators, and the scheduler's issue case writes some registers without a condition of its own under issue_write. The reading found each equivalent to release 1.2 by hand.
     - low
     - None in the RTL.
     - tests/formal/gate_hold.py, which proves for every gate that each of its registers holds whenever its enable is low; and the bench
     - met: 64 of 64 gates PROVEN, the broken copy refused; 12 bench runs pass
   * - G7
     - About 60 of the 3,416 gated registers hold constants, and two banks run at 8% and 1.7% duty, so the table's count and expected saving were high.
     - low
     - The specification now says so.
     - the release's power record (measured duty of every gate)
     - met: 3,363 registers behind the 64 gates in the layout, duties in runs/power_2_0.rst
   * - G8
     - The gated banks on clk_cfg must be stitched onto the clk_cfg chain and the clk_core banks onto chains 0 to 2.
     - low
     - None. Stitching follows each flop's clock through its gate.
     - scan-shift simulation of the routed netlist (make sim-scan) and the sign-off's crossings check
     - met: every chain shifts, crossings pass

The results are those of the sign-off of commit 113590e (make signoff) and of the release run of commit 81a66c9, which gave the same figures. The gate enables' slacks are read from the sign-off's timing tables (sta.tsv) at the GATE pins.

Layout change of release 2.1
----------------------------

Before the release run of release 2.1, a reader who did not write the change read the tie-cell sharing, the floorplan check's tie rules and their bad input, the routing step's setup repair and the buffer-class script, and ran the check and the script on release 2.0's layout and on a trial layout (run 2.1-3). It found every tied pin on its tie value, none lost or connected twice, and no net with two tie cells. Its findings follow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - A1
     - The setup repair on global routes named an option of the router's own in a flow script, which keeps to OpenROAD's commands.
     - medium
     - The option stands in a hook under tools/ (setup_repair.tcl), which the routing step sources; tools/README.rst names it.
     - reading of flow/route.tcl and tools/
     - met: flow/route.tcl calls repair_failing_setup only
   * - A2
     - Setup repair confined to failing paths left the layout at -0.040 ns on global routes once hold repair had sized cells, so detailed routing started with a failing path and only the route ECO recovered it (sign-off +0.168 ns).
     - medium
     - Setup repair runs again behind hold repair, and the tie cells are shared behind the tree, which keeps release 2.0's tree.
     - sign-off slack of 7dc3192
     - met: +0.218 ns at slow, every macro read path at least +0.218 ns
   * - A3
     - The buffer classes came from name prefixes, and the setup repair on global routes names its buffers fanout*, so release 2.0's 1,227 setup-repair buffers stood in the slew and fanout class.
     - medium
     - The classes say design-rule or setup repair and placement or setup repair, and the record parts them by stage and by the routing step's log.
     - make buffer-classes; runs/area_2_1.rst
     - met: documented
   * - A4
     - The buffer table alone supports calling no class avoidable but the routing step's setup-repair buffers.
     - low
     - Only that pass was changed. Hold margins and the other repair settings stay.
     - runs/area_2_1.rst
     - met
   * - A5
     - A metal ECO that rewires a register pin on a shared tie net (RESET_B) would stop at the disconnect, since the net is dont_touch.
     - medium
     - The script clears and restores dont_touch around the disconnect.
     - none: no test rewires a tied register pin
     - open: fix not exercised
   * - A6
     - The router warns of shared tie nets at SRAM pins that it would split (RSZ-9918).
     - low
     - Accepted and listed in tools/README.rst: each such net keeps the tie rules.
     - sign-off antenna, drc, lvs; make check-ties
     - met: 342 nets warned, all checks pass
   * - A7
     - The tie rules were judged only on the placed design, and a later legalizing round moved one shared tie cell 37 um (72.7 um span on a trial layout).
     - medium
     - Shared tie cells are FIRM once legalized, and make check-ties judges the final layout in make signoff.
     - make check-ties
     - met: 2,686 tie nets within the rules
   * - A8
     - A tie cell that also drove a port would have been removed with its net once its register moved.
     - low
     - The step stops on a tie cell with a port or with more than one register or macro load, and removes a net only when nothing else is on it.
     - none: no such net in the design
     - open: guard not exercised
   * - A9
     - The sharing assumed one load for each tie cell. Several loads split over two groups would have stopped the flow on a dont_touch net.
     - low
     - As A8.
     - as A8
     - open: guard not exercised
   * - A10
     - The check took any non-tie pin as a load, and ignored pin directions.
     - low
     - The check reads pin directions from the LEFs, so a net with two drivers fails. Every DEF group still counts as a fence, and quarter-turned cells (E, W), which the rows do not use, are not handled.
     - make test-floorplan-check (tie_net_e)
     - met for drivers; the rest listed
   * - A11
     - The bad input proved three rules only, with no macro and no second driver.
     - low
     - tests/cases/tie_bad.def adds a net with two tie cells and a macro pin in a fence with a register outside it.
     - make test-floorplan-check
     - met: all five nets refused by their own rule; an unplaced pin, a flipped cell at the limit and a port load are not in it
   * - A12
     - The specification did not state the tie rule, and the script took site sizes as constants.
     - low
     - Specification, Tie cells. Site sizes come from the rows.
     - reading
     - met
   * - A13
     - The trial layout lost hold (+0.048 ns at fast) and drew 1.7% more cell power than release 2.0.
     - high
     - Hold margins at the registers behind the data inputs and in the route ECO; tie cells shared behind the tree.
     - sign-off slack and power of 7dc3192
     - met: hold +0.063 ns at fast, cell power 20.46 mW (+0.1%)

The results are those of the sign-off of commit 7dc3192 (make signoff) and its own checks.

Port faults of release 2.1
--------------------------

Each case below is legal at the ports and broke a rule of the interface description in release 2.1. Release 2.2 repairs the RTL, and each case is a scene of a bench run that fails on release 2.1's RTL and passes on release 2.2's.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - A normal job that ended OVERRUN with one word less than the reserve free kept the array until its report found room, so a gap job queued before its window never started and ended MISSED.
     - high
     - The report waits in a one-entry hold outside the array, and no normal job starts meanwhile (Interface, Measurement queue).
     - gap (job 21 and gap job 20)
     - met
   * - P2
     - A configuration reset that fell between the slave's readies and the handshake still passed the access to the core, which performed the write.
     - high
     - The slave passes an access on only when its valids are still high in the cycle of its readies.
     - reset_cfg (the cut-write sweep)
     - met
   * - P3
     - After a SYNC-DL or MIDAMBLE batch was aborted, the code unit kept refusing TABLE writes until the next batch loaded, thousands of cycles later.
     - medium
     - The array's abort ends the code unit's table reads (Specification, Code unit).
     - gap (job 22 and the write to word 250)
     - met

A fault that no test caught
---------------------------

The case below is a one-line change of release 2.2's RTL that all twelve bench runs passed, run on a copy of the RTL with the change. The RTL is not changed for it; the row gives the test that now refuses it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - T1
     - A group decoder that leaves PAUSED while upd_pause is still high (``if (!(!upd_pause))`` in rtl/srch_groups.sv) stays stopped for good when the job resumes after a stop of an odd number of cycles. The only stopped update in the bench, in wrap, lasted an even number, after which the fault shows at no port.
     - medium
     - A scene at the end of the gap run in which each of an SSC job's eight group updates is cut by a gap window at a different group boundary, and a make target that writes the fault into a copy of the RTL and passes only if that run fails it (tests/cases/README.rst).
     - gap (job 24 and gap jobs 25 to 32); make test-bench-pause
     - met: gap passes on the RTL; with the fault it fails at its watchdog, job 24 never reporting
