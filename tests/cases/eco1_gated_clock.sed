# The event register on the collector word register's gated clock instead of clk
/\\u_collector\.word_bypassed\$_SDFF_PN0_  (/{
n
s/\.CLK(clk)/.CLK(\\u_collector.u_word_gate.gclk )/
}
