Interface
=========

The searcher takes a stream of baseband samples, search jobs from the modem's controller and configuration over AXI4-Lite, and returns one report for every job it accepts or rejects. This page gives everything that you can see at the ports and in the registers. Where two requests can meet on one address or resource, the outcome is given, or the order is stated to be free. The page holds for both metal revisions of the block, and Metal revisions gives the difference between them.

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
* The configuration side's copy of the core reset is cleared by a configuration reset as well, and fills again only after the release. A register or code-table access accepted in the five clk_cfg cycles after rst_cfg_n rises may therefore see the core in reset and complete with SLVERR (read data 0), with no effect, although the core was never reset.

After a reset ends, the first transfer that a port accepts is handled normally, apart from these SLVERR windows after rst_core_n or rst_cfg_n rises. A job_valid or AXI valid held from the first cycle after the release is accepted once the synchronized reset has ended.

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

A descriptor is BAD when the type is not 0 to 4, positions is 0, periods is 0, offset or region is above 6,143, the region does not fit (region + positions x G > 6,144), phase is above 38,399, or the code set does not fit the type. A gap descriptor is also BAD when win_start, win_end or anchor_time is above 1,036,799, or when its timer fields break the order given below the table.

.. list-table:: Search types
   :header-rows: 1

   * - type
     - system
     - G (codes at one position)
     - positions per batch Q
     - batch length L (chips)
     - batch cycles T
     - anchor
     - period P (samples)
     - positions at most (region 0)
     - further rule
   * - PSC
     - WCDMA
     - 1
     - 24
     - 256
     - 256
     - slot tick
     - 5,120
     - 6,144
     -
   * - SSC
     - WCDMA
     - 16
     - 1
     - 256
     - 256
     - slot tick
     - 5,120
     - 1
     - positions must be 1
   * - SCR
     - WCDMA
     - 8
     - 3
     - 256
     - 256
     - slot tick
     - 5,120
     - 768
     -
   * - SYNCDL
     - TD-SCDMA
     - codes: 1, 2, 3, 4, 6, 8, 12 or 24
     - 24 / G
     - 64
     - 69
     - subframe tick
     - 12,800
     - 6,144 / G
     - code_first + G at most 32
   * - MIDAMBLE
     - TD-SCDMA
     - codes: 1, 2, 3, 4, 6, 8 or 12
     - 24 / G
     - 128
     - 133
     - subframe tick
     - 12,800
     - 6,144 / G
     - code_first + G at most 16

The array has 24 lanes (LANES, read from CONFIG). A batch evaluates Q = LANES div G positions, each on G adjacent lanes. A TD-SCDMA code set must divide the lanes evenly, so its size G is a divisor of 24 that fits the type's codes. An SSC batch evaluates its one position on 16 lanes and leaves the other 8 masked.

Batches of a period follow each other every T cycles. A SYNC-DL or midamble batch takes five cycles more than its chips, in which the code table is free for one waiting TABLE access and the code unit fetches the next batch's first word. The first SCR batch of each period also waits up to 438 cycles before its first chip, while the code unit moves its scrambling-code generators to the period's phase. The later batches of the period use the same phase and need no such wait. The largest position count is set by the fit rule alone. A period wider than the ring also runs (see Start and periods).

For PSC, SSC and SCR the codes field is ignored. For a gap job, win_end must lie after win_start, and anchor_time before win_end, each by less than half a timer wrap:

  0 < (win_end - win_start) mod 1,036,800 < 518,400 and 0 < (win_end - anchor_time) mod 1,036,800 < 518,400

The anchor_time may lie before win_start. A descriptor that breaks either condition is BAD.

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

* I + jQ = sum over c = 0 to L - 1 of s(B(k) + p + 2c) x (cr - j ci), where s(n) = smp_i + j smp_q of sample n, and the code chip is chip c of code m (SCR: chip (phase + 2,560 x d(k) + c) mod 38,400, where d(k) is the number of slots from the slot of the job's first anchor to period k's slot, also after a resume, counted by slot numbers modulo 15);
* I_s = I shifted right arithmetically by shift bits and saturated to -128 to 127, and Q_s alike;
* e = I_s x I_s + Q_s x Q_s, from 0 to 32,768.

