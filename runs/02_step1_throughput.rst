Step-1 pass time
================

The workload bench run measures PASS_CYCLES for a step-1 pass over 5,120 positions at the real sample rate. The goal is 40,960 cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - PASS_CYCLES
     - Cause
   * - first integration, not committed
     - 76,575
     - each batch started as soon as its own samples were captured, so the pass followed capture at one batch per 480 cycles
   * - period gate added, code unit of 372a215
     - 41,118
     - the code unit raised cg_ready two cycles after a load, so each batch cost 257 cycles
   * - code unit of 573b2d1
     - 40,959
     - PASS_CYCLES counted the difference between the first and the last chip's cycle
   * - 2ecbbf6 and later
     - 40,960
     - both end cycles are counted, as the interface defines

The fixes were a period gate in the scheduler (a period's first batch waits until the captured samples pass B(k) + N x LANES / G + 2 x L + 2), chip 0 of PSC, SSC and a repeated scrambling start shown in the cycle after the load, and the inclusive count. The same run shows preempt_cycles of 25, against the bound of 300.

The figures come from the sign-off command's bench check (``signoff run signoff/srch.toml --only lock,design,bench``) and from the bench's own runs.
