tb/qle_tb_pkg.sv
tb/qle_tb_port_checks.sv
tb/qle_tb.sv
