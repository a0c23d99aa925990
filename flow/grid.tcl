# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh with the supply pins on M9
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

read_db $RESULTS_DIR/scan/$DESIGN_NAME.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $GRID_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps are wider than the kit's flow has them, since M5 carries few signals and most of the drop was
# in the straps between the mesh and the rails.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# upper mesh
# M8 runs parallel to M6, so it is fed from the M5 straps by stacked vias. Its pair of straps fits between two
# M6 pairs (centres 0.513 and 0.897 above the core edge, every 5.4 um), where those stacks meet no M6 strap.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
# Six rows of cuts keep each stack's M6 pad at 0.44 um, under the 0.64 um width limit of M6; a stack as tall as
# the M8 strap left a 1.54 um pad.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros, whose supply pins are M4 bars across the whole macro
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

file mkdir $RESULTS_DIR/grid
pdngen -failed_via_report $RESULTS_DIR/grid/failed_vias.rpt
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $RESULTS_DIR/grid/$DESIGN_NAME.odb
write_def $RESULTS_DIR/grid/$DESIGN_NAME.def
