run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,record
R01,scratch,pdn,,,,,,,10252,cfaf730,r01_pdn_mesh.rst
R02a,scratch,global,-1547.6,-200403.9,,,,14357,10252,cfaf730,r02_carry_chains.rst
R02b,scratch,global,-430.5,-64282.6,,,,14470,10252,6a9b924,r02_carry_chains.rst
R03,scratch,global,-430.5,-64282.6,,,,14470,10252,6a9b924,r03_supply_after_placement.rst
R04,nqe,global,-2033.5,-217456.1,,,,23865,76481,6a9b924,r04_scan_enable_slew.rst
R05a,nqe,place,-1107.7,-10702986.0,-3.8,,,26222,76247,568f739,r05_port_buffers.rst
R05b,nqe,place,4.2,0.0,-0.7,0.173,,25468,65793,3616363,r05_port_buffers.rst
R06,nqe,ci-global,,,,,,,65396,3148f00,r06_lean_ci_placement.rst
R07,nqe,place,-0.4,-0.4,-0.6,0.172,,25530,65396,04dfa82,r05_port_buffers.rst
R08,nqe,ci-global,,,,,,,65728,182ba55,r08_ci_legalization.rst
R09,nqe,cts-trial,,,,,,,65793,4496747,r09_clock_tree.rst
R10,nqe,signoff-trial,,,,,,,65396,5d77e7a,r10_signoff_trial_placed.rst
R11,nqe,global-route,-11.9,-26.1,1.4,,,,65396,1f87856,r11_route_overflow.rst
R12,nqe,signoff,-58.6,-11750.9,-62.9,0,37693,14604,65711,ed20ec3,r12_route_to_gds.rst
R13,nqe,signoff,-60.4,-2234.9,-7.5,0,5,14400,65711,c271fef,r13_grid_stacks.rst
R14,nqe,signoff,-79.0,-746.4,-7.7,0,0,14763,65711,79c2818,r14_row_straps.rst
R15,nqe,signoff,10.1,0.0,0.4,0,0,14763,65711,146e4f3,r15_flavour_eco.rst
R16,nqe,signoff,10.1,0.0,0.4,0,0,14763,65711,afaab25,r16_sram_clock_flavours.rst
R17,nqe,signoff,-79.0,-746.4,-7.7,0,0,14763,65711,e880808,r17_fresh_clone.rst
R18,nqe,signoff,10.0,0.0,2.4,0,0,14963,65711,13000ec,r18_tree_and_scan_enable.rst
R21,nqe,grt,-5.2,-5.2,3.2,0,,14840,65728,2c5013b+patch,r21_sram_mirror_trial.rst
R19,nqe,signoff,10.1,0.0,1.1,0,0,15004,65711,2c5013b,r19_closing_run.rst
R20,nqe,eco-reroute,,,,,,,,87b0bd9,r20_reroute_eco.rst
R22a,nqe,probe,,,,,,,,2c5013b,r22_tree_trials.rst
R22b,nqe,grt,,,,0,,,,2c5013b+patch,r22_tree_trials.rst
R22c,nqe,cts-trial,-9.0,,2.2,0,,,,10ab196,r22_tree_trials.rst
R22,nqe,signoff,10.4,0.0,2.1,0,0,14804,65711,7807dc1,r22_closing_run.rst
R23,nqe,signoff,10.4,0.0,2.1,0,0,14804,65711,a8a6bdb,r23_release_1_2.rst
R24,nqe-eco,eco-route,10.4,0.0,1.4,0,0,,,f03a299,r24_eco_stage.rst
R25,nqe-eco,eco-signoff,10.4,0.0,2.1,0,0,14811,,45aa1b9,r25_eco_placement.rst
R26,nqe-eco,eco-signoff,10.4,0.0,2.1,0,0,14811,,b867436,r26_eco_signoff.rst
R27,nqe-eco,eco-signoff,10.4,0.0,2.1,0,0,14811,,560da49,r27_eco_supplies.rst
R28a,nqe,signoff,10.4,0.0,2.1,0,0,14804,65711,3dded57,r28_release_1_3.rst
R28,nqe-eco,eco-signoff,10.4,0.0,2.1,0,0,14811,66068,942f00e,r28_release_1_3.rst
R29a,nqe,scan-order-dry,,,,,,,,1e8f7a5,r29_scan_order.rst
R29,nqe,signoff,10.5,0.0,2.3,0,0,13799,65711,9dfdab1,r29_scan_order.rst
R30,nqe-eco,eco-route,,,,,466,,,bf5b783,r30_eco_recovered_base.rst
R31,nqe,signoff,10.2,0.0,2.4,0,0,13723,65502,d949bbf,r31_sq_head_fix.rst
R32,nqe,signoff,9.5,0.0,2.5,0,0,13743,65502,f0f9444,r32_patch.rst
R33,nqe,signoff,9.5,0.0,2.5,0,0,13743,65502,aa051f7,r33_clean_checkout.rst
