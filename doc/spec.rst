Cell searcher specification
===========================

The searcher ``srch`` finds WCDMA cells by primary synchronisation, secondary synchronisation and scrambling-code search, and TD-SCDMA cells by SYNC-DL and basic-midamble search, in one time-shared array of 24 correlator lanes. It also measures the other system inside compressed-mode gaps. It is one flat block on IHP SG13G2 at 115.2 MHz with ten single-port SRAMs. What you see at the ports and registers is given in the interface description (Interface); this document gives the units, their interfaces, the sizes and margins, the clocking and the floorplan.

Data flow
---------

Samples enter the capture unit, which packs four of them into a 64-bit word and writes a ring of 1,536 words in three 512x64 SRAMs (S0 to S2). The array reads the ring one word every other cycle into a window shift register of 28 samples (the 24 taps and one word more), which moves two samples (one chip) per cycle. Lane k takes window tap floor(k / G) and code stream k mod G from the code unit, so a batch evaluates Q = LANES div G adjacent half-chip positions, each on G lanes. For SSC (G = 16) that is one position, and the other 8 lanes are masked. At the end of a batch every lane's I and Q move to a hold register, and the energy unit drains the holds, one lane a cycle, into the accumulator, which performs read-modify-write on the energy memories E0 to E2 (6,144 energies of 16 bits, four a word). The next batch fills a shadow window in the free ring cycles, so batches run back to back.

After a job's last period the scheduler streams its energies (or the group decoder's hypotheses) into the peak sorter, one a cycle, and the report unit writes the header and the sorted list into the measurement queue Q0, from which the report port drains it.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Memories
   * - sample capture
     - srch_capture
     - u_capture
     - S0, S1, S2 (u_capture.u_ring0 to u_ring2)
   * - code unit
     - srch_code
     - u_code
     - C0 (u_code.u_table)
   * - correlator array
     - srch_array, srch_lane
     - u_array, u_array.u_lane[k]
     -
   * - energy
     - srch_energy
     - u_energy
     -
   * - accumulation
     - srch_accum
     - u_accum
     - E0, E1, E2 (u_accum.u_bank0 to u_bank2)
   * - group decoder
     - srch_groups
     - u_groups
     - H0, H1 (u_groups.u_hyp0, u_hyp1)
   * - peak sorter
     - srch_peaks
     - u_peaks
     -
   * - reports
     - srch_report
     - u_report
     - Q0 (u_report.u_queue)
   * - scheduler
     - srch_sched
     - u_sched
     -
   * - configuration
     - srch_cfg
     - u_cfg
     -

Every SRAM sits behind a wrapper (srch_sram_512x64, srch_sram_256x48, srch_sram_256x64, srch_sram_256x32), whose instance of the kit macro is named u_sram. The clock gate (srch_icg, on sg13g2_slgcp_1), the synchronizer (srch_sync) and the reset synchronizer (srch_reset_sync) are wrappers too.

Conventions
-----------

All logic of a domain runs on the rising edge of its clock and is cleared synchronously by its domain's reset, rst_core (from srch_reset_sync on rst_core_n) or rst_cfg. A reset synchronizer has two stages for both assertion and release, and in scan mode (scan_mode = 1) passes its pin straight through so that the tester controls it. Unit ports are named below without the clock and reset. A pulse is high for one cycle. Every output in the tables is driven from a register unless stated otherwise.

Sample numbers are 24-bit values modulo 12,582,912 (SMP_MOD). Sample n lies in ring word (n mod 6,144) div 4. Adding an offset below 12,582,912 needs one conditional subtraction.

Unit interfaces
---------------

Capture
~~~~~~~

.. list-table:: srch_capture
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - smp_valid, smp_i, smp_q, tmr_time
     - in
     -
     - top-level inputs, registered on entry
   * - captured
     - out
     - 24
     - number of samples captured: every sample below it is in the ring (a multiple of 4)
   * - smp_count
     - out
     - 24
     - sample counter (samples taken so far)
   * - tmr_now
     - out
     - 20
     - registered tmr_time, aligned with smp_count
   * - tmr_new
     - out
     - 1
     - tmr_now changed in this cycle
   * - slot_tick, sf_tick
     - out
     - 1
     - pulses, with the latched values below updated in the same cycle
   * - slot_anchor, sf_anchor
     - out
     - 24
     - anchors of the latest slot and subframe ticks
   * - slot_number
     - out
     - 4
     - slot number latched with the latest slot tick
   * - ring_rd_en, ring_rd_addr
     - in
     - 1, 11
     - ring read request from the array, which leaves at least one cycle in every four without a read
   * - ring_rd_data
     - out
     - 64
     - read data, valid exactly three cycles after ring_rd_en

Capture gives reads priority and writes a buffered word in a cycle without a read of the same SRAM. Each ring SRAM has its own write-data register at its pins, loaded through its own clock gate only when a word is bound for that SRAM. smp_count, tmr_now and the ticks are aligned: a sample and a timer value that arrive at the ports in one cycle appear together. A gap job's anchor is the value of smp_count in the cycle in which tmr_new is high and tmr_now equals anchor_time.

