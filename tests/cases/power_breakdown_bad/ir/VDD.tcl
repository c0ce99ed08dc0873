set ::so::watts [list "u_buffer.u_iq_bank0.u_macro" "0.0068397238347679377"]
