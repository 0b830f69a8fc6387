/^set_output_delay .* -max 800 \[all_outputs\]$/a\
set_output_delay {*}$outside -max 990 [get_ports {res_victim_tag[6]}]
