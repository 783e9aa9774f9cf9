--timescale 1ns/1ps
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/models/icg_cell.sv
rtl/hdr_sram_256x64.sv
rtl/hdr_sram_256x128.sv
rtl/hdr_clock_gate.sv
rtl/hdr_stream_demux.sv
rtl/hdr_motion_search.sv
rtl/hdr_sad_engine.sv
rtl/hdr_vector_filter.sv
rtl/hdr_interpolator.sv
rtl/hdr_merge.sv
rtl/dowagiac_hdr.sv
tb/scan_enable_check.sv
tb/hdr_tb.sv
