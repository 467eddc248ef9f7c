# ROUTABILITY
# A trial global route of a copy of the placed design; the crowded places go to the report.
proc pnr_report_routability {report} {
  check_routability -report_file $report
}
