tb/tm_bench_pkg.sv
tb/ahb_checker.sv
tb/corridor_tm_tb.sv
