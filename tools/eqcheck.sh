#!/usr/bin/env bash
# proves one level's netlist equal to its RTL; exits 0 only on a proof
set -uo pipefail

usage() {
  echo "usage: $0 --level LEVEL --netlist FILE --stages DIR --report FILE --work DIR" \
    "[--box MODULE].. [--lib FILE].. [--hold PORT=VALUE].. [--remove-output PORT].. [--fault INSTANCE=CELL|@REGISTER].. -- RTL.." >&2
  exit 5
}

tools=$(cd "$(dirname "$0")" && pwd -P)
repo=$(dirname "$tools")
threads="${EQ_THREADS:-3}"
budget="${EQ_BUDGET_S:-900}"
boxes=()
libs=()
held=()
removed=()
faults=()
level= netlist= stages= report= work=
while [ $# -gt 0 ]; do
  case "$1" in
    --level) level="$2"; shift 2 ;;
    --netlist) netlist="$2"; shift 2 ;;
    --stages) stages="$2"; shift 2 ;;
    --report) report="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    --box) boxes+=("$2"); shift 2 ;;
    --lib) libs+=("$2"); shift 2 ;;
    --hold) held+=("$2"); shift 2 ;;
    --remove-output) removed+=("$2"); shift 2 ;;
    --fault) faults+=("$2"); shift 2 ;;
    --) shift; break ;;
    *) usage ;;
  esac
done
[ -n "$level" ] && [ -n "$netlist" ] && [ -n "$stages" ] && [ -n "$report" ] && [ -n "$work" ] || usage
rtl=("$@")

# one run at a time in a work folder; a second one waits for the first
mkdir -p "$(dirname "$work")" || exit 5
exec 9> "$work.lock"
flock 9

mkdir -p "$(dirname "$report")"
report=$(cd "$(dirname "$report")" && pwd -P)/$(basename "$report")
checks=$(dirname "$report")
rm -f "$report" "$checks/equivalence.job" "$checks/equivalence.json" "$checks/equivalence.log"

# a check that cannot run fails with a report that says why
fail() {
  {
    echo "equivalence of $level: FAIL (not run)"
    echo "netlist   $netlist"
    echo "reason    $1"
  } > "$report"
  cat "$report" >&2
  exit "${2:-5}"
}

absolute() {
  local file="$1"
  [ -e "$file" ] || fail "missing input $file"
  echo "$(cd "$(dirname "$file")" && pwd -P)/$(basename "$file")"
}

