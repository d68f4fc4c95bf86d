Metal revision 1
================

Revision 1 changes the configuration slave in two ways. A write to a read-only register (ID, CONFIG, STATUS, DROPPED, SAMPLES, PASS_CYCLES or PREEMPT_CYCLES) still has no effect, but it completes with SLVERR instead of OKAY, in every cycle and also around the edges of either reset. CONFIG[19:16] holds the metal revision, so CONFIG reads 0x00012418. Reads, writes to CTRL and TABLE, unmapped addresses and accesses during a core reset behave as in release 1.1. The interface description gives both revisions in its section Metal revisions.

The sources of release 1.1 stay frozen. The change lives in eco/rev1.patch, which make applies to a copy of the sources under build/eco/src. Synthesis, the bench and sign-off of the revision read that copy.

The patch
---------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - rtl/srch_pkg.sv
     - METAL_REVISION is 1.
   * - rtl/srch_cfg.sv
     - ro_write marks a write to a register word other than CTRL, and such a write that reaches the core completes with SLVERR. A write that the slave refuses locally while it sees the core in reset already gets SLVERR. CONFIG carries METAL_REVISION in [19:16].
   * - model/srch_model.py
     - METAL_REVISION, CONFIG_VALUE, the list of read-only registers and response(addr, write), the response that an access gets while the core runs. A write to a read-only register gets SLVERR when METAL_REVISION is 1 and OKAY when it is 0. The model's control stream notes a write that it reaches after the write's due cycle, and make_cases.py then stops.
   * - model/make_cases.py
     - Every write and read takes its expected response from the model, and every CONFIG read expects CONFIG_VALUE. A write can carry a due cycle (bits 63:32 of its record). The axi and reset runs gain the checks below.
   * - tb/srch_tb.sv
     - +cases=DIR names the folder of the cases (tests/cases when it is not given). An access whose expected response is SLVERR must get SLVERR at every time, whatever the resets do, because a reset edge can only turn an OKAY into SLVERR. A write with a due cycle goes ahead of the queue and holds the queue back until it is presented. The run fails if the control stream reaches the write after its due cycle, or if an access is still in progress when it falls due. Otherwise the write is presented in the first clk_cfg cycle from the due cycle on in which rst_cfg_n is high, and the log gives its due cycle, the cycles of presentation and address handshake, its response and the last edges of both resets.

The RTL hunks are exactly the logic that the layout change implements. Do not edit them.

Building the copy
-----------------

Run ``make eco-src`` from the project root. It does the following:

#. copies rtl/, tb/, model/ and tests/cases/ into build/eco/src and applies eco/rev1.patch without fuzz,
#. writes every case again with the patched model (log in build/eco/src/make_cases.log),
#. compares the new cases with the committed ones and stops on any other difference than the expected ones,
#. writes build/eco/src/design.json, whose RTL, bench, data and model paths point into the copy, and whose runs each carry ``+cases=build/eco/src/tests/cases``.

The comparison expects ctrl.hex of the axi and reset runs and time.hex of the reset runs to change. In every other run, ctrl.hex must equal the committed file once the expected CONFIG value of its reads is set back to 0x00002418, and samples.hex, reports.hex and time.hex must be byte-equal. This shows that the generator is deterministic and that the patch changes no other expectation. The comparison was seen to fail: with ``ECO_CONFIG_NEW=00012419`` make stops at errors/ctrl.hex.

Sign-off runs the bench from the project root, so the plusarg is what makes the patched bench read the copy's cases rather than the committed ones.

The copy is rebuilt only when the content of an input changes. A content stamp (build/eco/src.key) covers eco/rev1.patch, eco/copy.mk, design.json and every file under rtl/, tb/, model/ and tests/cases/. Set ECO_SRC to put the copy elsewhere.

Two more targets serve quick work:

* ``make eco-bench`` builds the patched bench in build/eco/bench and runs the 12 runs of the copy's design.json from the project root, as the release bench does.
* ``make test-eco-bench`` builds the same bench on the frozen RTL in build/eco/bench_1_1 and passes only if every run ends with BENCH FAIL.

New checks
----------

The checks fit in the 12 existing runs. No run was added.

