`verilator_config

// trace the nets of the design only
tracing_off -scope "moco_power_tb.bench" -levels 1
tracing_off -file "*/cells.v"
tracing_off -file "*/sg13g2_sram/verilog/*"
