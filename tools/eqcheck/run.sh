#!/bin/bash
set -euo pipefail

netlist=$1 stages=$2 libs=$3 run=$4
shift 4
drop_scan_out=0
top=xsa
while [ "$1" != "--" ]; do
  case $1 in
    --drop-scan-out) drop_scan_out=1 ;;
    --top) top=$2; shift ;;
    *) echo "run.sh: unknown option $1" >&2; exit 5 ;;
  esac
  shift
done
shift
here=$(dirname "$(readlink -f "$0")")
threads=${EQCHECK_THREADS:-4}
wall=${EQCHECK_WALL_S:-1800}

for file in "$netlist" "$libs" "$stages/hints.lec"; do
  [ -f "$file" ] || { echo "run.sh: $file is missing" >&2; exit 5; }
done

# eqcheck refuses paths through links and inputs beside its job
mkdir -p "$run"
run=$(readlink -f "$run")
rm -rf "$run/in" "$run/report.json" "$run/eqcheck.log"
mkdir -p "$run/in"
cp -r "$stages" "$run/in/stages"

lib_words=()
while read -r lib; do lib_words+=(--lib "$lib"); done < "$libs"

# REFERENCE
remove=()
[ $drop_scan_out = 1 ] && remove=(--remove-port scan_out)
gatesyn ref --top "$top" "${lib_words[@]}" "${remove[@]}" --threads "$threads" \
  --findings "$run/in/ref.findings" -o "$run/in/ref.v" "$@"

# NETLIST
# The stitched chains drive scan_out, which the RTL ties low, so that port leaves the
# reference and a copy of the netlist alike.
if [ $drop_scan_out = 1 ]; then
  python3 "$here/drop_port.py" scan_out "$netlist" "$run/in/netlist.v"
else
  cp "$netlist" "$run/in/netlist.v"
fi

# JOB
# The job claims that the netlist agrees whatever an x of the RTL holds. Where that
# fails on an x that the findings name, EQCHECK_GOLDEN_X=dont_care lets it take any value.
golden_x=${EQCHECK_GOLDEN_X:-free}
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$run/in/ref.findings"; then
  echo "run.sh: the reference findings name x (golden_x is $golden_x):" >&2
  grep -E '^(x|undriven|full_case|parallel_case) ' "$run/in/ref.findings" >&2
fi
liberty=$(sed "s/.*/'&'/" "$libs" | paste -sd, | sed 's/,/, /g')
sed -e "s|@LIBERTY@|$liberty|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@TOP@|$top|" \
    -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$here/xsa.job.in" > "$run/job.yaml"
needs=$(sed -n 's/^# the job needs //p' "$run/in/stages/hints.lec")
if [ -n "$needs" ] && ! grep -qF "$needs" "$run/job.yaml"; then
  echo "run.sh: the hints ask for '$needs', which the job lacks" >&2
  exit 4
fi

# CHECK
cd "$run"
set +e
timeout $((wall + 300)) eqcheck --config job.yaml
status=$?
set -e
echo "eqcheck exit $status (0 equivalent, 1 not equivalent, 2 no answer, 3-5 refused or not run)"
exit $status
