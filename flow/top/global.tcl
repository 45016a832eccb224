#------------------------------------------------------------------------------
# global.tcl  Global placement and scan stitching of the top
#------------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/queries.tcl

read_db $build_dir/2_grid.odb
source flow/top/libraries.tcl
read_sdc $top_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
stage_hook place

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------

# The placer reads the same layer adjustment as global routing, so that it
# swells cells where the strips would run short of tracks
foreach {layers adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density

# Chains by location, before the ports get their buffers
source flow/top/scan_stitch.tcl

write_db  $build_dir/3_global.odb
write_def $build_dir/3_global.def
