name,figure,value
pleat_umq,hold_slack_ns,0.008385
pleat_umq,period_ns,1.25
pleat_umq,setup_slack_ns,0.06331
