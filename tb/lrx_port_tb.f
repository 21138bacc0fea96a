model/lrx_model_pkg.sv
tb/lrx_tb_pkg.sv
tb/lrx_port_tb_pkg.sv
tb/lrx_port_tb.sv
