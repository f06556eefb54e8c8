# ENDPOINT SUMMARY
# One line a failing endpoint, its worst path's start and slack, for triage.py.
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  -format summary > $::env(ENDPOINTS)