I and Q fit 18 bits for every input. The energy of (p, m) goes to energy address region + p x G + m. Period 0 writes it. Each later period adds it to the stored value, saturating at 65,535. An SSC job writes (does not add) in every period.

Energy addresses 0 to 6,143 are shared by all jobs. Software keeps the regions of jobs that can run together apart, and the scheduler checks them when a job starts.

Group decoding (SSC)
~~~~~~~~~~~~~~~~~~~~

An SSC job clears its 960 hypotheses H(g, t), g = 0 to 63 and t = 0 to 14, when it starts. After each period, with slot number s of that period and energies e(m) of its 16 codes, every hypothesis is updated as

  H(g, t) = min(H(g, t) + e(a(g, (s + t) mod 15)), 16,777,215)

where a(g, j) is the SSC allocation of group g in frame slot j: bits [4 x (e mod 8) + 3 : 4 x (e mod 8)] of code-table word e div 8, with e = 15 x g + j. Hypothesis t states that the cell's frame slot is (s + t) mod 15 when the modem's slot number is s. The hypothesis index is 15 x g + t.

Whole TD-SCDMA code sets
~~~~~~~~~~~~~~~~~~~~~~~~

One job holds at most 24 SYNC-DL codes or 12 midambles, so you search a whole set as several jobs that differ in code_first and G. Every legal set fills all 24 lanes, so the split hardly changes the number of batches. The jobs run one after the other, each over its own periods, so a split into fewer jobs finishes sooner.

To search all 32 SYNC-DL codes, you queue two SYNCDL jobs with the same offset, positions, periods and shift: job 1 with code_first 0 and G = 24, and job 2 with code_first 24 and G = 8. Per period they run positions + ceil(positions / 3) batches. Each job needs its own fit (region + positions x G at most 6,144), so job 1 allows at most 256 positions. Job 2 starts when job 1 has written its report, and takes the latest subframe tick at its own start as its anchor. Equal offsets therefore give the same positions relative to each job's own subframe. Job 2 ends OVERRUN when it starts too late in that subframe, by the start limit of TD-SCDMA jobs (see Start and periods). You then queue it again to start early in a subframe, or run the pair with a larger offset. Each report carries the 16 largest energies of its own job, and the 16 largest of all 32 codes are among the two reports' 32 entries. An entry's position is index div G and its code is code_first + index mod G, with the G and code_first of its job.

The code table holds 16 basic midambles at a time (words 184 to 247), and a set of 16 takes two MIDAMBLE jobs, for example code_first 0 and 8 with G = 8. To search all 128 basic midambles, you load them as eight sets of 16 and run both jobs for each set, 16 jobs in all. Write the next set only after both jobs of the current set have reported, because a job reads the table in every batch and would otherwise see two sets. Once the SYNC-DL search has found code n, only the four basic midambles 4n to 4n + 3 of its code group need a search, and they fit one job with G = 4.

When the two jobs of a set run as gap jobs in one gap, give the second a window that opens after the first job's expected end (see Preemption and resume for a gap job's length). A window that opens while the first job runs makes the second wait beyond the 300-cycle bound.

Scheduling
----------

Queues
~~~~~~

An accepted descriptor enters the normal queue (four entries) or the gap queue (two entries). A job leaves its queue when it starts. A descriptor for a full queue is rejected with status QUEUE_FULL, and a BAD descriptor is rejected with BAD even when its queue is full. A gap descriptor is also rejected with QUEUE_FULL when the measurement queue cannot reserve room for its report (see Reports). The input buffer is free again at most four cycles after job_last.

Order of service
~~~~~~~~~~~~~~~~

When the array is free, the scheduler starts, in this order of priority:

1. the oldest gap job whose window is open (tmr_time in [win_start, win_end), modulo 1,036,800),
2. the saved (preempted) job,
3. the job at the head of the normal queue.

