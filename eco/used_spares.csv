instance,cell,output_net,function
spare_band_09_nor3,NOR3x1_ASAP7_75t_R,fe_ready_gate_sent,"fetch ready, lookup valid and predictor enabled: NOR of the inverted outputs of u_issue.fe_ready_clock, u_issue.lookup_valid and u_csr.ctrl[0]"
spare_band_09_inv0,INVx2_ASAP7_75t_R,fe_ready_gate_sent_n,"inverts fe_ready_gate_sent onto the loads that the inverted output of u_issue.fe_ready_clock drove: the four bank gate enables and the hold count reloads"
