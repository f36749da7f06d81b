tb/mianus_rans_tb.sv
