tests/unit/pcs_model.sv
rtl/ibuf_sync.sv
rtl/ibuf_sync_reset.sv
rtl/ibuf_clock_gate.sv
rtl/ibuf_lane_store.sv
rtl/ibuf_lane_write.sv
rtl/ibuf_lane_read.sv
rtl/ibuf_lane.sv
rtl/ibuf_deskew.sv
rtl/ibuf_descramble.sv
models/fakeregfile_64x64.sv
tests/unit/lane_tb.sv
