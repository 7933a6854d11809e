../../rtl/lane/pit_crc16_engine.sv
tb_crc.sv
