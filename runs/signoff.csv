name,figure,value
sunshine_dfa,cell_area_um2,12648.4
sunshine_dfa,core_area_um2,92387.5
sunshine_dfa,die_area_um2,93710.8
sunshine_dfa,hold_slack_ns,0.006023
sunshine_dfa,period_ns,1.111
sunshine_dfa,power_mw,79.3452
sunshine_dfa,setup_slack_ns,0.110772
