# Registers that the release 1.1 RTL adds, as synthesis names them
u_solver.result_fault_column[0]
u_solver.result_fault_column[1]
u_solver.result_fault_column[2]
u_solver.result_fault_column[3]
u_coef_out.fault_column[0]
u_coef_out.fault_column[1]
u_coef_out.fault_column[2]
u_coef_out.fault_column[3]
u_cdc.status_transfer_result_fault_column[0]
u_cdc.status_transfer_result_fault_column[1]
u_cdc.status_transfer_result_fault_column[2]
u_cdc.status_transfer_result_fault_column[3]
u_cdc.status_result_fault_column[0]
u_cdc.status_result_fault_column[1]
u_cdc.status_result_fault_column[2]
u_cdc.status_result_fault_column[3]
u_ahb_regs.shadow_fault_column[0]
u_ahb_regs.shadow_fault_column[1]
u_ahb_regs.shadow_fault_column[2]
u_ahb_regs.shadow_fault_column[3]
