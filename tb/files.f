--timescale 1ns/1ps
tb/sram_fault_pkg.sv
tb/bank_group_model_pkg.sv
tb/fakeram_256x128.sv
tb/bank_group_tb.sv
