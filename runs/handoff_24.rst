Hand-off reports and views of the 24-lane layout
================================================

``make reports`` and then ``make views`` ran in the same clean checkout of commit cd95676, on the layout and the sign-off outputs of runs/signoff_routed_24.rst. Both ended with exit 0. Nothing that they build is committed. These are excerpts.

End-of-life timing (build/reports/timing_eol.txt)::

    check  corner   mode    worst_ns    tns_ns  failing  met
    setup  slow     func       0.271     0.000        0  yes
    hold   slow     func       0.225     0.000        0  yes
    hold   slow     shift      0.225     0.000        0  yes
    hold   fast     func       0.072     0.000        0  yes
    hold   fast     shift      0.072     0.000        0  yes

Each corner was timed in a router session of its own, from the sign-off SPEF of that corner. The report counts 18 nets that the SPEF does not cover, so its figures can differ slightly from the sign-off's (setup +0.271 ns here, +0.279 ns at sign-off). The cause of the 18 nets was not traced.

Static IR drop (build/reports/ir.txt)::

    rail   worst_mV  worst_% average_mV  limit_%   share  met max_current_mA
    VDD       0.625    0.052      0.128        2    2.6%  yes          0.179
    VSS       0.764    0.064      0.140        2    3.2%  yes          0.311

Current density (build/reports/current_density.txt): the worst piece is a Metal1 rail at 0.221 of the LEF's DCCURRENTDENSITY on VDD and 0.173 on VSS. Every via layer is at 0.075 or less, and the TopMetal1 straps at 0.009 or less.

Clock routing (build/reports/clock_routing.txt)::

    414 clock nets above the leaf buffers, 132336.1 um of wire, 132058.9 um of it on Metal4 and Metal5 under clock_eol.
    There is no other exception. All other wire runs on the clock layers under the rule.

The report excepts 811.9 um as pin access: wire whose both ends lie within 15 um of a pin of the net, and via landings of at most 0.5 um. One net (clk_cfg_delay29750) lies wholly within pin access.

Views check::

    check views: 298 ports compared in the LEF, 3 Liberty files, the netlist and 2 SDC files
    check views: LEF 2614.56 x 1738.8 um, die 2614.56 x 1738.8 um, 2 supply pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    check views: slow model against flat timing, tolerance 0.02 ns
    check views: PASS

The largest difference between the slow Liberty and flat timing at the named ports was 0.007 ns (the setup of cfg_wdata[0]).
