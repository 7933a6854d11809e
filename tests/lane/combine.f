../../rtl/lane/pit_crc_shift.sv
../../rtl/lane/pit_combine.sv
tb_combine.sv
