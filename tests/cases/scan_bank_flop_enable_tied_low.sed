/^ *SDFH[A-Za-z0-9_]* \\u_control\.alloc_e3\$/,/;$/s/\.SE([^)]*)/.SE(1'b0)/
