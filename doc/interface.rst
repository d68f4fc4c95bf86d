Interface
=========

The searcher takes a stream of baseband samples, search jobs from the modem's controller and configuration over AXI4-Lite, and returns one report for every job it accepts or rejects. This page gives everything that you can see at the ports and in the registers. Where two requests can meet on one address or resource, the outcome is given, or the order is stated to be free.

Numbers are decimal unless written as hexadecimal (0x). Bit fields are written ``[msb:lsb]``. A chip bit of 0 stands for +1 and a chip bit of 1 for -1.

Ports
-----

All ports are on the south edge. Inputs are sampled and outputs change on the rising edge of the clock given.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - core clock, 115.2 MHz
   * - rst_core_n
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - clk_cfg
     - in
     - 1
     -
     - configuration clock, 57.6 MHz, clk_core divided by two, rising edges aligned
   * - rst_cfg_n
     - in
     - 1
     -
     - configuration reset, active low, asynchronous
   * - smp_valid
     - in
     - 1
     - clk_core
     - a sample is present
   * - smp_i, smp_q
     - in
     - 8 each
     - clk_core
     - in-phase and quadrature sample, two's complement
   * - tmr_time
     - in
     - 20
     - clk_core
     - modem timer in WCDMA chips
   * - job_valid, job_ready
     - in, out
     - 1 each
     - clk_core
     - job port handshake
   * - job_data
     - in
     - 64
     - clk_core
     - descriptor beat
   * - job_last
     - in
     - 1
     - clk_core
     - last beat of a descriptor
   * - rpt_valid, rpt_ready
     - out, in
     - 1 each
     - clk_core
     - report port handshake
   * - rpt_data
     - out
     - 64
     - clk_core
     - report beat
   * - rpt_last
     - out
     - 1
     - clk_core
     - last beat of a report
   * - cfg_aw*, cfg_w*, cfg_b*, cfg_ar*, cfg_r*
     - both
     - AXI4-Lite
     - clk_cfg
     - configuration slave, 12-bit address, 32-bit data
   * - cfg_irq
     - out
     - 1
     - clk_cfg
     - report interrupt, level, active high
   * - scan_en, scan_mode
     - in
     - 1 each
     -
     - scan shift enable and test mode, both 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 4 each
     -
     - scan chains 0 to 2 on clk_core, chain 3 on clk_cfg

The AXI4-Lite channels carry the usual signals: cfg_awvalid, cfg_awready, cfg_awaddr[11:0], cfg_awprot[2:0], cfg_wvalid, cfg_wready, cfg_wdata[31:0], cfg_wstrb[3:0], cfg_bvalid, cfg_bready, cfg_bresp[1:0], cfg_arvalid, cfg_arready, cfg_araddr[11:0], cfg_arprot[2:0], cfg_rvalid, cfg_rready, cfg_rdata[31:0] and cfg_rresp[1:0]. The protection inputs are not used. A handshake completes in a cycle in which both valid and ready are high.

Clocks and resets
-----------------

clk_cfg must be clk_core divided by two, with its rising edges within 100 ps of clk_core's rising edges at the pins. Both clocks must run while either reset is asserted.

Each reset is synchronized to its own clock in both directions: assertion and release take effect two to three clock cycles after the pin changes. Every register of a domain is then cleared synchronously. The memories keep their contents through every reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - Ports while in reset
   * - rst_core_n
     - 16 clk_core cycles
     - job queues, running and saved jobs, the measurement queue, the sample counter, the latched ticks, CTRL and DROPPED
     - job_ready low, rpt_valid low, samples ignored
   * - rst_cfg_n
     - 8 clk_cfg cycles
     - the AXI4-Lite slave, the interrupt output and any access in progress
     - cfg_awready, cfg_wready, cfg_arready, cfg_bvalid and cfg_rvalid low, cfg_irq low

A reset of one domain alone leaves the other running:

* During a core reset the configuration side learns of it through a synchronizer. Every register or code-table access that is accepted while that copy shows the core in reset completes with SLVERR (read data 0) and has no effect. An access accepted in the four clk_cfg cycles after rst_core_n rises may still see the core in reset and complete with SLVERR. An access that was in progress when the core reset started completes with SLVERR. A write among them that the core had received in full may have been performed, and a word then holds either its old or its new value, never a mixture.
* During a configuration reset the core keeps running its jobs. A write that the core received in full before the reset is performed. Its response is lost. No core register and no code-table word changes except by a write that the core received in full.

