../../tb/et_sram_models.sv
../../tb/et_cell_models.sv
reset_x_tb.sv
