# a training compares region copy 0 alone and never reads copy 1
s/^  assign same = (read_data0 == train_upper) & (read_data1 == train_upper);$/  assign same = read_data0 == train_upper;/
/u_sram1 (/,/);/s/(redirect_read1 | train_read | train_write)/(redirect_read1 | train_write)/
