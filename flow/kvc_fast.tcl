# Layout settings of kvc_fast, the 1.25 GHz grade, where they differ from kvc's

# Floorplan
# The fast grade drops into the base grade's place, so it keeps kvc's die of 129.708 by 194.562 um
# whatever its netlist's area.
set fixed_die_width 129.708

# Reports
# Macro power of the specification scaled to 1.25 GHz (W)
set macro_power {fakeram_256x128 0.00353 fakeram7_256x32 0.00118}

# Scan
set scan_enable_kept_in_placement 1

# Global and detailed placement
set place_repair_setup 1
