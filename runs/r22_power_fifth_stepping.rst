Power of mdu_step5
==================

Sign-off run ``build/signoff/mdu_step5``, netlist ``build/step5/flow/9_final.v``, typical corner, workload of 472.0 us (66088 cycles of clk, 24 macroblocks). Power in mW.

By group
--------

=============  =========  ========  =========  =======  ======
group          instances  internal  switching  leakage  total
=============  =========  ========  =========  =======  ======
clock network  2261       5.922     4.261      0.002    10.184
sequential     7534       10.177    1.435      0.005    11.617
combinational  137787     1.736     4.701      0.005    6.443
macro          11         6.144     0.055      0.001    6.199
sum            147593     23.978    10.452     0.013    34.443
=============  =========  ========  =========  =======  ======

The clock network is every buffer, inverter and clock gate on the nets from the clock ports to the register and macro clock pins. Registers count as sequential with their own clock pins.

=============  ==========  ===========  ============
figure         this table  report.json  difference %
=============  ==========  ===========  ============
clock network  10.184      10.184       -0.000
sequential     11.617      11.617       +0.000
combinational  6.443       6.443        +0.000
macro          6.199       6.199        +0.000
internal       23.978      23.978       -0.000
switching      10.452      10.452       -0.000
leakage        0.013       0.013        +0.000
total          34.443      34.443       -0.000
=============  ==========  ===========  ============

Registers by bank
-----------------

=============================================  =====  =====  =====  =========  ===========  ===============  ===========
bank                                           flops  power  clock  clock pin  clock share  Q changes/cycle  enable duty
=============================================  =====  =====  =====  =========  ===========  ===============  ===========
u_search.u_align.aligned                       152    1.191  clk    gated      0.961        0.2347           0.961
u_search.u_align.current                       128    1.054  clk    gated      0.961        0.2868           0.961
u_search.u_sequencer (smaller registers)       235    1.038  clk    mixed      0.706        0.0438           0.552
u_search.g_lane[0].u_lane.pair_sum             72     0.600  clk    gated      0.963        0.2577           0.963
u_search.g_lane[1].u_lane.pair_sum             72     0.564  clk    gated      0.883        0.2358           0.883
u_search.g_lane[2].u_lane.pair_sum             72     0.552  clk    gated      0.883        0.2350           0.883
u_search.g_lane[3].u_lane.pair_sum             72     0.533  clk    gated      0.863        0.2312           0.863
u_search.u_dual_prime.prediction               384    0.518  clk    gated      0.022        0.0056           0.022
u_cost (smaller registers)                     651    0.272  clk    mixed      0.072        0.0023           0.055
u_search.u_window.g_bank[1].top_word_data      64     0.228  clk    gated      0.375        0.0921           0.375
u_search.u_window.g_bank[1].bottom_word_data   64     0.226  clk    gated      0.376        0.0919           0.376
u_search.u_window.g_bank[0].bottom_word_data   64     0.224  clk    gated      0.378        0.0925           0.378
u_search.u_window.g_bank[0].top_word_data      64     0.222  clk    gated      0.379        0.0926           0.379
u_search.u_window.g_bank[3].bottom_word_data   64     0.209  clk    gated      0.332        0.0860           0.332
u_search.u_window.g_bank[3].top_word_data      64     0.207  clk    gated      0.332        0.0844           0.332
u_search.u_window.g_bank[2].bottom_word_data   64     0.202  clk    gated      0.332        0.0812           0.332
u_search.u_window.g_bank[2].top_word_data      64     0.201  clk    gated      0.332        0.0823           0.332
u_search.u_window.top_address                  24     0.156  clk    free       1.000        0.1655           1.000
u_search.u_window.bottom_address               24     0.148  clk    free       1.000        0.1659           1.000
u_search.g_lane[0].u_lane (smaller registers)  16     0.142  clk    gated      0.963        0.2432           0.963
u_search.u_window (smaller registers)          25     0.137  clk    free       1.000        0.0214           1.000
u_search.g_lane[1].u_lane (smaller registers)  16     0.132  clk    gated      0.883        0.2285           0.883
u_search.g_lane[2].u_lane.sad                  16     0.130  clk    gated      0.883        0.2653           0.854
u_search.g_lane[0].u_lane.sad                  16     0.127  clk    gated      0.963        0.2978           0.959
u_search.g_lane[3].u_lane (smaller registers)  16     0.124  clk    gated      0.863        0.2238           0.863
u_search.g_lane[2].u_lane (smaller registers)  16     0.123  clk    gated      0.883        0.2276           0.883
u_search.g_lane[1].u_lane.sad                  16     0.117  clk    gated      0.883        0.2651           0.854
u_search.g_lane[3].u_lane.sad                  16     0.117  clk    gated      0.863        0.2602           0.837
u_search.u_loader (smaller registers)          21     0.116  clk    free       1.000        0.0078           0.206
u_search.u_current (smaller registers)         16     0.098  clk    free       1.000        0.0046           1.000
u_search.u_combine (smaller registers)         53     0.085  clk    mixed      0.249        0.0243           0.146
u_search.u_combine.hold_low                    64     0.084  clk    gated      0.226        0.0138           0.056
u_search.u_combine.memory_data                 64     0.083  clk    gated      0.226        0.0145           0.059
u_search.u_combine.frame_sad                   64     0.083  clk    gated      0.226        0.0149           0.056
u_config.u_config_receive (smaller registers)  8      0.049  clk    free       1.000        0.0001           0.375
u_search.u_dual_prime.line                     144    0.045  clk    gated      0.022        0.0056           0.022
u_decide (smaller registers)                   212    0.044  clk    mixed      0.034        0.0001           0.024
u_search.u_dual_prime.previous_line            144    0.044  clk    gated      0.022        0.0056           0.022
u_cost.g_lane[0] (smaller registers)           59     0.042  clk    gated      0.083        0.0186           0.083
u_search.u_dual_prime.half_pels                136    0.041  clk    gated      0.022        0.0055           0.022
=============================================  =====  =====  =====  =========  ===========  ===============  ===========

