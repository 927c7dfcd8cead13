# ============================================================================
# views_libs.tcl : read one Liberty model in OpenSTA
# ============================================================================

# One model a session: models of one cell name read together are taken for
# corners of one another, and the shift models have other arcs.
set stem $::env(VIEWS_STEM)
read_liberty $::env(VIEWS_DIR)/nqe_$stem.lib
set cell [get_lib_cells -quiet nqe_$stem/nqe]
if {$cell eq ""} { error "views_libs: no cell nqe in nqe_$stem.lib" }
puts "views_libs: nqe_$stem/nqe with [llength [get_lib_pins nqe_$stem/nqe/*]] ports and buses"
