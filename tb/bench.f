tb/mianus_rans_tb.sv
+define+BENCH_PROBES
