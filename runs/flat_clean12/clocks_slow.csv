group,check,worst_ps,tns_ps,violations,endpoints
clk_core,setup,21.6,0.0,0,113195
clk_fab,setup,688.1,0.0,0,167
path delay,setup,150.1,0.0,0,82
clk_core,hold,34.1,0.0,0,113195
clk_fab,hold,55.4,0.0,0,167
