rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reset_bridge.sv
rtl/clock_gate.sv
rtl/sram_sp_ring.sv
rtl/sram_sp_64x64.sv
rtl/sram_tp_256x32.sv
rtl/lane_input.sv
rtl/trigger_interp.sv
rtl/trigger.sv
rtl/decimator.sv
rtl/packer.sv
rtl/ring.sv
rtl/slot_decoder.sv
rtl/segment_manager.sv
rtl/burst_scheduler.sv
rtl/line_buffers.sv
rtl/cdc_fifo.sv
rtl/link_rx.sv
rtl/reg_file.sv
rtl/link_tx.sv
rtl/acqmem.sv
