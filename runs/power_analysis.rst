Power of release 1.1
====================

Release 1.1 draws 470.9 mW at the typical corner (TT, 0.70 V, 25 C) on the testbench's workload,
which runs ``clk`` at 1.4 GHz for 28.8 us. Sign-off counts this figure as the top's own cells, the
two pool SRAMs, and each placed partition with the power of its own run. Every SRAM is charged its
Liberty power and a fixed power from the limits (``power.macro_mw``: 1.5 mW for ``fakeram_256x64``,
2.5 mW for ``fakeram_256x128``, 3.0 mW for ``fakeram7_2048x39``). This record takes the figure apart
by group, unit, clock gate and net, from the runs of the release 1.1 clean make signoff at commit
e1affa3 (``ppht_accum``, ``ppht_walker`` and ``keady_ppht``).

The tables below were printed by ``scripts/power/power_analysis.py``, where RUNS is the sign-off
folder of that build, in 23 s on one thread::

    python3 scripts/power/power_analysis.py --run ppht_accum=RUNS/ppht_accum \
        --run ppht_walker=RUNS/ppht_walker --run keady_ppht=RUNS/keady_ppht
    ...
    power_analysis: ppht_accum: 391 cells in the clock network
    power_analysis: ppht_walker: 196 cells in the clock network
    power_analysis: keady_ppht: 125 cells in the clock network
    power_analysis: done

Release 1.1's ECO top (``keady_ppht_eco1``, same build) gives the same tables to the last printed
digit, except that its units hold 3 cells more.

Report lines
------------

The figures come from each run's ``report.json``, for example the walker's::

    "power_mw": 80.84842277699948,
    "internal_power_mw": 47.80592686070453,
    "switching_power_mw": 1.4761815184118205,
    "leakage_power_mw": 1.5663140142880942,
    "clock_power_mw": 1.5519700914694567,
    "sequential_power_mw": 1.918671654411952,
    "combinational_power_mw": 0.40690626150490306,
    "macro_power_mw": 76.97087476961316,

and the top's power check notes::

    "each ppht_accum counts with the 92.86 mW of its own run",
    "each ppht_walker counts with the 80.85 mW of its own run",

The parts come from ``power/instances.tsv`` (instance, cell, internal, switching, leakage and total
power in W), here from the walker's and the top's runs. An SRAM draws nearly all its power as
internal power, also when it is never enabled (``u_pool.u_bank1``, whose ``ce_in`` stays low in the
whole workload)::

    u_port.g_bank[0].u_sram.u_ram         fakeram_256x128       0.003768301336094737   9.214311830874067e-6    0.00012889999197795987  0.0039064157754182816
    u_pool.u_bank1.u_ram                  fakeram7_2048x39      0.003770027542486787   1.9266145623308972e-10  0.00012889999197795987  0.0038989277090877295
    clkbuf_0_clk_root_net                 BUFx16f_ASAP7_75t_SL  1.4388804629561491e-5  1.9358976715011522e-5   5.10582438550955e-8     3.379884219611995e-5
    u_port.u_load_gate.u_icg              ICGx1_ASAP7_75t_R     1.7466900317231193e-6  9.108122753787029e-7    2.8005753271997946e-10  2.657782488313387e-6
    u_stepper.backward_high[0]$_DFFE_PP_  SDFHx1_ASAP7_75t_R    1.6921130736591294e-6  0.0                     2.602412452201719e-10   1.6923733028306742e-6

The toggle rates come from ``activity/activity.tcl`` (toggles per second and duty)::

    set "::so::activity(wk_busy)" {763182 0.365116}
    set "::so::activity(u_port.g_bank\[0\].u_sram.u_ram.ce_in)" {3.55226e+07 0.0149355}
    set "::so::activity(u_port.u_load_gate.u_icg.ENA)" {1.39933e+09 0.49956}
    set "::so::activity(u_port.u_load_gate.u_icg.GCLK)" {1.39929e+09 0.249768}

Power by group
--------------

The clock network was traced from the clock ports in each run's final netlist. At every level it
holds exactly the cells that sign-off counts as clock cells, and the groups match sign-off's clock,
sequential, combinational and macro figures to 1 nW. The sum of ``instances.tsv`` is the report's
internal, switching and leakage power, which leaves out the assumed SRAM power and the partitions.
For the accumulator that is 68.855 mW, 24 mW short of ``power_mw``.

.. table:: Power by group (mW)

   ===============================  ==========  ===========  ==========
   Group                            ppht_accum  ppht_walker  keady_ppht
   ===============================  ==========  ===========  ==========
   SRAMs, Liberty                   62.442      46.971       7.818
   SRAMs, assumed fixed power       24.000      30.000       6.000
   Partitions, from their own runs  0.000       0.000        452.270
   Clock buffers and inverters      2.292       1.541        1.648
   Clock gates                      0.026       0.011        0.002
   Flops                            2.583       1.919        2.900
   Combinational cells              1.512       0.407        0.286
   Sum                              92.855      80.848       470.923
   power_mw of the report           92.855      80.848       470.923
   Difference                       +0.000000   -0.000000    +0.000000
   ===============================  ==========  ===========  ==========

