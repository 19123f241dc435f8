rtl/scw_pkg.sv
rtl/macros/fakeram7_64x256.sv
rtl/macros/fakeregfile_64x64.sv
rtl/scw_sram_64x256.sv
rtl/scw_sram_64x64_2p.sv
rtl/scw_clock_gate.sv
rtl/scw_reset_sync.sv
rtl/scw_slice_reset.sv
rtl/scw_sync.sv
rtl/scw_lane_hop.sv
rtl/scw_input_queue.sv
rtl/scw_slice_chains.sv
rtl/scw_tag_table.sv
rtl/scw_sat_add.sv
rtl/scw_window.sv
rtl/scw_accumulate.sv
rtl/scw_slice_drain.sv
rtl/scw_slice.sv
rtl/scw_skid.sv
rtl/scw_router.sv
rtl/scw_flush.sv
rtl/scw_axi_writer.sv
rtl/scw_ahb_slave.sv
rtl/scw_cfg_crossing.sv
rtl/scw_core_regs.sv
rtl/scw_seq_port.sv
rtl/scw_top.sv
tb/cells/asap7_cells.sv
tests/reset/scw_reset_tb.sv