After a reset ends, the first transfer that a port accepts is handled normally. A job_valid or AXI valid held from the first cycle after the release is accepted once the synchronized reset has ended.

Samples and timer
-----------------

Sample capture
~~~~~~~~~~~~~~

Every clk_core cycle with smp_valid high takes one sample (smp_i, smp_q). Samples are numbered in arrival order by the sample counter, which counts modulo 12,582,912 (2,048 times the ring size). Sample n is stored in ring word (n div 4) mod 1,536, in bits [16 x (n mod 4) + 15 : 16 x (n mod 4)], with smp_i in the low byte and smp_q in the high byte. A sample is captured once its whole word is written, that is once the three samples after it in the same word have arrived. The ring holds the last 6,144 captured samples.

WCDMA samples arrive at 7.68 Msample/s (two per chip, one per 15 cycles on average) and TD-SCDMA samples at 2.56 Msample/s (two per chip, one per 45 cycles). The searcher does not need a constant rate.

Modem timer
~~~~~~~~~~~

tmr_time counts WCDMA chips (3.84 Mchip/s, one step every 30 clk_core cycles) and must wrap from 1,036,799 to 0, which is 27 WCDMA frames and 54 TD-SCDMA subframes. Every comparison of timer values is made modulo 1,036,800. With this wrap every slot and subframe has the same length, so the ticks below keep their phase across the wrap.

A tick occurs in the cycle in which tmr_time first shows a new value that is a multiple of the tick's period:

.. list-table::
   :header-rows: 1

   * - Tick
     - tmr_time
     - Latched with it
   * - slot tick
     - multiple of 2,560
     - the sample counter, and the slot number (tmr_time div 2,560) mod 15
   * - subframe tick
     - multiple of 19,200
     - the sample counter

The value latched at a tick is the number of the first sample that arrives in or after the tick's cycle. It is the tick's anchor. The anchors of the latest slot tick and the latest subframe tick are kept.

Job port
--------

A descriptor is four beats on job_data, beat 0 first, with job_last high on beat 3. job_ready is high whenever the descriptor input buffer is free and the core is out of reset. A descriptor whose job_last comes before beat 3, or not on beat 3, is rejected with status BAD. Its beats up to the one with job_last are discarded.

.. list-table:: Descriptor
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Meaning
   * - 0
     - [7:0]
     - job_id
     - returned in the job's report
   * - 0
     - [10:8]
     - type
     - 0 PSC, 1 SSC, 2 SCR, 3 SYNCDL, 4 MIDAMBLE, other values BAD
   * - 0
     - [11]
     - gap
     - 1 for a gap job
   * - 0
     - [15:12]
     - shift
     - energy scaling, 0 to 15
   * - 0
     - [21:16]
     - codes
     - code set size G (SYNCDL, MIDAMBLE only)
   * - 0
     - [26:22]
     - code_first
     - first code of the set (SYNCDL, MIDAMBLE only)
   * - 0
     - [44:32]
     - positions
     - half-chip positions, 1 to 6,144
   * - 0
     - [55:48]
     - periods
     - accumulation periods, 1 to 255
   * - 1
     - [12:0]
     - offset
     - first position, in samples after the anchor, 0 to 6,143
   * - 1
     - [25:13]
     - region
     - first energy address, 0 to 6,143
   * - 1
     - [31:26]
     - group
     - code group of an SCR job, 0 to 63
   * - 1
     - [47:32]
     - phase
     - scrambling-code chip at the first position of an SCR job, 0 to 38,399
   * - 2
     - [19:0]
     - win_start
     - timer value at which a gap job's window opens
   * - 2
     - [39:20]
     - win_end
     - timer value at which the window closes
   * - 2
     - [59:40]
     - anchor_time
     - timer value at which a gap job latches its anchor

Bits not listed must be 0 and are ignored. Beat 2 is ignored for a normal job. Beat 3 is reserved.

A descriptor is BAD when the type is not 0 to 4, positions is 0, periods is 0, offset or region is above 6,143, the region does not fit (region + positions x G > 6,144), phase is above 38,399, or the code set does not fit the type:

.. list-table:: Search types
   :header-rows: 1

   * - type
     - system
     - G (codes at one position)
     - batch length L (chips)
     - anchor
     - period P (samples)
     - further rule
   * - PSC
     - WCDMA
     - 1
     - 256
     - slot tick
     - 5,120
     -
   * - SSC
     - WCDMA
     - 16
     - 256
     - slot tick
     - 5,120
     - positions must be 1
   * - SCR
     - WCDMA
     - 8
     - 256
     - slot tick
     - 5,120
     -
   * - SYNCDL
     - TD-SCDMA
     - codes, dividing LANES
     - 64
     - subframe tick
     - 12,800
     - code_first + G at most 32
   * - MIDAMBLE
     - TD-SCDMA
     - codes, dividing LANES
     - 128
     - subframe tick
     - 12,800
     - code_first + G at most 16

