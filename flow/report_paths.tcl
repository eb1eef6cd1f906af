# Slack summary and worst paths of a placed database at one corner
foreach lib $::env(QRE_REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(QRE_REPORT_DB)
read_sdc $::env(QRE_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "corner $::env(QRE_REPORT_CORNER)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

puts "\nworst setup endpoints"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
puts "\nworst setup paths"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary
puts "\nworst hold endpoints"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
puts "\nworst setup path"
report_checks -path_delay max -fields {fanout cap slew} -digits 1
