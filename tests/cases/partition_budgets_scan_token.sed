# the bank's scan inputs given 50 ps, below their token budget
s/^\(set_input_delay \)[0-9.]*\( .* -max .*\[get_ports {scan_in\[[0-9]*\]}\]\)$/\150.0000\2/
