# lookups go to the banks whatever CTRL bit 0 holds
s/assign sent = lookup_go & ctl_predictor;/assign sent = lookup_go;/
