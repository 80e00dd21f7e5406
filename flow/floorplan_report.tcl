# FLOORPLAN VIEWS
# The DEF carries the floorplan to the picture and to the floorplan check.
report_design_area
write_def $::env(RESULTS_DIR)/2_floorplan.def
