/^ *SDFH[A-Za-z0-9_]* \\u_arbiter\.candidate_valid\$/,/;$/s/\.SE([^)]*)/.SE(1'b0)/
