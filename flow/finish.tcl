# ============================================================================
# finish.tcl : fill, final database, DEF and netlist
# ============================================================================

# The ECO stage's database, unless the run names another (ROUTED_DB).
set stage_input [expr {[info exists ::env(ROUTED_DB)] ? "$::env(ROUTED_DB).odb" : "6_2_eco.odb"}]
source flow/open.tcl
source flow/backend_config.tcl

# ---- Fill -------------------------------------------------------------------
# The DRC deck wants every row filled. Plain fillers carry only the rails,
# so they cannot short to the routed wires.
filler_placement $fill_cells
check_placement
global_connect

# ---- Final views ------------------------------------------------------------
write_db $out_dir/7_final.odb
write_def $out_dir/7_final.def
write_verilog $out_dir/7_final.v
puts "finish: [llength [[ord::get_db_block] getInsts]] instances with fill"
