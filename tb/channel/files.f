tb/common/btc_ref_pkg.sv
tb/common/mem_ctrl_model.sv
tb/channel/btc_channel_tb.sv
