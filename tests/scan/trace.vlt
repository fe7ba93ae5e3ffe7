`verilator_config

// trace the nets and cell pins of the design only
tracing_off -scope "moco_scan_tb" -levels 1
tracing_off -file "*/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