A gap job whose window closes before it starts is removed with status MISSED. If you queue a gap descriptor outside its window when (tmr_time - win_end) mod 1,036,800 is below 518,400, the window has closed and the job is removed with status MISSED without starting. When that difference is 518,400 or more, the job waits in the queue for its window to open. A queued gap job whose anchor_time has passed (tmr_time after anchor_time, within half a wrap) while its anchor is not latched is removed with status MISSED in the same way and is never started. This happens to a descriptor queued after tmr_time first shows its anchor_time. A gap job is never preempted. A second gap window that opens while a gap job runs waits for it.

Start and periods
~~~~~~~~~~~~~~~~~

When a job starts, its region is compared with the region of the saved job, if there is one. Overlapping regions, or two SSC jobs (which share the hypotheses), end the starting job with status OVERLAP.

A normal job's anchor A is the latest tick of its kind at its start. Before the first tick of its kind after a core reset, a normal job takes sample 0 and slot number 0 as its anchor. A normal job that arrives with the array free, no job saved, both queues empty and no OVERRUN or OVERLAP report waiting for room takes as its anchor the latest tick of its kind up to five cycles after its job_last. A gap job's anchor A is the number of the first sample that arrives in or after the cycle in which tmr_time first shows anchor_time. It is latched only while the descriptor is queued or running, and the job waits for it. Period 0's base is B(0) = A + offset, and B(k + 1) = B(k) + P. The slot number of period 0 is the one latched with the anchor's slot tick (a gap job uses the latest slot tick at its anchor), and each period adds one modulo 15.

Each period runs N = ceil(positions / Q) batches, and batch b evaluates positions b x Q to b x Q + Q - 1, starting at sample F(b) = B(k) + b x Q. Lanes beyond the last position are masked. Three rules tie the batches to capture. In them C is the number of captured samples (every sample below C is in the ring), and each difference is taken modulo 12,582,912. A difference of half that or more means that the sample lies ahead of capture, and the batch waits.

.. list-table:: Capture rules
   :header-rows: 1

   * - Rule
     - Condition
     - Effect
   * - period gate
     - C - B(k) >= min(positions + Q + 2 x L + 2, 6,016)
     - the first batch of a period, and the first batch after a resume, waits until it holds
   * - batch gate
     - C - F(b) > Q + 2 x L + 2
     - every batch waits until it holds, so no batch reads ahead of capture
   * - overrun
     - C - F(b) > 6,080 when the array checks the batch, before its start
     - the job ends with status OVERRUN

Below the cap of 6,016, the period gate holds back the first batch until the whole period is captured, so the batches then run back to back. A step-1 pass (PSC over 5,120 positions) thus takes ceil(5,120 / 24) = 214 batches and 214 x 256 = 54,784 cycles from the start of its first batch to the end of its last. A wider period starts at the cap, inside the overrun limit, and its later batches wait at the batch gate when they catch up with capture.

A TD-SCDMA job's latest subframe tick can lie up to 12,800 samples back, so a job that starts late in the subframe finds its first sample beyond the overrun limit. A normal TD-SCDMA job therefore completes only when it starts within offset + 6,080 samples after its anchor. At offset 0 that is the first 47.5% of the subframe (about 2.4 ms), and a job started later always ends OVERRUN. Start TD-SCDMA jobs early in the subframe, or give them an offset, which widens this window by the offset and moves the positions with it. A WCDMA job starts within 5,120 samples of its slot tick, so the rule does not limit it.

The lanes hand their energies to memory one a cycle, so a batch's energies are in memory at most 37 cycles after its last chip. After the last period (and, for SSC, its group update) the job enters its readout: it streams its energies (SSC: its 960 hypotheses) in ascending address order through the peak sorter, one a cycle, and writes its report.

Preemption and resume
~~~~~~~~~~~~~~~~~~~~~

