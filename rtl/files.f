rtl/ibuf_pkg.sv

// wrappers
rtl/ibuf_sync.sv
rtl/ibuf_sync_reset.sv
rtl/ibuf_clock_gate.sv
rtl/ibuf_clock_mux.sv
rtl/ibuf_lane_store.sv
rtl/ibuf_cell_bank.sv
rtl/ibuf_link_ram.sv

// lanes
rtl/ibuf_lane_write.sv
rtl/ibuf_lane_read.sv
rtl/ibuf_lane.sv

// port pipelines
rtl/ibuf_deskew.sv
rtl/ibuf_descramble.sv
rtl/ibuf_decode.sv
rtl/ibuf_fcs.sv
rtl/ibuf_classify.sv
rtl/ibuf_packer.sv
rtl/ibuf_port.sv

// cell buffer
rtl/ibuf_cell_write.sv
rtl/ibuf_alloc.sv
rtl/ibuf_link.sv
rtl/ibuf_queue.sv
rtl/ibuf_admit.sv
rtl/ibuf_pause.sv
rtl/ibuf_egress.sv
rtl/ibuf_buffer.sv

// host interface
rtl/ibuf_ahb.sv
rtl/ibuf_regs.sv

rtl/dalkeith_ibuf.sv