For PSC, SSC and SCR the codes field is ignored. For a gap job, win_start, win_end and anchor_time must lie within half a timer wrap of each other, in that order, with anchor_time before win_end.

Searches
--------

Codes
~~~~~

Every code chip is a complex pair (cr, ci) of +1 and -1 values.

* PSC: the WCDMA primary synchronisation code of 256 chips, with cr = ci = the chip of the real sequence.
* SSC: the 16 WCDMA secondary synchronisation codes, code m (0 to 15) being the standard's SSC number m + 1, with cr = ci.
* SCR: the eight primary scrambling codes of code group g, code m (0 to 7) being scrambling code number 16 x (8 x g + m). For chip index i of the frame, cr = Z(i) and ci = Z((i + 131,072) mod 262,143), where Z is the code's Gold sequence as the standard defines it.
* SYNCDL: code m (0 to 31) chip c (0 to 63) is bit m of code-table word 120 + c, with cr = ci.
* MIDAMBLE: code m (0 to 15) chip c (0 to 127) is bit 16 x (c mod 2) + m of code-table word 184 + c div 2, with cr = ci.

The WCDMA codes follow the standard's definitions, which the searcher generates:

* a = (1, 1, 1, 1, 1, 1, -1, -1, 1, -1, 1, -1, 1, -1, -1, 1).
* PSC chip 16u + v (u, v = 0 to 15) is w(u) x a(v), with w = (1, 1, 1, -1, -1, 1, -1, -1, 1, 1, 1, -1, 1, -1, 1, 1).
* b is a with its last eight elements negated, and z chip 16u + v is y(u) x b(v), with y = (1, 1, 1, -1, 1, 1, -1, -1, 1, -1, 1, -1, -1, -1, -1, -1).
* SSC code m chip i is h(16m, i) x z(i), where h(r, i) = (-1) to the power of the number of ones in (r AND i) is the 256 x 256 Hadamard matrix.
* The Gold sequence of scrambling code n is z(i) = x((i + n) mod 262,143) XOR y(i), with x(0) = 1, x(1 to 17) = 0, x(i + 18) = x(i + 7) XOR x(i), and y(0 to 17) = 1, y(i + 18) = y(i + 10) XOR y(i + 7) XOR y(i + 5) XOR y(i). Z(i) is +1 for z(i) = 0 and -1 for z(i) = 1. The TD-SCDMA codes and the SSC allocation come from the code table, which software loads.

Correlation and energy
~~~~~~~~~~~~~~~~~~~~~~

A job evaluates positions p = 0 to positions - 1 and codes m = 0 to G - 1 (SYNCDL and MIDAMBLE: code code_first + m). In accumulation period k, with base sample B(k), position p and code m give

* I + jQ = sum over c = 0 to L - 1 of s(B(k) + p + 2c) x (cr - j ci), where s(n) = smp_i + j smp_q of sample n, and the code chip is chip c of code m (SCR: chip (phase + 2,560 x d(k) + c) mod 38,400, where d(k) is the number of slots from period 0's slot to period k's, counted by slot numbers modulo 15);
* I_s = I shifted right arithmetically by shift bits and saturated to -128 to 127, and Q_s alike;
* e = I_s x I_s + Q_s x Q_s, from 0 to 32,768.

I and Q fit 18 bits for every input. The energy of (p, m) goes to energy address region + p x G + m. Period 0 writes it. Each later period adds it to the stored value, saturating at 65,535. An SSC job writes (does not add) in every period.

Energy addresses 0 to 6,143 are shared by all jobs. Software keeps the regions of jobs that can run together apart, and the scheduler checks them when a job starts.

Group decoding (SSC)
~~~~~~~~~~~~~~~~~~~~

An SSC job clears its 960 hypotheses H(g, t), g = 0 to 63 and t = 0 to 14, when it starts. After each period, with slot number s of that period and energies e(m) of its 16 codes, every hypothesis is updated as

  H(g, t) = min(H(g, t) + e(a(g, (s + t) mod 15)), 16,777,215)