.. table:: Sign-off's groups against the groups above (mW)

   ===========  =========================================  =======  =============  ==========
   Level        Figure                                     Report   This analysis  Difference
   ===========  =========================================  =======  =============  ==========
   ppht_accum   clock_power_mw                             2.318    2.318          +0.000000
   ppht_accum   sequential_power_mw                        2.583    2.583          +0.000000
   ppht_accum   combinational_power_mw                     1.512    1.512          +0.000000
   ppht_accum   macro_power_mw                             86.442   86.442         -0.000000
   ppht_accum   internal_power_mw                          64.361   64.361         +0.000000
   ppht_accum   switching_power_mw                         2.334    2.334          -0.000000
   ppht_accum   leakage_power_mw                           2.161    2.161          +0.000000
   ppht_accum   power_mw (Liberty + assumed + partitions)  92.855   92.855         +0.000001
   ppht_walker  clock_power_mw                             1.552    1.552          +0.000000
   ppht_walker  sequential_power_mw                        1.919    1.919          +0.000000
   ppht_walker  combinational_power_mw                     0.407    0.407          +0.000000
   ppht_walker  macro_power_mw                             76.971   76.971         -0.000000
   ppht_walker  internal_power_mw                          47.806   47.806         +0.000000
   ppht_walker  switching_power_mw                         1.476    1.476          +0.000000
   ppht_walker  leakage_power_mw                           1.566    1.566          +0.000000
   ppht_walker  power_mw (Liberty + assumed + partitions)  80.848   80.848         -0.000000
   keady_ppht   clock_power_mw                             1.650    1.650          +0.000000
   keady_ppht   sequential_power_mw                        2.900    2.900          +0.000000
   keady_ppht   combinational_power_mw                     0.286    0.286          -0.000000
   keady_ppht   macro_power_mw                             466.087  466.087        -0.000000
   keady_ppht   internal_power_mw                          11.211   11.211         +0.000000
   keady_ppht   switching_power_mw                         1.172    1.172          -0.000000
   keady_ppht   leakage_power_mw                           0.271    0.271          +0.000000
   keady_ppht   power_mw (Liberty + assumed + partitions)  470.923  470.923        -0.000000
   ===========  =========================================  =======  =============  ==========

Power by unit
-------------

Each accumulator lane draws 5.65 mW, of which 3.90 mW is its SRAM's Liberty power, 1.5 mW the SRAM's
assumed power and 0.24 mW the lane's 2,000 cells. The 12 units beyond the table are the other six
lanes, the clock tree (2.29 mW), the partition's top-level registers (0.18 mW) and the four
groups (0.02 mW each). In the walker ``u_port`` holds all 12 SRAMs, so it takes 96 % of the level.

.. table:: ppht_accum, units by power

   ===================================  =====  =====  =====  ========  ===============  ==========  ========  =======
   Unit                                 Cells  Flops  SRAMs  Cells mW  SRAM Liberty mW  Assumed mW  Total mW  Share
   ===================================  =====  =====  =====  ========  ===============  ==========  ========  =======
   g_group[3].u_group.g_lane[1].u_lane  2003   295    1      0.247     3.903            1.500       5.649     6.1 %
   g_group[3].u_group.g_lane[2].u_lane  1977   295    1      0.246     3.903            1.500       5.649     6.1 %
   g_group[3].u_group.g_lane[0].u_lane  1998   295    1      0.245     3.903            1.500       5.648     6.1 %
   g_group[1].u_group.g_lane[3].u_lane  1955   295    1      0.245     3.903            1.500       5.648     6.1 %
   g_group[1].u_group.g_lane[2].u_lane  1972   295    1      0.244     3.903            1.500       5.647     6.1 %
   g_group[3].u_group.g_lane[3].u_lane  1969   295    1      0.243     3.902            1.500       5.645     6.1 %
   g_group[1].u_group.g_lane[0].u_lane  2022   295    1      0.243     3.903            1.500       5.645     6.1 %
   g_group[2].u_group.g_lane[0].u_lane  2032   295    1      0.242     3.903            1.500       5.645     6.1 %
   g_group[1].u_group.g_lane[1].u_lane  1959   295    1      0.241     3.902            1.500       5.644     6.1 %
   g_group[2].u_group.g_lane[1].u_lane  1992   295    1      0.240     3.902            1.500       5.643     6.1 %
   12 other units                       14268  2038   6      3.977     23.416           9.000       36.393    39.2 %
   Sum                                  34147  4988   16     6.413     62.442           24.000      92.855    100.0 %
   ===================================  =====  =====  =====  ========  ===============  ==========  ========  =======

