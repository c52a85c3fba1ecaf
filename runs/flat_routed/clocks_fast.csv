group,check,worst_ps,tns_ps,violations,endpoints
clk_core,hold,-10.5,-95.7,22,113201
clk_fab,hold,13.9,0.0,0,169