# inputs
design="$repo/designs/$level.json"
[ -f "$design" ] || fail "no design description designs/$level.json"
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files given"
[ "${#libs[@]}" -gt 0 ] || fail "no libraries given"
netlist_path=$(absolute "$netlist") || exit 5
stages_path=$(absolute "$stages") || exit 5
[ -f "$stages_path/ladder.txt" ] || fail "no ladder.txt in $stages"
rtl_paths=()
for file in "${rtl[@]}"; do
  case "$file" in /*) ;; *) file="$repo/$file" ;; esac
  path=$(absolute "$file") || exit 5
  rtl_paths+=("$path")
done
lib_paths=()
for file in "${libs[@]}"; do
  path=$(absolute "$file") || exit 5
  lib_paths+=("$path")
done
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") ||
  fail "no top in designs/$level.json"
clocks=$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design") ||
  fail "no clocks in designs/$level.json"

# the tool refuses a path through a link, so the work folder is taken by its real path
mkdir -p "$work" || fail "cannot make $work"
cd -P "$work" || fail "cannot enter $work"
rm -rf in out
mkdir in out

# reference from the RTL
ref_options=(--top "$top" --threads "$threads" --findings in/findings.txt -o in/ref.v)
for lib in "${lib_paths[@]}"; do ref_options+=(--lib "$lib"); done
for box in "${boxes[@]}"; do ref_options+=(--blackbox "$box"); done
for port in "${removed[@]}"; do ref_options+=(--remove-port "$port"); done
start=$(date +%s.%N)
gatesyn ref "${ref_options[@]}" "${rtl_paths[@]}" > out/ref.log 2>&1 ||
  fail "reference not written, see $(pwd -P)/out/ref.log"
grep -q '^stop' in/findings.txt && fail "reference stopped: $(grep '^stop' in/findings.txt | head -1)"

# netlist copy without the scan outputs and the physical-only cells
copy_options=(--top "$top")
for port in "${removed[@]}"; do copy_options+=(--remove-output "$port"); done
for fault in "${faults[@]}"; do copy_options+=(--swap "$fault"); done
python3 "$tools/equivalence_netlist.py" "$netlist_path" in/net.v "${copy_options[@]}" > out/netlist.log 2>&1 ||
  fail "netlist copy failed: $(tail -1 out/netlist.log)"

# synthesis stages as hints; they name the black boxes without defining them
cp -r "$stages_path" in/stages || fail "cannot copy $stages"
box_text=$(grep -v 'generated-by' in/ref.v.boxes)
if [ -n "$box_text" ]; then
  for stage in in/stages/*.v; do
    [ -e "$stage" ] && printf '%s\n' "$box_text" >> "$stage"
  done
  for stage in in/stages/*.v.gz; do
    [ -e "$stage" ] || continue
    { gzip -dc "$stage"; printf '%s\n' "$box_text"; } | gzip -1 > "$stage.new" && mv "$stage.new" "$stage"
  done
fi
prepared=$(date +%s.%N)

# job
quote_list() {
  local first=1 word
  for word in "$@"; do
    [ $first -eq 1 ] || printf ', '
    printf "'%s'" "$word"
    first=0
  done
}
held_text=$(for pair in "${held[@]}"; do printf '%s: %s, ' "${pair%%=*}" "${pair#*=}"; done)
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|$(quote_list "${lib_paths[@]}")|" \
    -e "s|@CLOCKS@|$(quote_list $clocks)|" \
    -e "s|@HELD@|${held_text%, }|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    "$tools/equivalence.job" > job.yaml

# proof
eqcheck --config job.yaml > out/stdout.txt 2>&1
status=$?
finished=$(date +%s.%N)

cp job.yaml "$checks/equivalence.job"
cp out/stdout.txt "$checks/equivalence.log"
[ -f out/report.json ] && cp out/report.json "$checks/equivalence.json"

# report
python3 - "$level" "$netlist" "$status" "$start" "$prepared" "$finished" "$report" \
  "${removed[*]:-}" "${held[*]:-}" "${boxes[*]:-}" "$clocks" <<'EOF'
import collections, json, os, sys

level, netlist, status, start, prepared, finished, report = sys.argv[1:8]
removed, held, boxes, clocks = sys.argv[8:12]
status = int(status)
meaning = {0: "EQUIVALENT", 1: "NOT EQUIVALENT", 2: "NO ANSWER", 3: "CANDIDATE REFUSED",
           4: "JOB, LIBRARY OR REFERENCE REFUSED", 5: "TOOL COULD NOT RUN"}
rows = [("netlist", netlist)]
rows += [("sha256", line.split()[-1]) for line in open("out/netlist.log") if line.startswith("source sha256")]
rows += [("fault", line.split(":", 1)[1].strip() + " (in the copy)")
         for line in open("out/netlist.log") if line.startswith("fault:")]
rows += [("clocks", clocks), ("held", held or "-"), ("removed", (removed or "-") + " (both sides)"),
         ("boxes", boxes or "-")]
findings = collections.Counter(line.split()[0] for line in open("in/findings.txt")
                               if line.strip() and not line.startswith(("wire", "module", "memory", "file")))
rows.append(("findings", ", ".join(f"{kind} {count}" for kind, count in sorted(findings.items())) or "-"))
rows += [line.strip().split(" ", 1) for line in open("out/netlist.log") if line.startswith("dropped")]
result = None
if os.path.exists("out/report.json"):
    result = json.load(open("out/report.json"))
    counted = result.get("counted", {})
    stores = counted.get("stores", ["?", "?"])
    rows += [("compared", f"{counted.get('outputs_compared')} outputs, "
                          f"{counted.get('box_pins_compared')} box pins"),
             ("registers", f"{stores[0]} in the reference, {stores[1]} in the netlist"),
             ("hints", result.get("hints", "")[:200])]
    for difference in result.get("comparison", {}).get("differences", [])[:4]:
        rows.append(("differs", f"{difference.get('golden')} after {difference.get('frames')} frames"))
    for reason in result.get("reasons", []):
        rows.append(("reason", json.dumps(reason)[:400]))
verdict = [l for l in open("out/stdout.txt") if "Verdict:" in l]
if verdict:
    rows.append(("verdict", verdict[-1].split("Verdict:", 1)[1].strip()))
elif result:
    rows.append(("verdict", result.get("claim") or result.get("why", "")))
else:
    rows.append(("verdict", "no report from the checker"))
rows += [("prepare", f"{float(prepared) - float(start):.1f} s"),
         ("proof", f"{float(finished) - float(prepared):.1f} s")]
if status == 0:
    rows.append(("unchecked", "glitches and clock-domain crossings (control rule off), "
                              "scan shift (scan_en held at 0), the removed outputs"))
with open(report, "w") as out:
    word = "PASS" if status == 0 else "FAIL"
    out.write(f"equivalence of {level}: {word} ({meaning.get(status, 'exit %d' % status)}, exit {status})\n")
    for key, value in rows:
        out.write(f"{key:<10}{value}\n")
EOF
[ -f "$report" ] || fail "report not written" "$([ "$status" -eq 0 ] && echo 5 || echo "$status")"
cat "$report"
[ "$status" -eq 0 ] || exit "$status"