ppht_accum: 22 units, 0 cells drive no register, macro or port.

.. table:: ppht_walker, units by power

   ============  =====  =====  =====  ========  ===============  ==========  ========  =======
   Unit          Cells  Flops  SRAMs  Cells mW  SRAM Liberty mW  Assumed mW  Total mW  Share
   ============  =====  =====  =====  ========  ===============  ==========  ========  =======
   u_port        4303   754    12     0.632     46.971           30.000      77.603    96.0 %
   (clock tree)  184    0      0      1.541     0.000            0.000       1.541     1.9 %
   u_stepper     2307   368    0      0.646     0.000            0.000       0.646     0.8 %
   u_corridor    3402   812    0      0.639     0.000            0.000       0.639     0.8 %
   (top level)   822    157    0      0.260     0.000            0.000       0.260     0.3 %
   u_unvote      401    100    0      0.159     0.000            0.000       0.159     0.2 %
   Sum           11419  2191   12     3.878     46.971           30.000      80.848    100.0 %
   ============  =====  =====  =====  ========  ===============  ==========  ========  =======

ppht_walker: 6 units, 0 cells drive no register, macro or port.

.. table:: keady_ppht, units by power

   ==============  ======  =====  =====  ========  ===============  ==========  ========  =======
   Unit            Cells   Flops  SRAMs  Cells mW  SRAM Liberty mW  Assumed mW  Total mW  Share
   ==============  ======  =====  =====  ========  ===============  ==========  ========  =======
   u_accum0        34147   4988   16     6.413     62.442           24.000      92.855    19.7 %
   u_accum1        34147   4988   16     6.413     62.442           24.000      92.855    19.7 %
   u_accum2        34147   4988   16     6.413     62.442           24.000      92.855    19.7 %
   u_accum3        34147   4988   16     6.413     62.442           24.000      92.855    19.7 %
   u_walker        11419   2191   12     3.878     46.971           30.000      80.848    17.2 %
   u_pool.u_bank0  262     0      1      0.071     3.919            3.000       6.990     1.5 %
   u_pool.u_bank1  16      0      1      0.003     3.899            3.000       6.902     1.5 %
   (clock tree)    123     0      0      1.648     0.000            0.000       1.648     0.4 %
   u_dispatcher    2295    489    0      0.910     0.000            0.000       0.910     0.2 %
   u_peak_station  1126    328    0      0.569     0.000            0.000       0.569     0.1 %
   21 other units  6720    1338   0      1.634     0.000            0.000       1.634     0.3 %
   Sum             158549  24298  78     34.367    304.556          132.000     470.923   100.0 %
   ==============  ======  =====  =====  ========  ===============  ==========  ========  =======

keady_ppht: 31 units, 0 cells drive no register, macro or port.

Clock gating
------------

No SRAM at any level is behind a clock gate. In the accumulator 98 % of the flops are, and the lane
gates are open in 25.6 % of the cycles, but the clock buffers ahead of the gates (1.23 mW) still run
in every cycle. The walker's stepper, un-vote queue and its own registers have no clock gate.

The walker's ``u_load_gate`` is enabled by ``pm_wr_ready``, which the port raises in every second
cycle while it holds no beat, so the 140 flops of the load register are clocked in half the cycles
although ``pm_wr_valid`` is high in 14.9 % of them. They draw 0.121 mW.

.. table:: Flops and SRAMs whose clock pin is behind a clock gate

   ===========  =====  ===================  ======  =====  =========================  ===================================  =============================
   Level        Flops  Behind a clock gate  Share   SRAMs  SRAMs behind a clock gate  Clock buffers ahead of the gates mW  Clock buffers after a gate mW
   ===========  =====  ===================  ======  =====  =========================  ===================================  =============================
   ppht_accum   4988   4896                 98.2 %  16     0                          1.227                                1.065
   ppht_walker  2191   1192                 54.4 %  12     0                          1.311                                0.230
   keady_ppht   2155   430                  20.0 %  2      0                          1.583                                0.065
   ===========  =====  ===================  ======  =====  =========================  ===================================  =============================

