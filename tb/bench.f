tb/pdcp_ref_model.sv
tb/pdcp_tb_pkg.sv
tb/pdcp_tb.sv