Code unit
~~~~~~~~~

The code unit produces, for the array, one chip of each of up to 32 code streams per step. The array uses the first G streams, at most 24. The unit keeps 32 streams because the code table holds 32 SYNC-DL codes, and synthesis removes streams 24 to 31, which the array never reads. Code stream m drives bits 2m (cr) and 2m + 1 (ci) of cg_chips, with 0 for +1 and 1 for -1.

.. list-table:: srch_code
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - cg_load
     - in
     - 1
     - pulse: set up the streams of the next batch from the fields below
   * - cg_type, cg_codes, cg_code_first, cg_group, cg_phase
     - in
     - 3, 6, 5, 6, 16
     - as in the descriptor; cg_phase is the SCR chip index of the batch's chip 0
   * - cg_ready
     - out
     - 1
     - cg_chips holds chip 0 of the loaded batch
   * - cg_step
     - in
     - 1
     - advance all streams by one chip; cg_chips shows the next chip in the following cycle
   * - cg_abort
     - in
     - 1
     - pulse: the array has dropped its batch (the array's abort)
   * - cg_chips
     - out
     - 64
     - current chip of each stream
   * - tbl_req, tbl_addr
     - in
     - 1, 8
     - table read from the group decoder
   * - tbl_gnt
     - out
     - 1
     - the request is taken in this cycle (combinational)
   * - tbl_rvalid, tbl_rdata
     - out
     - 1, 32
     - read data, two cycles after the grant
   * - acc_req, acc_we, acc_addr, acc_wdata, acc_wstrb
     - in
     - 1, 1, 8, 32, 4
     - TABLE access from the configuration unit, held until acknowledged
   * - acc_ack, acc_rdata
     - out
     - 1, 32
     - pulse when the access is performed, with its read data

cg_step may be high in every cycle of a batch. For SYNCDL and MIDAMBLE the unit reads the table ahead of the array. The array leaves at least one cycle without cg_step and without cg_load after every batch of these types, and the unit performs one waiting TABLE access in such a cycle. cg_abort ends the table reads of a dropped batch, so that a waiting TABLE access is then performed at once. A TABLE access has priority over tbl_req. For PSC and SSC, cg_ready rises in the cycle after cg_load, and for SYNCDL and MIDAMBLE four cycles after it, when the first table word has arrived. For SCR the unit keeps the group and phase of its last jump. A load with the same group and phase raises cg_ready in the next cycle, so the batches of an SCR period follow back to back. A new phase makes both scrambling-code generators jump, which takes (d div 256) + (d mod 256) cycles for a jump distance d (phase + 128 x group for the x generator, phase for y). cg_ready rises three cycles after the longer jump ends, at most 438 cycles after cg_load.

Array, energy and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler hands the array one batch at a time. The array takes the next command while a batch runs, so that it can fill the shadow window and set up the code unit.

.. list-table:: srch_array (batch commands and results)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - bat_valid, bat_ready
     - in, out
     - 1
     - command handshake
   * - bat_first
     - in
     - 24
     - sample number of the batch's first position
   * - bat_type, bat_codes, bat_code_first, bat_group, bat_phase, bat_shift
     - in
     - 3, 6, 5, 6, 16, 4
     - as in the descriptor; bat_phase for this batch
   * - bat_npos
     - in
     - 6
     - valid positions in this batch, 1 to Q
   * - bat_eaddr
     - in
     - 13
     - energy address of lane 0
   * - bat_add
     - in
     - 1
     - 1 adds to the stored energies, 0 writes them
   * - bat_start, bat_end
     - out
     - 1
     - pulses: the oldest accepted batch's lanes take their first chip, or finish their last
   * - bat_done
     - out
     - 1
     - pulse: the oldest accepted batch has ended and its energies are in memory
   * - bat_overrun
     - out
     - 1
     - pulse: the oldest accepted batch found its first sample overwritten; the array drops every accepted batch
   * - abort
     - in
     - 1
     - pulse: drop every accepted batch whose lanes have not finished
   * - idle
     - out
     - 1
     - no batch accepted, no energy on its way to memory

Batches end in the order in which they were accepted. After abort the scheduler waits for idle. A batch is dropped by abort, or ends with bat_done or bat_overrun, never two of these. The array checks each batch itself against captured, by the batch gate and the overrun rule of the interface description (Interface, Start and periods), with bat_first as the batch's first sample. Masked lanes are counted, so even they read captured samples. The scheduler holds a period's first batch back by the period gate of the same section.

The 24 lanes form six groups of four, each with its own clock gate and its own register copy of the lane controls.

srch_energy and srch_accum sit between the lanes and the energy memories and are internal to the datapath. Each energy memory has its own merge (the saturating add of the read word and the new energies) and its own gated write-data register, so that the read-modify-write of one bank needs no wire to the others. srch_accum also streams a region of energies for the scheduler:

.. list-table:: srch_accum (readout)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ro_start, ro_base, ro_count
     - in
     - 1, 13, 13
     - pulse: stream ro_count energies from address ro_base (the array is idle)
   * - ro_valid, ro_value, ro_index, ro_last
     - out
     - 1, 16, 13, 1
     - one energy a cycle, ro_index from 0, ro_last with the final one
   * - ro_abort
     - in
     - 1
     - pulse: stop the stream

Group decoder
~~~~~~~~~~~~~

.. list-table:: srch_groups
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ld_valid, ld_index, ld_value
     - in
     - 1, 4, 16
     - the 16 SSC energies of the period, from the readout stream
   * - upd_start, upd_slot, upd_first
     - in
     - 1, 4, 1
     - pulse: update all 960 hypotheses with slot number upd_slot; upd_first writes instead of adding
   * - upd_pause
     - in
     - 1
     - level: stop at the end of the current group
   * - upd_done
     - out
     - 1
     - pulse when the update has ended
   * - upd_paused
     - out
     - 1
     - the update is stopped at a group boundary
   * - tbl_req, tbl_addr, tbl_gnt, tbl_rvalid, tbl_rdata
     - out, out, in, in, in
     -
     - table reads, as at the code unit
   * - hro_start, hro_abort
     - in
     - 1
     - pulses: stream the 960 hypotheses in index order, or stop
   * - hro_valid, hro_value, hro_index, hro_last
     - out
     - 1, 24, 13, 1
     - one hypothesis a cycle

Peak sorter and reports
~~~~~~~~~~~~~~~~~~~~~~~

The peak sorter keeps a list of 16 (value, index) pairs in descending value order. A candidate enters when its value is above the smallest entry's or the list is not full, behind every entry of equal or larger value, so equal values keep their order of arrival. The insertion is one compare and shift per cycle.

.. list-table:: srch_peaks
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clear
     - in
     - 1
     - pulse: empty the list
   * - cand_valid, cand_value, cand_index
     - in
     - 1, 24, 13
     - one candidate a cycle
   * - rd_sel
     - in
     - 4
     - entry to read, 0 being the largest
   * - rd_value, rd_index
     - out
     - 24, 13
     - the selected entry (combinational from the list registers)

.. list-table:: srch_report
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - rq_valid, rq_ready
     - in, out
     - 1
     - report request handshake
   * - rq_header
     - in
     - 64
     - header beat, whose entries field gives the entries copied from the sorter
   * - pk_sel, pk_value, pk_index
     - out, in, in
     - 4, 24, 13
     - sorter read port
   * - rq_done
     - out
     - 1
     - pulse: the report is in the queue
   * - q_words
     - out
     - 9
     - words written and not yet sent, for STATUS
   * - q_reports
     - out
     - 1
     - the queue holds at least one whole report
   * - rpt_valid, rpt_ready, rpt_data, rpt_last
     - out, in, out, out
     -
     - report port

Scheduler and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

srch_sched owns the job port, the descriptor checks, both queues, the save slot, the reserve of the measurement queue and DROPPED. A normal job that ends OVERRUN or OVERLAP hands its report to a one-entry hold and leaves the array, and the hold waits there for room (Interface, Measurement queue). It drives the array's batch commands, the readout streams (routing the accumulator's stream to the group decoder or the sorter), the group decoder, the sorter's clear and the report requests. It gives srch_cfg the STATUS fields and DROPPED.

