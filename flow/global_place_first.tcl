set checkpoint $env(RESULTS_DIR)/3_pdn.odb
source flow/load.tcl

# FIRST PLACEMENT
# A placement by wire length alone gives the locations by which the scan chains are stitched.
global_placement -density $place_density

write_db $results/4_1_place.odb
