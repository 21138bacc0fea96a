tb/check_gray_step.sv
tb/check_toggle_spacing.sv
tb/check_count_crossing.sv