When a gap window opens while a normal job runs, the scheduler aborts that job's batch in flight, lets the previous batch's energies reach memory, saves the job and starts the gap job. For a gap descriptor queued before win_start while no other gap job holds the array, the gap job owns the array at most 300 cycles after the cycle in which tmr_time first shows win_start.

* A batch that was aborted is redone after the resume. Batches of the same period that ended before the gap keep their energies.
* A readout that was aborted restarts from its beginning after the resume.
* A group update that was in progress stops at the end of a group and continues after the resume.

When the gap job has written its report, the saved job resumes. A job that was in its batches waits for the first tick of its kind after the resume, takes that tick as its new anchor (its base becomes the tick's anchor + offset and its slot number the tick's) and continues with the aborted batch. A job that was in its group update finishes the update, and its next period takes the first tick of its kind after the resume as its anchor in the same way. A job that was in its readout restarts the readout at once. Later periods follow every P samples from the new base.

PREEMPT_CYCLES holds the wait of the latest gap job to start, up to the cycle in which it owns the array, also when it starts with no job running. The count starts in the cycle in which tmr_time first shows win_start or in which the job is queued, whichever comes later, so for a descriptor queued inside its window it starts at about the descriptor's job_last. A gap job whose window opens while another gap job runs waits for that job to end, and the wait is counted. The register holds at 65,535 when the wait is longer.

A gap job is not stopped at win_end, and it always runs to its end. You size it to its window. With every period's samples captured when the period is due, the job takes about

  periods x (N x T + U) + 37 + E cycles

where N and T are the batches of a period and their cycles, U is the per-period extra (up to 438 for SCR, about 1,600 for the SSC group update, 0 otherwise), 37 cycles drain the last batch and E cycles stream the readout (positions x G energies, or 960 hypotheses for SSC). Each later period also waits at its period gate, which comes P samples after the previous period's.

PASS_CYCLES of a period that ran without preemption is (N - 1) x T + L. After a period that a gap job interrupted, the count runs from the first batch of the gap job's last period, or from the resumed period's first batch when the aborted batch was that one. It then includes the gap job and the wait for the new tick, and does not measure the period.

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
     - from the descriptor (0 in a DROPPED report)
   * - [15:12]
     - status
     - 0 DONE, 1 OVERRUN, 2 OVERLAP, 3 QUEUE_FULL, 4 BAD, 5 MISSED, 6 DROPPED
   * - [20:16]
     - entries
     - number of entry beats that follow, 0 to 16
   * - [47:32]
     - count
     - in a DROPPED report, the number of descriptors rejected without their own report, holding at 65,535; otherwise 0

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
* a normal job that ends OVERRUN or OVERLAP leaves the array at once, and its report is queued when F >= R. While it waits, no normal job starts, and gap jobs start, run and report as usual;
* a gap descriptor is accepted only when F >= R + 17;
* a rejection report is queued when F >= R + 1, and otherwise the descriptor is counted in DROPPED;
* when DROPPED is not 0 and F >= R, a DROPPED report carrying the count is queued and the count restarts from 0.

Reports enter the queue in the order in which their jobs end or their descriptors are rejected. The one exception is a normal job's OVERRUN or OVERLAP report that waits for room, which the reports of gap jobs (MISSED included) can pass. It goes ahead of a DROPPED report that waits for the same room. When a rejection and a job's report are ready in the same cycle, the order is free.

Registers
---------

