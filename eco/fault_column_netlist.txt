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
add        eco_fc_029     OR3x4_ASAP7_75t_L
connect    eco_fc_029/A           pin _41249_/Y
connect    eco_fc_029/B           pin _38731_/Y
connect    eco_fc_029/C           pin u_solver.exec_kind[0]$_SDFFE_PP0P_/QN
add        eco_fc_030     INVx4_ASAP7_75t_L
connect    eco_fc_030/A           new eco_fc_029/Y
add        eco_fc_028     AO32x1_ASAP7_75t_R
connect    eco_fc_028/A1          new eco_fc_029/Y
connect    eco_fc_028/A2          pin _41256_/Y
connect    eco_fc_028/A3          pin _41256_/Y
connect    eco_fc_028/B1          pin _41095_/Y
connect    eco_fc_028/B2          new eco_fc_030/Y
add        eco_fc_031     AO32x1_ASAP7_75t_R
connect    eco_fc_031/A1          new eco_fc_029/Y
connect    eco_fc_031/A2          pin _41262_/Y
connect    eco_fc_031/A3          pin _41262_/Y
connect    eco_fc_031/B1          pin _41053_/Y
connect    eco_fc_031/B2          new eco_fc_030/Y
add        eco_fc_032     AO32x1_ASAP7_75t_R
connect    eco_fc_032/A1          new eco_fc_029/Y
connect    eco_fc_032/A2          pin _41259_/Y
connect    eco_fc_032/A3          pin _41259_/Y
connect    eco_fc_032/B1          pin _41054_/Y
connect    eco_fc_032/B2          new eco_fc_030/Y
add        eco_fc_027     OR4x1_ASAP7_75t_R
connect    eco_fc_027/A           new eco_fc_028/Y
connect    eco_fc_027/B           new eco_fc_031/Y
connect    eco_fc_027/C           new eco_fc_032/Y
connect    eco_fc_027/D           pin _41253_/Y
add        eco_fc_035     AO32x1_ASAP7_75t_R
connect    eco_fc_035/A1          new eco_fc_030/Y
connect    eco_fc_035/A2          pin _41034_/Y
connect    eco_fc_035/A3          pin _41034_/Y
connect    eco_fc_035/B1          pin _41277_/Y
connect    eco_fc_035/B2          new eco_fc_029/Y
add        eco_fc_034     OR4x1_ASAP7_75t_R
connect    eco_fc_034/A           pin _41284_/Y
connect    eco_fc_034/B           pin _41281_/Y
connect    eco_fc_034/C           pin _41287_/Y
connect    eco_fc_034/D           new eco_fc_035/Y
add        eco_fc_036     AO32x1_ASAP7_75t_R
connect    eco_fc_036/A1          new eco_fc_030/Y
connect    eco_fc_036/A2          pin _41007_/Y
connect    eco_fc_036/A3          pin _41007_/Y
connect    eco_fc_036/B1          pin _41289_/Y
connect    eco_fc_036/B2          new eco_fc_029/Y
add        eco_fc_037     AO32x1_ASAP7_75t_R
connect    eco_fc_037/A1          new eco_fc_029/Y
connect    eco_fc_037/A2          pin _41292_/Y
connect    eco_fc_037/A3          pin _41292_/Y
connect    eco_fc_037/B1          new eco_fc_030/Y
connect    eco_fc_037/B2          pin _41010_/Y
add        eco_fc_038     AO32x1_ASAP7_75t_R
connect    eco_fc_038/A1          new eco_fc_029/Y
connect    eco_fc_038/A2          pin _41295_/Y
connect    eco_fc_038/A3          pin _41295_/Y
connect    eco_fc_038/B1          pin _41011_/Y
connect    eco_fc_038/B2          new eco_fc_030/Y
add        eco_fc_033     OR5x1_ASAP7_75t_R
connect    eco_fc_033/A           new eco_fc_034/Y
connect    eco_fc_033/B           new eco_fc_036/Y
connect    eco_fc_033/C           new eco_fc_037/Y
connect    eco_fc_033/D           new eco_fc_038/Y
connect    eco_fc_033/E           pin _41299_/Y
add        eco_fc_026     OR3x1_ASAP7_75t_L
connect    eco_fc_026/A           new eco_fc_027/Y
connect    eco_fc_026/B           pin _63112_/Y
connect    eco_fc_026/C           new eco_fc_033/Y
add        eco_fc_044     AO32x1_ASAP7_75t_R
connect    eco_fc_044/A1          new eco_fc_030/Y
connect    eco_fc_044/A2          pin _41024_/Y
connect    eco_fc_044/A3          pin _41024_/Y
connect    eco_fc_044/B1          pin _41313_/Y
connect    eco_fc_044/B2          new eco_fc_029/Y
add        eco_fc_045     AO32x1_ASAP7_75t_R
connect    eco_fc_045/A1          new eco_fc_030/Y
connect    eco_fc_045/A2          pin _41027_/Y
connect    eco_fc_045/A3          pin _41027_/Y
connect    eco_fc_045/B1          pin _41316_/Y
connect    eco_fc_045/B2          new eco_fc_029/Y
add        eco_fc_043     OR2x2_ASAP7_75t_L
connect    eco_fc_043/A           new eco_fc_044/Y
connect    eco_fc_043/B           new eco_fc_045/Y
add        eco_fc_042     OR3x1_ASAP7_75t_R
connect    eco_fc_042/A           new eco_fc_043/Y
connect    eco_fc_042/B           pin _41334_/Y
connect    eco_fc_042/C           pin _41336_/Y
add        eco_fc_047     INVx1_ASAP7_75t_R
connect    eco_fc_047/A           pin u_solver.u_divsqrt.result[30]$_DFFE_PP_/QN
add        eco_fc_046     AO32x1_ASAP7_75t_R
connect    eco_fc_046/A1          new eco_fc_029/Y
connect    eco_fc_046/A2          new eco_fc_047/Y
connect    eco_fc_046/A3          new eco_fc_047/Y
connect    eco_fc_046/B1          new eco_fc_030/Y
connect    eco_fc_046/B2          pin _41132_/Y
add        eco_fc_041     OR5x1_ASAP7_75t_R
connect    eco_fc_041/A           new eco_fc_042/Y
connect    eco_fc_041/B           pin _41323_/Y
connect    eco_fc_041/C           new eco_fc_046/Y
connect    eco_fc_041/D           pin _41326_/Y
connect    eco_fc_041/E           pin _41338_/Y
add        eco_fc_048     AO32x1_ASAP7_75t_R
connect    eco_fc_048/A1          new eco_fc_029/Y
connect    eco_fc_048/A2          pin _41328_/Y
connect    eco_fc_048/A3          pin _41328_/Y
connect    eco_fc_048/B1          pin _40998_/Y
connect    eco_fc_048/B2          new eco_fc_030/Y
add        eco_fc_049     AO32x1_ASAP7_75t_R
connect    eco_fc_049/A1          new eco_fc_029/Y
connect    eco_fc_049/A2          pin _41331_/Y
connect    eco_fc_049/A3          pin _41331_/Y
connect    eco_fc_049/B1          pin _41019_/Y
connect    eco_fc_049/B2          new eco_fc_030/Y
add        eco_fc_050     AO32x1_ASAP7_75t_R
connect    eco_fc_050/A1          new eco_fc_029/Y
connect    eco_fc_050/A2          pin _41319_/Y
connect    eco_fc_050/A3          pin _41319_/Y
connect    eco_fc_050/B1          pin _41028_/Y
connect    eco_fc_050/B2          new eco_fc_030/Y
add        eco_fc_040     OR5x1_ASAP7_75t_L
connect    eco_fc_040/A           new eco_fc_041/Y
connect    eco_fc_040/B           pin _63108_/Y
connect    eco_fc_040/C           new eco_fc_048/Y
connect    eco_fc_040/D           new eco_fc_049/Y
connect    eco_fc_040/E           new eco_fc_050/Y
add        eco_fc_051     OA22x2_ASAP7_75t_R
connect    eco_fc_051/A1          new eco_fc_030/Y
connect    eco_fc_051/A2          pin u_solver.u_divsqrt.result[31]$_DFFE_PP_/QN
connect    eco_fc_051/B1          new eco_fc_029/Y
connect    eco_fc_051/B2          pin u_solver.u_fma.result[31]$_DFF_P_/QN
add        eco_fc_039     OAI21x1_ASAP7_75t_R
connect    eco_fc_039/A1          new eco_fc_026/Y
connect    eco_fc_039/A2          new eco_fc_040/Y
connect    eco_fc_039/B           new eco_fc_051/Y
add        eco_fc_025     OR5x1_ASAP7_75t_L
connect    eco_fc_025/A           new eco_fc_026/Y
connect    eco_fc_025/B           new eco_fc_039/Y
connect    eco_fc_025/C           new eco_fc_043/Y
connect    eco_fc_025/D           new eco_fc_050/Y
connect    eco_fc_025/E           pin _63108_/Y
add        eco_fc_024     NAND2x1_ASAP7_75t_R
connect    eco_fc_024/A           pin _63119_/Y
connect    eco_fc_024/B           new eco_fc_025/Y
add        eco_fc_023     OR2x2_ASAP7_75t_R
connect    eco_fc_023/A           pin _47259_/Y
connect    eco_fc_023/B           new eco_fc_024/Y
add        eco_fc_056     INVx1_ASAP7_75t_L
connect    eco_fc_056/A           pin _38741_/Y
add        eco_fc_055     AND2x2_ASAP7_75t_L
connect    eco_fc_055/A           new eco_fc_056/Y
connect    eco_fc_055/B           pin _38742_/Y
add        eco_fc_054     OA211x2_ASAP7_75t_R
connect    eco_fc_054/A1          pin _38731_/Y
connect    eco_fc_054/A2          pin _38732_/Y
connect    eco_fc_054/B           new eco_fc_055/Y
connect    eco_fc_054/C           pin u_solver.exec_kind[2]$_SDFFE_PP0P_/QN
add        eco_fc_058     AND4x1_ASAP7_75t_R
connect    eco_fc_058/A           new eco_fc_049/Y
connect    eco_fc_058/B           new eco_fc_048/Y
connect    eco_fc_058/C           pin _41323_/Y
connect    eco_fc_058/D           pin _41326_/Y
add        eco_fc_057     AND5x1_ASAP7_75t_R
connect    eco_fc_057/A           new eco_fc_058/Y
connect    eco_fc_057/B           pin _41336_/Y
connect    eco_fc_057/C           pin _41338_/Y
connect    eco_fc_057/D           new eco_fc_046/Y
connect    eco_fc_057/E           pin _41334_/Y
add        eco_fc_053     AO32x1_ASAP7_75t_R
connect    eco_fc_053/A1          new eco_fc_054/Y
connect    eco_fc_053/A2          pin _63119_/Y
connect    eco_fc_053/A3          new eco_fc_039/Y
connect    eco_fc_053/B1          new eco_fc_054/Y
connect    eco_fc_053/B2          new eco_fc_057/Y
add        eco_fc_052     AND3x1_ASAP7_75t_R
connect    eco_fc_052/A           pin u_solver.result_fault$_SDFFE_PP0P_/QN
connect    eco_fc_052/B           pin _38720_/Y
connect    eco_fc_052/C           new eco_fc_053/Y
add        eco_fc_059     AOI21x1_ASAP7_75t_R
connect    eco_fc_059/A1          pin u_solver.result_fault$_SDFFE_PP0P_/QN
connect    eco_fc_059/A2          new eco_fc_053/Y
connect    eco_fc_059/B           pin _38722_/Y
add        eco_fc_022     AO32x1_ASAP7_75t_R
connect    eco_fc_022/A1          new eco_fc_015/Y
connect    eco_fc_022/A2          new eco_fc_023/Y
connect    eco_fc_022/A3          new eco_fc_052/Y
connect    eco_fc_022/B1          new eco_fc_013/Y
connect    eco_fc_022/B2          new eco_fc_059/Y
flop       u_solver.result_fault_column[0]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
connect    u_solver.result_fault_column[0]$_SDFFE_PP0P_/D new eco_fc_022/Y
clock      u_solver.result_fault_column[0]$_SDFFE_PP0P_ like u_solver.result_fault$_SDFFE_PP0P_
add        eco_fc_061     OR2x2_ASAP7_75t_R
connect    eco_fc_061/A           new eco_fc_024/Y
connect    eco_fc_061/B           pin _47721_/Y
add        eco_fc_060     AO32x1_ASAP7_75t_R
connect    eco_fc_060/A1          new eco_fc_061/Y
connect    eco_fc_060/A2          new eco_fc_015/Y
connect    eco_fc_060/A3          new eco_fc_052/Y
connect    eco_fc_060/B1          new eco_fc_059/Y
connect    eco_fc_060/B2          new eco_fc_016/Y
flop       u_solver.result_fault_column[1]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
connect    u_solver.result_fault_column[1]$_SDFFE_PP0P_/D new eco_fc_060/Y
clock      u_solver.result_fault_column[1]$_SDFFE_PP0P_ like u_solver.result_fault$_SDFFE_PP0P_
add        eco_fc_063     OR2x2_ASAP7_75t_L
connect    eco_fc_063/A           pin _47713_/Y
connect    eco_fc_063/B           new eco_fc_024/Y
add        eco_fc_062     AO32x1_ASAP7_75t_R
connect    eco_fc_062/A1          new eco_fc_063/Y
connect    eco_fc_062/A2          new eco_fc_015/Y
connect    eco_fc_062/A3          new eco_fc_052/Y
connect    eco_fc_062/B1          new eco_fc_059/Y
connect    eco_fc_062/B2          new eco_fc_017/Y
flop       u_solver.result_fault_column[2]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
connect    u_solver.result_fault_column[2]$_SDFFE_PP0P_/D new eco_fc_062/Y
clock      u_solver.result_fault_column[2]$_SDFFE_PP0P_ like u_solver.result_fault$_SDFFE_PP0P_
add        eco_fc_065     OR2x2_ASAP7_75t_R
connect    eco_fc_065/A           pin _47707_/Y
connect    eco_fc_065/B           new eco_fc_024/Y
add        eco_fc_064     AO32x1_ASAP7_75t_R
connect    eco_fc_064/A1          new eco_fc_065/Y
connect    eco_fc_064/A2          new eco_fc_015/Y
connect    eco_fc_064/A3          new eco_fc_052/Y
connect    eco_fc_064/B1          new eco_fc_059/Y
connect    eco_fc_064/B2          new eco_fc_019/Y
flop       u_solver.result_fault_column[3]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
connect    u_solver.result_fault_column[3]$_SDFFE_PP0P_/D new eco_fc_064/Y
clock      u_solver.result_fault_column[3]$_SDFFE_PP0P_ like u_solver.result_fault$_SDFFE_PP0P_
add        eco_fc_071     OR2x2_ASAP7_75t_R
connect    eco_fc_071/A           pin _38131_/Y
connect    eco_fc_071/B           pin u_ahb_regs.data_valid$_DFFE_PP_/QN
add        eco_fc_070     OR3x1_ASAP7_75t_R
connect    eco_fc_070/A           new eco_fc_071/Y
connect    eco_fc_070/B           pin u_ahb_regs.data_index[3]$_DFFE_PP_/QN
connect    eco_fc_070/C           pin u_ahb_regs.data_index[2]$_DFFE_PP_/QN
add        eco_fc_072     INVx1_ASAP7_75t_R
connect    eco_fc_072/A           pin _38136_/Y
add        eco_fc_069     OR2x2_ASAP7_75t_R
connect    eco_fc_069/A           new eco_fc_070/Y
connect    eco_fc_069/B           new eco_fc_072/Y
add        eco_fc_073     OR2x2_ASAP7_75t_R
connect    eco_fc_073/A           new eco_fc_070/Y
connect    eco_fc_073/B           pin _38139_/Y
add        eco_fc_076     INVx1_ASAP7_75t_L
connect    eco_fc_076/A           pin u_ahb_regs.data_index[3]$_DFFE_PP_/QN
add        eco_fc_075     OR3x1_ASAP7_75t_R
connect    eco_fc_075/A           pin u_ahb_regs.data_index[2]$_DFFE_PP_/QN
connect    eco_fc_075/B           new eco_fc_076/Y
connect    eco_fc_075/C           new eco_fc_071/Y
add        eco_fc_078     INVx1_ASAP7_75t_R
connect    eco_fc_078/A           pin u_ahb_regs.data_index[1]$_DFFE_PP_/QN
add        eco_fc_077     OR2x2_ASAP7_75t_R
connect    eco_fc_077/A           new eco_fc_078/Y
connect    eco_fc_077/B           pin _38133_/Y
add        eco_fc_074     OR2x2_ASAP7_75t_R
connect    eco_fc_074/A           new eco_fc_075/Y
connect    eco_fc_074/B           new eco_fc_077/Y
add        eco_fc_068     OA332x1_ASAP7_75t_R
connect    eco_fc_068/A1          new eco_fc_069/Y
connect    eco_fc_068/A2          pin u_ahb_regs.shadow_coefs[100]$_DFF_P_/QN
connect    eco_fc_068/A3          pin u_ahb_regs.shadow_coefs[100]$_DFF_P_/QN
connect    eco_fc_068/B1          new eco_fc_073/Y
connect    eco_fc_068/B2          pin u_ahb_regs.shadow_coefs[132]$_DFF_P_/QN
connect    eco_fc_068/B3          pin u_ahb_regs.shadow_coefs[132]$_DFF_P_/QN
connect    eco_fc_068/C1          new eco_fc_074/Y
connect    eco_fc_068/C2          pin u_cdc.status_framing_error$_SDFF_PP0_/QN
add        eco_fc_081     OR2x2_ASAP7_75t_R
connect    eco_fc_081/A           new eco_fc_071/Y
connect    eco_fc_081/B           pin _38146_/Y
add        eco_fc_080     OR2x2_ASAP7_75t_R
connect    eco_fc_080/A           new eco_fc_081/Y
connect    eco_fc_080/B           new eco_fc_072/Y
add        eco_fc_082     OR2x2_ASAP7_75t_R
connect    eco_fc_082/A           new eco_fc_070/Y
connect    eco_fc_082/B           pin _38141_/Y
add        eco_fc_083     OR2x2_ASAP7_75t_R
connect    eco_fc_083/A           new eco_fc_081/Y
connect    eco_fc_083/B           pin _38139_/Y
add        eco_fc_079     OA332x1_ASAP7_75t_R
connect    eco_fc_079/A1          new eco_fc_080/Y
connect    eco_fc_079/A2          new u_ahb_regs.shadow_fault_column[0]$_DFF_P_/QN
connect    eco_fc_079/A3          new u_ahb_regs.shadow_fault_column[0]$_DFF_P_/QN
connect    eco_fc_079/B1          new eco_fc_082/Y
connect    eco_fc_079/B2          pin u_ahb_regs.shadow_residual[4]$_DFF_P_/QN
connect    eco_fc_079/B3          pin u_ahb_regs.shadow_residual[4]$_DFF_P_/QN
connect    eco_fc_079/C1          new eco_fc_083/Y
connect    eco_fc_079/C2          pin u_ahb_regs.shadow_coefs[4]$_DFF_P_/QN
add        eco_fc_085     OR2x2_ASAP7_75t_R
connect    eco_fc_085/A           new eco_fc_081/Y
connect    eco_fc_085/B           pin _38141_/Y
add        eco_fc_086     OR2x2_ASAP7_75t_R
connect    eco_fc_086/A           new eco_fc_070/Y
connect    eco_fc_086/B           new eco_fc_077/Y
add        eco_fc_084     OA22x2_ASAP7_75t_R
connect    eco_fc_084/A1          new eco_fc_085/Y
connect    eco_fc_084/A2          pin u_ahb_regs.shadow_coefs[36]$_DFF_P_/QN
connect    eco_fc_084/B1          new eco_fc_086/Y
connect    eco_fc_084/B2          pin u_ahb_regs.shadow_coefs[68]$_DFF_P_/QN
add        eco_fc_088     OR2x2_ASAP7_75t_R
connect    eco_fc_088/A           new eco_fc_075/Y
connect    eco_fc_088/B           new eco_fc_072/Y
add        eco_fc_089     OR2x2_ASAP7_75t_L
connect    eco_fc_089/A           new eco_fc_081/Y
connect    eco_fc_089/B           new eco_fc_077/Y
add        eco_fc_090     OR2x2_ASAP7_75t_L
connect    eco_fc_090/A           new eco_fc_075/Y
connect    eco_fc_090/B           pin _38141_/Y
add        eco_fc_087     OA332x1_ASAP7_75t_R
connect    eco_fc_087/A1          new eco_fc_088/Y
connect    eco_fc_087/A2          pin u_cdc.status_width[4]$_DFF_P_/QN
connect    eco_fc_087/A3          pin u_cdc.status_width[4]$_DFF_P_/QN
connect    eco_fc_087/B1          new eco_fc_089/Y
connect    eco_fc_087/B2          pin u_cdc.status_result_count[4]$_DFF_P_/QN
connect    eco_fc_087/B3          pin u_cdc.status_result_count[4]$_DFF_P_/QN
connect    eco_fc_087/C1          new eco_fc_090/Y
connect    eco_fc_087/C2          pin u_cdc.status_config_count[4]$_DFF_P_/QN
add        eco_fc_092     OR3x1_ASAP7_75t_R
connect    eco_fc_092/A           new eco_fc_072/Y
connect    eco_fc_092/B           new eco_fc_071/Y
connect    eco_fc_092/C           pin _38154_/Y
add        eco_fc_093     OR2x2_ASAP7_75t_R
connect    eco_fc_093/A           new eco_fc_075/Y
connect    eco_fc_093/B           pin _38139_/Y
add        eco_fc_094     OR3x1_ASAP7_75t_R
connect    eco_fc_094/A           pin _38154_/Y
connect    eco_fc_094/B           new eco_fc_071/Y
connect    eco_fc_094/C           pin _38139_/Y
add        eco_fc_091     OA332x1_ASAP7_75t_R
connect    eco_fc_091/A1          new eco_fc_092/Y
connect    eco_fc_091/A2          pin u_ahb_regs.ctrl_k_minus_1[0]$_DFFE_PP_/QN
connect    eco_fc_091/A3          pin u_ahb_regs.ctrl_k_minus_1[0]$_DFFE_PP_/QN
connect    eco_fc_091/B1          pin u_cdc.status_swath_count[4]$_DFF_P_/QN
connect    eco_fc_091/B2          new eco_fc_093/Y
connect    eco_fc_091/B3          new eco_fc_093/Y
connect    eco_fc_091/C1          pin u_ahb_regs.ctrl_load[4]$_DFF_P_/QN
connect    eco_fc_091/C2          new eco_fc_094/Y
add        eco_fc_067     AND5x1_ASAP7_75t_R
connect    eco_fc_067/A           new eco_fc_068/Y
connect    eco_fc_067/B           new eco_fc_079/Y
connect    eco_fc_067/C           new eco_fc_084/Y
connect    eco_fc_067/D           new eco_fc_087/Y
connect    eco_fc_067/E           new eco_fc_091/Y
add        eco_fc_066     INVx1_ASAP7_75t_R
connect    eco_fc_066/A           new eco_fc_067/Y
reconnect  port hrdata[4]         new eco_fc_066/Y
add        eco_fc_097     OA332x1_ASAP7_75t_R
connect    eco_fc_097/A1          new eco_fc_069/Y
connect    eco_fc_097/A2          pin u_ahb_regs.shadow_coefs[101]$_DFF_P_/QN
connect    eco_fc_097/A3          pin u_ahb_regs.shadow_coefs[101]$_DFF_P_/QN
connect    eco_fc_097/B1          new eco_fc_074/Y
connect    eco_fc_097/B2          pin u_cdc.status_overflow$_SDFF_PP0_/QN
connect    eco_fc_097/B3          pin u_cdc.status_overflow$_SDFF_PP0_/QN
connect    eco_fc_097/C1          new eco_fc_073/Y
connect    eco_fc_097/C2          pin u_ahb_regs.shadow_coefs[133]$_DFF_P_/QN
add        eco_fc_098     OA332x1_ASAP7_75t_R
connect    eco_fc_098/A1          new eco_fc_080/Y
connect    eco_fc_098/A2          new u_ahb_regs.shadow_fault_column[1]$_DFF_P_/QN
connect    eco_fc_098/A3          new u_ahb_regs.shadow_fault_column[1]$_DFF_P_/QN
connect    eco_fc_098/B1          new eco_fc_082/Y
connect    eco_fc_098/B2          pin u_ahb_regs.shadow_residual[5]$_DFF_P_/QN
connect    eco_fc_098/B3          pin u_ahb_regs.shadow_residual[5]$_DFF_P_/QN
connect    eco_fc_098/C1          new eco_fc_083/Y
connect    eco_fc_098/C2          pin u_ahb_regs.shadow_coefs[5]$_DFF_P_/QN
add        eco_fc_099     OA22x2_ASAP7_75t_R
connect    eco_fc_099/A1          new eco_fc_085/Y
connect    eco_fc_099/A2          pin u_ahb_regs.shadow_coefs[37]$_DFF_P_/QN
connect    eco_fc_099/B1          new eco_fc_086/Y
connect    eco_fc_099/B2          pin u_ahb_regs.shadow_coefs[69]$_DFF_P_/QN
add        eco_fc_100     OA332x1_ASAP7_75t_R
connect    eco_fc_100/A1          new eco_fc_088/Y
connect    eco_fc_100/A2          pin u_cdc.status_width[5]$_DFF_P_/QN
connect    eco_fc_100/A3          pin u_cdc.status_width[5]$_DFF_P_/QN
connect    eco_fc_100/B1          new eco_fc_090/Y
connect    eco_fc_100/B2          pin u_cdc.status_config_count[5]$_DFF_P_/QN
connect    eco_fc_100/B3          pin u_cdc.status_config_count[5]$_DFF_P_/QN
connect    eco_fc_100/C1          new eco_fc_089/Y
connect    eco_fc_100/C2          pin u_cdc.status_result_count[5]$_DFF_P_/QN
add        eco_fc_101     OA222x2_ASAP7_75t_R
connect    eco_fc_101/A1          new eco_fc_092/Y
connect    eco_fc_101/A2          pin u_ahb_regs.ctrl_k_minus_1[1]$_DFFE_PP_/QN
connect    eco_fc_101/B1          pin u_cdc.status_swath_count[5]$_DFF_P_/QN
connect    eco_fc_101/B2          new eco_fc_093/Y
connect    eco_fc_101/C1          pin u_ahb_regs.ctrl_load[5]$_DFF_P_/QN
connect    eco_fc_101/C2          new eco_fc_094/Y
add        eco_fc_096     AND5x1_ASAP7_75t_R
connect    eco_fc_096/A           new eco_fc_097/Y
connect    eco_fc_096/B           new eco_fc_098/Y
connect    eco_fc_096/C           new eco_fc_099/Y
connect    eco_fc_096/D           new eco_fc_100/Y
connect    eco_fc_096/E           new eco_fc_101/Y
add        eco_fc_095     INVx1_ASAP7_75t_L
connect    eco_fc_095/A           new eco_fc_096/Y
reconnect  port hrdata[5]         new eco_fc_095/Y
add        eco_fc_104     OA332x1_ASAP7_75t_R
connect    eco_fc_104/A1          new eco_fc_069/Y
connect    eco_fc_104/A2          pin u_ahb_regs.shadow_coefs[102]$_DFF_P_/QN
connect    eco_fc_104/A3          pin u_ahb_regs.shadow_coefs[102]$_DFF_P_/QN
connect    eco_fc_104/B1          new eco_fc_073/Y
connect    eco_fc_104/B2          pin u_ahb_regs.shadow_coefs[134]$_DFF_P_/QN
connect    eco_fc_104/B3          pin u_ahb_regs.shadow_coefs[134]$_DFF_P_/QN
connect    eco_fc_104/C1          new eco_fc_074/Y
connect    eco_fc_104/C2          pin u_cdc.status_clear_pending$_SDFF_PP0_/QN
add        eco_fc_105     OA332x1_ASAP7_75t_R
connect    eco_fc_105/A1          new eco_fc_080/Y
connect    eco_fc_105/A2          new u_ahb_regs.shadow_fault_column[2]$_DFF_P_/QN
connect    eco_fc_105/A3          new u_ahb_regs.shadow_fault_column[2]$_DFF_P_/QN
connect    eco_fc_105/B1          new eco_fc_082/Y
connect    eco_fc_105/B2          pin u_ahb_regs.shadow_residual[6]$_DFF_P_/QN
connect    eco_fc_105/B3          pin u_ahb_regs.shadow_residual[6]$_DFF_P_/QN
connect    eco_fc_105/C1          new eco_fc_083/Y
connect    eco_fc_105/C2          pin u_ahb_regs.shadow_coefs[6]$_DFF_P_/QN
add        eco_fc_106     OA22x2_ASAP7_75t_R
connect    eco_fc_106/A1          new eco_fc_085/Y
connect    eco_fc_106/A2          pin u_ahb_regs.shadow_coefs[38]$_DFF_P_/QN
connect    eco_fc_106/B1          new eco_fc_086/Y
connect    eco_fc_106/B2          pin u_ahb_regs.shadow_coefs[70]$_DFF_P_/QN
add        eco_fc_107     OA332x1_ASAP7_75t_R
connect    eco_fc_107/A1          new eco_fc_088/Y
connect    eco_fc_107/A2          pin u_cdc.status_width[6]$_DFF_P_/QN
connect    eco_fc_107/A3          pin u_cdc.status_width[6]$_DFF_P_/QN
connect    eco_fc_107/B1          new eco_fc_090/Y
connect    eco_fc_107/B2          pin u_cdc.status_config_count[6]$_DFF_P_/QN
connect    eco_fc_107/B3          pin u_cdc.status_config_count[6]$_DFF_P_/QN
connect    eco_fc_107/C1          new eco_fc_089/Y
connect    eco_fc_107/C2          pin u_cdc.status_result_count[6]$_DFF_P_/QN
add        eco_fc_108     OA332x1_ASAP7_75t_R
connect    eco_fc_108/A1          new eco_fc_092/Y
connect    eco_fc_108/A2          pin u_ahb_regs.ctrl_k_minus_1[2]$_DFFE_PP_/QN
connect    eco_fc_108/A3          pin u_ahb_regs.ctrl_k_minus_1[2]$_DFFE_PP_/QN
connect    eco_fc_108/B1          new eco_fc_094/Y
connect    eco_fc_108/B2          pin u_ahb_regs.ctrl_load[6]$_DFF_P_/QN
connect    eco_fc_108/B3          pin u_ahb_regs.ctrl_load[6]$_DFF_P_/QN
connect    eco_fc_108/C1          new eco_fc_093/Y
connect    eco_fc_108/C2          pin u_cdc.status_swath_count[6]$_DFF_P_/QN
add        eco_fc_103     AND5x1_ASAP7_75t_R
connect    eco_fc_103/A           new eco_fc_104/Y
connect    eco_fc_103/B           new eco_fc_105/Y
connect    eco_fc_103/C           new eco_fc_106/Y
connect    eco_fc_103/D           new eco_fc_107/Y
connect    eco_fc_103/E           new eco_fc_108/Y
add        eco_fc_102     INVx1_ASAP7_75t_R
connect    eco_fc_102/A           new eco_fc_103/Y
reconnect  port hrdata[6]         new eco_fc_102/Y
add        eco_fc_111     OA332x1_ASAP7_75t_R
connect    eco_fc_111/A1          new eco_fc_094/Y
connect    eco_fc_111/A2          pin u_ahb_regs.ctrl_load[7]$_DFF_P_/QN
connect    eco_fc_111/A3          pin u_ahb_regs.ctrl_load[7]$_DFF_P_/QN
connect    eco_fc_111/B1          new eco_fc_083/Y
connect    eco_fc_111/B2          pin u_ahb_regs.shadow_coefs[7]$_DFF_P_/QN
connect    eco_fc_111/B3          pin u_ahb_regs.shadow_coefs[7]$_DFF_P_/QN
connect    eco_fc_111/C1          new eco_fc_085/Y
connect    eco_fc_111/C2          pin u_ahb_regs.shadow_coefs[39]$_DFF_P_/QN
add        eco_fc_112     OA332x1_ASAP7_75t_R
connect    eco_fc_112/A1          new eco_fc_086/Y
connect    eco_fc_112/A2          pin u_ahb_regs.shadow_coefs[71]$_DFF_P_/QN
connect    eco_fc_112/A3          pin u_ahb_regs.shadow_coefs[71]$_DFF_P_/QN
connect    eco_fc_112/B1          new eco_fc_069/Y
connect    eco_fc_112/B2          pin u_ahb_regs.shadow_coefs[103]$_DFF_P_/QN
connect    eco_fc_112/B3          pin u_ahb_regs.shadow_coefs[103]$_DFF_P_/QN
connect    eco_fc_112/C1          new eco_fc_073/Y
connect    eco_fc_112/C2          pin u_ahb_regs.shadow_coefs[135]$_DFF_P_/QN
add        eco_fc_113     OA332x1_ASAP7_75t_R
connect    eco_fc_113/A1          new eco_fc_088/Y
connect    eco_fc_113/A2          pin u_cdc.status_width[7]$_DFF_P_/QN
connect    eco_fc_113/A3          pin u_cdc.status_width[7]$_DFF_P_/QN
connect    eco_fc_113/B1          new eco_fc_093/Y
connect    eco_fc_113/B2          pin u_cdc.status_swath_count[7]$_DFF_P_/QN
connect    eco_fc_113/B3          pin u_cdc.status_swath_count[7]$_DFF_P_/QN
connect    eco_fc_113/C1          new eco_fc_090/Y
connect    eco_fc_113/C2          pin u_cdc.status_config_count[7]$_DFF_P_/QN
add        eco_fc_114     OA332x1_ASAP7_75t_R
connect    eco_fc_114/A1          new eco_fc_089/Y
connect    eco_fc_114/A2          pin u_cdc.status_result_count[7]$_DFF_P_/QN
connect    eco_fc_114/A3          pin u_cdc.status_result_count[7]$_DFF_P_/QN
connect    eco_fc_114/B1          new eco_fc_082/Y
connect    eco_fc_114/B2          pin u_ahb_regs.shadow_residual[7]$_DFF_P_/QN
connect    eco_fc_114/B3          pin u_ahb_regs.shadow_residual[7]$_DFF_P_/QN
connect    eco_fc_114/C1          new eco_fc_080/Y
connect    eco_fc_114/C2          new u_ahb_regs.shadow_fault_column[3]$_DFF_P_/QN
add        eco_fc_110     AND4x1_ASAP7_75t_R
connect    eco_fc_110/A           new eco_fc_111/Y
connect    eco_fc_110/B           new eco_fc_112/Y
connect    eco_fc_110/C           new eco_fc_113/Y
connect    eco_fc_110/D           new eco_fc_114/Y
add        eco_fc_109     INVx1_ASAP7_75t_R
connect    eco_fc_109/A           new eco_fc_110/Y
reconnect  port hrdata[7]         new eco_fc_109/Y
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
