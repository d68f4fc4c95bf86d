# Written by flow/sram_power.py from a sign-off's activity and the SRAM datasheets; do not edit.
# Each figure is the busiest instance of its macro type in the workload, at the typical corner.
[power]
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.0089  # u_code.u_table.u_sram
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.0355  # u_groups.u_hyp0.u_sram
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.0008  # u_report.u_queue.u_sram
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.2360  # u_capture.u_ring1.u_sram