Registers are 32 bits wide at word addresses. Address bits [1:0] are not decoded, so any byte address within a word reaches that word. All of them are in the core domain. Reads of reserved bits return 0. A write to a register marked RO has no effect, and its response depends on the metal revision (see Metal revisions). An access to an address not listed completes with SLVERR.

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
     - 0x00002418 on revision 0, 0x00012418 on revision 1
     - [7:0] lane count (24), [11:8] normal queue depth 4, [15:12] gap queue depth 2, [19:16] metal revision
   * - 0x008
     - CTRL
     - RW
     - 0
     - [0] IRQ_EN, written only when cfg_wstrb[0] is 1
   * - 0x00C
     - STATUS
     - RO
     - 0x00000024
     - [2:0] free normal queue entries, [5:4] free gap queue entries, [8] a job is running, [9] a job is saved, [24:16] words in the measurement queue
   * - 0x010
     - DROPPED
     - RO
     - 0
     - [15:0] descriptors rejected without their own report and not yet reported, holding at 65,535
   * - 0x014
     - SAMPLES
     - RO
     - 0
     - [23:0] sample counter
   * - 0x018
     - PASS_CYCLES
     - RO
     - 0
     - [23:0] array cycles from the start of the latest batch that began a period, of any job, to the end of the latest period's last batch, holding at 16,777,215
   * - 0x01C
     - PREEMPT_CYCLES
     - RO
     - 0
     - [15:0] wait of the latest gap job to start, holding at 65,535 (see Preemption and resume)
   * - 0x400 to 0x7FC
     - TABLE
     - RW
     -
     - code-table word (address - 0x400) / 4, with byte strobes

cfg_irq is high while CTRL.IRQ_EN is 1 and the measurement queue holds at least one report. It follows the core's state by up to four clk_cfg cycles.

The slave handles one access at a time. A write needs both the address and the data beat. When a read and a write are both presented, the write goes first. A write counts as presented once both its address and its data beat are valid, and a read presented before that goes first.

Metal revisions
~~~~~~~~~~~~~~~

Revision 1 is a metal-only change of the revision 0 layout, made on its spare cells. The two revisions differ only in CONFIG[19:16], which tells them apart, and in the response to a write to an RO register. Releases 2.0, 2.1 and 2.2 are new layouts whose registers behave exactly as revision 1's, so their CONFIG[19:16] also reads 1.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - CONFIG[19:16]
     - Write to an RO register
   * - 0
     - 1.1
     - 0
     - no effect, OKAY
   * - 1
     - 1.2, 2.0, 2.1, 2.2
     - 1
     - no effect, SLVERR

On revision 1 every response that the slave gives to a write to an RO register is SLVERR. This holds whatever the write's data and byte strobes, with no strobe set as well, and in the cycles around the edges of either reset. On revision 0 such a write completes with OKAY, except that around either reset it completes as every register access does, with SLVERR in the windows that Clocks and resets gives. On both revisions a configuration reset that starts before the response has been taken cancels the response, as for any access. Reads, writes to CTRL and TABLE, addresses not listed and accesses during a core reset behave the same on both revisions.

Take the revision from a CONFIG read that completes with OKAY. A read refused around a reset returns 0 with SLVERR, and that data would read as revision 0. Values 2 to 15 of the field are not assigned.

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

A batch that reads the code table (SYNCDL, MIDAMBLE) leaves the table free for at least one cycle after its last read, in which one waiting TABLE access is performed. This is part of the batch cycles T in Search types. A TABLE access therefore waits at most one such batch, and a batch sees either the old or the new word for its whole length. When no such batch runs, the access is performed at once, between the group decoder's table reads.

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
   * - gap descriptor queued after tmr_time has shown its anchor_time
     - the job ends MISSED without starting
   * - descriptor for a full queue
     - rejected with QUEUE_FULL; job_ready is not held low
   * - rejection when the measurement queue has no room
     - counted in DROPPED and reported later in one DROPPED report
   * - a starting job's region overlaps the saved job's
     - the starting job ends with OVERLAP
   * - register or TABLE access while the core is in reset
     - SLVERR, no effect
   * - write to an RO register on revision 0
     - no effect, OKAY. Around either reset the response follows Clocks and resets: SLVERR while the configuration side sees the core in reset or when the core reset starts during the write, and either response in the windows after rst_core_n or rst_cfg_n rises
   * - write to an RO register on revision 1
     - no effect, SLVERR in every cycle, including the cycles around the edges of either reset
   * - write to an RO register when a configuration reset starts during it
     - no effect on either revision, and the response is lost
   * - AXI read and write presented together
     - write first
   * - job_valid or smp_valid while the core is in reset
     - not accepted, samples not counted
