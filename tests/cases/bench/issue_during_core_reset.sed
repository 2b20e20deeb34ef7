# ============================================================================
# issue_during_core_reset.sed : bad input, access issued as core_up falls
# ============================================================================
# check:   bench +test=resets
# file:    rtl/rbm_axi_slave.sv
# expects: after the reset, not its reset value
s/^\( *assign issue_\(write\|read\) *= .*\) & core_up & link_idle/\1 \& link_idle/
