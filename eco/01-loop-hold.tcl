# Loop hold on spare cells
# Flops have an inverted output only, so every register is read from its QN.
# update_en's old D net stays as it is and feeds the last gate, which then
# drives the flop's D pin in its place.

eco_change loop_hold {
    mode_servo    INV  {A {qn u_context/mode_servo$_SDFFE_PP0P_}}
    data_restore  NOR2 {A {qn u_context/restore_strobe$_SDFF_PP0_} B {gate mode_servo}}
    restore_hold  SDFH {D {gate data_restore}}
    no_restore    INV  {A {gate data_restore}}
    no_hold       AO22 {A1 {gate no_restore} A2 {gate restore_hold} B1 tie B2 tie}
    update_next   AO22 {A1 {d u_timing_loop/update_en$_SDFF_PP0_} A2 {gate no_hold} B1 tie B2 tie}
} {
    u_timing_loop/update_en$_SDFF_PP0_ D update_next
}
