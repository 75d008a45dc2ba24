# One input of group 3's NAND2 off its tie net
open_pin spare_g03_nand2 B
