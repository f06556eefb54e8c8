# ENDPOINT SUMMARY
# One line an endpoint below SLACK_MAX (ps), with its worst path's start and
# slack, for triage.py.
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max \
  -format summary > $::env(ENDPOINTS)
