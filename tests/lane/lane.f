../../tb/models/fakeram_256x64.sv
../../rtl/lane/pit_sram_256x64.sv
../../rtl/lane/pit_cpl_stage.sv
../../rtl/lane/pit_crc16_engine.sv
../../rtl/lane/pit_crc_shift.sv
../../rtl/lane/pit_combine.sv
../../rtl/lane/pit_remap.sv
../../rtl/lane/pit_run_queue.sv
../../rtl/lane/pit_ingress.sv
../../rtl/lane/pit_old_rx.sv
../../rtl/lane/pit_egress_queue.sv
../../rtl/lane/pit_egress.sv
../../rtl/lane/pit_bist.sv
../../rtl/lane/pit_lane.sv
tb_lane.sv
