tb/acqmem_tb_pkg.sv
tb/acqmem_tb.sv
