# Group 3 taken out with its tie net, its flop's chain closed around it
remove_group 3
