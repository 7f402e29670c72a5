rtl/common/lluta_pkg.sv
rtl/common/sram_1p_256x32.sv
rtl/common/sram_1p_256x48.sv
rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/common/synchronizer.sv
rtl/common/reset_synchronizer.sv
rtl/common/ring_node.sv
rtl/lane/lane_input.sv
rtl/lane/coef_bank.sv
rtl/lane/coef_loader.sv
rtl/lane/coef_request.sv
rtl/lane/interpolator.sv
rtl/lane/math_unit.sv
rtl/lane/threshold_compare.sv
rtl/lane/trg_lane.sv
rtl/top/trg_depth_pkg.sv
rtl/top/trg_config_pkg.sv
rtl/top/clock_controller.sv
rtl/top/clock_reset.sv
rtl/top/smp_input.sv
rtl/top/valid_history.sv
rtl/top/delay_ram.sv
rtl/top/delay_line.sv
rtl/top/sample_rotator.sv
rtl/top/window_fanout.sv
rtl/top/hysteresis.sv
rtl/top/edge_qualifier.sv
rtl/top/trigger_locator.sv
rtl/top/math_output.sv
rtl/top/config_word.sv
rtl/top/config_registers.sv
rtl/top/config_shadow.sv
rtl/top/lluta_trg.sv
