# ============================================================================
# congestion_report.tcl : trial global route of a placed layout
# ============================================================================

# The route is not kept. It reads the congestion that the placement leaves,
# with the layer adjustments that the later routing stage will use.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(FLOW_SRAM_LIB_DIR)/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(FLOW_DB)
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -critical_nets_percentage 0 \
    -congestion_report_file $::env(FLOW_REPORT)