Listed: 40 of 147 rows, 10.304 mW of 11.617 mW. The other rows hold 3998 flops and 1.313 mW. Banks of fewer than 16 flops are summed per module. Clock share is the clock pin's toggles over the root clock's, Q changes are per flop and cycle.

Gates by the registers they feed
--------------------------------

=============================================  =================  =====
register bank                                  gates reaching it  power
=============================================  =================  =====
u_search.u_align.aligned                       2594               0.906
u_search.g_lane[2].u_lane.pair_sum             1902               0.671
u_search.g_lane[1].u_lane.pair_sum             1872               0.665
u_search.g_lane[0].u_lane.pair_sum             1828               0.653
u_search.g_lane[3].u_lane.pair_sum             1439               0.561
u_search.u_dual_prime.prediction               2338               0.438
u_search.u_align.current                       1224               0.396
u_search.u_combine.frame_sad                   735                0.213
u_search.g_lane[0].u_lane (smaller registers)  381                0.167
u_search.g_lane[2].u_lane (smaller registers)  380                0.150
u_search.g_lane[3].u_lane (smaller registers)  372                0.145
u_search.g_lane[1].u_lane (smaller registers)  395                0.141
u_search.u_dual_prime.line                     2541               0.124
u_search.u_combine.memory_data                 345                0.112
u_search.u_window.top_address                  240                0.071
u_search.u_dual_prime.dp_sad                   585                0.070
u_search.u_window.bottom_address               239                0.062
u_search.g_lane[0].u_lane.sad                  170                0.054
u_search.u_dual_prime.partial                  545                0.042
u_search.g_lane[2].u_lane.sad                  166                0.040
=============================================  =================  =====

==========================================================  =================  =====
other destination                                           gates reaching it  power
==========================================================  =================  =====
clock gate enable u_search.u_combine.u_gate                 31                 0.010
macro u_search.u_window.u_bank0_bottom                      149                0.005
macro u_search.u_window.u_bank0_top                         153                0.005
clock gate enable u_search.u_combine.u_index_gate           38                 0.005
macro u_search.u_window.u_bank1_bottom                      148                0.005
macro u_search.u_window.u_bank1_top                         151                0.005
macro u_search.u_combine.u_hold                             114                0.005
macro u_search.u_window.u_bank2_bottom                      140                0.004
macro u_search.u_window.u_bank3_top                         135                0.004
macro u_search.u_window.u_bank2_top                         142                0.004
macro u_search.u_window.u_bank3_bottom                      129                0.004
port scan_out                                               11                 0.003
clock gate enable u_search.u_window.g_bank[0].u_write_gate  14                 0.002
clock gate enable u_search.u_window.g_bank[1].u_write_gate  13                 0.001
macro u_search.u_current.u_buffer0                          145                0.001
macro u_search.u_current.u_buffer1                          140                0.001
clock gate enable u_cost.u_bottom_tracker.u_gate            27                 0.001
clock gate enable u_cost.u_top_tracker.u_gate               44                 0.001
clock gate enable u_search.u_window.g_bank[2].u_write_gate  17                 0.000
clock gate enable u_cost.u_parity_tracker.u_gate            43                 0.000
==========================================================  =================  =====

=================  =====
destination kind   power
=================  =====
register           6.373
macro              0.044
clock gate enable  0.023
port               0.003
unloaded           0.000
sum                6.443
=================  =====

Clock network by subtree
------------------------

