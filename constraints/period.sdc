# CORE_CLK PERIOD
# The base and the format revision run core_clk at 12.0 ns. The speed grade sets CORE_PERIOD to
# 10.0 in its flow and sign-off, and every delay that follows the period is derived from this.
set core_period 12.0
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set core_period $::env(CORE_PERIOD)
}