.. list-table::
   :header-rows: 1

   * - Run
     - New checks
   * - every run
     - CONFIG reads 0x00012418 after the first reset.
   * - axi
     - Each of the seven read-only registers is written (with 0xFFFFFFFF, SAMPLES with 0) and gets SLVERR, then reads back its value. CONFIG, STATUS and PREEMPT_CYCLES are written again with byte strobes 0x0, 0x1 and 0xC, get SLVERR and read back. CTRL still reads 0 after all of them. The CTRL and TABLE writes of the run keep OKAY.
   * - reset_core
     - A CONFIG write is due in the cycle in which rst_core_n rises, so it is presented in the first clk_cfg cycle after the core reset, and it must get SLVERR. It is queued 8 cycles ahead, so no new access starts in the last 8 cycles of the reset. A sweep of 32 read-only writes, one per reset, is presented from 8 cycles before rst_core_n falls to 7 cycles after it rises, so that 16 of them start during the reset. Every one gets SLVERR, and CTRL and (for ID, CONFIG, STATUS and DROPPED) the register read back unchanged.
   * - reset_cfg
     - The same write in the first clk_cfg cycle after the configuration reset. The sweep starts at cycle 160,000, once the control stream has seen the report of job 3, and runs from 12 cycles before rst_cfg_n falls to 17 cycles after it rises. Two of its writes fall due during the reset and are presented in the first cycle after it. A write that the reset abandons gets no response, and only its read-back is checked.
   * - reset_both
     - The same with both resets together. The sweep places its writes as in reset_cfg and starts at cycle 133,560.

Results
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco-src``
     - 13 runs written again in about 21 s. Seven files changed as expected. The log counts 17 differing records in axi ctrl.hex, 155 in ctrl.hex of each reset run, and 64, 64 and 128 in time.hex of reset_core, reset_cfg and reset_both. The other runs match the committed cases but for the CONFIG value.
   * - ``make eco-bench``
     - All 12 runs pass in 11.7 s.
   * - ``signoff run signoff/srch_eco1.toml --only design,bench,coverage,mutants -j 4 --out build/eco/so_bench2``
     - SIGNOFF PARTIAL with all four checks passed. Design 14 of 14 items, bench 16 of 16 (12 runs, 11.7 s of simulation). Coverage 98.08% of lines (1,941 of 1,979) and 96.92% of branches (849 of 876). Mutants 29 of 30 caught over all modules (96.7%) and 18 of 20 in control logic (90%).
   * - ``signoff run signoff/srch.toml --only bench -j 4 --out build/eco/so_bench11b``
     - SIGNOFF PARTIAL, bench passed with 16 of 16 items. The 1.1 bench on the frozen tree still expects OKAY and revision 0.
   * - ``make test-eco-bench``
     - All 12 runs fail on the 1.1 RTL, as the table below gives.