srch_cfg holds the AXI4-Lite slave on clk_cfg and the register file on clk_core. A request crosses to the core as a set of registers that hold still for a whole clk_cfg cycle, with a toggle that the core samples on the clk_core edge that ends that cycle. The response comes back the same way. Because the clocks are synchronous, no synchronizer sits on these paths, and each is timed as one clk_core period. The slave passes an access to the core only when its valids are still high in the cycle of its readies, so an access that a reset cut off before its handshake never reaches the core. Each side sees the other's reset through a srch_sync, and an access that the core side receives while it is in reset, or that the configuration side starts while its copy shows the core in reset, completes with SLVERR. The configuration side also answers every write to a read-only register with SLVERR, as metal revision 1 did. It decides this from the request's address alone, so the state of the core does not change the answer. CONFIG[19:16] reads 1, the package constant METAL_REVISION, because the registers behave as revision 1's (Interface, Metal revisions).

Sizes and rates
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - sample ring
     - a slot of 5,120 half-chip samples, the 512-sample tail of a 256-chip correlation, and 512 samples of margin
     - 6,144 samples, 1,536 words of 64 bits in three 512x64 SRAMs
   * - ring read rate
     - two samples a cycle into the window, four samples a word
     - one read every other cycle, plus seven words (the 28-sample window) of prefill per batch
   * - capture write rate
     - one sample per 15 cycles (WCDMA), four samples a word
     - one write per 60 cycles
   * - step-1 pass
     - ceil(5,120 / 24) = 214 batches of 256 cycles, back to back
     - 54,784 of a slot's 76,800 cycles
   * - energy drain
     - npos x G holds, one a cycle, plus 12 or 13 cycles of pipeline from the last chip to bat_done
     - at most 24 + 13 = 37 cycles after a batch's last chip, less than the shortest batch of 64 chips
   * - lane accumulator
     - 256 chips x (128 + 128) for a full-scale sample and cr = ci
     - 65,536, so 18 bits signed for I and for Q
   * - energy
     - two components of 8 bits after the shift, 2 x 128 x 128
     - 32,768, 16 bits, saturating when accumulated
   * - energy memory
     - one energy for every sample of the ring
     - 6,144 energies of 16 bits, four a word, in three 512x64 SRAMs
   * - hypotheses
     - 64 groups x 15 slot shifts, 24 bits (255 periods x 32,768 stays below 2^24)
     - 960, two a word, 480 words in two 256x48 SRAMs
   * - group update
     - 480 read-modify-writes and 120 table words a slot
     - about 1,600 cycles of a slot's 76,800
   * - measurement queue
     - a report is a header and up to 16 entries
     - 256 words, 15 full reports
   * - preemption
     - abort the batch, let the previous batch's energies drain (at most 37 cycles), save, start
     - at most 300 cycles

