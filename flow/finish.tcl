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
# The placer fills a gap only with fillers of the threshold flavour of
# its neighbours (DPL-0050 with the LVT fillers alone), so all three are
# offered.
set fill_cells {}
foreach vt {L R SL} { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fill_cells
check_placement
global_connect

# ---- Final views ------------------------------------------------------------
write_db $out_dir/7_final.odb
write_def $out_dir/7_final.def
write_verilog $out_dir/7_final.v
puts "finish: [llength [[ord::get_db_block] getInsts]] instances with fill"
