/g_frame_drops/,/^  end$/s/(sum\[32\] ? 32'hFFFF_FFFF : sum\[31:0\])/sum[31:0]/
