# ============================================================================
# backend_config.tcl : clock tree, route and finish settings
# ============================================================================

# ---- Clock tree -------------------------------------------------------------
set clock_taps          8
set trunk_buffer        BUFx16f_ASAP7_75t_SL
set tap_buffer          BUFx12f_ASAP7_75t_SL
set tree_buffers        {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set delay_buffer        BUFx2_ASAP7_75t_SL
set clock_gate_fast     ICGx1_ASAP7_75t_SL
set clock_gate_strong   ICGx4_ASAP7_75t_SL
set gate_clone_limit    64
set gate_span_um        100
set port_gate_span_um   50
set cluster_size        12
set cluster_diameter    30
set sram_lead_ps        {10 20}
set sram_buffers        {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set sram_path_ps        70
set sram_wire_ps        0.3
set sram_reach          120
set pad_delay_ps        14
set pad_share           0.9

# ---- Tree layers ------------------------------------------------------------
# Global routing holds the clock nets that drive no register (the trunk, the
# tree's inner levels, padding and SRAM feeds) to these layers; the nets into
# register clock pins take the signal layers. In run R19 the trunk's 87 um
# spans routed on M4 (20 ohm/um) and the pin-to-tap path came out 33 ps later
# on extracted parasitics than on the tree stage's estimates; M6 has 12
# ohm/um. A global route of R19's tree gave every register 12 ps earlier.
set tree_layers         {M6 M7}

# ---- Repair -----------------------------------------------------------------
set hold_margin_ps      5
set hold_area_pct       2
set hold_count_pct      30
set hold_delay_cells    {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ---- Clock report limits ----------------------------------------------------
set insertion_limit_ps  350
set skew_limit_ps       80
set clock_slew_limit_ps 60