.. table:: ppht_accum, clock gates (clock 2.80112e+09 toggles/s)

   ======================================================  ================  ========  =============  ==============  ==========  =======  ===============
   Clock gate                                              Registers behind  ENA duty  ENA toggles/s  GCLK toggles/s  GCLK/clock  Gate mW  Flops behind mW
   ======================================================  ================  ========  =============  ==============  ==========  =======  ===============
   g_group[0].u_group.g_lane[0].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.147
   g_group[0].u_group.g_lane[1].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.146
   g_group[0].u_group.g_lane[2].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.146
   g_group[0].u_group.g_lane[3].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.150
   g_group[0].u_group.u_clock_gate.u_icg                   44                0.0784    1.07e+08       2.2e+08         0.0784      0.001    0.012
   g_group[1].u_group.g_lane[0].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.148
   g_group[1].u_group.g_lane[1].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.148
   g_group[1].u_group.g_lane[2].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.149
   g_group[1].u_group.g_lane[3].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.149
   g_group[1].u_group.u_clock_gate.u_icg                   44                0.0784    1.07e+08       2.2e+08         0.0784      0.001    0.012
   g_group[2].u_group.g_lane[0].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.148
   g_group[2].u_group.g_lane[1].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.147
   g_group[2].u_group.g_lane[2].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.002    0.146
   g_group[2].u_group.g_lane[3].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.146
   g_group[2].u_group.u_clock_gate.u_icg                   44                0.0784    1.07e+08       2.2e+08         0.0784      0.001    0.012
   g_group[3].u_group.g_lane[0].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.148
   g_group[3].u_group.g_lane[1].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.150
   g_group[3].u_group.g_lane[2].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.151
   g_group[3].u_group.g_lane[3].u_lane.u_clock_gate.u_icg  295               0.2558    2.88e+07       7.17e+08        0.2559      0.001    0.151
   g_group[3].u_group.u_clock_gate.u_icg                   44                0.0784    1.07e+08       2.2e+08         0.0784      0.001    0.013
   ======================================================  ================  ========  =============  ==============  ==========  =======  ===============

.. table:: ppht_walker, clock gates (clock 2.80112e+09 toggles/s)

   ==============================================  ================  ========  =============  ==============  ==========  =======  ===============
   Clock gate                                      Registers behind  ENA duty  ENA toggles/s  GCLK toggles/s  GCLK/clock  Gate mW  Flops behind mW
   ==============================================  ================  ========  =============  ==============  ==========  =======  ===============
   u_corridor.g_response[0].u_response_gate.u_icg  78                0.0207    5.81e+07       5.81e+07        0.0207      0.001    0.004
   u_corridor.g_response[1].u_response_gate.u_icg  78                0.0206    5.77e+07       5.77e+07        0.0206      0.001    0.004
   u_corridor.g_response[2].u_response_gate.u_icg  78                0.0204    5.72e+07       5.72e+07        0.0204      0.001    0.004
   u_corridor.g_response[3].u_response_gate.u_icg  78                0.0202    5.66e+07       5.66e+07        0.0202      0.001    0.004
   u_corridor.g_window[0].u_window_gate.u_icg      76                0.0571    1.6e+08        1.6e+08         0.0571      0.001    0.009
   u_corridor.g_window[1].u_window_gate.u_icg      76                0.0142    3.98e+07       3.98e+07        0.0142      0.001    0.003
   u_corridor.g_window[2].u_window_gate.u_icg      76                0.0103    2.89e+07       2.89e+07        0.0103      0.001    0.002
   u_port.g_group[0].u_group_gate.u_icg            128               0.0737    2.06e+08       2.06e+08        0.0737      0.001    0.017
   u_port.g_group[1].u_group_gate.u_icg            128               0.0838    2.35e+08       2.35e+08        0.0838      0.001    0.019
   u_port.g_group[2].u_group_gate.u_icg            128               0.0569    1.6e+08        1.6e+08         0.0569      0.001    0.013
   u_port.u_load_gate.u_icg                        140               0.4996    1.4e+09        1.4e+09         0.4995      0.003    0.121
   u_port.u_write_gate.u_icg                       128               0.2080    5.83e+08       5.83e+08        0.2080      0.002    0.048
   ==============================================  ================  ========  =============  ==============  ==========  =======  ===============

.. table:: keady_ppht, clock gates (clock 2.80112e+09 toggles/s)

   ===========================  ================  ========  =============  ==============  ==========  =======  ===============
   Clock gate                   Registers behind  ENA duty  ENA toggles/s  GCLK toggles/s  GCLK/clock  Gate mW  Flops behind mW
   ===========================  ================  ========  =============  ==============  ==========  =======  ===============
   u_loader.u_input_gate.u_icg  130               0.0953    2.06e+08       2.67e+08        0.0953      0.001    0.022
   u_loader.u_load_gate.u_icg   300               0.1749    6.94e+04       4.9e+08         0.1749      0.001    0.098
   ===========================  ================  ========  =============  ==============  ==========  =======  ===============

Busiest nets
------------

The accumulator's busiest nets change in 19.5 % of the cycles, and they are the same few nets in
each of the 16 lanes. In the walker the load handshake (``pm_wr_ready``) changes in every cycle and
the port's issue slot (``issued_q``, ``stage_valid``) in 58 % of them. At the top the busiest nets
are the phase flop, the peak station's stamp, the low bit of the cycle counter and the dispatcher.