where a(g, j) is the SSC allocation of group g in frame slot j: bits [4 x (e mod 8) + 3 : 4 x (e mod 8)] of code-table word e div 8, with e = 15 x g + j. Hypothesis t states that the cell's frame slot is (s + t) mod 15 when the modem's slot number is s. The hypothesis index is 15 x g + t.

Scheduling
----------

Queues
~~~~~~

An accepted descriptor enters the normal queue (four entries) or the gap queue (two entries). A descriptor for a full queue is rejected with status QUEUE_FULL. A gap descriptor is also rejected with QUEUE_FULL when the measurement queue cannot reserve room for its report (see Reports). The input buffer is free again at most four cycles after job_last.

Order of service
~~~~~~~~~~~~~~~~

When the array is free, the scheduler starts, in this order of priority:

1. the oldest gap job whose window is open (tmr_time in [win_start, win_end), modulo 1,036,800),
2. the saved (preempted) job,
3. the job at the head of the normal queue.

A gap job whose window closes before it starts is removed with status MISSED. A gap job is never preempted. A second gap window that opens while a gap job runs waits for it.

Start and periods
~~~~~~~~~~~~~~~~~

When a job starts, its region is compared with the region of the saved job, if there is one. Overlapping regions, or two SSC jobs (which share the hypotheses), end the starting job with status OVERLAP.

A normal job's anchor A is the latest tick of its kind at its start. A gap job's anchor A is the sample counter latched when tmr_time shows anchor_time while the descriptor is queued or running, and the job waits for it. Period 0's base is B(0) = A + offset, and B(k + 1) = B(k) + P. The slot number of period 0 is the one latched with the anchor's slot tick (a gap job uses the latest slot tick at its anchor), and each period adds one modulo 15.

A period's first batch starts only when every sample that the period reads is captured, that is when the number of captured samples is above B(k) + N x LANES / G + 2 x L + 2, where N is the period's number of batches. The batches of the period then run back to back without waiting for capture, so a step-1 pass over 5,120 positions with 32 lanes takes 160 batches and 40,960 cycles from the start of its first batch to the end of its last. Each period runs ceil(positions / (LANES / G)) batches. Batch b evaluates positions b x LANES / G to b x LANES / G + LANES / G - 1, lanes beyond the last position are masked. A batch starts only when every sample that it reads is captured, so no job reads ahead of capture. A batch whose first sample is no longer in the ring when it starts (its number is below the newest captured sample minus 6,080) ends the job with status OVERRUN.

After the last period (and, for SSC, its group update) the job enters its readout: it streams its energies (SSC: its 960 hypotheses) in ascending address order through the peak sorter, one a cycle, and writes its report.

Preemption and resume
~~~~~~~~~~~~~~~~~~~~~

When a gap window opens while a normal job runs, the scheduler aborts that job's batch in flight, lets the previous batch's energies reach memory, saves the job and starts the gap job. From the cycle in which tmr_time first shows win_start to the cycle in which the gap job owns the array takes at most 300 cycles. PREEMPT_CYCLES holds the latest such interval. A gap job that starts with no job running counts the same interval.

* A batch that was aborted is redone after the resume. Batches of the same period that ended before the gap keep their energies.
* A readout that was aborted restarts from its beginning after the resume.
* A group update that was in progress stops at the end of a group and continues after the resume.

When the gap job has written its report, the saved job resumes. A job that was in its batches waits for the first tick of its kind after the resume, takes that tick as its new anchor (its base becomes the tick's anchor + offset and its slot number the tick's) and continues with the aborted batch. A job that was in its group update finishes the update, and its next period takes the first tick of its kind after the resume as its anchor in the same way. A job that was in its readout restarts the readout at once. Later periods follow every P samples from the new base.

Reports
-------

Every accepted job returns exactly one report when it ends. Every rejected descriptor returns one report, unless the measurement queue has no room (see below). A report is a header beat followed by its entries, with rpt_last high on its last beat. Reports never interleave.

.. list-table:: Report header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - job_id
     - from the descriptor (0 in a DROPPED report)
   * - [10:8]
     - type
     - from the descriptor (0 in a DROPPED report)
   * - [11]
     - gap
     - from the descriptor
   * - [15:12]
     - status
     - 0 DONE, 1 OVERRUN, 2 OVERLAP, 3 QUEUE_FULL, 4 BAD, 5 MISSED, 6 DROPPED
   * - [20:16]
     - entries
     - number of entry beats that follow, 0 to 16
   * - [47:32]
     - count
     - in a DROPPED report, the number of descriptors rejected without their own report; otherwise 0

Other bits are 0. Only a DONE report has entries: the min(16, N) largest of the job's N candidates (energies, or hypotheses for SSC), largest first, candidates of equal value in ascending address order.

