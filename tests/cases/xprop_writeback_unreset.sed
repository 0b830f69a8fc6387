s/^      wb_valid <= 1'b0;$/      wb_valid <= wb_valid;/
