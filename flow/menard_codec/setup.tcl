# menard_codec settings

set design menard_codec

# synthesis
set clock_period_ps 938

# floorplan
set core_utilization 0.46
set core_aspect 1.6
set die_margin 2.16
set macro_halo 2.16
set read_sram_pattern *read_back*
set write_sram_pattern *write_path*
set tap_distance 25

# routing: M1 to M6, a third of the M6 tracks kept for the top in four bands
set min_routing_layer M2
set max_routing_layer M6
set reserved_m6_fraction [expr {1.0 / 3.0}]
set reserved_m6_bands 4

# scan: eight core chains on clk, chain 8 on ring_clk
set scan_core_clock clk
set scan_core_chains 8
set scan_ring_clock ring_clk

# placement
set place_density 0.62