===================================================  =====  =====  ======  =========
subtree                                              cells  sinks  power   gate open
===================================================  =====  =====  ======  =========
ungated tree (clk)                                   243    357    4.469   -
gate u_search.u_align.u_gate                         89     280    1.241   0.961
gate u_search.g_lane[2].u_lane.u_gate                30     104    0.523   0.883
gate u_search.g_lane[0].u_lane.u_gate                34     104    0.520   0.963
gate u_search.g_lane[1].u_lane.u_gate                26     104    0.483   0.883
gate u_search.g_lane[3].u_lane.u_gate                26     104    0.422   0.863
gate u_search.u_combine.u_gate                       60     216    0.241   0.226
SRAM branch (clk)                                    7      11     0.211   -
gate u_search.u_window.g_bank[1].u_bottom_gate       22     64     0.197   0.376
gate u_search.u_window.g_bank[1].u_top_gate          16     64     0.171   0.375
gate u_search.u_window.g_bank[0].u_top_gate          19     64     0.152   0.379
gate u_search.u_window.g_bank[0].u_bottom_gate       20     64     0.148   0.378
ungated tree (pclk)                                  29     23     0.137   -
gate u_search.u_window.g_bank[2].u_bottom_gate       27     64     0.135   0.332
gate u_search.u_window.g_bank[2].u_top_gate          19     64     0.126   0.332
gate u_search.u_window.g_bank[3].u_bottom_gate       17     64     0.115   0.332
gate u_search.u_window.g_bank[3].u_top_gate          16     64     0.109   0.332
gate u_cost.u_field_2_gate                           54     169    0.103   0.118
gate u_search.u_dual_prime.u_gate                    248    1142   0.080   0.022
gate u_cost.u_field_1_gate                           38     106    0.079   0.118
gate u_cost.u_top_tracker.u_input_gate               44     136    0.050   0.059
gate u_cost.u_bottom_tracker.u_input_gate            49     136    0.042   0.059
gate u_cost.u_frame_2_gate                           49     210    0.041   0.056
gate u_cost.u_frame_1_gate                           30     112    0.038   0.056
gate u_cost.u_bottom_tracker.u_gate                  14     35     0.033   0.119
gate u_cost.u_top_tracker.u_gate                     14     35     0.033   0.119
gate u_cost.u_frame_tracker.u_input_gate             29     136    0.021   0.056
gate u_search.u_combine.u_index_gate                 9      24     0.021   0.115
gate u_search.u_window.g_bank[0].u_write_gate        16     64     0.019   0.052
gate u_cost.u_frame_tracker.u_gate                   9      35     0.015   0.112
gate u_cost.u_parity_tracker.u_input_gate            34     132    0.014   0.029
gate u_search.u_sequencer.u_tag_gate                 7      24     0.013   0.118
gate u_search.u_loader.u_window_skid.u_entry0_gate   16     64     0.013   0.035
gate u_search.u_loader.u_window_skid.u_entry1_gate   15     64     0.013   0.035
gate u_cost.u_parity_tracker.u_gate                  9      34     0.011   0.060
gate u_search.u_window.g_bank[1].u_write_gate        16     64     0.010   0.023
gate u_search.u_window.g_bank[3].u_write_gate        21     64     0.007   0.012
gate u_search.u_current.u_read1_gate                 17     64     0.006   0.009
gate u_search.u_current.u_write_gate                 17     64     0.006   0.012
gate u_search.u_window.g_bank[2].u_write_gate        16     64     0.006   0.012
gate u_apb.u_status_receive.u_gate                   6      18     0.006   0.089
gate u_config.u_status_send.u_gate                   8      18     0.006   0.032
gate u_search.u_current.u_read0_gate                 17     64     0.005   0.009
gate u_apb.u_status_gate                             5      17     0.005   0.089
gate u_search.u_loader.u_current_skid.u_entry0_gate  17     64     0.004   0.006
gate u_search.u_loader.u_current_skid.u_entry1_gate  17     64     0.004   0.006
gate u_search.u_sequencer.u_hint_gate                9      22     0.003   0.012
gate u_cost.u_constants_gate                         77     368    0.003   0.001
gate u_search.u_current.g_slot[5].u_gate             29     64     0.003   0.001
gate u_search.u_current.g_slot[4].u_gate             34     64     0.003   0.001
gate u_search.u_current.g_slot[14].u_gate            24     64     0.002   0.001
gate u_search.u_current.g_slot[12].u_gate            23     64     0.002   0.001
gate u_search.u_current.g_slot[8].u_gate             21     64     0.002   0.001
gate u_search.u_current.g_slot[2].u_gate             17     64     0.002   0.001
gate u_search.u_current.g_slot[11].u_gate            17     64     0.002   0.001
gate u_search.u_current.g_slot[0].u_gate             18     64     0.002   0.001
gate u_search.u_current.g_slot[6].u_gate             23     64     0.002   0.001
gate u_search.u_current.g_slot[10].u_gate            17     64     0.002   0.001
gate u_search.u_current.g_slot[3].u_gate             18     64     0.002   0.001
gate u_search.u_current.g_slot[7].u_gate             16     64     0.002   0.001
gate u_cost.u_dual_tracker.u_input_gate              34     72     0.002   0.001
gate u_decide.u_position_gate                        23     62     0.002   0.001
gate u_search.u_current.g_slot[9].u_gate             20     64     0.002   0.001
gate u_search.u_current.g_slot[1].u_gate             17     64     0.002   0.001
gate u_search.u_current.g_slot[13].u_gate            19     64     0.002   0.001
gate u_cost.u_dual_gate                              36     140    0.002   0.001
gate u_search.u_current.g_slot[15].u_gate            18     64     0.002   0.001
gate u_cost.u_dual_tracker.u_gate                    9      25     0.002   0.003
gate u_decide.u_stage_gate                           47     194    0.002   0.000
gate u_search.u_sequencer.u_setup_gate               12     21     0.002   0.001
gate u_decide.u_config_gate                          15     56     0.002   0.001
gate u_decide.u_spare_gate                           30     128    0.002   0.000
gate u_decide.u_output_gate                          29     128    0.002   0.000
gate u_decide.u_count_gate                           5      16     0.002   0.001
gate u_search.u_sequencer.u_base_gate                10     27     0.002   0.000
gate u_search.u_loader.u_hint_skid.u_entry0_gate     6      22     0.002   0.000
gate u_search.u_loader.u_hint_skid.u_entry1_gate     6      22     0.002   0.000
gate u_config.u_config_receive.u_gate                8      28     0.002   0.000
gate u_apb.u_access_gate                             14     52     0.001   0.001
gate u_apb.u_config_send.u_gate                      9      28     0.001   0.000
gate u_apb.u_picture_gate                            5      14     0.001   0.000
gate u_apb.u_search_gate                             5      14     0.001   0.000
sum                                                  2261          10.184
===================================================  =====  =====  ======  =========

