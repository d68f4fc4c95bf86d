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
     - METAL_REVISION, CONFIG_VALUE, the list of read-only registers and response(addr, write), the response that an access gets while the core runs.
   * - model/make_cases.py
     - Every write and read takes its expected response from the model, and every CONFIG read expects CONFIG_VALUE. The axi and reset runs gain the checks below.
   * - tb/srch_tb.sv
     - +cases=DIR names the folder of the cases (tests/cases when it is not given). An access whose expected response is SLVERR must get SLVERR at every time, whatever the resets do, because a core reset can only turn an OKAY into SLVERR.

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
     - A CONFIG write, presented together with a CTRL read in the first cycle after the core reset ends, gets SLVERR. A sweep of 32 read-only writes, one per reset, is issued from 8 cycles before rst_core_n falls to 7 cycles after it rises, so that 16 of them start during the reset. Every one gets SLVERR, and CTRL and (for ID, CONFIG, STATUS and DROPPED) the register read back unchanged.
   * - reset_cfg
     - The same around the configuration reset. Writes issued while rst_cfg_n is low are presented in the first cycle after it rises.
   * - reset_both
     - The same with both resets together.

Results
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco-src``
     - 13 runs written again in about 14 s. Seven files changed as expected (axi ctrl.hex, and ctrl.hex and time.hex of the three reset runs). The other runs match the committed cases but for the CONFIG value.
   * - ``signoff run signoff/srch_eco1.toml --only design,bench,coverage,mutants -j 4 --out build/eco/so_bench``
     - SIGNOFF PARTIAL with all four checks passed. Design 14 of 14 items, bench 16 of 16 (12 runs, 11.5 s of simulation). Coverage 98.08% of lines (1,941 of 1,979) and 96.92% of branches (849 of 876). Mutants 29 of 30 caught over all modules (96.7%) and 18 of 20 in control logic (90%).
   * - ``signoff run signoff/srch.toml --only bench -j 4 --out build/eco/so_bench11``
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
     - 15
     - 8
     - 7
   * - reset_cfg
     - 21 (stopped after 20)
     - 17
     - 3
   * - reset_both
     - 9
     - 2
     - 7
   * - workload, searches, tdscdma, gap, errors, wrap, wide, timers
     - 1 each
     - 0
     - 1

In reset_core the sweep shows the window of the old slave. The writes issued from 4 cycles before rst_core_n falls to 4 cycles after it rises got SLVERR, and the earlier and later ones got OKAY.

Limits
------

The bench judges cfg_bresp only with cfg_bvalid high. The RTL also loads cfg_bresp when a read completes, and a fault that set ro_write on reads as well would change cfg_bresp only while cfg_bvalid is low, where no run looks. Equivalence of the changed layout with the patched RTL covers such a wiring fault, and the bench does not.
