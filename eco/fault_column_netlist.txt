# ----------------------------------------------------------------------------
# fault_column_netlist.txt  Release 1.1 netlist patch, the fault column
# ----------------------------------------------------------------------------
# Written by scripts/eco_netlist_diff.py from the frozen and the patched
# synthesized netlists. References: 'pin INST/PIN' is the net on that pin of
# the released layout, 'new INST/PIN' a pin that this patch adds, 'port NAME'
# an input port, 'like INST' the clock net of that register.

add        eco_fc_001     NOR2x1_ASAP7_75t_R
connect    eco_fc_001/A           new u_cdc.status_result_fault_column[0]$_DFF_P_/QN
connect    eco_fc_001/B           pin u_cdc.u_fabric_reset_sync.stage2$_DFF_PN0_/QN
flop       u_ahb_regs.shadow_fault_column[0]$_DFF_P_ SDFHx1_ASAP7_75t_R
connect    u_ahb_regs.shadow_fault_column[0]$_DFF_P_/D new eco_fc_001/Y
clock      u_ahb_regs.shadow_fault_column[0]$_DFF_P_ like u_ahb_regs.shadow_fault$_SDFF_PP0_
add        eco_fc_002     NOR2x1_ASAP7_75t_R
connect    eco_fc_002/A           new u_cdc.status_result_fault_column[1]$_DFF_P_/QN
connect    eco_fc_002/B           pin u_cdc.u_fabric_reset_sync.stage2$_DFF_PN0_/QN
flop       u_ahb_regs.shadow_fault_column[1]$_DFF_P_ SDFHx1_ASAP7_75t_R
connect    u_ahb_regs.shadow_fault_column[1]$_DFF_P_/D new eco_fc_002/Y
clock      u_ahb_regs.shadow_fault_column[1]$_DFF_P_ like u_ahb_regs.shadow_fault$_SDFF_PP0_
add        eco_fc_003     NOR2x1_ASAP7_75t_R
connect    eco_fc_003/A           new u_cdc.status_result_fault_column[2]$_DFF_P_/QN
connect    eco_fc_003/B           pin u_cdc.u_fabric_reset_sync.stage2$_DFF_PN0_/QN
flop       u_ahb_regs.shadow_fault_column[2]$_DFF_P_ SDFHx1_ASAP7_75t_R
connect    u_ahb_regs.shadow_fault_column[2]$_DFF_P_/D new eco_fc_003/Y
clock      u_ahb_regs.shadow_fault_column[2]$_DFF_P_ like u_ahb_regs.shadow_fault$_SDFF_PP0_
add        eco_fc_004     NOR2x1_ASAP7_75t_R
connect    eco_fc_004/A           new u_cdc.status_result_fault_column[3]$_DFF_P_/QN
connect    eco_fc_004/B           pin u_cdc.u_fabric_reset_sync.stage2$_DFF_PN0_/QN
flop       u_ahb_regs.shadow_fault_column[3]$_DFF_P_ SDFHx1_ASAP7_75t_R
connect    u_ahb_regs.shadow_fault_column[3]$_DFF_P_/D new eco_fc_004/Y
clock      u_ahb_regs.shadow_fault_column[3]$_DFF_P_ like u_ahb_regs.shadow_fault$_SDFF_PP0_
add        eco_fc_005     NOR2x1_ASAP7_75t_R
connect    eco_fc_005/A           pin _38696_/Y
connect    eco_fc_005/B           new u_cdc.status_transfer_result_fault_column[0]$_SDFF_PP0_/QN
flop       u_cdc.status_result_fault_column[0]$_DFF_P_ SDFHx1_ASAP7_75t_R
connect    u_cdc.status_result_fault_column[0]$_DFF_P_/D new eco_fc_005/Y
clock      u_cdc.status_result_fault_column[0]$_DFF_P_ like u_cdc.status_result_fault$_SDFF_PP0_
add        eco_fc_006     NOR2x1_ASAP7_75t_R
connect    eco_fc_006/A           pin _38696_/Y
connect    eco_fc_006/B           new u_cdc.status_transfer_result_fault_column[1]$_SDFF_PP0_/QN
flop       u_cdc.status_result_fault_column[1]$_DFF_P_ SDFHx1_ASAP7_75t_R
connect    u_cdc.status_result_fault_column[1]$_DFF_P_/D new eco_fc_006/Y
clock      u_cdc.status_result_fault_column[1]$_DFF_P_ like u_cdc.status_result_fault$_SDFF_PP0_
add        eco_fc_007     NOR2x1_ASAP7_75t_R
connect    eco_fc_007/A           pin _38696_/Y
connect    eco_fc_007/B           new u_cdc.status_transfer_result_fault_column[2]$_SDFF_PP0_/QN
flop       u_cdc.status_result_fault_column[2]$_DFF_P_ SDFHx1_ASAP7_75t_R
connect    u_cdc.status_result_fault_column[2]$_DFF_P_/D new eco_fc_007/Y
clock      u_cdc.status_result_fault_column[2]$_DFF_P_ like u_cdc.status_result_fault$_SDFF_PP0_
add        eco_fc_008     NOR2x1_ASAP7_75t_R
connect    eco_fc_008/A           pin _38696_/Y
connect    eco_fc_008/B           new u_cdc.status_transfer_result_fault_column[3]$_SDFF_PP0_/QN
flop       u_cdc.status_result_fault_column[3]$_DFF_P_ SDFHx1_ASAP7_75t_R
connect    u_cdc.status_result_fault_column[3]$_DFF_P_/D new eco_fc_008/Y
clock      u_cdc.status_result_fault_column[3]$_DFF_P_ like u_cdc.status_result_fault$_SDFF_PP0_
add        eco_fc_009     NOR2x1_ASAP7_75t_R
connect    eco_fc_009/A           new u_coef_out.fault_column[0]$_SDFF_PP0_/QN
connect    eco_fc_009/B           pin u_cdc.u_core_reset_sync.stage2$_DFF_PN0_/QN
flop       u_cdc.status_transfer_result_fault_column[0]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R
connect    u_cdc.status_transfer_result_fault_column[0]$_SDFF_PP0_/D new eco_fc_009/Y
clock      u_cdc.status_transfer_result_fault_column[0]$_SDFF_PP0_ like u_cdc.status_transfer_result_fault$_SDFF_PP0_
add        eco_fc_010     NOR2x1_ASAP7_75t_R
connect    eco_fc_010/A           new u_coef_out.fault_column[1]$_SDFF_PP0_/QN
connect    eco_fc_010/B           pin u_cdc.u_core_reset_sync.stage2$_DFF_PN0_/QN
flop       u_cdc.status_transfer_result_fault_column[1]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R
connect    u_cdc.status_transfer_result_fault_column[1]$_SDFF_PP0_/D new eco_fc_010/Y
clock      u_cdc.status_transfer_result_fault_column[1]$_SDFF_PP0_ like u_cdc.status_transfer_result_fault$_SDFF_PP0_
add        eco_fc_011     NOR2x1_ASAP7_75t_R
connect    eco_fc_011/A           new u_coef_out.fault_column[2]$_SDFF_PP0_/QN
connect    eco_fc_011/B           pin u_cdc.u_core_reset_sync.stage2$_DFF_PN0_/QN
flop       u_cdc.status_transfer_result_fault_column[2]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R
connect    u_cdc.status_transfer_result_fault_column[2]$_SDFF_PP0_/D new eco_fc_011/Y
clock      u_cdc.status_transfer_result_fault_column[2]$_SDFF_PP0_ like u_cdc.status_transfer_result_fault$_SDFF_PP0_
add        eco_fc_012     NOR2x1_ASAP7_75t_R
connect    eco_fc_012/A           new u_coef_out.fault_column[3]$_SDFF_PP0_/QN
connect    eco_fc_012/B           pin u_cdc.u_core_reset_sync.stage2$_DFF_PN0_/QN
flop       u_cdc.status_transfer_result_fault_column[3]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R
connect    u_cdc.status_transfer_result_fault_column[3]$_SDFF_PP0_/D new eco_fc_012/Y
clock      u_cdc.status_transfer_result_fault_column[3]$_SDFF_PP0_ like u_cdc.status_transfer_result_fault$_SDFF_PP0_
add        eco_fc_014     INVx1_ASAP7_75t_R
connect    eco_fc_014/A           new u_solver.result_fault_column[0]$_SDFFE_PP0P_/QN
add        eco_fc_015     INVx8_ASAP7_75t_L
connect    eco_fc_015/A           pin u_cdc.u_core_reset_sync.stage2$_DFF_PN0_/QN
add        eco_fc_013     AND2x2_ASAP7_75t_R
connect    eco_fc_013/A           new eco_fc_014/Y
connect    eco_fc_013/B           new eco_fc_015/Y
flop       u_coef_out.fault_column[0]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R
connect    u_coef_out.fault_column[0]$_SDFF_PP0_/D new eco_fc_013/Y
clock      u_coef_out.fault_column[0]$_SDFF_PP0_ like u_coef_out.st_solved$_DFF_P_
add        eco_fc_016     NOR2x1_ASAP7_75t_R
connect    eco_fc_016/A           new u_solver.result_fault_column[1]$_SDFFE_PP0P_/QN
connect    eco_fc_016/B           pin u_cdc.u_core_reset_sync.stage2$_DFF_PN0_/QN
flop       u_coef_out.fault_column[1]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R
connect    u_coef_out.fault_column[1]$_SDFF_PP0_/D new eco_fc_016/Y
clock      u_coef_out.fault_column[1]$_SDFF_PP0_ like u_coef_out.st_solved$_DFF_P_
add        eco_fc_018     INVx1_ASAP7_75t_R
connect    eco_fc_018/A           new u_solver.result_fault_column[2]$_SDFFE_PP0P_/QN
add        eco_fc_017     AND2x2_ASAP7_75t_R
connect    eco_fc_017/A           new eco_fc_018/Y
connect    eco_fc_017/B           new eco_fc_015/Y
flop       u_coef_out.fault_column[2]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R
connect    u_coef_out.fault_column[2]$_SDFF_PP0_/D new eco_fc_017/Y
clock      u_coef_out.fault_column[2]$_SDFF_PP0_ like u_coef_out.st_solved$_DFF_P_
add        eco_fc_020     INVx1_ASAP7_75t_R
connect    eco_fc_020/A           new u_solver.result_fault_column[3]$_SDFFE_PP0P_/QN
add        eco_fc_021     INVx4_ASAP7_75t_L
connect    eco_fc_021/A           pin u_cdc.u_core_reset_sync.stage2$_DFF_PN0_/QN
add        eco_fc_019     AND2x2_ASAP7_75t_R
connect    eco_fc_019/A           new eco_fc_020/Y
connect    eco_fc_019/B           new eco_fc_021/Y
flop       u_coef_out.fault_column[3]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R
connect    u_coef_out.fault_column[3]$_SDFF_PP0_/D new eco_fc_019/Y
clock      u_coef_out.fault_column[3]$_SDFF_PP0_ like u_coef_out.st_solved$_DFF_P_
add        eco_fc_027     OR4x1_ASAP7_75t_R
connect    eco_fc_027/A           pin remap2988/Y
connect    eco_fc_027/B           pin remap2990/Y
connect    eco_fc_027/C           pin remap2989/Y
connect    eco_fc_027/D           pin _41253_/Y
add        eco_fc_029     OR4x1_ASAP7_75t_R
connect    eco_fc_029/A           pin _41284_/Y
connect    eco_fc_029/B           pin _41281_/Y
connect    eco_fc_029/C           pin _41287_/Y
connect    eco_fc_029/D           pin remap2994/Y
add        eco_fc_028     OR5x1_ASAP7_75t_R
connect    eco_fc_028/A           new eco_fc_029/Y
connect    eco_fc_028/B           pin remap2995/Y
connect    eco_fc_028/C           pin remap2996/Y
connect    eco_fc_028/D           pin remap2997/Y
connect    eco_fc_028/E           pin _41299_/Y
add        eco_fc_026     OR3x1_ASAP7_75t_L
connect    eco_fc_026/A           new eco_fc_027/Y
connect    eco_fc_026/B           pin _63112_/Y
connect    eco_fc_026/C           new eco_fc_028/Y
add        eco_fc_034     OR2x2_ASAP7_75t_L
connect    eco_fc_034/A           pin remap3001/Y
connect    eco_fc_034/B           pin remap3002/Y
add        eco_fc_033     OR3x1_ASAP7_75t_R
connect    eco_fc_033/A           new eco_fc_034/Y
connect    eco_fc_033/B           pin _41334_/Y
connect    eco_fc_033/C           pin _41336_/Y
add        eco_fc_036     INVx1_ASAP7_75t_R
connect    eco_fc_036/A           pin u_solver.u_divsqrt.result[30]$_DFFE_PP_/QN
add        eco_fc_035     AO32x1_ASAP7_75t_R
connect    eco_fc_035/A1          pin rebuffer1487/Y
connect    eco_fc_035/A2          new eco_fc_036/Y
connect    eco_fc_035/A3          new eco_fc_036/Y
connect    eco_fc_035/B1          pin rebuffer635/Y
connect    eco_fc_035/B2          pin _41132_/Y
add        eco_fc_032     OR5x1_ASAP7_75t_R
connect    eco_fc_032/A           new eco_fc_033/Y
connect    eco_fc_032/B           pin _41323_/Y
connect    eco_fc_032/C           new eco_fc_035/Y
connect    eco_fc_032/D           pin _41326_/Y
connect    eco_fc_032/E           pin _41338_/Y
add        eco_fc_031     OR5x1_ASAP7_75t_L
connect    eco_fc_031/A           new eco_fc_032/Y
connect    eco_fc_031/B           pin _63108_/Y
connect    eco_fc_031/C           pin remap3004/Y
connect    eco_fc_031/D           pin remap3005/Y
connect    eco_fc_031/E           pin remap3003/Y
add        eco_fc_037     OA22x2_ASAP7_75t_R
connect    eco_fc_037/A1          pin rebuffer635/Y
connect    eco_fc_037/A2          pin u_solver.u_divsqrt.result[31]$_DFFE_PP_/QN
connect    eco_fc_037/B1          pin rebuffer1487/Y
connect    eco_fc_037/B2          pin u_solver.u_fma.result[31]$_DFF_P_/QN
add        eco_fc_030     OAI21x1_ASAP7_75t_R
connect    eco_fc_030/A1          new eco_fc_026/Y
connect    eco_fc_030/A2          new eco_fc_031/Y
connect    eco_fc_030/B           new eco_fc_037/Y
add        eco_fc_025     OR5x1_ASAP7_75t_L
connect    eco_fc_025/A           new eco_fc_026/Y
connect    eco_fc_025/B           new eco_fc_030/Y
connect    eco_fc_025/C           new eco_fc_034/Y
connect    eco_fc_025/D           pin remap3003/Y
connect    eco_fc_025/E           pin _63108_/Y
add        eco_fc_024     NAND2x1_ASAP7_75t_R
connect    eco_fc_024/A           pin _63119_/Y
connect    eco_fc_024/B           new eco_fc_025/Y
add        eco_fc_023     OR2x2_ASAP7_75t_R
connect    eco_fc_023/A           pin _47259_/Y
connect    eco_fc_023/B           new eco_fc_024/Y
add        eco_fc_040     OA211x2_ASAP7_75t_R
connect    eco_fc_040/A1          pin _38731_/Y
connect    eco_fc_040/A2          pin _38732_/Y
connect    eco_fc_040/B           pin rebuffer3467/Y
connect    eco_fc_040/C           pin u_solver.exec_kind[2]$_SDFFE_PP0P_/QN
add        eco_fc_042     AND4x1_ASAP7_75t_R
connect    eco_fc_042/A           pin remap3005/Y
connect    eco_fc_042/B           pin remap3004/Y
connect    eco_fc_042/C           pin _41323_/Y
connect    eco_fc_042/D           pin _41326_/Y
add        eco_fc_041     AND5x1_ASAP7_75t_R
connect    eco_fc_041/A           new eco_fc_042/Y
connect    eco_fc_041/B           pin _41336_/Y
connect    eco_fc_041/C           pin _41338_/Y
connect    eco_fc_041/D           new eco_fc_035/Y
connect    eco_fc_041/E           pin _41334_/Y
add        eco_fc_039     AO32x1_ASAP7_75t_R
connect    eco_fc_039/A1          new eco_fc_040/Y
connect    eco_fc_039/A2          pin _63119_/Y
connect    eco_fc_039/A3          new eco_fc_030/Y
connect    eco_fc_039/B1          new eco_fc_040/Y
connect    eco_fc_039/B2          new eco_fc_041/Y
add        eco_fc_038     AND3x1_ASAP7_75t_R
connect    eco_fc_038/A           pin u_solver.result_fault$_SDFFE_PP0P_/QN
connect    eco_fc_038/B           pin _38720_/Y
connect    eco_fc_038/C           new eco_fc_039/Y
add        eco_fc_043     AOI21x1_ASAP7_75t_R
connect    eco_fc_043/A1          pin u_solver.result_fault$_SDFFE_PP0P_/QN
connect    eco_fc_043/A2          new eco_fc_039/Y
connect    eco_fc_043/B           pin _38722_/Y
add        eco_fc_022     AO32x1_ASAP7_75t_R
connect    eco_fc_022/A1          new eco_fc_015/Y
connect    eco_fc_022/A2          new eco_fc_023/Y
connect    eco_fc_022/A3          new eco_fc_038/Y
connect    eco_fc_022/B1          new eco_fc_013/Y
connect    eco_fc_022/B2          new eco_fc_043/Y
flop       u_solver.result_fault_column[0]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
connect    u_solver.result_fault_column[0]$_SDFFE_PP0P_/D new eco_fc_022/Y
clock      u_solver.result_fault_column[0]$_SDFFE_PP0P_ like u_solver.result_fault$_SDFFE_PP0P_
add        eco_fc_045     OR2x2_ASAP7_75t_R
connect    eco_fc_045/A           new eco_fc_024/Y
connect    eco_fc_045/B           pin _47721_/Y
add        eco_fc_044     AO32x1_ASAP7_75t_R
connect    eco_fc_044/A1          new eco_fc_045/Y
connect    eco_fc_044/A2          new eco_fc_015/Y
connect    eco_fc_044/A3          new eco_fc_038/Y
connect    eco_fc_044/B1          new eco_fc_043/Y
connect    eco_fc_044/B2          new eco_fc_016/Y
flop       u_solver.result_fault_column[1]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
connect    u_solver.result_fault_column[1]$_SDFFE_PP0P_/D new eco_fc_044/Y
clock      u_solver.result_fault_column[1]$_SDFFE_PP0P_ like u_solver.result_fault$_SDFFE_PP0P_
add        eco_fc_047     OR2x2_ASAP7_75t_L
connect    eco_fc_047/A           pin _47713_/Y
connect    eco_fc_047/B           new eco_fc_024/Y
add        eco_fc_046     AO32x1_ASAP7_75t_R
connect    eco_fc_046/A1          new eco_fc_047/Y
connect    eco_fc_046/A2          new eco_fc_015/Y
connect    eco_fc_046/A3          new eco_fc_038/Y
connect    eco_fc_046/B1          new eco_fc_043/Y
connect    eco_fc_046/B2          new eco_fc_017/Y
flop       u_solver.result_fault_column[2]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
connect    u_solver.result_fault_column[2]$_SDFFE_PP0P_/D new eco_fc_046/Y
clock      u_solver.result_fault_column[2]$_SDFFE_PP0P_ like u_solver.result_fault$_SDFFE_PP0P_
add        eco_fc_049     OR2x2_ASAP7_75t_R
connect    eco_fc_049/A           pin _47707_/Y
connect    eco_fc_049/B           new eco_fc_024/Y
add        eco_fc_048     AO32x1_ASAP7_75t_R
connect    eco_fc_048/A1          new eco_fc_049/Y
connect    eco_fc_048/A2          new eco_fc_015/Y
connect    eco_fc_048/A3          new eco_fc_038/Y
connect    eco_fc_048/B1          new eco_fc_043/Y
connect    eco_fc_048/B2          new eco_fc_019/Y
flop       u_solver.result_fault_column[3]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
connect    u_solver.result_fault_column[3]$_SDFFE_PP0P_/D new eco_fc_048/Y
clock      u_solver.result_fault_column[3]$_SDFFE_PP0P_ like u_solver.result_fault$_SDFFE_PP0P_
add        eco_fc_053     OR2x2_ASAP7_75t_R
connect    eco_fc_053/A           pin remap2896/Y
connect    eco_fc_053/B           pin remap2889/Y
add        eco_fc_054     OR2x2_ASAP7_75t_R
connect    eco_fc_054/A           pin remap2896/Y
connect    eco_fc_054/B           pin _38139_/Y
add        eco_fc_055     OR2x2_ASAP7_75t_R
connect    eco_fc_055/A           pin remap2894/Y
connect    eco_fc_055/B           pin remap2890/Y
add        eco_fc_052     OA332x1_ASAP7_75t_R
connect    eco_fc_052/A1          new eco_fc_053/Y
connect    eco_fc_052/A2          pin u_ahb_regs.shadow_coefs[100]$_DFF_P_/QN
connect    eco_fc_052/A3          pin u_ahb_regs.shadow_coefs[100]$_DFF_P_/QN
connect    eco_fc_052/B1          new eco_fc_054/Y
connect    eco_fc_052/B2          pin u_ahb_regs.shadow_coefs[132]$_DFF_P_/QN
connect    eco_fc_052/B3          pin u_ahb_regs.shadow_coefs[132]$_DFF_P_/QN
connect    eco_fc_052/C1          new eco_fc_055/Y
connect    eco_fc_052/C2          pin u_cdc.status_framing_error$_SDFF_PP0_/QN
add        eco_fc_058     OR2x2_ASAP7_75t_R
connect    eco_fc_058/A           pin rebuffer3446/Y
connect    eco_fc_058/B           pin _38146_/Y
add        eco_fc_057     OR2x2_ASAP7_75t_R
connect    eco_fc_057/A           new eco_fc_058/Y
connect    eco_fc_057/B           pin remap2889/Y
add        eco_fc_061     AND2x2_ASAP7_75t_R
connect    eco_fc_061/A           pin _38133_/Y
connect    eco_fc_061/B           pin rebuffer2616/Y
add        eco_fc_060     INVx1_ASAP7_75t_R
connect    eco_fc_060/A           new eco_fc_061/Y
add        eco_fc_059     OR2x2_ASAP7_75t_R
connect    eco_fc_059/A           pin remap2896/Y
connect    eco_fc_059/B           new eco_fc_060/Y
add        eco_fc_062     OR2x2_ASAP7_75t_R
connect    eco_fc_062/A           new eco_fc_058/Y
connect    eco_fc_062/B           pin _38139_/Y
add        eco_fc_056     OA332x1_ASAP7_75t_R
connect    eco_fc_056/A1          new eco_fc_057/Y
connect    eco_fc_056/A2          new u_ahb_regs.shadow_fault_column[0]$_DFF_P_/QN
connect    eco_fc_056/A3          new u_ahb_regs.shadow_fault_column[0]$_DFF_P_/QN
connect    eco_fc_056/B1          new eco_fc_059/Y
connect    eco_fc_056/B2          pin u_ahb_regs.shadow_residual[4]$_DFF_P_/QN
connect    eco_fc_056/B3          pin u_ahb_regs.shadow_residual[4]$_DFF_P_/QN
connect    eco_fc_056/C1          new eco_fc_062/Y
connect    eco_fc_056/C2          pin u_ahb_regs.shadow_coefs[4]$_DFF_P_/QN
add        eco_fc_064     OR2x2_ASAP7_75t_R
connect    eco_fc_064/A           new eco_fc_058/Y
connect    eco_fc_064/B           new eco_fc_060/Y
add        eco_fc_065     OR2x2_ASAP7_75t_R
connect    eco_fc_065/A           pin remap2896/Y
connect    eco_fc_065/B           pin remap2890/Y
add        eco_fc_063     OA22x2_ASAP7_75t_R
connect    eco_fc_063/A1          new eco_fc_064/Y
connect    eco_fc_063/A2          pin u_ahb_regs.shadow_coefs[36]$_DFF_P_/QN
connect    eco_fc_063/B1          new eco_fc_065/Y
connect    eco_fc_063/B2          pin u_ahb_regs.shadow_coefs[68]$_DFF_P_/QN
add        eco_fc_067     OR2x2_ASAP7_75t_R
connect    eco_fc_067/A           pin remap2894/Y
connect    eco_fc_067/B           pin remap2889/Y
add        eco_fc_068     OR2x2_ASAP7_75t_L
connect    eco_fc_068/A           new eco_fc_058/Y
connect    eco_fc_068/B           pin remap2890/Y
add        eco_fc_069     OR2x2_ASAP7_75t_L
connect    eco_fc_069/A           pin remap2894/Y
connect    eco_fc_069/B           new eco_fc_060/Y
add        eco_fc_066     OA332x1_ASAP7_75t_R
connect    eco_fc_066/A1          new eco_fc_067/Y
connect    eco_fc_066/A2          pin u_cdc.status_width[4]$_DFF_P_/QN
connect    eco_fc_066/A3          pin u_cdc.status_width[4]$_DFF_P_/QN
connect    eco_fc_066/B1          new eco_fc_068/Y
connect    eco_fc_066/B2          pin u_cdc.status_result_count[4]$_DFF_P_/QN
connect    eco_fc_066/B3          pin u_cdc.status_result_count[4]$_DFF_P_/QN
connect    eco_fc_066/C1          new eco_fc_069/Y
connect    eco_fc_066/C2          pin u_cdc.status_config_count[4]$_DFF_P_/QN
add        eco_fc_071     OR3x1_ASAP7_75t_R
connect    eco_fc_071/A           pin remap2889/Y
connect    eco_fc_071/B           pin rebuffer3446/Y
connect    eco_fc_071/C           pin _38154_/Y
add        eco_fc_072     OR2x2_ASAP7_75t_R
connect    eco_fc_072/A           pin remap2894/Y
connect    eco_fc_072/B           pin _38139_/Y
add        eco_fc_073     OR3x1_ASAP7_75t_R
connect    eco_fc_073/A           pin _38154_/Y
connect    eco_fc_073/B           pin rebuffer3446/Y
connect    eco_fc_073/C           pin _38139_/Y
add        eco_fc_070     OA332x1_ASAP7_75t_R
connect    eco_fc_070/A1          new eco_fc_071/Y
connect    eco_fc_070/A2          pin u_ahb_regs.ctrl_k_minus_1[0]$_DFFE_PP_/QN
connect    eco_fc_070/A3          pin u_ahb_regs.ctrl_k_minus_1[0]$_DFFE_PP_/QN
connect    eco_fc_070/B1          pin u_cdc.status_swath_count[4]$_DFF_P_/QN
connect    eco_fc_070/B2          new eco_fc_072/Y
connect    eco_fc_070/B3          new eco_fc_072/Y
connect    eco_fc_070/C1          pin u_ahb_regs.ctrl_load[4]$_DFF_P_/QN
connect    eco_fc_070/C2          new eco_fc_073/Y
add        eco_fc_051     AND5x1_ASAP7_75t_R
connect    eco_fc_051/A           new eco_fc_052/Y
connect    eco_fc_051/B           new eco_fc_056/Y
connect    eco_fc_051/C           new eco_fc_063/Y
connect    eco_fc_051/D           new eco_fc_066/Y
connect    eco_fc_051/E           new eco_fc_070/Y
add        eco_fc_050     INVx1_ASAP7_75t_R
connect    eco_fc_050/A           new eco_fc_051/Y
reconnect  port hrdata[4]         new eco_fc_050/Y
add        eco_fc_076     OA332x1_ASAP7_75t_R
connect    eco_fc_076/A1          new eco_fc_053/Y
connect    eco_fc_076/A2          pin u_ahb_regs.shadow_coefs[101]$_DFF_P_/QN
connect    eco_fc_076/A3          pin u_ahb_regs.shadow_coefs[101]$_DFF_P_/QN
connect    eco_fc_076/B1          new eco_fc_055/Y
connect    eco_fc_076/B2          pin u_cdc.status_overflow$_SDFF_PP0_/QN
connect    eco_fc_076/B3          pin u_cdc.status_overflow$_SDFF_PP0_/QN
connect    eco_fc_076/C1          new eco_fc_054/Y
connect    eco_fc_076/C2          pin u_ahb_regs.shadow_coefs[133]$_DFF_P_/QN
add        eco_fc_077     OA332x1_ASAP7_75t_R
connect    eco_fc_077/A1          new eco_fc_057/Y
connect    eco_fc_077/A2          new u_ahb_regs.shadow_fault_column[1]$_DFF_P_/QN
connect    eco_fc_077/A3          new u_ahb_regs.shadow_fault_column[1]$_DFF_P_/QN
connect    eco_fc_077/B1          new eco_fc_059/Y
connect    eco_fc_077/B2          pin u_ahb_regs.shadow_residual[5]$_DFF_P_/QN
connect    eco_fc_077/B3          pin u_ahb_regs.shadow_residual[5]$_DFF_P_/QN
connect    eco_fc_077/C1          new eco_fc_062/Y
connect    eco_fc_077/C2          pin u_ahb_regs.shadow_coefs[5]$_DFF_P_/QN
add        eco_fc_078     OA22x2_ASAP7_75t_R
connect    eco_fc_078/A1          new eco_fc_064/Y
connect    eco_fc_078/A2          pin u_ahb_regs.shadow_coefs[37]$_DFF_P_/QN
connect    eco_fc_078/B1          new eco_fc_065/Y
connect    eco_fc_078/B2          pin u_ahb_regs.shadow_coefs[69]$_DFF_P_/QN
add        eco_fc_079     OA332x1_ASAP7_75t_R
connect    eco_fc_079/A1          new eco_fc_067/Y
connect    eco_fc_079/A2          pin u_cdc.status_width[5]$_DFF_P_/QN
connect    eco_fc_079/A3          pin u_cdc.status_width[5]$_DFF_P_/QN
connect    eco_fc_079/B1          new eco_fc_069/Y
connect    eco_fc_079/B2          pin u_cdc.status_config_count[5]$_DFF_P_/QN
connect    eco_fc_079/B3          pin u_cdc.status_config_count[5]$_DFF_P_/QN
connect    eco_fc_079/C1          new eco_fc_068/Y
connect    eco_fc_079/C2          pin u_cdc.status_result_count[5]$_DFF_P_/QN
add        eco_fc_080     OA222x2_ASAP7_75t_R
connect    eco_fc_080/A1          new eco_fc_071/Y
connect    eco_fc_080/A2          pin u_ahb_regs.ctrl_k_minus_1[1]$_DFFE_PP_/QN
connect    eco_fc_080/B1          pin u_cdc.status_swath_count[5]$_DFF_P_/QN
connect    eco_fc_080/B2          new eco_fc_072/Y
connect    eco_fc_080/C1          pin u_ahb_regs.ctrl_load[5]$_DFF_P_/QN
connect    eco_fc_080/C2          new eco_fc_073/Y
add        eco_fc_075     AND5x1_ASAP7_75t_R
connect    eco_fc_075/A           new eco_fc_076/Y
connect    eco_fc_075/B           new eco_fc_077/Y
connect    eco_fc_075/C           new eco_fc_078/Y
connect    eco_fc_075/D           new eco_fc_079/Y
connect    eco_fc_075/E           new eco_fc_080/Y
add        eco_fc_074     INVx1_ASAP7_75t_L
connect    eco_fc_074/A           new eco_fc_075/Y
reconnect  port hrdata[5]         new eco_fc_074/Y
add        eco_fc_083     OA332x1_ASAP7_75t_R
connect    eco_fc_083/A1          new eco_fc_053/Y
connect    eco_fc_083/A2          pin u_ahb_regs.shadow_coefs[102]$_DFF_P_/QN
connect    eco_fc_083/A3          pin u_ahb_regs.shadow_coefs[102]$_DFF_P_/QN
connect    eco_fc_083/B1          new eco_fc_054/Y
connect    eco_fc_083/B2          pin u_ahb_regs.shadow_coefs[134]$_DFF_P_/QN
connect    eco_fc_083/B3          pin u_ahb_regs.shadow_coefs[134]$_DFF_P_/QN
connect    eco_fc_083/C1          new eco_fc_055/Y
connect    eco_fc_083/C2          pin u_cdc.status_clear_pending$_SDFF_PP0_/QN
add        eco_fc_084     OA332x1_ASAP7_75t_R
connect    eco_fc_084/A1          new eco_fc_057/Y
connect    eco_fc_084/A2          new u_ahb_regs.shadow_fault_column[2]$_DFF_P_/QN
connect    eco_fc_084/A3          new u_ahb_regs.shadow_fault_column[2]$_DFF_P_/QN
connect    eco_fc_084/B1          new eco_fc_059/Y
connect    eco_fc_084/B2          pin u_ahb_regs.shadow_residual[6]$_DFF_P_/QN
connect    eco_fc_084/B3          pin u_ahb_regs.shadow_residual[6]$_DFF_P_/QN
connect    eco_fc_084/C1          new eco_fc_062/Y
connect    eco_fc_084/C2          pin u_ahb_regs.shadow_coefs[6]$_DFF_P_/QN
add        eco_fc_085     OA22x2_ASAP7_75t_R
connect    eco_fc_085/A1          new eco_fc_064/Y
connect    eco_fc_085/A2          pin u_ahb_regs.shadow_coefs[38]$_DFF_P_/QN
connect    eco_fc_085/B1          new eco_fc_065/Y
connect    eco_fc_085/B2          pin u_ahb_regs.shadow_coefs[70]$_DFF_P_/QN
add        eco_fc_086     OA332x1_ASAP7_75t_R
connect    eco_fc_086/A1          new eco_fc_067/Y
connect    eco_fc_086/A2          pin u_cdc.status_width[6]$_DFF_P_/QN
connect    eco_fc_086/A3          pin u_cdc.status_width[6]$_DFF_P_/QN
connect    eco_fc_086/B1          new eco_fc_069/Y
connect    eco_fc_086/B2          pin u_cdc.status_config_count[6]$_DFF_P_/QN
connect    eco_fc_086/B3          pin u_cdc.status_config_count[6]$_DFF_P_/QN
connect    eco_fc_086/C1          new eco_fc_068/Y
connect    eco_fc_086/C2          pin u_cdc.status_result_count[6]$_DFF_P_/QN
add        eco_fc_087     OA332x1_ASAP7_75t_R
connect    eco_fc_087/A1          new eco_fc_071/Y
connect    eco_fc_087/A2          pin u_ahb_regs.ctrl_k_minus_1[2]$_DFFE_PP_/QN
connect    eco_fc_087/A3          pin u_ahb_regs.ctrl_k_minus_1[2]$_DFFE_PP_/QN
connect    eco_fc_087/B1          new eco_fc_073/Y
connect    eco_fc_087/B2          pin u_ahb_regs.ctrl_load[6]$_DFF_P_/QN
connect    eco_fc_087/B3          pin u_ahb_regs.ctrl_load[6]$_DFF_P_/QN
connect    eco_fc_087/C1          new eco_fc_072/Y
connect    eco_fc_087/C2          pin u_cdc.status_swath_count[6]$_DFF_P_/QN
add        eco_fc_082     AND5x1_ASAP7_75t_R
connect    eco_fc_082/A           new eco_fc_083/Y
connect    eco_fc_082/B           new eco_fc_084/Y
connect    eco_fc_082/C           new eco_fc_085/Y
connect    eco_fc_082/D           new eco_fc_086/Y
connect    eco_fc_082/E           new eco_fc_087/Y
add        eco_fc_081     INVx1_ASAP7_75t_R
connect    eco_fc_081/A           new eco_fc_082/Y
reconnect  port hrdata[6]         new eco_fc_081/Y
add        eco_fc_090     OA332x1_ASAP7_75t_R
connect    eco_fc_090/A1          new eco_fc_073/Y
connect    eco_fc_090/A2          pin u_ahb_regs.ctrl_load[7]$_DFF_P_/QN
connect    eco_fc_090/A3          pin u_ahb_regs.ctrl_load[7]$_DFF_P_/QN
connect    eco_fc_090/B1          new eco_fc_062/Y
connect    eco_fc_090/B2          pin u_ahb_regs.shadow_coefs[7]$_DFF_P_/QN
connect    eco_fc_090/B3          pin u_ahb_regs.shadow_coefs[7]$_DFF_P_/QN
connect    eco_fc_090/C1          new eco_fc_064/Y
connect    eco_fc_090/C2          pin u_ahb_regs.shadow_coefs[39]$_DFF_P_/QN
add        eco_fc_091     OA332x1_ASAP7_75t_R
connect    eco_fc_091/A1          new eco_fc_065/Y
connect    eco_fc_091/A2          pin u_ahb_regs.shadow_coefs[71]$_DFF_P_/QN
connect    eco_fc_091/A3          pin u_ahb_regs.shadow_coefs[71]$_DFF_P_/QN
connect    eco_fc_091/B1          new eco_fc_053/Y
connect    eco_fc_091/B2          pin u_ahb_regs.shadow_coefs[103]$_DFF_P_/QN
connect    eco_fc_091/B3          pin u_ahb_regs.shadow_coefs[103]$_DFF_P_/QN
connect    eco_fc_091/C1          new eco_fc_054/Y
connect    eco_fc_091/C2          pin u_ahb_regs.shadow_coefs[135]$_DFF_P_/QN
add        eco_fc_092     OA332x1_ASAP7_75t_R
connect    eco_fc_092/A1          new eco_fc_067/Y
connect    eco_fc_092/A2          pin u_cdc.status_width[7]$_DFF_P_/QN
connect    eco_fc_092/A3          pin u_cdc.status_width[7]$_DFF_P_/QN
connect    eco_fc_092/B1          new eco_fc_072/Y
connect    eco_fc_092/B2          pin u_cdc.status_swath_count[7]$_DFF_P_/QN
connect    eco_fc_092/B3          pin u_cdc.status_swath_count[7]$_DFF_P_/QN
connect    eco_fc_092/C1          new eco_fc_069/Y
connect    eco_fc_092/C2          pin u_cdc.status_config_count[7]$_DFF_P_/QN
add        eco_fc_093     OA332x1_ASAP7_75t_R
connect    eco_fc_093/A1          new eco_fc_068/Y
connect    eco_fc_093/A2          pin u_cdc.status_result_count[7]$_DFF_P_/QN
connect    eco_fc_093/A3          pin u_cdc.status_result_count[7]$_DFF_P_/QN
connect    eco_fc_093/B1          new eco_fc_059/Y
connect    eco_fc_093/B2          pin u_ahb_regs.shadow_residual[7]$_DFF_P_/QN
connect    eco_fc_093/B3          pin u_ahb_regs.shadow_residual[7]$_DFF_P_/QN
connect    eco_fc_093/C1          new eco_fc_057/Y
connect    eco_fc_093/C2          new u_ahb_regs.shadow_fault_column[3]$_DFF_P_/QN
add        eco_fc_089     AND4x1_ASAP7_75t_R
connect    eco_fc_089/A           new eco_fc_090/Y
connect    eco_fc_089/B           new eco_fc_091/Y
connect    eco_fc_089/C           new eco_fc_092/Y
connect    eco_fc_089/D           new eco_fc_093/Y
add        eco_fc_088     INVx1_ASAP7_75t_R
connect    eco_fc_088/A           new eco_fc_089/Y
reconnect  port hrdata[7]         new eco_fc_088/Y
remove     _38226_
remove     _38227_
remove     _38228_
remove     _38229_
remove     _38230_
remove     _38231_
remove     _38232_
remove     _38233_
remove     _38234_
remove     _38235_
remove     _38236_
remove     _38237_
remove     _38238_
remove     _38239_
remove     _38240_
remove     _38241_
remove     _38242_
remove     _38243_
remove     _38244_
remove     _38245_
remove     _38246_
remove     _38247_
remove     _38248_
remove     _38249_
remove     _38250_
remove     _38251_
