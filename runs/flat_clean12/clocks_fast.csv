group,check,worst_ps,tns_ps,violations,endpoints
clk_core,hold,8.4,0.0,0,113195
clk_fab,hold,24.2,0.0,0,167