The surviving mutants are numbers 29 (srch_array.sv, one bit of a lane's sample OR stuck at 1), 96 (srch_sched.sv, issue_gate in ISS_PERIOD_WRAP) and 98 (srch_sched.sv, the ISS_WRAP case match). They are the release 1.1 survivors, and none lies in the changed logic. No drawn mutant fell on the changed lines.

The patched bench on the 1.1 RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Errors
     - Missing SLVERR
     - CONFIG reads 0x00002418
   * - axi
     - 14
     - 10
     - 4
   * - reset_core
     - 14
     - 7
     - 7
   * - reset_cfg
     - 20 (stopped after 20)
     - 14
     - 6
   * - reset_both
     - 20 (stopped after 20)
     - 14
     - 6
   * - workload, searches, tdscdma, gap, errors, wrap, wide, timers
     - 1 each
     - 0
     - 1

In reset_core the sweep shows the window of the old slave. The writes presented from 4 cycles before rst_core_n falls to 4 cycles after it rises got SLVERR, and the earlier and later ones got OKAY. reset_cfg and reset_both stop at their last sweep write, before the final CONFIG read.

Reset timing
~~~~~~~~~~~~

The write due in the first cycle after each reset was seen in the logs of ``make eco-bench`` as follows. Cycles count clk_core, and clk_cfg rises with every second one. In all three runs the reset ends in cycle 36,029, and the write is presented in cycle 36,030.

.. list-table::
   :header-rows: 1

   * - Run
     - Reset that ends
     - Presented
     - Address handshake
     - Response
   * - reset_core
     - rst_core_n
     - 36,030
     - 36,032
     - SLVERR in 36,034
   * - reset_cfg
     - rst_cfg_n
     - 36,030
     - 36,034
     - SLVERR in 36,038
   * - reset_both
     - both
     - 36,030
     - 36,034
     - SLVERR in 36,038

The sweeps were presented on time in every step, in the cycle that each was due, or in the first cycle after the configuration reset for a write due during it. The last two columns give how the 1.1 RTL answers the same writes, so they show which writes the new ro_write term decides.

.. list-table::
   :header-rows: 1

   * - Run
     - Writes presented
     - Abandoned by the reset
     - SLVERR on both revisions
     - OKAY on the 1.1 RTL
   * - reset_core
     - 8 before rst_core_n falls to 7 after it rises
     - none
     - 25, from 4 before the fall to 4 after the rise
     - 7, at 8 to 5 before the fall and 5 to 7 after the rise
   * - reset_cfg
     - 12 before rst_cfg_n falls to 17 after it rises
     - 9, from 9 to 1 before the fall
     - 9, the two due during the reset and 0 to 6 after the rise
     - 14, at 12 to 10 before the fall and 7 to 17 after the rise
   * - reset_both
     - 12 before the resets fall to 17 after they rise
     - 9, at 11 and from 8 to 1 before the fall
     - 9, as in reset_cfg
     - 14, at 12, 10 and 9 before the fall and 7 to 17 after the rise

The checks of the due cycle were seen to fail. With the read-only sweep of reset_cfg started where its table sweep ends, make_cases.py stops with ``write 0x000 due at 133560 issued late``. In a copy of the reset_core case with the due cycle of the CONFIG write set to 36,000, the bench reports ``write 0x004 due at cycle 36000 reached only at 36021``. With the write queued at the release instead of 8 cycles ahead, it reports ``write 0x004 due at cycle 36029: an access is still in progress``. Both bench runs end with BENCH FAIL.

Revision 0
~~~~~~~~~~

The model gives the responses of both revisions. With METAL_REVISION set to 0 in a scratch copy of the model, make_cases.py writes cases that equal the committed 1.1 cases in every file but the seven that change at revision 1, and the changes are the new checks:

* axi/ctrl.hex gains 7 records, the three writes with byte strobes, their read-backs and the CTRL read.
* ctrl.hex of each reset run gains 154 records, the due write with its wait, the read-only sweep with its reads, the step that follows it and the last CONFIG read (expecting 0x00002418). One wait record changes, because step 5 now begins with the sweep (cycle 133,560, or 160,000 in reset_cfg) and no longer 200 cycles after the table sweep.
* time.hex of each reset run gains the resets of the sweep, 64 records (128 in reset_both).
* samples.hex and reports.hex are byte-equal in every run.

The patched bench on the 1.1 RTL passes all 12 runs with these revision 0 cases.

Limits
------

The slave refuses every access for about 6 cycles after the configuration reset ends, on both revisions, because that reset clears u_core_reset_sync and the slave sees the core in reset until the synchronizer has filled. After a core reset the same synchronizer delays the release for a few cycles. The write in the first cycle after each reset therefore gets SLVERR from this local refusal and would get it on revision 0 as well. It checks the refusal, not ro_write. The checks expect SLVERR there on revision 1, and the revision 0 cases allow either response.

Near the edges of a configuration reset, ro_write decides no response. The writes that meet the edges in reset_cfg and reset_both are either abandoned by the reset or refused while the slave sees the core in reset. The term decides only the writes that end before the reset falls and those presented 7 cycles or more after it rises. Close to the edges of the core reset alone, reset_core covers it.

A write abandoned by the configuration reset gets no response, so only the read-back after the step checks it.

In reset_cfg the table-write sweep of release 1.1 is still placed on the timeline from cycle 127,800 to 133,359, while the control stream waits for the report of job 1 until about cycle 151,000. None of its table writes meets a configuration reset edge. The sweep is kept as it was in release 1.1.

The bench judges cfg_bresp only with cfg_bvalid high. The RTL also loads cfg_bresp when a read completes, and a fault that set ro_write on reads as well would change cfg_bresp only while cfg_bvalid is low, where no run looks. Equivalence of the changed layout with the patched RTL covers such a wiring fault, and the bench does not.
