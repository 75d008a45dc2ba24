# Every reference pin renamed to one that the netlist does not have
s/-reference_pin \[get_pins {\([^}]*\)}\]/-reference_pin [get_pins {\1_missing}]/g
