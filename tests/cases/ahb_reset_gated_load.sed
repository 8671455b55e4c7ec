/^  \/\/ crossing to core_clk$/,/^endmodule$/s/if (launch)/if (~ahb_reset \& launch)/
/^  \/\/ crossing to core_clk$/,/^endmodule$/s/if (launch & phase_write)/if (~ahb_reset \& launch \& phase_write)/
