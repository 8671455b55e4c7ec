tests/unit/pcs_model.sv
rtl/ibuf_clock_gate.sv
rtl/ibuf_clock_mux.sv
rtl/ibuf_deskew.sv
rtl/ibuf_descramble.sv
rtl/ibuf_decode.sv
rtl/ibuf_fcs.sv
rtl/ibuf_classify.sv
rtl/ibuf_packer.sv
rtl/ibuf_port.sv
tests/unit/port_tb.sv
