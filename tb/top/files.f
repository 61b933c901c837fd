tb/common/btc_ref_pkg.sv
tb/common/mem_ctrl_model.sv
tb/top/top_bench_pkg.sv
tb/top/top_port_monitor.sv
tb/top/btc_top_tb.sv