.. table:: ppht_accum, nets with the highest toggle rates outside the clock network

   ==========  ==================  =======  ===================================  =========  =========  =====
   Driver pin  Cell                Net      Unit                                 Toggles/s  Per cycle  Duty
   ==========  ==================  =======  ===================================  =========  =========  =====
   _40708_.Y   OA22x2_ASAP7_75t_R  _16119_  g_group[3].u_group.g_lane[0].u_lane  2.729e+08  0.195      0.899
   _41456_.Y   OA22x2_ASAP7_75t_R  _17002_  g_group[1].u_group.g_lane[1].u_lane  2.729e+08  0.195      0.899
   _30701_.Y   INVx2_ASAP7_75t_R   _06033_  g_group[3].u_group.g_lane[3].u_lane  2.729e+08  0.195      0.104
   _30780_.Y   INVx2_ASAP7_75t_R   _06112_  g_group[3].u_group.g_lane[2].u_lane  2.729e+08  0.195      0.104
   _30859_.Y   INVx1_ASAP7_75t_R   _06191_  g_group[3].u_group.g_lane[1].u_lane  2.729e+08  0.195      0.104
   _30938_.Y   INVx3_ASAP7_75t_R   _06270_  g_group[3].u_group.g_lane[0].u_lane  2.729e+08  0.195      0.104
   _31013_.Y   INVx2_ASAP7_75t_R   _06345_  g_group[2].u_group.g_lane[3].u_lane  2.729e+08  0.195      0.104
   _31090_.Y   INVx2_ASAP7_75t_R   _06422_  g_group[2].u_group.g_lane[2].u_lane  2.729e+08  0.195      0.104
   _31169_.Y   INVx2_ASAP7_75t_R   _06501_  g_group[2].u_group.g_lane[1].u_lane  2.729e+08  0.195      0.104
   _31248_.Y   INVx1_ASAP7_75t_R   _06580_  g_group[2].u_group.g_lane[0].u_lane  2.729e+08  0.195      0.104
   _31327_.Y   INVx3_ASAP7_75t_R   _06659_  g_group[1].u_group.g_lane[3].u_lane  2.729e+08  0.195      0.104
   _31402_.Y   INVx2_ASAP7_75t_R   _06734_  g_group[2].u_group                   2.729e+08  0.195      0.104
   _31477_.Y   INVx1_ASAP7_75t_R   _06809_  g_group[1].u_group.g_lane[1].u_lane  2.729e+08  0.195      0.104
   _31554_.Y   INVx1_ASAP7_75t_R   _06886_  g_group[1].u_group.g_lane[0].u_lane  2.729e+08  0.195      0.104
   _31635_.Y   INVx2_ASAP7_75t_R   _06967_  g_group[0].u_group.g_lane[3].u_lane  2.729e+08  0.195      0.104
   _31712_.Y   INVx3_ASAP7_75t_R   _07044_  g_group[0].u_group.g_lane[2].u_lane  2.729e+08  0.195      0.104
   _31787_.Y   INVx2_ASAP7_75t_R   _07119_  g_group[0].u_group.g_lane[1].u_lane  2.729e+08  0.195      0.104
   _31864_.Y   INVx2_ASAP7_75t_R   _07196_  g_group[0].u_group.g_lane[0].u_lane  2.729e+08  0.195      0.104
   _36795_.Y   AND2x2_ASAP7_75t_R  _12127_  g_group[3].u_group.g_lane[3].u_lane  2.729e+08  0.195      0.896
   _36796_.Y   INVx4_ASAP7_75t_R   _12128_  g_group[3].u_group.g_lane[3].u_lane  2.729e+08  0.195      0.104
   ==========  ==================  =======  ===================================  =========  =========  =====

