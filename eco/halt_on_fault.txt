# CTRL.HALT_ON_FAULT on spare cells, the same in both revisions
# Each line connects one pin to a net: INSTANCE PIN NET, under the name of the gate that it builds. A net written
# @INSTANCE/PIN is the one on that pin in release 2.0's layout, read before any change; any other name is a new net.
# The pin leaves its old net, a spare input its tie net. Instance names are written as in the DEF.
# Clusters c124 (the register and its next state) and c103 (the other gates) are the two nearest the CTRL logic.

# Register, reset to 0 by the servo reset; its clock, reset, scan input, scan enable and scan buffer stay
halt_on_fault       spare_c124_flop                    D    halt_on_fault_next

# Next state: the written bit 1 on a CTRL write, else the register
halt_on_fault_next  spare_c124_mux2                    S    @u_regfile._1200_/Y
halt_on_fault_next  spare_c124_mux2                    A0   @spare_c124_flop/Q
halt_on_fault_next  spare_c124_mux2                    A1   @u_regfile._174_/A
halt_on_fault_next  spare_c124_mux2                    X    halt_on_fault_next

# ENABLE cleared by an overrun or framing event while the register is 1, at the edge that sets the flag
# The events are the nets that feed the FLAGS flops' next state (u_regfile._179_, _176_ and _173_).
fault_halt_n        spare_c103_oai21                   A1   @u_regfile._179_/A_N
fault_halt_n        spare_c103_oai21                   A2   @u_regfile._176_/A_N
fault_halt_n        spare_c103_oai21                   B1   @spare_c124_flop/Q
fault_halt_n        spare_c103_oai21                   Y    fault_halt_n
enable_kept_n       spare_c103_nand2                   A    @u_regfile._1202_/Y
enable_kept_n       spare_c103_nand2                   B    fault_halt_n
enable_kept_n       spare_c103_nand2                   Y    enable_kept_n
ctrl_enable_next    spare_c103_aoi21                   A1   @spare_c124_flop/Q
ctrl_enable_next    spare_c103_aoi21                   A2   @u_regfile._173_/A_N
ctrl_enable_next    spare_c103_aoi21                   B1   enable_kept_n
ctrl_enable_next    spare_c103_aoi21                   Y    ctrl_enable_next
ctrl_enable_next    u_regfile.ctrl_enable$_DFFE_PN0P_  D    ctrl_enable_next

# Read data bit 1: the register on a CTRL read in the EXECUTE state, where release 2.0 returns 0
# u_regfile._1160_ is low for the CTRL address and u_regfile._748_ low for a read in EXECUTE.
ctrl_read           spare_c103_nor2                    A    @u_regfile._1160_/Y
ctrl_read           spare_c103_nor2                    B    @u_regfile._748_/Y
ctrl_read           spare_c103_nor2                    Y    ctrl_read
read_data_1_next    spare_c103_mux2                    S    ctrl_read
read_data_1_next    spare_c103_mux2                    A0   @u_regfile._1148_/Y
read_data_1_next    spare_c103_mux2                    A1   @spare_c124_flop/Q
read_data_1_next    spare_c103_mux2                    X    read_data_1_next
read_data_1_next    u_regfile.rsp_rdata\[1\]$_DFFE_PP_ D    read_data_1_next