The requirements' 54,600 cycles for a step-1 pass at 24 lanes is 5,120 x 256 / 24 rounded, which whole batches cannot reach. A batch always runs its 256 chips, so the bound is 214 whole batches, 54,784 cycles. This is a deviation from the requirements and needs the customer's acceptance.

Synthesized size
----------------

The block has 24 lanes. The requirements accept 24 to 40, and after trial synthesis 24 is the count nearest the planned size. The flat netlist at 24 lanes has 55,085 cells, the ten macros among them, and 11,044 registers. Its standard cells cover 948,011 um2 as synthesized and 1,108,317 um2 with every register swapped for its scan flop, and the macros cover 1,184,983 um2. The requirements' 31,000 cells was an estimate, and these figures replace it as the planned size. The netlist must stay within the sign-off ceiling of 62,000 cells.

The units below were each synthesized alone at 8.68 ns (make unit-cells), and each count takes a macro as one cell.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - sample capture
     - 1,895
     - 757
   * - code unit
     - 2,974
     - 457
   * - correlator array with lanes
     - 22,285
     - 3,963
   * - energy
     - 622
     - 140
   * - accumulation
     - 2,968
     - 808
   * - group decoder
     - 3,535
     - 741
   * - peak sorter
     - 4,323
     - 608
   * - reports
     - 2,145
     - 535
   * - scheduler
     - 13,155
     - 2,892
   * - configuration
     - 783
     - 179
   * - sum
     - 54,685
     - 11,080

The flat netlist has 400 cells more than the units' sum. That is the difference of the two counts and holds the top-level glue and the reset synchronizers. The units' registers add up to 11,080, which is more than the flat netlist's 11,044, because each unit synthesized alone keeps registers that the flat netlist shares or removes at the unit borders. The difference is not measured further.

Clocking and timing plan
------------------------

clk_core (8.68 ns) and clk_cfg (17.36 ns) enter on their own ports. Both are created on their ports with edges at 0 and are timed together, so a path between them gets one clk_core period. The chip's clock generator keeps clk_cfg's rising edges within 100 ps of clk_core's, and the constraints add those 100 ps to the uncertainty between the two clocks. The layout reports the difference between the two trees' insertion delays, which the crossing paths see as skew.

.. list-table:: Timing targets
   :header-rows: 1

   * - Item
     - Value
   * - setup corner
     - slow, 1.08 V, 125 C, 5% OCV on cells and nets, late cell derate 1.05 x 1.06 = 1.113
   * - hold corners
     - slow and fast, 5% OCV (the slow corner keeps the aging derate on its late side, which is stricter than required)
   * - uncertainty
     - setup 0.26 ns (clk_core) and 0.52 ns (clk_cfg), hold 0.05 ns, plus 0.1 ns between the clocks
   * - port budgets (func)
     - samples 3.1 ns, timer, job and report ports 3.9 ns, AXI4-Lite 8.7 ns, minimum 0 ns, against the mean clock arrival at the registers
   * - scan shift
     - both clocks 50 ns, every port 20 ns
   * - transitions
     - 0.6 ns on data, 0.3 ns on clock nets in the constraints, clock tree built to 0.2 ns at the slow corner

The 512-word read sets the period. The macro's access time at the slow corner is 6.46 to 6.52 ns at the expected loads and slews, 7.19 to 7.26 ns with the 1.113 derate. With 0.26 ns of uncertainty and about 0.3 ns of setup for the scan flop that captures the data, 8.68 - 7.26 - 0.26 - 0.30 = 0.86 ns remain for the wire, OCV on the unshared clock branches and skew. Every macro's data output therefore goes straight into a register next to its pins, and each macro's clock pin and its read registers form one skew group held within 0.2 ns. The window's tap broadcast, the code streams and the lane controls cross the array through one register stage per lane group.

The macro inputs' hold time at the slow corner is 0.85 to 1.01 ns, so about 800 driven macro pins need hold padding of about two delay cells each. The cell budget carries them.

The layout repairs hold with more margin than the constraints ask for, so that sign-off, whose extraction and port budgets differ a little from the layout's, finds at least 0.05 ns everywhere. The macro clock pins carry 0.1 ns more hold uncertainty in the layout's sessions, the registers behind the data inputs (534 in release 2.2) 0.05 ns more (sign-off read the sample inputs 0.03 ns below the layout on a trial of release 2.1), and the route ECO repairs hold to 0.05 ns.