.. table:: ppht_walker, nets with the highest toggle rates outside the clock network

   ==============================  ===================  ===========  ===========  =========  =========  =====
   Driver pin                      Cell                 Net          Unit         Toggles/s  Per cycle  Duty
   ==============================  ===================  ===========  ===========  =========  =========  =====
   _16323_.Y                       OA211x2_ASAP7_75t_R  _10023_      u_port       1.399e+09  0.999      0.500
   _16307_.Y                       AND2x2_ASAP7_75t_R   _10007_      u_port       1.399e+09  0.999      0.500
   output212.Y                     BUFx2_ASAP7_75t_SL   pm_wr_ready  (top level)  1.399e+09  0.999      0.500
   rebuffer1714.Y                  INVx1_ASAP7_75t_SL   net1714      u_port       1.399e+09  0.999      0.500
   u_port.pm_wr_ready$_DFF_P_.QN   SDFHx1_ASAP7_75t_L   _02185_      u_port       1.399e+09  0.999      0.500
   u_port.load_ready_d$_DFF_P_.QN  SDFHx1_ASAP7_75t_R   _02170_      u_port       1.399e+09  0.999      0.500
   _10112_.Y                       INVx1_ASAP7_75t_R    _03743_      u_port       8.137e+08  0.581      0.710
   _10822_.Y                       INVx1_ASAP7_75t_R    _04453_      u_port       8.137e+08  0.581      0.290
   _11738_.Y                       INVx2_ASAP7_75t_R    _05378_      u_port       8.137e+08  0.581      0.710
   _16302_.Y                       AND2x2_ASAP7_75t_R   _10002_      u_port       8.137e+08  0.581      0.290
   rebuffer591.Y                   INVx1_ASAP7_75t_L    net591       u_port       8.137e+08  0.581      0.290
   remap2586.Y                     AND3x2_ASAP7_75t_SL  _05372_      u_port       8.137e+08  0.581      0.640
   remap3770.Y                     AO21x2_ASAP7_75t_R   _05375_      u_port       8.137e+08  0.581      0.290
   u_port.issued_q$_DFF_P_.QN      SDFHx1_ASAP7_75t_L   _02165_      u_port       8.137e+08  0.581      0.710
   u_port.stage_valid$_DFF_P_.QN   SDFHx1_ASAP7_75t_R   _02178_      u_port       8.137e+08  0.581      0.710
   _10310_.Y                       INVx1_ASAP7_75t_R    _03941_      u_port       6.006e+08  0.429      0.786
   _10807_.Y                       INVx1_ASAP7_75t_SL   _04438_      u_corridor   6.006e+08  0.429      0.214
   _16299_.Y                       AND3x1_ASAP7_75t_R   _09999_      u_port       6.006e+08  0.429      0.214
   rebuffer1376.Y                  INVx4_ASAP7_75t_SL   net1376      u_port       6.006e+08  0.429      0.786
   rebuffer1378.Y                  INVx5_ASAP7_75t_SL   net1378      u_port       6.006e+08  0.429      0.214
   ==============================  ===================  ===========  ===========  =========  =========  =====

.. table:: keady_ppht, nets with the highest toggle rates outside the clock network

   =================================================  ===================  =======  ========================  =========  =========  =====
   Driver pin                                         Cell                 Net      Unit                      Toggles/s  Per cycle  Duty
   =================================================  ===================  =======  ========================  =========  =========  =====
   _12349_.Y                                          AND2x2_ASAP7_75t_R   _05356_  u_peak_station            1.4e+09    0.999      0.500
   _16372_.Y                                          AND2x2_ASAP7_75t_R   _09506_  (top level)               1.4e+09    0.999      0.500
   _09994_.Y                                          INVx2_ASAP7_75t_SL   _02995_  u_dispatcher              1.399e+09  0.999      0.500
   _12258_.Y                                          INVx1_ASAP7_75t_R    _05259_  u_peak_station            1.399e+09  0.999      0.500
   phase_q$_SDFF_PP0_.QN                              SDFHx1_ASAP7_75t_L   _02088_  (top level)               1.399e+09  0.999      0.500
   u_peak_station.stamp_q[0]$_SDFF_PP0_.QN            SDFHx1_ASAP7_75t_R   _00491_  u_peak_station            1.399e+09  0.999      0.500
   _12261_.Y                                          AO21x1_ASAP7_75t_R   _05262_  u_peak_station            1.399e+09  0.999      0.500
   u_walker.pm_wr_ready                               ppht_walker          _02156_  u_walker                  1.399e+09  0.999      0.500
   _11810_.Y                                          INVx1_ASAP7_75t_R    _04811_  u_register_file.u_cycles  1.372e+09  0.980      0.502
   _11812_.Y                                          AO32x1_ASAP7_75t_R   _04813_  u_register_file.u_cycles  1.372e+09  0.980      0.502
   u_register_file.u_cycles.low_q[0]$_SDFFE_PP0P_.QN  SDFHx1_ASAP7_75t_R   _00321_  u_register_file.u_cycles  1.372e+09  0.980      0.498
   _10023_.Y                                          AND3x1_ASAP7_75t_L   _03024_  u_dispatcher              1.205e+09  0.860      0.430
   _09995_.Y                                          AND3x1_ASAP7_75t_SL  _02996_  u_dispatcher              1.195e+09  0.853      0.426
   _09996_.Y                                          INVx1_ASAP7_75t_SL   _02997_  u_dispatcher              1.195e+09  0.853      0.574
   _09998_.Y                                          OR2x2_ASAP7_75t_SL   _02999_  u_dispatcher              1.195e+09  0.853      0.574
   _12260_.Y                                          AND2x2_ASAP7_75t_L   _05261_  u_peak_station            1.142e+09  0.816      0.408
   _12270_.SN                                         FAx1_ASAP7_75t_L     _05272_  u_peak_station            6.999e+08  0.500      0.499
   _12350_.Y                                          INVx1_ASAP7_75t_R    _05357_  u_peak_station            6.997e+08  0.500      0.500
   _12351_.Y                                          AND2x2_ASAP7_75t_R   _05358_  u_peak_station            6.997e+08  0.500      0.250
   _12352_.Y                                          INVx1_ASAP7_75t_R    _05359_  u_peak_station            6.997e+08  0.500      0.750
   =================================================  ===================  =======  ========================  =========  =========  =====

