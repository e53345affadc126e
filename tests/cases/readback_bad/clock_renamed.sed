s/^create_clock -name clk /create_clock -name core_clk /