End-of-life set-up
------------------

The part must qualify to AEC-Q100 grade 1 for fifteen years. A script derives the end-of-life set-up from the installed kit at build time and writes it under build/eol/. It only tightens: each transition limit is the smaller of the kit's and the requirement's, and each derate is at least the requirement's. It writes the derates by corner, the transition limits, and a non-default rule at twice the kit's minimum width and spacing on Metal4 and Metal5. The clock step assigns that rule to every clock net above the leaf buffers and confines those nets to Metal4 and Metal5. A clock-routing report lists every such net with its layers and widths from the routed database.

Such a net must still reach its pins, which lie on Metal1, through a via stack. Each via of the stack needs a landing on the layer it meets, and a landing that meets the layer's minimum area at the minimum width is 0.144 / 0.2 = 0.72 um long on Metal2 to Metal5 (0.09 / 0.16 = 0.56 um on Metal1). The via lies inside the pin, so the landing lies within 0.72 um of the pin's outline. Wire below Metal4 or at the default width therefore counts as pin access only where both its ends lie within the pin's outline grown by that length, and a piece no longer than 0.72 um at a via of the net counts as that via's landing. Any other piece is off the rule and fails the check.

The tree is built of drive-4 buffers and inverters and up. The drive-1 and drive-2 cells have their input and output pins under 1 um apart, so the two nets at such a cell, both under the double spacing, cannot both rise over their pins, and the router reached the pins from tracks up to 2.4 um away (73 um off the rule on the first layout of the final die). Where a piece is still off the rule after routing, the flow moves the cell at that pin along its row and routes its nets again.

Scan and clock gating
---------------------

Full scan uses four chains: chains 0 to 2 on clk_core and chain 3 on clk_cfg, so no chain crosses domains. Flops are swapped for scan flops after the floorplan and stitched by location after global placement. No chain ends on a synchronizer's first stage. scan_en gets its own buffer tree. In scan mode the reset synchronizers pass their pins through, so the tester controls the resets.

Clock gates are srch_icg instances on sg13g2_slgcp_1 with the test enable on scan_en, so every gated register shifts in scan mode. Seventeen gates sit at the lane groups, the window, the sorter and the group decoder, each enabled from registers while its unit works, and at the write-data registers of the ring and energy memories, one gate per SRAM. The banks of registers that hold their value have a gate each (Clock gating).

Clock gating
------------

A register that is clocked in every cycle draws about 4.85 uW at the typical corner in the workload, whether its data moves or not, and its share of a drive-4 leaf buffer adds about 1.2 uW (release 1.2's sign-off: 953 leaf buffers of about 9.6 uW, eight registers each). Behind a closed gate the same register draws about 0.02 uW, and a gate cell about 2 uW. Release 2.0 therefore gives every bank of registers that loads under one condition a gate of its own, enabled by exactly that condition. The condition is named once and used both at the gate and in the registers' own if, so a register loads in the same cycles as before whether its gate is open or not. Read registers behind the SRAMs, pipelines, counters and state registers load in every cycle and stay on the free clock.

Each gate stands at its bank's clock root. The tree step places it at the centre of the registers that it clocks before the tree is built, and the tree below it is its own, so a closed gate also stops the bank's leaf buffers. The nets into and out of every gate lie above the leaf buffers and carry the clock rule on Metal4 and Metal5 (End-of-life set-up).

A bank is gated when its registers repay the gate. The saving of a bank of n registers with enable duty d is about n x 6.05 x (1 - d) uW against the gate's 2 uW, so every bank of 8 registers or more with a duty under 50% repays it. Banks under 8 registers are left free, as are small registers with a synchronous reset, whose enable would need the reset as well.

The enable reaches the gate's latch while the clock is low. The gate is clocked ahead of its bank by the bank's leaf buffer, about 0.3 to 0.5 ns, so an enable path has that much less time than a path into the bank, and the sign-off's clock-gating checks time it at every corner. No enable comes from SRAM data. Most come from registers of the gate's own clock, with three kinds of exception that keep the timing of the load condition they replace. The report port's gates take rpt_ready from its input port, within the port's 3.9 ns budget. The configuration unit's gates on clk_cfg take the core side's acknowledge and busy registers, and its access gate on clk_core takes the slave's request registers, each a path between the related clocks that is timed as one clk_core period. The write gate on clk_cfg also takes cfg_awvalid and cfg_wvalid from their ports. Several enables in the code unit and the scheduler cross units (cg_load, the engine's grant) and are the longest.