The walker between walks
------------------------

The activity file gives each pin's average over the whole workload, so it cannot show which flops
toggle while no walk runs. It does show what the walker draws whether or not a walk runs: the clock
tree ahead of the gates, the clock pins of the flops that no gate stops and the SRAMs' clock pins.
Averaged over a unit, a flop's output changes at most 0.013 times a cycle, and the flops' clock pins
take 93 % to 100 % of their power. The stepper (368 flops), the un-vote queue (100) and the walker's
own registers (157) are clocked in every cycle and draw about 1.0 mW at their clock pins between
walks as during them.

ppht_walker: wk_busy toggles 7.632e+05 times a second with duty 0.3651, so it is low 63.5 % of the
time.

.. table:: ppht_walker, flops' internal energy per clock toggle

   ===================  =====================================  =========================
   Flop cell            Internal energy per clock toggle (fJ)  From
   ===================  =====================================  =========================
   SDFHx1_ASAP7_75t_L   0.63                                   median of 3 still flops
   SDFHx1_ASAP7_75t_R   0.60                                   median of 106 still flops
   SDFHx1_ASAP7_75t_SL  0.74                                   median of 1 still flop
   SDFHx2_ASAP7_75t_L   0.58                                   least of 6 flops
   SDFHx2_ASAP7_75t_R   0.61                                   median of 18 still flops
   SDFHx2_ASAP7_75t_SL  0.69                                   least of 2 flops
   SDFHx3_ASAP7_75t_L   0.63                                   least of 1 flop
   SDFHx3_ASAP7_75t_R   0.61                                   median of 4 still flops
   SDFHx4_ASAP7_75t_L   0.95                                   least of 1 flop
   SDFHx4_ASAP7_75t_R   0.87                                   median of 1 still flop
   SDFHx4_ASAP7_75t_SL  1.07                                   least of 5 flops
   ===================  =====================================  =========================

.. table:: ppht_walker, flops and cells by unit

   ===========  =====  =============  =================  ==========================  ========  ====================  ========  ================
   Unit         Flops  Behind a gate  Flops that toggle  Toggles per flop and cycle  Flops mW  Flops' clock pins mW  Gates mW  Combinational mW
   ===========  =====  =============  =================  ==========================  ========  ====================  ========  ================
   u_stepper    368    0              351                0.0090                      0.599     0.592                 0.000     0.048
   u_corridor   812    540            799                0.0096                      0.487     0.467                 0.004     0.148
   u_port       754    652            670                0.0128                      0.423     0.392                 0.007     0.202
   (top level)  157    0              139                0.0002                      0.253     0.253                 0.000     0.007
   u_unvote     100    0              99                 0.0018                      0.157     0.157                 0.000     0.002
   ===========  =====  =============  =================  ==========================  ========  ====================  ========  ================

.. table:: ppht_walker, standard cells and SRAMs

   =====================================================  ======  =======================
   Item                                                   mW      Independent of activity
   =====================================================  ======  =======================
   Clock buffers and inverters ahead of the gates         1.311   yes
   Clock buffers and inverters after a gate               0.230   no
   Clock gates                                            0.011   yes
   Flops' clock pins, flops not behind a gate (estimate)  1.627   yes
   Flops' clock pins, flops behind a gate (estimate)      0.233   no
   Flops, all                                             1.919
   Combinational cells                                    0.407   no
   Standard cells, all                                    3.878
   Standard cells, leakage                                0.020   yes
   SRAMs, Liberty                                         46.971
   SRAMs, clock pins                                      45.210  yes
   =====================================================  ======  =======================

ppht_walker: the 12 SRAMs' ce_in duty is 0.0123 to 0.0698, 0.0352 on average. What does not depend
on activity comes to 2.969 mW of standard cells and 45.210 mW of SRAM clock pins.

SRAM enables and clock power
----------------------------

The clock pin of each SRAM model is charged 1.345 pJ per rise and per fall, 3.77 mW at 2.80e9
toggles a second, whatever its ``ce_in``. The accumulator's SRAMs are enabled in 20.1 % of the
cycles, the walker's in 1.2 % to 7.0 % (1.49 % for bank 0) and the pool's in 27.5 % and 0 %. A clock
gate on each SRAM enabled by ``ce_in`` would take the pin's toggles down to its duty, which by this
model would save the amount in the last column. The assumed SRAM power does not change with it.

