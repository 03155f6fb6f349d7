tb/lze_tb_pkg.sv
tb/lze_tb_axi_memory.sv
tb/lze_tb_ingress.sv
tb/lze_tb_egress.sv
tb/lze_tb_apb.sv
tb/koel_lze_tb.sv
