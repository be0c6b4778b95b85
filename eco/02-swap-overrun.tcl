# Swap-overrun flag on spare cells
# Flops have an inverted output only, so every register is read from its QN.
# The main reset is the QN of the synchronizer's second stage, and the clear
# takes the first main clock edge of the write strobe only. read_data[7]
# keeps its old D net, and the last gate ORs the flag into it behind the same
# priority as the other read sources: no reset, no window or capture
# completion, and no error response.

eco_change swap_overrun {
    servo_gate    INV  {A {qn u_context/servo_gate$_DFF_P_}}
    gate_last     SDFH {D {gate servo_gate}}
    no_edge       XOR2 {A {gate servo_gate} B {gate gate_last}}
    overrun_set   NOR2 {A {qn u_context/swap_busy$_SDFFE_PP0P_} B {gate no_edge}}
    write_strobe  INV  {A {qn u_regs/status_write_strobe$_SDFF_PP0_}}
    write_last    SDFH {D {gate write_strobe}}
    status_write  NOR2 {A {qn u_regs/status_write_strobe$_SDFF_PP0_} B {qn u_axi/request_wstrb[0]$_DFF_P_}}
    first_write   AO22 {A1 {gate status_write} A2 {gate write_last} B1 tie B2 tie}
    clear_bit     INV  {A {qn u_axi/request_wdata[7]$_DFF_P_}}
    overrun_keep  AOI21 {A1 {gate first_write} A2 {gate clear_bit} B {gate swap_overrun}}
    overrun_none  NOR2 {A {gate overrun_set} B {gate overrun_keep}}
    overrun_next  NOR2 {A {qn u_rst_sync/sync_q[1]$_DFF_P_} B {gate overrun_none}}
    swap_overrun  SDFH {D {gate overrun_next}}
    status_flag   NOR2 {A {qn u_regs/status_read_sel$_SDFF_PP0_} B {gate swap_overrun}}
    bank_done     NOR2 {A {qn u_regs/bank_req$_DFFE_PP_} B {qn u_context/bank_ack$_DFFE_PP_}}
    capture_done  NOR2 {A {qn u_regs/cap_req$_DFFE_PP_} B {qn u_capture/cap_ack$_SDFFE_PP0P_}}
    no_window     NOR2 {A {gate bank_done} B {gate capture_done}}
    flag_live     AO22 {A1 {gate status_flag} A2 {qn u_axi/axi_rst$_DFF_P_} B1 tie B2 tie}
    flag_open     AO22 {A1 {gate flag_live} A2 {gate no_window} B1 tie B2 tie}
    error_strobe  INV  {A {qn u_regs/error_strobe$_SDFF_PP0_}}
    no_error      NAND2 {A {gate error_strobe} B {qn u_axi/request_write$_SDFFE_PP0P_}}
    read_next     AO22 {A1 {d u_regs/read_data[7]$_DFFE_PP_} A2 {d u_regs/read_data[7]$_DFFE_PP_} B1 {gate flag_open} B2 {gate no_error}}
} {
    u_regs/read_data[7]$_DFFE_PP_ D read_next
}