.. table:: SRAMs: enable duty against clock-pin power

   ===========  ================  =====  ==============  ==============  =================  =================  ===============  ===============  ===============  ===============================
   Level        SRAM              Count  ce_in duty min  ce_in duty max  pJ per clock edge  Clock pin mW each  Liberty mW each  Liberty mW, all  Assumed mW, all  Saving with a gate on ce_in, mW
   ===========  ================  =====  ==============  ==============  =================  =================  ===============  ===============  ===============  ===============================
   ppht_accum   fakeram_256x64    16     0.2011          0.2011          1.345              3.768              3.903            62.442           24.000           48.138
   ppht_walker  fakeram_256x128   12     0.0123          0.0698          1.345              3.768              3.914            46.971           30.000           43.605
   keady_ppht   fakeram7_2048x39  2      0.0000          0.2753          1.345              3.768              3.909            7.818            6.000            6.496
   ===========  ================  =====  ==============  ==============  =================  =================  ===============  ===============  ===============  ===============================

The saving takes the clock pin's toggles down to the ce_in duty and charges each new gate 1.15 uW,
the mean of the design's present clock gates. Over the whole design, with each partition counted as
often as it is placed, it is 242.7 mW.

Whole design
------------

Each accumulator partition counts four times.

.. table:: Power of the whole design by group (mW)

   ===========================  ==============  ===============  ==============  ============  =======
   Group                        ppht_accum x 4  ppht_walker x 1  keady_ppht x 1  Whole design  Share
   ===========================  ==============  ===============  ==============  ============  =======
   Clock buffers and inverters  9.169           1.541            1.648           12.359        2.6 %
   Clock gates                  0.104           0.011            0.002           0.117         0.0 %
   Flops                        10.332          1.919            2.900           15.151        3.2 %
   Combinational cells          6.048           0.407            0.286           6.740         1.4 %
   Standard cells               25.654          3.878            4.836           34.367        7.3 %
   SRAM clock pins              241.120         45.210           7.535           293.865       62.4 %
   SRAM leakage                 8.250           1.547            0.258           10.054        2.1 %
   SRAM, rest of Liberty power  0.398           0.214            0.025           0.636         0.1 %
   SRAMs, Liberty               249.768         46.971           7.818           304.556       64.7 %
   SRAMs, assumed fixed power   96.000          30.000           6.000           132.000       28.0 %
   Total                        371.421         80.848           18.654          470.923       100.0 %
   ===========================  ==============  ===============  ==============  ============  =======

Without the assumed SRAM power the design draws 338.923 mW, of which the SRAMs' clock pins draw
293.865 mW (86.7 %) and the standard cells 34.367 mW (10.1 %). The levels add up to 470.923 mW
against the 470.923 mW of keady_ppht (difference +0.000000 mW).

Conclusion
----------

The standard cells of the whole design draw 34.4 mW, summed over the levels with each accumulator
partition counted four times. Their largest parts are the flops (15.2 mW, mostly at their clock
pins) and the clock buffers (12.4 mW). The 78 SRAMs draw 304.6 mW of Liberty power, of which 293.9
mW is their clock pins' internal power, and sign-off adds 132.0 mW of assumed power for them. Of the
338.9 mW left when the assumed power is taken from ``power_mw``, 86.7 % is therefore the SRAMs'
clock pins and 10.1 % the standard cells. The clock pins draw this whatever the SRAMs' enables do,
so gating the SRAM clocks with ``ce_in`` is the largest saving that this model offers.

Checks of the script
--------------------

The script was run on copies of the walker's run, each with one input damaged, and every run exited
with 1::

    instances.tsv, line 1000 cut to five fields
    power_analysis: error: bad/fields/power/instances.tsv:1000: 5 fields, expected 6
    exit 1

    report.json without its figures section
    power_analysis: error: bad/section/report.json: the report has no figures section
    exit 1

    report.json with power_mw raised by 1 mW
    power_analysis: error: ppht_walker: the groups add up to 80.848 mW, not the report's 81.848 mW
    power_analysis: error: ppht_walker: the units add up to 80.848 mW, not the report's 81.848 mW
    power_analysis: error: the levels add up to 80.848 mW, not ppht_walker's 81.848 mW
    exit 1

The run on the three undamaged levels exited with 0. An earlier form of the clock trace passed the
clock through every partition output with an arc from the partition's clock pin, and the comparison
with sign-off's clock cells failed at the top with 84 cells more::

    power_analysis: error: keady_ppht: the traced clock network has 84 cells that sign-off does not count as clock and lacks 0

Those arcs are the clock-to-output arcs of the partitions' registers, and the trace now follows
only unate arcs, as ``clk_out`` has.

Not checked
-----------

- The activity is an average over the workload from a simulation without cell delays, so glitch
  power is left out and the cycles between walks cannot be told from the cycles of a walk.
- The unit of a combinational cell is attributed from the named cells it drives, and the clock-pin
  share of the flops is estimated from the flops whose output never toggles.
- The SRAM models are the only source of the SRAMs' power. The saving from gating their clocks is
  what the Liberty model gives, and its effect on the SRAMs' clock arrival and hold (see *Clock
  trees*, section SRAM clock pins) was not analysed.
