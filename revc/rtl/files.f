../rtl/rcfe_clock_gate.sv
../rtl/rcfe_clk_div.sv
../rtl/rcfe_reset_sync.sv
../rtl/rcfe_ctx_ram.sv
../rtl/rcfe_cap_ram.sv
../rtl/rcfe_fir_recode.sv
rtl/rcfe_fir_product.sv
../rtl/rcfe_fir_compress.sv
rtl/rcfe_fir_tap.sv
rtl/rcfe_fir.sv
rtl/rcfe_lms.sv
rtl/rcfe_reader_sum.sv
rtl/rcfe_timing_loop.sv
rtl/rcfe_gain_loop.sv
rtl/rcfe_offset_loop.sv
../rtl/rcfe_servo_sam.sv
../rtl/rcfe_servo_gray.sv
../rtl/rcfe_servo_burst.sv
rtl/rcfe_servo.sv
rtl/rcfe_context.sv
rtl/rcfe_capture.sv
rtl/rcfe_axi.sv
rtl/rcfe_regs.sv
rtl/rcfe.sv