.. list-table:: Report entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - value
     - energy or hypothesis
   * - [44:32]
     - index
     - energy address minus region, or hypothesis index

Measurement queue
~~~~~~~~~~~~~~~~~

Reports wait in the 256-word measurement queue until rpt_ready takes them, so back-pressure never stops the searcher. The queue keeps a reserve of R = 17 x (accepted gap jobs whose reports are not yet queued) + 1 words. With F free words:

* a normal job enters its readout only when F >= 17 + R;
* a gap job enters its readout at once, because its 17 words are reserved;
* a gap descriptor is accepted only when F >= R + 17;
* a rejection report is queued when F >= R + 1, and otherwise the descriptor is counted in DROPPED;
* when DROPPED is not 0 and F >= R, a DROPPED report carrying the count is queued and the count restarts from 0.

Reports enter the queue in the order in which their jobs end or their descriptors are rejected. When a rejection and a job's report are ready in the same cycle, the order is free.

Registers
---------

Registers are 32 bits wide at word addresses. All of them are in the core domain. Reads of reserved bits return 0, writes to read-only registers are ignored and complete with OKAY. An access to an address not listed completes with SLVERR.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x53524348
     - block identifier
   * - 0x004
     - CONFIG
     - RO
     - LANES
     - [7:0] LANES, [11:8] normal queue depth 4, [15:12] gap queue depth 2
   * - 0x008
     - CTRL
     - RW
     - 0
     - [0] IRQ_EN
   * - 0x00C
     - STATUS
     - RO
     - 0x00000024
     - [2:0] free normal queue entries, [5:4] free gap queue entries, [8] a job is running, [9] a job is saved, [24:16] words in the measurement queue
   * - 0x010
     - DROPPED
     - RO
     - 0
     - [15:0] descriptors rejected without their own report and not yet reported
   * - 0x014
     - SAMPLES
     - RO
     - 0
     - [23:0] sample counter
   * - 0x018
     - PASS_CYCLES
     - RO
     - 0
     - [23:0] array cycles of the latest completed period, from the start of its first batch to the end of its last batch
   * - 0x01C
     - PREEMPT_CYCLES
     - RO
     - 0
     - [15:0] cycles of the latest preemption, from the cycle in which tmr_time first shows win_start to the cycle in which the gap job owns the array
   * - 0x400 to 0x7FC
     - TABLE
     - RW
     -
     - code-table word (address - 0x400) / 4, with byte strobes

cfg_irq is high while CTRL.IRQ_EN is 1 and the measurement queue holds at least one report. It follows the core's state by up to four clk_cfg cycles.

The slave handles one access at a time. A write needs both the address and the data beat. When a read and a write are both presented, the write goes first.

Code table
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 119
     - SSC allocation, 64 groups x 15 slots of 4 bits, eight a word
   * - 120 to 183
     - 32 SYNC-DL codes, 64 chips, chip c of every code in word 120 + c
   * - 184 to 247
     - 16 basic midambles, 128 chips, chips 2w and 2w + 1 of every code in word 184 + w
   * - 248 to 255
     - free for software

A batch that reads the code table (SYNCDL, MIDAMBLE) leaves the table free for at least one cycle after its last read, in which one waiting TABLE access is performed, so such a batch takes a few cycles more than its length (69 cycles for 64 chips). A TABLE access therefore waits at most one such batch, and a batch sees either the old or the new word for its whole length. When no such batch runs, the access is performed at once, between the group decoder's table reads.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - TABLE access during a SYNCDL or MIDAMBLE batch
     - performed in the batch's extra cycle; the next batch sees the new word
   * - gap window opens during a batch
     - batch aborted and redone after the resume on the new anchor
   * - gap window opens during a readout
     - readout aborted and restarted from its beginning after the resume
   * - gap window opens during a group update
     - update stops at the end of a group and continues after the resume
   * - gap window opens while a gap job runs
     - the second gap job starts when the first has written its report, or ends MISSED if its window has closed
   * - descriptor for a full queue
     - rejected with QUEUE_FULL; job_ready is not held low
   * - rejection when the measurement queue has no room
     - counted in DROPPED and reported later in one DROPPED report
   * - a starting job's region overlaps the saved job's
     - the starting job ends with OVERLAP
   * - register or TABLE access while the core is in reset
     - SLVERR, no effect
   * - AXI read and write presented together
     - write first
   * - job_valid or smp_valid while the core is in reset
     - not accepted, samples not counted
