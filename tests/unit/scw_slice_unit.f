rtl/scw_pkg.sv
tb/cells/asap7_cells.sv
rtl/macros/fakeram7_64x256.sv
rtl/macros/fakeregfile_64x64.sv
rtl/scw_clock_gate.sv
rtl/scw_sram_64x256.sv
rtl/scw_sram_64x64_2p.sv
rtl/scw_lane_hop.sv
rtl/scw_input_queue.sv
rtl/scw_slice_chains.sv
rtl/scw_tag_table.sv
rtl/scw_sat_add.sv
rtl/scw_window.sv
rtl/scw_accumulate.sv
rtl/scw_slice_drain.sv
rtl/scw_slice.sv
tests/unit/scw_slice_unit_tb.sv
