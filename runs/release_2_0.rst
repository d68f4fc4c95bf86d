Release 2.0
===========

Release 2.0 is commit 81a66c9: the clock gates of the holding banks (specification, Clock gating), metal revision 1 in the sources and the SRAMs' power from their datasheets. In one fresh clone of that commit, beside the locked limits and with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every stage from synthesis to GDS, signed the layout off with the release bars and ran the project's own checks, and ``make reports views check-views`` followed in the same clone::

    SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
    clock routing: PASS
    clocks: PASS
    current density: PASS
    sim-scan: PASS
    test-metal-eco: PASS, both refused
    make signoff exit 0
    check views: PASS
    reports and views exit 0

The sign-off and own checks took 18.5 minutes and the reports and views 1.5 minutes. The layout's DEF is byte for byte the one that ``make signoff`` built from commit 113590e in the working checkout, and the record check found every figure within 2% of runs/signoff.csv, which that run wrote. The lock check compared the limits, the testbench, its cell models and the twelve runs' cases with the locked copies. The abstract LEF has the pins, size and obstructions of release 1.2's; only its antenna figures differ.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (b93a71e)
     - Release 2.0 (81a66c9)
   * - die
     - 2,608.80 x 1,738.80 um, 1.5003:1, 4,536,181 um2
     - the same
   * - synthesized cells, registers
     - 55,411, 11,088 in the RTL's netlist
     - 55,888, 11,088
   * - cell power in the workload at typical (cell_power_mw)
     - 41.49 mW
     - 20.44 mW (goal at most 28)
   * - power_mw, macro_power_mw
     - 41.56 mW, 0.07 mW
     - 22.01 mW, 1.57 mW (the datasheet estimates)
   * - setup, func (slow, typical, fast)
     - +0.119, +2.173, +2.988 ns
     - +0.215, +2.104, +2.962 ns
   * - setup, shift (slow)
     - +21.579 ns
     - +22.335 ns
   * - hold, func and shift (slow, typical, fast)
     - +0.246, +0.151, +0.052 ns
     - +0.260, +0.161, +0.077 ns
   * - clock-pin slew at typical
     - 77.9 ps
     - 72.3 ps
   * - port-register skew (slow)
     - 0.153 ns
     - 0.104 ns
   * - IR drop, VDD and VSS
     - 0.057%, 0.068%
     - 0.058%, 0.069%
   * - current density, worst share of the limit
     - 0.310 (VSS), 0.181 (VDD)
     - 0.221 (VSS), 0.157 (VDD)
   * - clock nets above the leaves, gate nets included
     - 469 (gate nets not held), 0 um off the rule
     - 603, 0 um off the rule
   * - insertion difference, widest macro skew group
     - -0.049 ns, 0.149 ns (S1)
     - +0.031 ns, 0.147 ns (E0)
   * - wire length
     - 4.460 m
     - 4.478 m
   * - coverage, lines and branches
     - 98.1%, 96.9%
     - 98.1%, 92.4%
   * - mutants, all and control
     - 96.7%, 90%; survivors 29, 96, 98
     - 96.7%, 90%; survivors 29, 99, 101 (the same three changes, numbered anew)

The worst setup path moved from H0's read registers into the group decoder (+0.119 ns in 1.2, +0.893 ns now) to E0's read register bank_data[0][48] (+0.215 ns), which is a macro read path: every macro read path keeps at least its release 1.2 slack of +0.119 ns. Hold improved at every corner. The table below lists, for each view, the ten worst endpoints of release 1.2's sign-off and of this one, each with both slacks (make slack-compare). Endpoint names of the packed register banks changed (normal_job[1][5] is now normal_job[114]), so such an endpoint shows a dash on the other side, and the gates' GATE pins are new endpoints (23,095 against 23,031).

