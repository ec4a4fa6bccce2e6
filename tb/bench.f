rtl/dint_pkg.sv
rtl/dint_sync.sv
rtl/dint_reset_sync.sv
rtl/dint_reset_pipe.sv
rtl/dint_delay.sv
rtl/dint_counter.sv
rtl/dint_clock_gate.sv
rtl/dint_sram.sv
rtl/dint_input.sv
rtl/dint_gearbox.sv
rtl/dint_stage.sv
rtl/dint_slots.sv
rtl/dint_bank.sv
rtl/dint_readout.sv
rtl/dint_channel.sv
rtl/dint_slice.sv
rtl/dint_port_slice.sv
rtl/dint_collector.sv
rtl/dint_arbiter.sv
rtl/dint_regfile.sv
rtl/dint_cfg_cdc.sv
rtl/dint_count_cdc.sv
rtl/dint_top.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/dint_tb_pkg.sv
tb/dint_tb.sv
