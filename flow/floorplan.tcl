source flow/block.tcl
source flow/setup.tcl

source $block_dir/floorplan.tcl

# scan flops and power grid
source flow/scan_swap.tcl
source flow/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/floorplan/solent_sic.odb
write_def $build/floorplan/solent_sic.def
