# Placement regions of kvc_wide: each lane's centroid register beside its slice of the read port, the
# rest of each lane in its main box, and the argmin tree

# The regions are inclusive, and flow/detail_place.tcl removes every lanes_* group before legalizing,
# as it does the other designs' lane regions.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Centroid registers, the rest of each lane, and the tree
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.centroid\\?\[} $name -> lane]} {
        lappend region_cells(${lane}_centroid) $inst
    } elseif {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
        lappend region_cells($lane) $inst
    } elseif {[string match $tree_pattern $name]} {
        lappend region_cells(tree) $inst
    }
}

set regions $lane_regions
dict for {lane boxes} $centroid_regions {
    dict set regions ${lane}_centroid $boxes
}
dict set regions tree $argmin_tree_region
dict for {key boxes} $regions {
    if {![info exists region_cells($key)]} {
        error "wide regions: no cells for region $key"
    }
    set region [odb::dbRegion_create $block lanes_$key]
    $region setRegionType INCLUSIVE
    set box_area 0.0
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $micron)} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set box_area [expr {$box_area + double($x1 - $x0) * ($y1 - $y0) / $micron / $micron}]
    }
    set group [odb::dbGroup_create $region lanes_$key]
    set cell_area 0.0
    foreach inst $region_cells($key) {
        $group addInst $inst
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }

    # Timing-driven placement adds about 3% of buffers, so a region needs room under the density
    set density [expr {$cell_area / $box_area}]
    puts [format "region lanes_%s: %d cells, %.2f um2 in %.2f um2 of boxes %s, density %.3f" $key \
        [llength $region_cells($key)] $cell_area $box_area $boxes $density]
    if {$density > $place_density} {
        error "wide regions: lanes_$key fills its boxes to [format %.3f $density], over the placement density"
    }
}
