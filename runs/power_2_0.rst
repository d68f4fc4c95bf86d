Power of release 2.0
====================

Release 2.0 gates the clocks of the register banks that hold their value (specification, Clock gating). Standard-cell power in the workload at the typical corner fell from 41.49 mW in release 1.2 to 20.44 mW, against the goal of at most 28 mW. The figures below come from the power check of the sign-off of commit 113590e (make signoff) and of the release run of commit 81a66c9 (runs/release_2_0.rst), which gave the same power to the last digit, compared by ``make power-report`` (flow/power_report.py) with the sign-off of release 1.2's release run (commit b93a71e). The script classes every instance of the sign-off's power/instances.tsv by its cell and by the clock network of the final DEF, and reads each gate's enable duty from the sign-off's activity.

.. list-table:: Sign-off power figures
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - power_mw
     - 41.559
     - 22.005
   * - macro_power_mw
     - 0.073 (the SRAM Liberty's own figure)
     - 1.570 (the datasheet estimates of macro_mw, plus the Liberty's 0.073)
   * - cell_power_mw (power_mw - macro_power_mw)
     - 41.485
     - 20.435
   * - sequential_power_mw
     - 28.275
     - 12.350
   * - clock_power_mw
     - 11.935
     - 6.749
   * - internal_power_mw, switching_power_mw
     - 33.674, 7.865
     - 15.577, 4.912

By kind
-------

::

                            before_mW   after_mW  change_mW
    registers                  28.275     12.350    -15.925
    clock buffers              11.904      6.608     -5.295
    logic                       1.275      1.336     +0.061
    SRAMs                       0.073      0.073     -0.000
    clock gates                 0.032      0.141     +0.109
    total                      41.559     20.508    -21.050

The SRAM row is the Liberty's power as instances.tsv gives it. The datasheet estimates (1.497 mW as configured) are added by the sign-off to power_mw and macro_power_mw, not to this file, so the totals of this table are 1.497 mW under power_mw.

By unit, registers and clock gates
----------------------------------

::

                            before_mW   after_mW  change_mW
    u_sched                    14.225      3.754    -10.470
    u_array                     3.853      2.961     -0.893
    u_capture                   2.617      2.167     -0.450
    u_report                    2.596      0.713     -1.883
    u_code                      2.016      0.410     -1.606
    u_accum                     1.173      1.173     +0.000
    u_groups                    0.838      0.846     +0.009
    u_cfg                       0.634      0.110     -0.524
    top and repair              0.297      0.297     +0.001
    u_energy                    0.029      0.029     +0.000
    u_peaks                     0.014      0.014     -0.000
    u_rst_core                  0.010      0.010     +0.000
    u_rst_cfg                   0.005      0.005     +0.000
    total                      28.307     12.491    -15.816

The scheduler gave two thirds of the saving. The accumulation unit and the group decoder have no new gate (their read registers load in every cycle), and the 48 spare flops at the top still draw 0.3 mW.

The gates
---------

The 64 new gates clock 3,363 registers and 858 buffers of their own trees in the layout. The report lists every gate with the measured duty of its enable, its registers and buffers, their power and its own, and its saving against the same registers and buffers clocked in every cycle (4.70 uW a free-running register and 8.52 uW a free-running drive-4 buffer, the means of the layout's own). Together they save 22.95 mW by that measure, and every one of them pays: the smallest saving is 75 uW (u_code.u_batch_icg, 11 registers). The largest measured duties are 8.0% (u_code.u_chips_icg), 1.7% (the capture packing gates), 0.74% (u_array.u_hold_icg) and 0.13% (u_sched.u_issue_icg); every other new gate is open in under 0.05% of the cycles. Excerpt:

::

    gate                                            duty  regs  bufs  bank_uW  gate_uW  saved_uW
    u_sched.u_issue_icg                           0.0013   240    50      2.3     1.73    1550.5
    u_sched.u_save_job_icg                        0.0000   190    55      1.2     1.73    1359.1
    u_sched.u_engine_icg                          0.0000   209    38      0.2     1.73    1304.6
    u_sched.g_gap_job[0].u_gap_job_icg            0.0000   169    52      0.4     1.70    1235.7
    u_sched.g_normal_job[0].u_normal_job_icg      0.0000   109    30      0.1     1.72     766.4
    u_report.u_memory_data_icg                    0.0000    64    18      0.1     1.68     452.6
    u_code.u_chips_icg                            0.0800    48     9     26.0     2.01     274.4
    u_capture.g_pack[0].u_pack_icg                0.0167    16     4      2.8     1.92     104.6
    u_capture.u_word_icg                          0.0167    12     3      1.4     1.90      78.7
    u_code.u_batch_icg                            0.0003    11     3      0.1     1.72      75.4

The measured 21.05 mW is close to the specification's expected 20 mW. The buffers below the gates, which stop with their banks, give about 5.3 mW of it.

SRAMs
-----

The accesses of each SRAM are the cycles in which A_MEN is high in the sign-off's activity of the workload. ``make sram-power`` prices them at each datasheet's typical energy per access and adds its typical leakage (flow/sram_power.py). The figures are estimates from the datasheets, not from a power model of the macro. The release 2.0 run gave the same counts as release 1.2, whose activity wrote the committed signoff/srch.sram.toml, so the file was written again unchanged.

::

    instance                     macro                              enable_duty access_MHz pJ_access  leak_uW  power_mW
    u_accum.u_bank0.u_sram       RM_IHPSG13_1P_512x64_c2_bm_bist        0.00288      0.331     91.42    0.396    0.0307
    u_accum.u_bank1.u_sram       RM_IHPSG13_1P_512x64_c2_bm_bist        0.00288      0.331     91.42    0.396    0.0307
    u_accum.u_bank2.u_sram       RM_IHPSG13_1P_512x64_c2_bm_bist        0.00172      0.199     91.42    0.396    0.0186
    u_capture.u_ring0.u_sram     RM_IHPSG13_1P_512x64_c2_bm_bist        0.01913      2.203     91.42    0.396    0.2018
    u_capture.u_ring1.u_sram     RM_IHPSG13_1P_512x64_c2_bm_bist        0.02237      2.577     91.42    0.396    0.2360
    u_capture.u_ring2.u_sram     RM_IHPSG13_1P_512x64_c2_bm_bist        0.01759      2.027     91.42    0.396    0.1857
    u_code.u_table.u_sram        RM_IHPSG13_1P_256x32_c2_bm_bist        0.00203      0.234     37.73    0.099    0.0089
    u_groups.u_hyp0.u_sram       RM_IHPSG13_1P_256x48_c2_bm_bist        0.00557      0.642     55.14    0.148    0.0355
    u_groups.u_hyp1.u_sram       RM_IHPSG13_1P_256x48_c2_bm_bist        0.00487      0.562     55.14    0.148    0.0311
    u_report.u_queue.u_sram      RM_IHPSG13_1P_256x64_c2_bm_bist        0.00007      0.008     72.56    0.198    0.0008

    total 0.780 mW over 10 SRAMs

The power configuration gives every instance of a type the figure of its busiest instance (macro_mw 0.236 mW for the 512x64, 0.0355 for the 256x48, 0.0089 for the 256x32 and 0.0008 for the 256x64), 1.497 mW in all, so that IR drop and current density are judged with the higher load. IR drop read 0.069% of VDD with them (0.068% on release 1.2 at 41.6 mW), because the SRAMs draw their current at a few points next to the macro pins.

What did not pay
----------------

Every new gate saves more than it draws. Left ungated, with the reason:

* the read registers behind the SRAMs, the sample and shape pipelines, counters and state registers, which load in every cycle (u_accum.bank_data, u_capture.bank_data and ring_rd_data, u_groups.read_data_0 and _1, u_code.table_word, u_report.read_data, u_array.check_diff and check_distance). Gating them on their reads would have given them a new load condition, and the rule was that a gate takes the bank's existing condition. These 689 registers draw 3.02 mW in release 2.0.
* banks under 8 registers and small registers with a synchronous reset;
* the 48 spare flops (0.3 mW), which must stay clocked for a metal fix.
