model/ilf_model_pkg.sv
tb/ilf_tb_pkg.sv
tb/keelson_ilf_tb.sv
