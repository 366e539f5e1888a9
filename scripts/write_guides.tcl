read_db $env(RESULTS_DIR)/6_5_route.odb
write_guides $env(RESULTS_DIR)/6_5_route.guide
write_def $env(RESULTS_DIR)/6_5_route.def
