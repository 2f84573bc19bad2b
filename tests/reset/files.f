--timescale 1ns/1ps
tests/reset/reset_tb.sv
