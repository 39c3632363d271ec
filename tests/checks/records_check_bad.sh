#!/usr/bin/env bash
# The records check must pass a small clean tree and fail on copies of it
# with one fault each. The faults are written here from the tool names that
# make passes, since a committed file with them would itself break the rule.
set -euo pipefail
work=$1
shift
tools=("$@")
rm -rf "$work"
mkdir -p "$work"
record=tests/cases/records_check/record.rst
# Written without its slash, so that this file passes the check itself
scratch=tmp
if [ ${#tools[@]} -eq 0 ]; then
  echo "records_check_bad: no tool names given"
  exit 1
fi
tool_name() {
  local entry
  for entry in "${tools[@]}"; do
    if [ "${entry%%=*}" = "$1" ]; then
      echo "${entry#*=}"
      return
    fi
  done
  echo "records_check_bad: no $1 tool among: ${tools[*]}" >&2
  exit 1
}

# A clean tree, with the faults where the check leaves them alone: in tools/,
# in the build folder, and a kit path in a make include
make_tree() {
  local tree=$work/$1
  local layout
  layout=$(tool_name layout)
  mkdir -p "$tree/runs" "$tree/tools/logs" "$tree/build/turmeric_idr" "$tree/scripts"
  cp "$record" "$tree/runs/sample.rst"
  echo "$layout -exit -log /$scratch/run.log flow/floorplan.tcl" > "$tree/tools/logs/sample.log"
  echo "$layout -exit -log /$scratch/build/run.log flow/floorplan.tcl" > "$tree/build/turmeric_idr/run.log"
  echo "FLOW_HOME ?= /opt/orfs/flow" > "$tree/scripts/sample.mk"
}

# Each case: name, the message that its failure must print
cases=("good:")
make_tree good

for role in synthesis layout simulation equivalence; do
  make_tree "tool_$role"
  echo "  $(tool_name "$role") --version > build/turmeric_idr/$role.log" >> "$work/tool_$role/runs/sample.rst"
  cases+=("tool_$role:names the $role tool")
done

number=0
for root in var/cache work tmp root; do
  number=$((number + 1))
  make_tree "path_$number"
  echo "cd /$root/rel12_build/turmeric_idr/a1/equivalence" >> "$work/path_$number/scripts/sample.mk"
  cases+=("path_$number:holds a path of the build machine (/$root/rel12_build")
done

make_tree kit_path_in_record
echo "The SS Liberty in /opt/orfs/flow/platforms/asap7/lib/NLDM was read." >> "$work/kit_path_in_record/runs/sample.rst"
cases+=("kit_path_in_record:holds a path of the build machine (/opt/orfs/flow")

make_tree file_name
touch "$work/file_name/scripts/$(tool_name equivalence).yaml"
cases+=("file_name:its name holds the equivalence tool's name")

mkdir -p "$work/binary_only"
printf 'GDS\0\0\0' > "$work/binary_only/layout.gds"
cases+=("binary_only:no text file read")

# The verdict on one case from the check's exit status and log
failed=0
judge() {
  local case=$1 expected=$2 status=$3 verdict
  if [ -z "$expected" ]; then
    verdict="passed the clean tree"
    [ "$status" -eq 0 ] || { verdict="failed on the clean tree"; failed=1; }
  elif [ "$status" -eq 0 ]; then
    verdict="passed a bad input"
    failed=1
  elif grep -qF "$expected" "$work/$case.log"; then
    verdict="failed on the fault put in"
  else
    verdict="failed, but not on the fault put in"
    failed=1
  fi
  echo "records_check_bad: $case: the check $verdict"
  if [ -n "$expected" ] && [ "$verdict" = "failed on the fault put in" ]; then
    grep -F "$expected" "$work/$case.log"
  elif [ "$verdict" != "passed the clean tree" ]; then
    cat "$work/$case.log"
  fi
}

for entry in "${cases[@]}"; do
  case=${entry%%:*}
  status=0
  python3 scripts/records_check.py "$work/$case" "${tools[@]/#/--tool=}" --skip build \
    > "$work/$case.log" 2>&1 || status=$?
  judge "$case" "${entry#*:}" $status
done

# Without a tool name the check cannot run, and must say so
status=0
python3 scripts/records_check.py "$work/good" --tool synthesis= --skip build > "$work/no_names.log" 2>&1 || status=$?
judge no_names "cannot run" $status
exit $failed