.. list-table:: Clock gates of the holding banks
   :header-rows: 1

   * - Gates
     - Bank
     - Registers
     - Enable
     - Expected duty
   * - u_sched.u_beat0_icg, u_beat1_icg, u_beat2_icg
     - descriptor beats 0 to 2 with the decoded fields
     - 62, 48, 82
     - the beat is taken from the job port
     - one cycle a descriptor
   * - u_sched.g_normal_job[0..3].u_normal_job_icg
     - one normal-queue entry each
     - 4 x 109
     - a push into that entry
     - one cycle a queued job
   * - u_sched.g_gap_job[0..1].u_gap_job_icg
     - one gap-queue entry each, with its window and anchor time
     - 2 x 169
     - an insert into that entry
     - one cycle a gap job
   * - u_sched.g_gap_job[0..1].u_gap_anchor_icg
     - the entry's anchor and slot
     - 2 x 28
     - the anchor time passes while queued, out of reset
     - once a gap job
   * - u_sched.g_fifo_data[0..7].u_fifo_data_icg
     - one report FIFO entry each
     - 8 x 20
     - a push into that entry
     - one cycle a report
   * - u_sched.u_rq_header_icg
     - report header
     - 64
     - the report request starts with the FIFO not empty, out of reset
     - one cycle a report
   * - u_sched.u_dropped_count_icg
     - dropped-report count
     - 16
     - a report is dropped, out of reset
     - none in the workload
   * - u_sched.u_engine_request_icg
     - the engine's FIFO request
     - 29
     - a request is raised, out of reset
     - a few cycles a job
   * - u_sched.u_tick_icg, u_anchor_icg
     - tick anchor; run anchor and its slot and time
     - 28, 48
     - the run's first tick; an anchor is caught or a gap job taken (both out of reset)
     - once a run
   * - u_sched.u_run_job_icg
     - the running job and its resume state
     - 112
     - a job is taken, out of reset
     - once a job
   * - u_sched.u_engine_icg
     - the engine's run set-up, anchors and phase sums
     - 209
     - the set-up states, an anchor or tick taken, or a saved job resumed
     - about ten cycles a job
   * - u_sched.u_readout_icg
     - readout base and count
     - 26
     - the readout starts
     - once a readout
   * - u_sched.u_save_job_icg
     - the preempted job's saved state
     - 190
     - the engine saves a job
     - once a preemption
   * - u_sched.u_issue_icg
     - the batch issue state and the offered batch
     - 240
     - a batch is loaded, offered and taken, or the issue steps its period
     - about four cycles a batch, 0.1 to 0.3%
   * - u_sched.u_done_icg
     - the batch-done counters
     - 47
     - a batch is done or a job taken, out of reset
     - once a batch
   * - u_report.u_memory_data_icg
     - write data of the measurement queue
     - 64
     - a header or entry is copied
     - one cycle a report word
   * - u_report.u_port_icg, g_spare[0..3].u_spare_icg
     - the report port's beat; the four prefetch entries
     - 65, 4 x 65
     - reset, or a beat arrives or a send shifts; a beat into that entry, or a send
     - one cycle a report beat
   * - u_capture.u_slot_icg, u_sf_icg
     - slot anchor and number; subframe anchor
     - 28, 24
     - reset, or the slot or subframe edge
     - once a slot or subframe
   * - u_capture.g_pack[0..2].u_pack_icg, u_word_icg
     - the three packed samples of a ring word; its bank and address
     - 3 x 16, 12
     - a sample into that slot; the fourth sample of a word
     - 1.7% (one sample in 15 cycles, a quarter of them each)
   * - u_code.u_batch_icg, u_key_icg, u_kept_icg, u_frame_icg
     - batch code range; scrambling key; kept chips and index; frame index
     - 11, 22, 32, 16
     - a batch loaded; a scrambling start; a keep; a recall, finish or advance
     - once a batch or less
   * - u_code.g_queue[0..2].u_queue_icg
     - the code-table word queue
     - 3 x 32
     - a push into that slot, or a pop
     - table batches only, none in the workload
   * - u_code.u_chips_icg
     - the chips of the batch's codes
     - 64
     - reset, a direct load, or the code generator advances
     - 8% (the chips of the batches that run)
   * - u_code.u_x/u_y.u_jump_icg, u_run_icg, u_kept_icg
     - each scrambling generator's jump, run and kept states
     - 2 x 34, 2 x 18, 2 x 18
     - reset, a start or jump; a recall, restore or advance; a keep
     - under 0.1%
   * - u_cfg.u_access_icg, u_response_icg
     - the core side's access and response
     - 44, 32
     - reset, or an access accepted; reset, or a response loaded
     - one cycle an access
   * - u_cfg.u_write_icg, u_read_icg (clk_cfg)
     - the slave's write data and strobes; read data
     - 36, 32
     - reset, or a write taken; reset, or read data loaded
     - one clk_cfg cycle an access
   * - u_array.u_command_icg, u_run_icg, u_drain_icg, u_hold_icg
     - next batch command; running batch; drain counters; energy hold
     - 84, 41, 24, 50
     - a batch accepted; a batch armed; a batch's last chip; draining
     - 0.03%, 0.03%, 0.03%, 0.7%

In all, 64 gates clock 3,416 registers in the RTL, 2,191 of them in the scheduler. Synthesis removes the bits that nothing reads (14 of beat0 among them), which leaves 3,363 behind the gates in the layout, and keeps those that hold constants (28 bits of rq_header, 16 of memory_data_in). With duties under 1% for most banks (8% for the code chips, 1.7% for the capture packing) the expected saving is about 3,363 x 6.05 x 0.99 - 64 x 2 = 20 mW of the 41.5 mW of release 1.2, which would leave about 21 mW of standard-cell power. The measured figures and duties are in the release's power record.

