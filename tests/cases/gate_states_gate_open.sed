# every bank's gate is held open
s/\.enable      (gate_enable\[b\] | ready_gate\[b\]),/.enable      (1'b1),/
