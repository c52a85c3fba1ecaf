group,check,worst_ps,tns_ps,violations,endpoints
clk_core,setup,-68.7,-68.7,1,113201
clk_fab,setup,732.6,0.0,0,169
path delay,setup,267.6,0.0,0,82
clk_core,hold,-6.8,-31.1,8,113201
clk_fab,hold,38.0,0.0,0,169