Power
-----

The kit's SRAM Liberty gives each macro about 1 uW in the workload. Each macro's datasheet gives its typical energy per access and leakage instead, and the sign-off's power configuration carries these estimates (macro_mw). The accesses are counted from the sign-off's activity in the workload, as the cycles in which A_MEN is high, and the busiest instance of each macro type gives the figure for every instance of that type, so that IR drop and current density are judged at the higher load. The figures below are estimates from the datasheets, not from a power model of the macro.

.. list-table:: SRAM power in the workload (release 1.2 activity)
   :header-rows: 1

   * - Macro
     - Energy per access
     - Busiest instance
     - Accesses
     - Estimate
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 91.42 pJ
     - u_capture.u_ring1
     - 2.58 M/s
     - 0.236 mW
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 55.14 pJ
     - u_groups.u_hyp0
     - 0.64 M/s
     - 0.036 mW
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 37.73 pJ
     - u_code.u_table
     - 0.23 M/s
     - 0.009 mW
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 72.56 pJ
     - u_report.u_queue
     - 0.008 M/s
     - 0.001 mW

The ten macros draw about 0.78 mW by their own counts, and 1.50 mW as configured. ``make sram-power`` writes the configuration from a sign-off's activity.

Spare cells
-----------

The layout carries spare cells, so that a late functional fix can be made in the metal layers alone. They are placed after global placement, in 48 clusters of 13 cells with four tie cells each: 624 spare cells and 192 tie cells, 816 in all, about 1% of the routed layout's instances without fill.

.. list-table:: Spare cluster
   :header-rows: 1

   * - Cells
     - Reason
   * - 3 x sg13g2_inv_2
     - an inverted or missing polarity is the most common fix
   * - 2 x sg13g2_nand2_2, 2 x sg13g2_nor2_2
     - a qualifying or blocking term
   * - sg13g2_a21oi_2, sg13g2_o21ai_1
     - an and-or term in one cell
   * - sg13g2_mux2_2
     - a select or a hold loop
   * - sg13g2_xor2_1
     - a compare or a parity term
   * - sg13g2_buf_4
     - a drive for a long rerouted wire
   * - sg13g2_dfrbp_1
     - a register for a fix that needs a cycle
   * - 4 x sg13g2_tielo
     - every data input tied low, at most eight inputs to a tie cell for the library's fanout limit

Thirty-two clusters lie on an 8 x 4 grid over the core, each at the placed cell nearest its grid point, so no cluster lands in a macro, a channel or the die margin. Sixteen more lie 60 um around the centres of the scheduler (six), the report unit (five) and the configuration unit (five), where functional fixes are most likely. Every spare apart from the registers and every tie net of the spares is dont_touch, so repair keeps them. The registers are not dont_touch, because that would stop the tree builder. They hang on the clk_core tree, so that a fix can use one without a new clock wire, which a metal-only change could not give the clock rule, and every register stays a timed endpoint. They stay out of the scan chains, since they hold a constant. The flow lists each cluster's place in its reports (spare_cells.txt).

Tie cells
---------

Every flop of the kit has a reset pin, so each register without a reset takes RESET_B from a tie cell, and so do the SRAMs' unused BIST and mask pins: 12,931 register and macro pins in all. One tie net for all of them would span the core, and its repair buffers ran through the macro channels with slews of 2 ns. Release 2.0 therefore gave every pin a tie cell of its own, 13,123 tie cells and 7% of the cell area. Placement still does so, and right after the clock tree is built the flow shares the tie cells out by these rules:

* A tie cell drives at most eight pins, the library's default fanout limit.
* Its pins lie within 55 um of half-perimeter when they are gathered, and the tie cell stands at their middle. With the legalized tie cell, a tie net spans at most 70 um.
* All pins of a tie net lie in one zone: one macro's channel strip (the register strips that placement fenced) or the open core.
* The spare cells keep their own tie cells, which only the fanout limit binds.

A tie net of eight pins over 70 um loads its tie cell with some 40 fF, far under the library's 0.3 pF default, and needs no buffer. Each shared tie net is dont_touch and each shared tie cell is fixed (FIRM) once legalized, so later repair neither splits nor moves them. Legalizing still moves the loads, in the channel strips by up to some 10 um, so the flow measures every tie net again, from the pin points that the check uses (the centre of each pin's first shape), after the sharing and after the repairs of the routing step and of the route ECO. A net outside its span or zone keeps the loads that fit with its tie cell, and each other load gets a tie cell of its own beside it, on the side that keeps it in the load's zone. The flow stops if a net still breaks the rules after three rounds. The tie cells are shared behind the tree and not at placement: shared before it, they left the tree builder 11,000 more free sites, and the builder answered with a deeper trunk of drive-16 cells that drew 0.35 mW more than the tree of release 2.0. ``make check-ties`` holds the final layout to these rules, and the floorplan check applies them to the placed design too.

Floorplan
---------