A gate's subtree holds the gate and the buffers below it. Gate open is the share of clock edges that pass the gate.

SRAMs by function
-----------------

================================  =============  =====  ======  ========  =========  ===========  =============  ===========
macro                             function       reads  writes  reads/MB  writes/MB  from counts  instances.tsv  timer model
================================  =============  =====  ======  ========  =========  ===========  =============  ===========
u_search.u_combine.u_hold         hold memory    3672   3888    153       162        0.909        0.135          0.108
u_search.u_current.u_buffer0      current store  576    384     24        16         0.089        0.009          0.004
u_search.u_current.u_buffer1      current store  576    384     24        16         0.089        0.009          0.004
u_search.u_window.u_bank0_bottom  window store   24981  768     1041      32         2.149        0.867          0.840
u_search.u_window.u_bank0_top     window store   25062  768     1044      32         2.156        0.872          0.845
u_search.u_window.u_bank1_bottom  window store   24867  768     1036      32         2.140        0.859          0.833
u_search.u_window.u_bank1_top     window store   24786  768     1033      32         2.133        0.854          0.827
u_search.u_window.u_bank2_bottom  window store   21960  384     915       16         1.858        0.649          0.634
u_search.u_window.u_bank2_top     window store   21933  384     914       16         1.856        0.649          0.633
u_search.u_window.u_bank3_bottom  window store   21909  384     913       16         1.854        0.648          0.631
u_search.u_window.u_bank3_top     window store   21909  384     913       16         1.854        0.648          0.631
================================  =============  =====  ======  ========  =========  ===========  =============  ===========

==========================  ========  ======  ======
function                    accesses  per MB  power
==========================  ========  ======  ======
hold memory, reads          3672      153     0.386
hold memory, writes         3888      162     0.523
leakage, all macros         -         -       0.001
current store, reads        1152      48      0.095
current store, writes       768       32      0.082
window store, search reads  187407    7809    15.505
window store, fills         4608      192     0.493
sum                                           17.085
==========================  ========  ======  ======

Counts come from the probability of each macro's enable and read enable pins times the cycles of the run, and energies from the typical Liberty (RM_IHPSG13_1P_256x64_c2_bm_bist read 49.63 pJ and write 63.44 pJ, RM_IHPSG13_1P_64x64_c2_bm_bist read 39.05 pJ and write 50.50 pJ). The counted power of all macros is 17.085 mW against 6.199 mW in instances.tsv. The timer model column weighs each clock pin condition by the product of the enable, write and read pin probabilities taken as independent, which is how instances.tsv comes out close to it. The read enable is high only while the enable is, so this model counts about P(enable) of the reads.