::

    setup, func, slow_1p08V_125C: 23031 endpoints before, 23095 after
         before     after   change  endpoint (startpoint)
          0.119     0.893   +0.773  u_groups.memory_data_in[3]$_DFFE_PP_/D (u_groups.stage_word[2][8]$_DFF_P_/Q)
          0.179     0.550   +0.371  u_accum.bank_data[2][62]$_DFF_P_/D (u_accum.u_bank2.u_sram/A_DOUT[62])
          0.900     0.215   -0.685  u_accum.bank_data[0][48]$_DFF_P_/D (u_accum.u_bank0.u_sram/A_DOUT[48])
          0.229     1.168   +0.939  u_groups.memory_data_in[13]$_DFFE_PP_/D (u_groups.read_data_0[0]$_DFF_P_/Q)
          0.602     0.229   -0.373  u_accum.bank_data[2][56]$_DFF_P_/D (u_accum.u_bank2.u_sram/A_DOUT[56])
          0.244     0.914   +0.670  u_groups.memory_data_in[27]$_DFFE_PP_/D (u_groups.stage_word[2][8]$_DFF_P_/Q)
          0.246     0.925   +0.680  u_groups.memory_data_in[28]$_DFFE_PP_/D (u_groups.stage_word[2][8]$_DFF_P_/Q)
          0.248     0.945   +0.697  u_groups.memory_data_in[31]$_DFFE_PP_/D (u_groups.stage_word[2][8]$_DFF_P_/Q)
          0.250     0.759   +0.509  u_groups.memory_data_in[5]$_DFFE_PP_/D (u_groups.stage_word[2][8]$_DFF_P_/Q)
          0.790     0.251   -0.539  u_accum.bank_data[1][33]$_DFF_P_/D (u_accum.u_bank1.u_sram/A_DOUT[33])
          0.253     0.923   +0.670  u_groups.memory_data_in[25]$_DFFE_PP_/D (u_groups.stage_word[2][8]$_DFF_P_/Q)
          0.253     1.135   +0.882  u_groups.memory_data_in[10]$_DFFE_PP_/D (u_groups.stage_word[2][8]$_DFF_P_/Q)
          0.253     1.188   +0.935  u_groups.memory_data_in[12]$_DFFE_PP_/D (u_groups.stage_word[2][8]$_DFF_P_/Q)
          0.972     0.254   -0.719  u_accum.write_data[113]$_DFF_P_/D (u_accum.bank_data[1][48]$_DFF_P_/Q)
          0.893     0.255   -0.638  u_accum.bank_data[2][57]$_DFF_P_/D (u_accum.u_bank2.u_sram/A_DOUT[57])
          0.763     0.258   -0.505  u_accum.bank_data[1][32]$_DFF_P_/D (u_accum.u_bank1.u_sram/A_DOUT[32])
          0.795     0.262   -0.534  u_accum.bank_data[1][34]$_DFF_P_/D (u_accum.u_bank1.u_sram/A_DOUT[34])
          0.498     0.271   -0.228  u_accum.bank_data[2][42]$_DFF_P_/D (u_accum.u_bank2.u_sram/A_DOUT[42])
          0.731     0.302   -0.428  u_accum.bank_data[1][20]$_DFF_P_/D (u_accum.u_bank1.u_sram/A_DOUT[20])
          0.572     0.314   -0.258  u_report.q_words[8]$_SDFFE_PP0P_/D (rpt_ready)

    hold, func, slow_1p08V_125C: 23027 endpoints before, 23091 after
         before     after   change  endpoint (startpoint)
          0.246     0.485   +0.238  u_capture.write_data[72]$_DFF_P_/SCD (u_capture.write_data[139]$_DFF_P_/Q)
          0.250     0.311   +0.061  u_cfg.req_wdata[2]$_SDFFE_PP0P_/D (cfg_wdata[2])
          0.251     0.355   +0.104  u_cfg.req_wdata[13]$_SDFFE_PP0P_/D (cfg_wdata[13])
          0.257     0.314   +0.057  u_cfg.req_wdata[4]$_SDFFE_PP0P_/D (cfg_wdata[4])
          0.281     0.260   -0.021  u_cfg.req_wdata[20]$_SDFFE_PP0P_/D (cfg_wdata[20])
          0.261     0.353   +0.092  u_cfg.req_wdata[14]$_SDFFE_PP0P_/D (cfg_wdata[14])
          0.312     0.261   -0.051  u_cfg.req_wdata[24]$_SDFFE_PP0P_/D (cfg_wdata[24])
          0.576     0.262   -0.313  u_accum.write_data[118]$_DFF_P_/SCD (u_accum.bank_data[1][53]$_DFF_P_/Q)
          0.263     0.357   +0.094  u_cfg.req_wdata[10]$_SDFFE_PP0P_/D (cfg_wdata[10])
          0.264     0.334   +0.070  u_cfg.req_wdata[5]$_SDFFE_PP0P_/D (cfg_wdata[5])
          0.430     0.266   -0.164  u_cfg.req_wdata[30]$_SDFFE_PP0P_/D (cfg_wdata[30])
          0.267     0.549   +0.282  u_capture.pack[6]$_DFFE_PP_/SCD (u_groups.memory_data_in[12]$_DFFE_PP_/Q)
          0.276     0.328   +0.052  u_cfg.req_wdata[17]$_SDFFE_PP0P_/D (cfg_wdata[17])
          0.276     0.350   +0.074  u_cfg.req_wdata[3]$_SDFFE_PP0P_/D (cfg_wdata[3])
              -     0.278           u_sched.normal_job[253]$_DFFE_PP_/SCD (scan_in[2])
          0.335     0.279   -0.056  u_cfg.req_wdata[31]$_SDFFE_PP0P_/D (cfg_wdata[31])
          0.591     0.281   -0.311  u_groups.answer[1][4]$_DFFE_PP_/SCD (u_sched.pass_running$_SDFFE_PP0P_/Q)
          0.515     0.283   -0.232  u_accum.pend_last$_DFF_P_/SCD (u_report.memory_data_in[4]$_DFFE_PP_/Q)
          0.599     0.284   -0.315  u_accum.read_data[63]$_DFFE_PP_/SCD (u_report.memory_data_in[40]$_DFFE_PP_/Q)
          0.292     0.286   -0.006  u_cfg.req_wstrb[0]$_SDFFE_PP0P_/D (cfg_wstrb[0])

    setup, func, typ_1p20V_25C: 23031 endpoints before, 23095 after
         before     after   change  endpoint (startpoint)
          2.249     2.104   -0.145  u_report.q_words[8]$_SDFFE_PP0P_/D (rpt_ready)
          2.289     2.141   -0.148  u_report.q_words[7]$_SDFFE_PP0P_/D (rpt_ready)
          2.177     2.172   -0.005  u_sched.avail[8]$_SDFF_PP1_/D (rpt_ready)
          2.173         -           u_report.spare[1][3]$_DFFE_PP_/D (rpt_ready)
          2.174         -           u_report.spare[1][53]$_DFFE_PP_/D (rpt_ready)
          2.177         -           u_report.spare[1][6]$_DFFE_PP_/D (rpt_ready)
          2.402     2.252   -0.150  u_report.q_words[6]$_SDFFE_PP0P_/D (rpt_ready)
          2.294     2.900   +0.606  u_report.rpt_data[14]$_SDFFE_PP0P_/D (rpt_ready)
          2.296     2.939   +0.643  u_report.rpt_data[1]$_SDFFE_PP0P_/D (rpt_ready)
          2.300     2.773   +0.472  u_report.rpt_data[13]$_SDFFE_PP0P_/D (rpt_ready)
          2.301     2.795   +0.493  u_report.rpt_data[6]$_SDFFE_PP0P_/D (rpt_ready)
          2.488     2.313   -0.175  u_report.q_words[5]$_SDFFE_PP0P_/D (rpt_ready)
          2.336     2.351   +0.015  u_sched.avail[7]$_SDFF_PP0_/D (rpt_ready)
              -     2.365           u_report.spare[118]$_DFFE_PP_/D (rpt_ready)
              -     2.366           u_report.spare[121]$_DFFE_PP_/D (rpt_ready)
              -     2.367           u_report.spare[125]$_DFFE_PP_/D (rpt_ready)
              -     2.369           u_report.spare[66]$_DFFE_PP_/D (rpt_ready)

    hold, func, typ_1p20V_25C: 23027 endpoints before, 23091 after
         before     after   change  endpoint (startpoint)
          0.151     0.371   +0.220  u_capture.pack[6]$_DFFE_PP_/SCD (u_groups.memory_data_in[12]$_DFFE_PP_/Q)
          0.152     0.292   +0.140  u_capture.write_data[72]$_DFF_P_/SCD (u_capture.write_data[139]$_DFF_P_/Q)
          0.335     0.161   -0.175  u_accum.write_data[118]$_DFF_P_/SCD (u_accum.bank_data[1][53]$_DFF_P_/Q)
          0.347     0.172   -0.175  u_groups.answer[1][4]$_DFFE_PP_/SCD (u_sched.pass_running$_SDFFE_PP0P_/Q)
          0.360     0.175   -0.185  u_accum.read_data[63]$_DFFE_PP_/SCD (u_report.memory_data_in[40]$_DFFE_PP_/Q)
          0.176     0.343   +0.167  u_accum.pend_data[15]$_DFF_P_/SCD (u_accum.pend_data[14]$_DFF_P_/Q)
              -     0.176           u_sched.gap_win_start[14]$_DFFE_PP_/SCD (u_sched.gap_since_end[1][18]$_DFF_P_/Q)
          0.257     0.177   -0.080  u_accum.merge_mask[1]$_DFF_P_/SCD (u_report.memory_data_in[27]$_DFFE_PP_/Q)
          0.178     0.312   +0.134  u_capture.late_sample[0]$_DFF_P_/D (u_capture.early_sample[0]$_DFF_P_/Q)
          0.321     0.179   -0.142  u_accum.merge_data[32]$_DFF_P_/SCD (u_report.memory_data_in[29]$_DFFE_PP_/Q)
          0.307     0.181   -0.126  u_accum.pend_last$_DFF_P_/SCD (u_report.memory_data_in[4]$_DFFE_PP_/Q)
              -     0.182           u_sched.gap_win_start[13]$_DFFE_PP_/SCD (u_sched.gap_since_end[1][20]$_DFF_P_/Q)
          0.327     0.183   -0.144  u_accum.merge_data[33]$_DFF_P_/SCD (u_report.memory_enable$_SDFF_PP0_/Q)
              -     0.184           u_sched.gap_job[101]$_DFFE_PP_/SCD (u_sched.normal_job[215]$_DFFE_PP_/Q)
          0.187     0.273   +0.086  u_accum.pend_data[13]$_DFF_P_/SCD (u_accum.pend_bank[0]$_DFF_P_/Q)
          0.187     0.401   +0.214  u_capture.write_data[70]$_DFF_P_/SCD (u_capture.write_data[68]$_DFF_P_/Q)
          0.187     0.344   +0.156  u_capture.pack[9]$_DFFE_PP_/SCD (u_groups.memory_data_in[22]$_DFFE_PP_/Q)
          0.189     0.270   +0.081  u_capture.write_data[1]$_DFF_P_/SCD (u_capture.write_data[65]$_DFF_P_/Q)
          0.189     0.335   +0.146  u_capture.write_data[6]$_DFF_P_/SCD (u_capture.write_data[10]$_DFF_P_/Q)
          0.191     0.261   +0.070  u_cfg.req_wdata[13]$_SDFFE_PP0P_/D (cfg_wdata[13])

    setup, func, fast_1p32V_m40C: 23031 endpoints before, 23095 after
         before     after   change  endpoint (startpoint)
          3.057     2.962   -0.094  u_report.q_words[8]$_SDFFE_PP0P_/D (rpt_ready)
          3.087     2.987   -0.101  u_report.q_words[7]$_SDFFE_PP0P_/D (rpt_ready)
          2.988     2.999   +0.011  u_sched.avail[8]$_SDFF_PP1_/D (rpt_ready)
          3.000         -           u_report.spare[1][3]$_DFFE_PP_/D (rpt_ready)
          3.002         -           u_report.spare[1][53]$_DFFE_PP_/D (rpt_ready)
          3.002         -           u_report.spare[1][6]$_DFFE_PP_/D (rpt_ready)
          3.146     3.047   -0.099  u_report.q_words[6]$_SDFFE_PP0P_/D (rpt_ready)
          3.077     3.472   +0.396  u_report.rpt_data[14]$_SDFFE_PP0P_/D (rpt_ready)
          3.078     3.502   +0.424  u_report.rpt_data[1]$_SDFFE_PP0P_/D (rpt_ready)
          3.080     3.390   +0.310  u_report.rpt_data[13]$_SDFFE_PP0P_/D (rpt_ready)
          3.083     3.411   +0.328  u_report.rpt_data[6]$_SDFFE_PP0P_/D (rpt_ready)
          3.084     3.324   +0.241  u_report.rpt_data[57]$_SDFFE_PP0P_/D (rpt_ready)
          3.092     3.107   +0.015  u_sched.avail[7]$_SDFF_PP0_/D (rpt_ready)
          3.204     3.097   -0.107  u_report.q_words[5]$_SDFFE_PP0P_/D (rpt_ready)
              -     3.123           u_report.spare[118]$_DFFE_PP_/D (rpt_ready)
              -     3.124           u_report.spare[121]$_DFFE_PP_/D (rpt_ready)
              -     3.125           u_report.spare[125]$_DFFE_PP_/D (rpt_ready)
              -     3.125           u_report.spare[66]$_DFFE_PP_/D (rpt_ready)

    hold, func, fast_1p32V_m40C: 23027 endpoints before, 23091 after
         before     after   change  endpoint (startpoint)
          0.052     0.237   +0.185  u_capture.pack[6]$_DFFE_PP_/SCD (u_groups.memory_data_in[12]$_DFFE_PP_/Q)
          0.064     0.150   +0.086  u_capture.write_data[72]$_DFF_P_/SCD (u_capture.write_data[139]$_DFF_P_/Q)
              -     0.077           u_sched.gap_win_start[14]$_DFFE_PP_/SCD (u_sched.gap_since_end[1][18]$_DFF_P_/Q)
              -     0.077           u_sched.gap_job[101]$_DFFE_PP_/SCD (u_sched.normal_job[215]$_DFFE_PP_/Q)
              -     0.078           u_sched.gap_win_start[13]$_DFFE_PP_/SCD (u_sched.gap_since_end[1][20]$_DFF_P_/Q)
          0.079     0.201   +0.122  u_accum.pend_data[15]$_DFF_P_/SCD (u_accum.pend_data[14]$_DFF_P_/Q)
          0.137     0.080   -0.057  u_array.u_lane[9].u_core.product_i[0]$_DFF_P_/SCD (u_code.fetch_half$_DFF_P_/Q)
              -     0.080           u_sched.gap_job[88]$_DFFE_PP_/SCD (u_sched.gap_job[197]$_DFFE_PP_/Q)
          0.214     0.080   -0.133  u_accum.read_data[63]$_DFFE_PP_/SCD (u_report.memory_data_in[40]$_DFFE_PP_/Q)
          0.204     0.081   -0.123  u_groups.answer[1][4]$_DFFE_PP_/SCD (u_sched.pass_running$_SDFFE_PP0P_/Q)
              -     0.082           u_sched.gap_job[104]$_DFFE_PP_/SCD (u_sched.normal_job[4]$_DFFE_PP_/Q)
          0.082     0.132   +0.050  u_groups.hro_value[23]$_DFFE_PP_/SCD (u_cfg.acc_wstrb[1]$_SDFFE_PP0P_/Q)
          0.142     0.082   -0.060  u_accum.merge_mask[1]$_DFF_P_/SCD (u_report.memory_data_in[27]$_DFFE_PP_/Q)
          0.203     0.082   -0.121  u_groups.energy[12][13]$_DFFE_PP_/SCD (u_capture.late_sample[1]$_DFF_P_/Q)
          0.083     0.182   +0.099  u_capture.late_sample[0]$_DFF_P_/D (u_capture.early_sample[0]$_DFF_P_/Q)
          0.083     0.169   +0.086  u_capture.write_data[1]$_DFF_P_/SCD (u_capture.write_data[65]$_DFF_P_/Q)
          0.083     0.197   +0.114  u_capture.write_data[6]$_DFF_P_/SCD (u_capture.write_data[10]$_DFF_P_/Q)
          0.086     0.158   +0.072  u_accum.pend_data[13]$_DFF_P_/SCD (u_accum.pend_bank[0]$_DFF_P_/Q)
          0.086     0.236   +0.150  u_capture.write_data[70]$_DFF_P_/SCD (u_capture.write_data[68]$_DFF_P_/Q)
          0.089     0.222   +0.133  u_capture.pack[9]$_DFFE_PP_/SCD (u_groups.memory_data_in[22]$_DFFE_PP_/Q)

    setup, shift, slow_1p08V_125C: 23029 endpoints before, 23093 after
         before     after   change  endpoint (startpoint)
         21.578    22.345   +0.766  u_sched.save_job[78]$_DFFE_PP_/D (rst_core_n)
         21.589    22.350   +0.761  u_sched.save_job[63]$_DFFE_PP_/D (rst_core_n)
         21.590    23.377   +1.787  u_sched.save_job[60]$_DFFE_PP_/D (rst_core_n)
         21.592    23.057   +1.465  u_sched.save_job[73]$_DFFE_PP_/D (rst_core_n)
         21.593    22.355   +0.763  u_sched.save_job[67]$_DFFE_PP_/D (rst_core_n)
         21.595    22.361   +0.766  u_sched.save_job[66]$_DFFE_PP_/D (rst_core_n)
         21.596    23.383   +1.787  u_sched.save_job[61]$_DFFE_PP_/D (rst_core_n)
         21.621    22.335   +0.713  u_sched.save_job[65]$_DFFE_PP_/D (rst_core_n)
         21.806    22.696   +0.890  u_sched.save_job[69]$_DFFE_PP_/D (rst_core_n)
         21.835    22.718   +0.882  u_sched.save_job[75]$_DFFE_PP_/D (rst_core_n)
         21.849    22.363   +0.514  u_sched.save_job[62]$_DFFE_PP_/D (rst_core_n)
         21.861    22.359   +0.498  u_sched.save_job[64]$_DFFE_PP_/D (rst_core_n)
         22.429    22.336   -0.093  u_sched.save_job[77]$_DFFE_PP_/D (rst_core_n)
         25.578    22.537   -3.041  u_sched.save_base[13]$_DFFE_PP_/D (rst_core_n)
         26.167    22.543   -3.624  u_sched.save_base[23]$_DFFE_PP_/D (rst_core_n)

    hold, shift, slow_1p08V_125C: 23029 endpoints before, 23093 after
         before     after   change  endpoint (startpoint)
          0.246     0.485   +0.238  u_capture.write_data[72]$_DFF_P_/SCD (u_capture.write_data[139]$_DFF_P_/Q)
          0.250     0.311   +0.061  u_cfg.req_wdata[2]$_SDFFE_PP0P_/D (cfg_wdata[2])
          0.251     0.355   +0.104  u_cfg.req_wdata[13]$_SDFFE_PP0P_/D (cfg_wdata[13])
          0.257     0.314   +0.057  u_cfg.req_wdata[4]$_SDFFE_PP0P_/D (cfg_wdata[4])
          0.281     0.260   -0.021  u_cfg.req_wdata[20]$_SDFFE_PP0P_/D (cfg_wdata[20])
          0.261     0.353   +0.092  u_cfg.req_wdata[14]$_SDFFE_PP0P_/D (cfg_wdata[14])
          0.312     0.261   -0.051  u_cfg.req_wdata[24]$_SDFFE_PP0P_/D (cfg_wdata[24])
          0.576     0.262   -0.314  u_accum.write_data[118]$_DFF_P_/SCD (u_accum.bank_data[1][53]$_DFF_P_/Q)
          0.263     0.357   +0.094  u_cfg.req_wdata[10]$_SDFFE_PP0P_/D (cfg_wdata[10])
          0.264     0.334   +0.070  u_cfg.req_wdata[5]$_SDFFE_PP0P_/D (cfg_wdata[5])
          0.430     0.266   -0.164  u_cfg.req_wdata[30]$_SDFFE_PP0P_/D (cfg_wdata[30])
          0.267     0.549   +0.282  u_capture.pack[6]$_DFFE_PP_/SCD (u_groups.memory_data_in[12]$_DFFE_PP_/Q)
          0.276     0.321   +0.045  u_rst_cfg.stage1$_DFF_P_/D (rst_cfg_n)
          0.276     0.328   +0.052  u_cfg.req_wdata[17]$_SDFFE_PP0P_/D (cfg_wdata[17])
              -     0.278           u_sched.normal_job[253]$_DFFE_PP_/SCD (scan_in[2])
          0.335     0.279   -0.056  u_cfg.req_wdata[31]$_SDFFE_PP0P_/D (cfg_wdata[31])
          0.591     0.281   -0.311  u_groups.answer[1][4]$_DFFE_PP_/SCD (u_sched.pass_running$_SDFFE_PP0P_/Q)
          0.515     0.283   -0.232  u_accum.pend_last$_DFF_P_/SCD (u_report.memory_data_in[4]$_DFFE_PP_/Q)
          0.599     0.284   -0.315  u_accum.read_data[63]$_DFFE_PP_/SCD (u_report.memory_data_in[40]$_DFFE_PP_/Q)
          0.292     0.286   -0.006  u_cfg.req_wstrb[0]$_SDFFE_PP0P_/D (cfg_wstrb[0])

    setup, shift, typ_1p20V_25C: 23029 endpoints before, 23093 after
         before     after   change  endpoint (startpoint)
         25.061    25.518   +0.457  u_sched.save_job[78]$_DFFE_PP_/D (rst_core_n)
         25.067    26.112   +1.045  u_sched.save_job[60]$_DFFE_PP_/D (rst_core_n)
         25.068    25.518   +0.451  u_sched.save_job[63]$_DFFE_PP_/D (rst_core_n)
         25.068    25.921   +0.853  u_sched.save_job[73]$_DFFE_PP_/D (rst_core_n)
         25.069    25.521   +0.452  u_sched.save_job[67]$_DFFE_PP_/D (rst_core_n)
         25.070    25.524   +0.454  u_sched.save_job[66]$_DFFE_PP_/D (rst_core_n)
         25.076    26.115   +1.039  u_sched.save_job[61]$_DFFE_PP_/D (rst_core_n)
         25.089    25.510   +0.421  u_sched.save_job[65]$_DFFE_PP_/D (rst_core_n)
         25.199    25.720   +0.521  u_sched.save_job[69]$_DFFE_PP_/D (rst_core_n)
         25.215    25.734   +0.519  u_sched.save_job[75]$_DFFE_PP_/D (rst_core_n)
         25.223    25.525   +0.303  u_sched.save_job[62]$_DFFE_PP_/D (rst_core_n)
         25.231    25.523   +0.291  u_sched.save_job[64]$_DFFE_PP_/D (rst_core_n)
         25.559    25.513   -0.046  u_sched.save_job[77]$_DFFE_PP_/D (rst_core_n)
         27.369    25.628   -1.742  u_sched.save_base[13]$_DFFE_PP_/D (rst_core_n)
         27.713    25.633   -2.079  u_sched.save_base[23]$_DFFE_PP_/D (rst_core_n)

    hold, shift, typ_1p20V_25C: 23029 endpoints before, 23093 after
         before     after   change  endpoint (startpoint)
          0.151     0.371   +0.220  u_capture.pack[6]$_DFFE_PP_/SCD (u_groups.memory_data_in[12]$_DFFE_PP_/Q)
          0.152     0.292   +0.140  u_capture.write_data[72]$_DFF_P_/SCD (u_capture.write_data[139]$_DFF_P_/Q)
          0.335     0.161   -0.175  u_accum.write_data[118]$_DFF_P_/SCD (u_accum.bank_data[1][53]$_DFF_P_/Q)
          0.347     0.172   -0.175  u_groups.answer[1][4]$_DFFE_PP_/SCD (u_sched.pass_running$_SDFFE_PP0P_/Q)
          0.360     0.175   -0.185  u_accum.read_data[63]$_DFFE_PP_/SCD (u_report.memory_data_in[40]$_DFFE_PP_/Q)
          0.176     0.343   +0.167  u_accum.pend_data[15]$_DFF_P_/SCD (u_accum.pend_data[14]$_DFF_P_/Q)
              -     0.176           u_sched.gap_win_start[14]$_DFFE_PP_/SCD (u_sched.gap_since_end[1][18]$_DFF_P_/Q)
          0.257     0.177   -0.080  u_accum.merge_mask[1]$_DFF_P_/SCD (u_report.memory_data_in[27]$_DFFE_PP_/Q)
          0.178     0.312   +0.134  u_capture.late_sample[0]$_DFF_P_/D (u_capture.early_sample[0]$_DFF_P_/Q)
          0.321     0.179   -0.142  u_accum.merge_data[32]$_DFF_P_/SCD (u_report.memory_data_in[29]$_DFFE_PP_/Q)
          0.307     0.181   -0.126  u_accum.pend_last$_DFF_P_/SCD (u_report.memory_data_in[4]$_DFFE_PP_/Q)
              -     0.182           u_sched.gap_win_start[13]$_DFFE_PP_/SCD (u_sched.gap_since_end[1][20]$_DFF_P_/Q)
          0.327     0.183   -0.144  u_accum.merge_data[33]$_DFF_P_/SCD (u_report.memory_enable$_SDFF_PP0_/Q)
              -     0.184           u_sched.gap_job[101]$_DFFE_PP_/SCD (u_sched.normal_job[215]$_DFFE_PP_/Q)
          0.187     0.273   +0.086  u_accum.pend_data[13]$_DFF_P_/SCD (u_accum.pend_bank[0]$_DFF_P_/Q)
          0.187     0.401   +0.214  u_capture.write_data[70]$_DFF_P_/SCD (u_capture.write_data[68]$_DFF_P_/Q)
          0.187     0.344   +0.156  u_capture.pack[9]$_DFFE_PP_/SCD (u_groups.memory_data_in[22]$_DFFE_PP_/Q)
          0.189     0.270   +0.081  u_capture.write_data[1]$_DFF_P_/SCD (u_capture.write_data[65]$_DFF_P_/Q)
          0.189     0.335   +0.146  u_capture.write_data[6]$_DFF_P_/SCD (u_capture.write_data[10]$_DFF_P_/Q)
          0.191     0.261   +0.070  u_cfg.req_wdata[13]$_SDFFE_PP0P_/D (cfg_wdata[13])

    setup, shift, fast_1p32V_m40C: 23029 endpoints before, 23093 after
         before     after   change  endpoint (startpoint)
         26.791    27.078   +0.286  u_sched.save_job[78]$_DFFE_PP_/D (rst_core_n)
         26.795    27.076   +0.282  u_sched.save_job[63]$_DFFE_PP_/D (rst_core_n)
         26.795    27.445   +0.650  u_sched.save_job[60]$_DFFE_PP_/D (rst_core_n)
         26.796    27.078   +0.282  u_sched.save_job[67]$_DFFE_PP_/D (rst_core_n)
         26.796    27.336   +0.540  u_sched.save_job[73]$_DFFE_PP_/D (rst_core_n)
         26.796    27.080   +0.283  u_sched.save_job[66]$_DFFE_PP_/D (rst_core_n)
         26.803    27.446   +0.644  u_sched.save_job[61]$_DFFE_PP_/D (rst_core_n)
         26.811    27.072   +0.261  u_sched.save_job[65]$_DFFE_PP_/D (rst_core_n)
         26.881    27.203   +0.322  u_sched.save_job[69]$_DFFE_PP_/D (rst_core_n)
         26.891    27.213   +0.322  u_sched.save_job[75]$_DFFE_PP_/D (rst_core_n)
         26.895    27.080   +0.185  u_sched.save_job[62]$_DFFE_PP_/D (rst_core_n)
         26.901    27.079   +0.177  u_sched.save_job[64]$_DFFE_PP_/D (rst_core_n)
         27.106    27.076   -0.030  u_sched.save_job[77]$_DFFE_PP_/D (rst_core_n)
         28.225    27.140   -1.085  u_sched.save_base[13]$_DFFE_PP_/D (rst_core_n)
         28.441    27.145   -1.295  u_sched.save_base[23]$_DFFE_PP_/D (rst_core_n)

    hold, shift, fast_1p32V_m40C: 23029 endpoints before, 23093 after
         before     after   change  endpoint (startpoint)
          0.052     0.237   +0.185  u_capture.pack[6]$_DFFE_PP_/SCD (u_groups.memory_data_in[12]$_DFFE_PP_/Q)
          0.064     0.150   +0.086  u_capture.write_data[72]$_DFF_P_/SCD (u_capture.write_data[139]$_DFF_P_/Q)
              -     0.077           u_sched.gap_win_start[14]$_DFFE_PP_/SCD (u_sched.gap_since_end[1][18]$_DFF_P_/Q)
              -     0.077           u_sched.gap_job[101]$_DFFE_PP_/SCD (u_sched.normal_job[215]$_DFFE_PP_/Q)
              -     0.078           u_sched.gap_win_start[13]$_DFFE_PP_/SCD (u_sched.gap_since_end[1][20]$_DFF_P_/Q)
          0.079     0.201   +0.122  u_accum.pend_data[15]$_DFF_P_/SCD (u_accum.pend_data[14]$_DFF_P_/Q)
          0.137     0.080   -0.057  u_array.u_lane[9].u_core.product_i[0]$_DFF_P_/SCD (u_code.fetch_half$_DFF_P_/Q)
              -     0.080           u_sched.gap_job[88]$_DFFE_PP_/SCD (u_sched.gap_job[197]$_DFFE_PP_/Q)
          0.214     0.080   -0.133  u_accum.read_data[63]$_DFFE_PP_/SCD (u_report.memory_data_in[40]$_DFFE_PP_/Q)
          0.204     0.081   -0.123  u_groups.answer[1][4]$_DFFE_PP_/SCD (u_sched.pass_running$_SDFFE_PP0P_/Q)
              -     0.082           u_sched.gap_job[104]$_DFFE_PP_/SCD (u_sched.normal_job[4]$_DFFE_PP_/Q)
          0.082     0.132   +0.050  u_groups.hro_value[23]$_DFFE_PP_/SCD (u_cfg.acc_wstrb[1]$_SDFFE_PP0P_/Q)
          0.142     0.082   -0.060  u_accum.merge_mask[1]$_DFF_P_/SCD (u_report.memory_data_in[27]$_DFFE_PP_/Q)
          0.203     0.082   -0.121  u_groups.energy[12][13]$_DFFE_PP_/SCD (u_capture.late_sample[1]$_DFF_P_/Q)
          0.083     0.182   +0.099  u_capture.late_sample[0]$_DFF_P_/D (u_capture.early_sample[0]$_DFF_P_/Q)
          0.083     0.169   +0.086  u_capture.write_data[1]$_DFF_P_/SCD (u_capture.write_data[65]$_DFF_P_/Q)
          0.083     0.197   +0.114  u_capture.write_data[6]$_DFF_P_/SCD (u_capture.write_data[10]$_DFF_P_/Q)
          0.086     0.158   +0.072  u_accum.pend_data[13]$_DFF_P_/SCD (u_accum.pend_bank[0]$_DFF_P_/Q)
          0.086     0.236   +0.150  u_capture.write_data[70]$_DFF_P_/SCD (u_capture.write_data[68]$_DFF_P_/Q)
          0.089     0.222   +0.133  u_capture.pack[9]$_DFFE_PP_/SCD (u_groups.memory_data_in[22]$_DFFE_PP_/Q)

Kit's extra DRC rules
---------------------

The release bars leave the kit's extra DRC rules out of a release of over 10,000 cells. ``make extra-drc`` ran them alone on the same layout (the working checkout's, whose DEF equals the release clone's), with signoff/srch_extra_drc.toml and a patience of 12, beside the other runs.

The run passed with no error in 2,543 s (42 minutes), while the release run, the CI run and another sign-off shared the machine. It ran 862 rules, against the 590 of the main rules, and its largest deck (the kit's maximum rule set) ran on one core for 2,168 s::

    PASS  drc          3 of 3 items passed, 2543 s
            note: density was not checked
    Number of DRC errors for maximum rule set: 0

The density rules were not run, because the design has no fill.

Power
-----

runs/power_2_0.rst gives the power by kind, unit and gate against release 1.2, with each gate's measured duty and the SRAM estimates. flow/power_report.py read the release clone's power and activity and gave the same tables as for the sign-off of 113590e.