The outline is a 1.5:1 rectangle with every port on the long south edge, sized from a 52% starting utilization of the synthesized netlist and the macros. The RTL is frozen again at 24 lanes, at commit 3ab3897, and its netlist (see Synthesized size) gives this outline:

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, every flop at its scan twin's area
     - 1,108,317 um2
   * - ten macros
     - 1,184,983 um2
   * - core at 52%
     - (1,108,317 + 1,184,983) / 0.52 = 4,410,192 um2
   * - core height
     - sqrt(4,410,192 / 1.5) = 1,714.68 um, rounded up to 454 rows of 3.78 um = 1,716.12 um
   * - core width
     - 1.5 x 1,716.12 = 2,574.18 um, rounded up to 5,363 sites of 0.48 um = 2,574.24 um
   * - core area
     - 2,574.24 x 1,716.12 = 4,417,705 um2, (1,108,317 + 1,184,983) / 4,417,705 = 51.9% used at the floorplan
   * - die
     - 2,574.24 + 2 x 17.28 (36 sites) = 2,608.80 um by 1,716.12 + 2 x 11.34 (3 rows) = 1,738.80 um, 4,536,181 um2, 1.5003:1

The outline was derived from the first 24-lane netlist. The review of the 24-lane change then added the late-anchor rule to the scheduler (55,421 cells and 11,088 registers at the freeze), whose netlist fills (1,113,956 + 1,184,983) / 4,417,705 = 52.0% of the same core.

The core is 1.5:1 on the site grid, and the die that the chip places is 1.5003:1. With equal margins on the site grid, a die of 1,738.80 um height is within a grid step of 1.5:1 only at widths of 2,607.84 and 2,608.80 um (35 and 36 sites a side), and the wider one keeps more room for the nets beside the macro columns. The first 24-lane layout had margins of 42 sites (2,614.56 um, 1.5037:1), and a die of exactly 1.5:1 with a wider core and margins of 51 sites and 5 rows routed far worse at the energy memories (the run record of the 24-lane placement). Only the margins changed from the first layout: the core, rows, macros, channels, blockages and pins keep their places relative to the core. The floorplan settings hold the core and die sizes as fixed figures, so a later synthesis cannot move the outline. The floorplan stage only measures the utilization, and stops when it lies more than 4 points from 52%. The sign-off holds the die area to at most 4,546,197 um2 and its ratio to 1.4995 to 1.5005.

The side margins carry the vertical nets that pass the macro columns on their outer side. A later change to the RTL needs a reason from a report, a review or a failing test, named in its commit.

Macros are unrotated (R0), so their pins face south. The sample ring S0, S1, S2 and the hypothesis memories H0, H1 stand in a column against the west core edge, from the north edge down, 1,218 um tall with their channels, so the column ends 498 um above the core's south edge. The energy memories E0, E1, E2 and the queue Q0 stand in a column against the east edge, 1,017 um tall, ending 699 um above the south edge. The code table C0 stands at the north edge in the middle, next to the lanes that read it, and its channel ends 201 um below the north edge. A channel of 80 um lies below every macro for its pins and interface registers, and no channel drains through a strip narrower than 150 um. The upper 28 um of each channel holds the macro's read registers and the tie cells of its constant pins, fenced there during placement. The read registers of E0 to E2 are not fenced, because their read-modify-write runs through the merge and back within one cycle. The rest of the channel is kept free of cells for the pin nets.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Contents
   * - south band, west
     - sample capture, next to the ``smp_`` pins
   * - middle, upper
     - window and lanes, next to the ring's channels and C0
   * - middle, lower west
     - group decoder, next to H0 and H1
   * - middle, east
     - energy and accumulation, next to E0 to E2
   * - south band, east
     - peak sorter and reports, next to Q0 and the ``rpt_`` pins
   * - south band, centre
     - scheduler, configuration, timer

Pins run west to east in interface order: ``smp_``, clk_core, rst_core_n, ``tmr_``, ``job_``, ``scan_``, clk_cfg, rst_cfg_n, ``cfg_``, ``rpt_``. The bit order inside each group is the project's own pin order, kept in the flow's pin-order file.

The power grid uses Metal1 rails, TopMetal1 vertical straps (2.2 um wide, 75.6 um apart for each net) and Metal5 straps across each SRAM to its Metal4 supply pins (2.0 um wide, 20 um apart). The plan also had horizontal Metal5 straps over the standard cells, but the grid generator could not join the Metal1 rails to TopMetal1 under them (PDN-0179), so the rails reach TopMetal1 through via stacks and Metal5 carries supply only over the SRAMs. Signals stay on Metal1 to Metal5, and TopMetal2 is left to the chip. At an estimated 60 mW the rails and straps drop well under 1 mV by hand calculation. Sign-off of the 24-lane layout measured 0.052% on VDD and 0.064% on VSS at 38.5 mW. Static IR drop is held to 2% per rail, fed where the chip's TopMetal2 straps would cross TopMetal1, and current density is held to the technology LEF's DC limits.

Reference model
---------------

model/srch_model.py computes each job's report from its descriptor, the samples, the timer and the code table, by the definitions of the interface description. The testbench reads the stimulus and the expected reports that the model writes into tests/cases/.
