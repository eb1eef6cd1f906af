# setup repair against the placement margin, before legalization
# The stock flow repairs no setup in placement and drops SETUP_SLACK_MARGIN
# here, so the margin is taken from the platform's stage margins.
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing_helper -setup -setup_margin [expr {$::env(QRE_MARGIN_PLACE) - $::env(QRE_MARGIN_SIGNOFF)}]
report_worst_slack -max
report_tns

# constant nets that the resizer leaves over the slew limit
source $::env(QRE_ROOT)/flow/slow_nets.tcl
if {[split_slow_nets 16 BUFx4_ASAP7_75t_R] > 0} {
    estimate_parasitics -placement
    report_check_types -max_slew -violators
}
