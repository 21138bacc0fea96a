model/lrx_model_pkg.sv
tb/lrx_tb_pkg.sv
tb/alewife_lrx_tb.sv
