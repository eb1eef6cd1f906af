# setup repair against the placement margin, before legalization
# The stock flow repairs no setup in placement and drops SETUP_SLACK_MARGIN
# here, so the margin is taken from the platform's stage margins.
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing_helper -setup -setup_margin [expr {$::env(QRE_MARGIN_PLACE) - $::env(QRE_MARGIN_SIGNOFF)}]
report_worst_slack -max
report_tns
