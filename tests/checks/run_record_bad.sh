#!/usr/bin/env bash
# The run record excerpts must stop on a sign-off output or a route log with
# one fault each, and pass on the untouched copy
set -euo pipefail
signoff=$1
def=$2
route=$3
work=$4
rm -rf "$work"
mkdir -p "$work"
reports="timing/func/SS/setup.rpt timing/func/FF/hold.rpt timing/scan_shift/FF/hold.rpt"

# A copy of the files that the script reads, one folder a case
copy_inputs() {
  local case_dir=$work/$1
  mkdir -p "$case_dir/route"
  cp "$signoff/report.json" "$case_dir/"
  for report in $reports; do
    mkdir -p "$case_dir/$(dirname "$report")"
    cp "$signoff/$report" "$case_dir/$report"
  done
  cp "$route/run.log" "$route/congestion_repaired.rpt" "$case_dir/route/"
  touch "$case_dir/picture.png"
}

for case in good missing_report unread_line no_congestion changed_layout; do
  copy_inputs $case
done
rm "$work/missing_report/timing/scan_shift/FF/hold.rpt"
sed -i '0,/slack (MET)/ s/slack (MET)/slack (MET) and more/' "$work/unread_line/timing/func/SS/setup.rpt"
sed -i 's/Final congestion report:/Congestion:/' "$work/no_congestion/route/run.log"
python3 - "$work/changed_layout/report.json" "$def" <<'EOF'
import json, sys
path, def_file = sys.argv[1:]
report = json.load(open(path))
report["inputs"][def_file] = "0" * 64
json.dump(report, open(path, "w"))
EOF

failed=0
for entry in "good:" "missing_report:hold.rpt is missing" "unread_line:unread line" \
             "no_congestion:no final congestion report" "changed_layout:has changed since the run read it"; do
  case=${entry%%:*}
  expected=${entry#*:}
  if python3 scripts/run_record.py "$work/$case" "$def" "$work/$case/route" "$work/$case/picture.png" \
       "$work/$case.rst" > "$work/$case.log" 2>&1; then
    if [ -n "$expected" ]; then
      echo "run_record_bad: $case: the script passed a bad input"
      failed=1
    else
      echo "run_record_bad: $case: the script passed the untouched copy"
    fi
  elif [ -z "$expected" ]; then
    echo "run_record_bad: $case: the script failed on the untouched copy"
    cat "$work/$case.log"
    failed=1
  elif ! grep -q "$expected" "$work/$case.log"; then
    echo "run_record_bad: $case: the script failed, but not on the fault put in"
    cat "$work/$case.log"
    failed=1
  else
    echo "run_record_bad: $case: the script failed on the fault put in"
    cat "$work/$case.log"
  fi
done
exit $failed
