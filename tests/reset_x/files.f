../../tb/et_sram_models.sv
../align/icg_cell.sv
reset_x_tb.sv
